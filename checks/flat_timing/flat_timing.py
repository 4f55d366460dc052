#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = Path(__file__).resolve().parent / "flat.tcl"
SLICES = [f"u_slice_{index}" for index in range(8)]

# setup at the slow corner, hold at both
SESSIONS = [
    ("func", "ss", True),
    ("func", "ff", False),
    ("shift", "ss", True),
    ("shift", "ff", False),
]
SUMMARY_KEYS = ["hold_wns", "hold_tns", "unannotated", "partially_annotated", "derated_instances", "derated_arcs"]
RATIO_TOLERANCE = 0.001


def parse_args():
    parser = argparse.ArgumentParser(description="Flat timing of qm_top with every slice and both levels' parasitics.")
    parser.add_argument("--pnr", required=True, help="command that runs a timing Tcl script")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-spef-ss", type=Path, required=True)
    parser.add_argument("--top-spef-ff", type=Path, required=True)
    parser.add_argument("--slice-spef-ss", type=Path, required=True)
    parser.add_argument("--slice-spef-ff", type=Path, required=True)
    parser.add_argument("--sdc-func", type=Path, required=True)
    parser.add_argument("--sdc-shift", type=Path, required=True)
    parser.add_argument("--slice-sdc-func", type=Path, required=True,
                        help="slice constraints whose library cell derates the func sessions apply")
    parser.add_argument("--slice-sdc-shift", type=Path, required=True)
    parser.add_argument("--slices", nargs="+", default=SLICES)
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--estimate", metavar="REASON",
                        help="the parasitics are estimates, so the run reports figures but never passes")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat_timing")
    return parser.parse_args()


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        figures[fields[0]] = float(fields[1])
    return figures


def cell_derates(path):
    """Cell delay derates of library cells in the slice constraints, as a flat list of side, factor, pattern."""
    derates = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line.startswith("set_timing_derate") or "get_lib_cells" not in line:
            continue
        match = re.fullmatch(r"set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s+\[get_lib_cells\s+(\S+)\]", line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed library cell derate: {line}")
        derates.append(match.groups())
    for pattern in {pattern for _, _, pattern in derates}:
        sides = sorted(side for side, _, other in derates if other == pattern)
        if sides != ["early", "late"]:
            raise ValueError(f"{path}: {pattern} needs exactly one early and one late cell derate, has {sides}")
    if not derates:
        raise ValueError(f"{path}: no library cell derate, so the register files would be timed at the top's")
    return [word for derate in derates for word in derate]


def read_arcs(path):
    """Arcs of the derated cells whose timed delay over library delay differs from the factor, and a first line."""
    lines = path.read_text().splitlines()[1:] if path.exists() else []
    wrong = []
    for line in lines:
        fields = line.split()
        late, early, late_factor, early_factor = (float(field) for field in fields[5:9])
        if abs(late - late_factor) > RATIO_TOLERANCE or abs(early - early_factor) > RATIO_TOLERANCE:
            wrong.append(line)
    return wrong, lines[0] if lines else None


def run_session(args, mode, corner, setup, derates):
    name = f"{mode}_{corner}"
    prefix = args.out / name
    log = args.out / f"{name}.log"
    summary = Path(f"{prefix}.summary")
    boxes = Path(f"{prefix}.boxes.txt")
    summary.unlink(missing_ok=True)
    boxes.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "LIBS": args.libs_ss if corner == "ss" else args.libs_ff,
        "NETLISTS": f"{args.top_netlist} {args.slice_netlist}",
        "SDC": str(args.sdc_func if mode == "func" else args.sdc_shift),
        "TOP_SPEF": str(getattr(args, f"top_spef_{corner}")),
        "SLICE_SPEF": str(getattr(args, f"slice_spef_{corner}")),
        "SLICES": " ".join(args.slices),
        "CLOCKS": args.clocks,
        "CHECK_SETUP": "1" if setup else "0",
        "CELL_DERATES": " ".join(derates),
        "BOUNDARY": str(args.out / "boundary.txt") if name == "func_ss" else "",
        "OUT": str(prefix),
    })
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(args.pnr) + [str(SCRIPT)], cwd=ROOT, env=environment,
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    problems = []
    text = log.read_text(errors="replace")
    if status != 0:
        problems.append(f"exit {status}, see {log}")

    # a parasitics file whose names differ from the netlist's is only warned about, so any such line fails
    spef_lines = [line for line in text.splitlines() if ".spef" in line and re.search(r"warning|error", line, re.I)]
    if spef_lines:
        problems.append(f"{len(spef_lines)} warnings on the parasitics, first: {spef_lines[0].strip()}")
    boxed = boxes.read_text().split() if boxes.exists() else []
    if boxed:
        problems.append(f"{len(boxed)} instances linked as empty boxes, first {boxed[0]}, listed in {boxes}")
    if not summary.exists():
        problems.append(f"no results, see {log}")
        return None, problems
    try:
        figures = read_summary(summary)
    except ValueError as error:
        problems.append(str(error))
        return None, problems
    expected = SUMMARY_KEYS + (["setup_wns", "setup_tns"] if setup else [])
    absent = [key for key in expected if key not in figures]
    if absent:
        problems.append(f"{summary} lacks {', '.join(absent)}")
        return None, problems
    wrong, sample = read_arcs(Path(f"{prefix}.derate.txt"))
    if not figures["derated_instances"] or figures["derated_arcs"] != figures["derated_instances"]:
        problems.append(f"{int(figures['derated_arcs'])} of {int(figures['derated_instances'])} derated instances "
                        f"have a timed arc, listed in {prefix}.derate.txt")
    if wrong:
        problems.append(f"{len(wrong)} derated arcs timed off their factor, first: {wrong[0]}")
    figures["sample"] = sample
    if figures["unannotated"] or figures["partially_annotated"]:
        problems.append(f"{int(figures['unannotated'])} drivers without parasitics and "
                        f"{int(figures['partially_annotated'])} in part, listed in {prefix}.unannotated.txt")
    return figures, problems


