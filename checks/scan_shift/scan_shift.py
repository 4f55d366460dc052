#!/usr/bin/env python3
"""Scan shift check: trace every chain of a placed netlist, then shift a pattern through it in simulation."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"))
CELL_MODELS = PLATFORM / "verilog/stdcell"
CHAIN_LIMIT = 500
TAIL_BITS = 48

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")][::-1]
    return [net_name(text)] if text else []


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        match = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.M | re.S) if top else \
            re.search(r"^module (\w+)\b.*?^endmodule", text, re.M | re.S)
        if match is None:
            raise SystemExit(f"scan shift: no module {top or ''} in {path}")
        body = match.group(0)
        self.top = re.match(r"module (\w+)", body).group(1)
        header_end = body.index(";")

        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(body):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.outputs = set(self.port_bits("output"))

        self.cells = {}
        self.pins = {}
        self.loads = {}
        for cell, name, connections in INSTANCE.findall(body[header_end + 1:]):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, value in PIN.findall(connections):
                for index, net in enumerate(bits(value)):
                    key = pin if value.strip()[:1] != "{" else f"{pin}[{index}]"
                    self.pins[name][key] = net
                    self.loads.setdefault(net, []).append((name, key))

    def port_bits(self, direction):
        result = []
        for name, (kind, msb, lsb) in self.ports.items():
            if kind != direction:
                continue
            if msb is None:
                result.append(name)
            else:
                result.extend(f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1))
        return result


def reach(netlist, net, parity, pass_through):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and current in netlist.outputs:
            found.append(("port", current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = netlist.pins[instance].get("Y")
                if output:
                    stack.append((output, inverted ^ bool(INVERTER.match(cell))))
            elif pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", instance, inverted))
            elif cell in pass_through and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
    return found


def trace(netlist, index, pass_through):
    chain = {"index": index, "flops": [], "block_stages": 0, "parity": 0, "errors": []}
    net = f"scan_in[{index}]"
    parity = 0
    visited = set()
    while True:
        found = reach(netlist, net, parity, pass_through)
        where = chain["flops"][-1] if chain["flops"] else f"scan_in[{index}]"
        if not found:
            chain["errors"].append(f"broken after {where}: net {net} reaches no scan input and no scan_out")
            return chain
        if len(found) > 1:
            targets = ", ".join(str(item[1]) for item in found[:4])
            chain["errors"].append(f"net {net} after {where} reaches {len(found)} scan inputs ({targets})")
            return chain
        kind, target, parity = found[0]
        if kind == "port":
            chain["end"] = target
            chain["parity"] = int(parity)
            break
        if kind == "flop":
            if target in visited:
                chain["errors"].append(f"loop at {target}")
                return chain
            visited.add(target)
            chain["flops"].append(target)
            parity ^= 1
            net = netlist.pins[target].get("QN")
        else:
            instance, pin = target
            chain["block_stages"] += pass_through[netlist.cells[instance]]
            chain.setdefault("blocks", []).append(f"{instance}.{pin}")
            net = netlist.pins[instance].get(pin.replace("scan_in", "scan_out"))
        if not net:
            chain["errors"].append(f"{chain['flops'][-1] if kind == 'flop' else instance} has no scan output net")
            return chain

    if chain["end"] != f"scan_out[{index}]":
        chain["errors"].append(f"scan_in[{index}] comes out at {chain['end']}")
    if len(chain["flops"]) > CHAIN_LIMIT:
        chain["errors"].append(f"{len(chain['flops'])} flops, above {CHAIN_LIMIT}")
    if chain["flops"] and "stage_first" in chain["flops"][-1]:
        chain["errors"].append(f"ends on a synchronizer's first stage ({chain['flops'][-1]})")
    if not chain["flops"] and not chain["block_stages"]:
        chain["errors"].append("holds no flop")
    return chain


def pass_through_blocks(sources):
    blocks = {}
    for source in sources:
        text = Path(source).read_text()
        module = re.search(r"^module (\w+)", text, re.M)
        stages = re.search(r"localparam int STAGES = (\d+);", text)
        if module and stages:
            blocks[module.group(1)] = int(stages.group(1))
    return blocks


PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cell_aliases(netlist, path):
    """Low and super-low threshold cells share the regular cell's function, and the kit models only the regular one."""
    headers = {}
    for model in CELL_MODELS.glob("*.v"):
        for name, ports, body in re.findall(r"^module (\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", model.read_text(), re.M | re.S):
            declared = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            outputs = [port.strip() for group in declared for port in group.split(",")]
            headers[name] = ([port.strip() for port in ports.split(",") if port.strip()], outputs)
    lines = []
    for cell in sorted(set(netlist.cells.values())):
        # fill, decap and tap cells of a routed netlist carry no logic
        if PHYSICAL.match(cell) and cell not in headers:
            lines.append(f"module {cell} ();")
            lines.append("endmodule")
            continue
        base = re.sub(r"_(L|SL)$", "_R", cell)
        if cell in headers or base == cell or base not in headers:
            continue
        ports, outputs = headers[base]
        inputs = [port for port in ports if port not in outputs]
        lines.append(f"module {cell} ({', '.join(ports)});")
        if outputs:
            lines.append(f"  output {', '.join(outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} u_cell ({connections});")
        lines.append("endmodule")
    path.write_text("`timescale 1ns/10ps\n" + "\n".join(lines) + "\n")


def pattern_bits(index, cycles):
    start = "1110" + format(index, "08b")
    return (start + "0011" * cycles)[:cycles]


