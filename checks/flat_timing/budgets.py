#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def glob_to_regex(pattern):
    return "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)


def port_patterns(text, variables):
    match = re.fullmatch(r"\[get_ports\s+(\{[^}]*\}|\S+)\]", text)
    if match:
        return match.group(1).strip("{}").split()
    if text.startswith("$") and isinstance(variables.get(text[1:]), list):
        return variables[text[1:]]
    return None


def read_budgets(path):
    """Late port delays of the slice constraints, in ps, as (regex, direction, value) in file order."""
    variables = {}
    budgets = []
    clocks = []
    period = None
    uncertainty = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if match := re.fullmatch(r"set\s+(\w+)\s+(-?[\d.]+)", line):
            variables[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s+.*\])", line):
            variables[match.group(1)] = port_patterns(match.group(2), variables)
        elif match := re.match(r"create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", line):
            value = match.group(2)
            period = variables[value[1:]] if value.startswith("$") else float(value)
            clocks.append(match.group(3))
        elif match := re.fullmatch(r"set_clock_uncertainty\s+-setup\s+([\d.]+)\s+.*", line):
            uncertainty = float(match.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            words = line.split(None, 1)
            match = re.fullmatch(r"\{\*\}\$\w+\s+-(max|min)\s+(\$\w+|[\d.]+)\s+(.+)", words[1])
            if not match:
                raise ValueError(f"{path}:{number}: unparsed port delay: {line}")
            if match.group(1) == "min":
                continue
            value = match.group(2)
            amount = variables.get(value[1:]) if value.startswith("$") else float(value)
            patterns = port_patterns(match.group(3).strip(), variables)
            if amount is None or patterns is None:
                raise ValueError(f"{path}:{number}: unparsed port delay: {line}")
            direction = "input" if words[0] == "set_input_delay" else "output"
            for pattern in patterns:
                budgets.append((re.compile(glob_to_regex(pattern)), direction, amount))
    if period is None or uncertainty is None:
        raise ValueError(f"{path}: no clock period or setup uncertainty found")
    return budgets, clocks, period, uncertainty


def budget_of(budgets, port, direction):
    found = None
    for regex, side, amount in budgets:
        if side == direction and regex.fullmatch(port):
            found = amount
    return found


def number(text):
    value = float(text.replace("INF", "inf"))
    return None if abs(value) == float("inf") else value


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets against the flat arrival times at the slice pins.")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/qm_slice_func.sdc")
    parser.add_argument("--boundary", type=Path, default=ROOT / "build/checks/flat_timing/boundary.txt")
    parser.add_argument("--constant", nargs="*", default=["scan_en"],
                        help="slice pins held by case analysis in the functional mode")
    parser.add_argument("--estimate", metavar="REASON", help="the arrival times rest on estimated parasitics")
    args = parser.parse_args()

    print(f"partition budgets of qm_slice from {args.sdc}, flat times from {args.boundary}")
    if args.estimate:
        print(f"ESTIMATE: {args.estimate}")
    for path in (args.sdc, args.boundary):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"missing input: {path}")
            print("BUDGETS FAIL: inputs missing")
            return 1
    try:
        budgets, clocks, period, uncertainty = read_budgets(args.sdc)
    except ValueError as error:
        print(f"fail: {error}")
        print("BUDGETS FAIL")
        return 1

    latency = {}
    pins = {}
    failures = []
    for number_, line in enumerate(args.boundary.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "clock":
            latency[fields[1]] = float(fields[5])
        elif (len(fields) == 3 and fields[0] == "clock") or (len(fields) == 2 and fields[0] == "clocks"):
            continue
        elif len(fields) == 5 and fields[0] == "pin" and fields[4] == "none":
            pins.setdefault((fields[1], fields[2], fields[3]), [])
        elif len(fields) == 7 and fields[0] == "pin":
            pins.setdefault((fields[1], fields[2], fields[3]), []).append((fields[4], number(fields[5]), number(fields[6])))
        else:
            failures.append(f"{args.boundary}:{number_}: unparsed line: {line}")
    if not pins:
        failures.append(f"{args.boundary}: no slice pins")

    # the slice counts each budget from the mean clock arrival at its own registers
    rows = []
    unconnected = []
    for (instance, port, direction), leaves in sorted(pins.items()):
        base = re.sub(r"\[\d+\]$", "", port)
        if base in clocks:
            continue
        if not leaves:
            unconnected.append(f"{instance}/{port}")
            continue
        budget = budget_of(budgets, port, direction)
        if budget is None:
            failures.append(f"{instance}/{port}: no {direction} budget in {args.sdc}")
            continue
        if instance not in latency:
            failures.append(f"{instance}: no clock latency in {args.boundary}")
            continue
        if direction == "input":
            arrivals = [arrival for _, arrival, _ in leaves if arrival is not None]
            used = max(arrivals) - latency[instance] if arrivals else None
        else:
            requireds = [required for _, _, required in leaves if required is not None]
            used = period + latency[instance] - uncertainty - min(requireds) if requireds else None
        if used is None:
            if base not in args.constant:
                failures.append(f"{instance}/{port}: untimed in the flat design")
            continue
        rows.append((used - budget, instance, port, direction, used, budget))
        if used > budget:
            failures.append(f"{instance}/{port} ({direction}): {used:.1f} ps outside the slice, budget {budget:.0f} ps")

    rows.sort()
    print(f"{len(rows)} slice pins timed, {len(unconnected)} unconnected inside the slice, clock latency of each level:")
    for instance, value in sorted(latency.items()):
        print(f"  {instance} {value:.1f} ps")
    print(f"{'pin':40} {'dir':6} {'used ps':>8} {'budget':>7} {'margin':>7}")
    for over, instance, port, direction, used, budget in reversed(rows[-12:]):
        print(f"{instance + '/' + port:40} {direction:6} {used:8.1f} {budget:7.0f} {-over:7.1f}")
    for failure in failures[:40]:
        print(f"fail: {failure}")
    if len(failures) > 40:
        print(f"fail: and {len(failures) - 40} more")
    if args.estimate:
        print(f"BUDGETS ESTIMATE, NOT SIGN-OFF: {len(failures)} faults")
        return 1
    print("BUDGETS FAIL" if failures else "BUDGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