def main():
    args = parse_args()
    inputs = [args.top_netlist, args.slice_netlist, args.top_spef_ss, args.top_spef_ff, args.slice_spef_ss,
              args.slice_spef_ff, args.sdc_func, args.sdc_shift, args.slice_sdc_func, args.slice_sdc_shift]
    inputs += [Path(library) for library in (args.libs_ss + " " + args.libs_ff).split()]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    kind = "estimated parasitics" if args.estimate else "extracted parasitics"
    print(f"flat timing qm_top with {' '.join(args.slices)}, {kind}, {args.clocks} clocks")
    if args.estimate:
        print(f"ESTIMATE: {args.estimate}")
    print(f"netlists: {args.top_netlist} {args.slice_netlist}")
    print(f"parasitics: ss {args.top_spef_ss} {args.slice_spef_ss}, ff {args.top_spef_ff} {args.slice_spef_ff}")
    if missing:
        for path in missing:
            print(f"missing input: {path}")
        print("FLAT TIMING FAIL: inputs missing, nothing timed")
        return 1
    try:
        derates = {mode: cell_derates(path) for mode, path in (("func", args.slice_sdc_func),
                                                                  ("shift", args.slice_sdc_shift))}
    except ValueError as error:
        print(f"fail: {error}")
        print("FLAT TIMING FAIL: library cell derates not read, nothing timed")
        return 1
    for mode, path in (("func", args.slice_sdc_func), ("shift", args.slice_sdc_shift)):
        print(f"cell derates of {mode} from {path}: {' '.join(derates[mode])}")
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    rows = []
    derated_rows = []
    samples = []
    for mode, corner, setup in SESSIONS:
        figures, problems = run_session(args, mode, corner, setup, derates[mode])
        source = args.out / f"{mode}_{corner}.summary"
        failures += [f"{mode} {corner}: {problem}" for problem in problems]
        if figures is None:
            continue
        checks = ["setup", "hold"] if setup else ["hold"]
        if figures["sample"]:
            samples.append((mode, corner, figures["sample"].split()))
        for check in checks:
            wns = figures[f"{check}_wns"]
            tns = figures[f"{check}_tns"]
            rows.append((mode, corner, check, wns, tns, source))
            derated_rows.append((mode, corner, check, figures.get(f"derated_launch_{check}"),
                                 figures.get(f"derated_capture_{check}"), args.out / f"{mode}_{corner}.derated_paths.txt"))
            if wns < 0:
                failures.append(f"{mode} {corner}: {check} slack {wns:.1f} ps, total {tns:.1f} ps, "
                                f"paths in {args.out / f'{mode}_{corner}.{check}.txt'}")

    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11}  source")
    for mode, corner, check, wns, tns, source in rows:
        print(f"{mode:6} {corner:6} {check:6} {wns:9.1f} {tns:11.1f}  {source}")
    print("register files: worst slack of paths launched by a read and of paths captured at an input")
    print(f"{'mode':6} {'corner':6} {'check':6} {'launch ps':>9} {'capture ps':>11}  paths")
    for mode, corner, check, launch, capture, paths in derated_rows:
        launch, capture = ("none" if value is None else f"{value:.1f}" for value in (launch, capture))
        print(f"{mode:6} {corner:6} {check:6} {launch:>9} {capture:>11}  {paths}")
    for mode, corner, fields in samples:
        instance, arc, library, late, early, late_ratio, early_ratio, late_factor, early_factor = fields
        print(f"{mode} {corner} derate on {instance} {arc}: {library} ps in the library, timed {late} ps late "
              f"and {early} ps early ({late_ratio} and {early_ratio}, slice constraints {late_factor} and {early_factor})")
    for failure in failures:
        print(f"fail: {failure}")
    if args.estimate:
        state = "negative slack or faults as listed" if failures else "no negative slack"
        print(f"FLAT TIMING ESTIMATE, NOT SIGN-OFF: {state}")
        return 1
    print("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