def write_bench(netlist, chains, cycles, width, out):
    patterns = {chain["index"]: pattern_bits(chain["index"], cycles) for chain in chains}
    rows = []
    for cycle in range(cycles):
        row = ["0"] * width
        for index, sequence in patterns.items():
            row[width - 1 - index] = sequence[cycle]
        rows.append("".join(row))
    (out / "pattern.mem").write_text("\n".join(rows) + "\n")

    declarations = []
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "input" and "clk" in name:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            declarations.append(f"  logic {vector}{name} = '0;")
            connections.append(f".{name}({name})")
        else:
            declarations.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")

    bench = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clock = 1'b0;",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  logic [{width - 1}:0] pattern [CYCLES];",
        *declarations,
        "",
        f"  {netlist.top} u_dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{out / 'pattern.mem'}\", pattern);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #5 clock = 1'b1;",
        "      #4 $display(\"SCAN %0d %b\", cycle, scan_out);",
        "      #1 clock = 1'b0;",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(bench))
    return patterns


def compare(chain, sequence, outputs, width):
    length = len(chain["flops"]) + chain["block_stages"]
    index = chain["index"]
    column = width - 1 - index
    if length >= 2 and outputs[length - 2][column] not in "xXzZ":
        return f"scan_out[{index}] is known after {length - 1} shifts, before the chain's length"
    for cycle in range(length - 1, len(outputs)):
        expected = str(int(sequence[cycle - length + 1]) ^ chain["parity"])
        seen = outputs[cycle][column]
        if seen != expected:
            return f"scan_out[{index}] after shift {cycle + 1} is {seen}, expected {expected}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="module to check, the first one of the netlist by default")
    parser.add_argument("--sources", nargs="*", type=Path, default=[],
                        help="models of macros and blocks; a block with a STAGES localparam passes its chains through")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.netlist.exists():
        print(f"scan shift: FAIL, no netlist at {args.netlist}")
        sys.exit(1)
    start = time.monotonic()
    netlist = Netlist(args.netlist, args.top)
    out = (args.out or ROOT / "build/checks/scan_shift" / netlist.top).resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = [path.resolve() for path in args.sources]
    pass_through = pass_through_blocks(sources)

    # trace
    scan_inputs = [bit for bit in netlist.port_bits("input") if bit.startswith("scan_in[")]
    if not scan_inputs:
        print(f"scan shift {netlist.top}: FAIL, no scan_in port")
        sys.exit(1)
    chains = [trace(netlist, index, pass_through) for index in range(len(scan_inputs))]
    chained = {flop for chain in chains for flop in chain["flops"]}
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in chained]
    traced = [chain for chain in chains if not chain["errors"]]

    # shift
    lengths = [len(chain["flops"]) + chain["block_stages"] for chain in traced]
    simulated = False
    sim_error = None
    if traced:
        cycles = max(lengths) + TAIL_BITS
        cell_aliases(netlist, out / "cell_aliases.v")
        width = len(scan_inputs)
        patterns = write_bench(netlist, traced, cycles, width, out)
        log = out / "sim.log"
        log.unlink(missing_ok=True)
        command = [str(ROOT / "tools/sim_run.sh"), "--netlist", "--timeout", str(args.timeout), str(log), "scan_shift_tb",
                   str(out / "cell_aliases.v"), *map(str, sources), str(args.netlist.resolve()), str(out / "scan_shift_tb.sv")]
        status = subprocess.run(command, cwd=ROOT).returncode
        text = log.read_text(errors="replace") if log.exists() else ""
        outputs = [line.split()[2] for line in text.splitlines() if re.match(r"^SCAN \d+ [01xXzZ]+$", line)]
        if status != 0:
            sim_error = f"simulator exit {status}, see {log}"
        elif "SCAN DONE" not in text or len(outputs) != cycles:
            sim_error = f"simulation ended after {len(outputs)} of {cycles} shifts, see {log}"
        else:
            simulated = True
            for chain in traced:
                problem = compare(chain, patterns[chain["index"]], outputs, width)
                if problem:
                    chain["errors"].append(problem)

    seconds = time.monotonic() - start
    failures = []
    groups = []
    for chain in chains:
        own = len(chain["flops"])
        blocks = f" + {chain['block_stages']} in blocks" if chain["block_stages"] else ""
        inversion = "inverting" if chain["parity"] else "non-inverting"
        state = "; ".join(chain["errors"]) if chain["errors"] else f"shifted, {inversion}"
        line = f"{own} flops{blocks}: {state}"
        if groups and groups[-1][2] == line and groups[-1][1] == chain["index"] - 1:
            groups[-1][1] = chain["index"]
        else:
            groups.append([chain["index"], chain["index"], line])
    for first, last, line in groups:
        print(f"  chain {first}: {line}" if first == last else f"  chains {first}-{last}: {line}")
    failed = [chain["index"] for chain in chains if chain["errors"]]
    if failed:
        spans = []
        for index in failed:
            if spans and spans[-1][1] == index - 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        text = ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)
        failures.append(f"{len(failed)} failing chains ({text})")
    if unchained:
        failures.append(f"{len(unchained)} of {len(scan_flops)} scan flops on no chain")
    if sim_error:
        failures.append(sim_error)
    if traced and not simulated and not sim_error:
        failures.append("no simulation")
    verdict = "FAIL: " + ", ".join(failures) if failures else "PASS"
    print(f"scan shift {netlist.top}: {verdict} ({len(chains)} chains, {len(scan_flops)} scan flops, "
          f"longest {max(lengths, default=0)}, {seconds:.1f} s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
