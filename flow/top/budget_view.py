#!/usr/bin/env python3
"""Slow-corner view of the slice that asks of the top exactly the slice's port budgets.

The top's layout reads this view in place of the slice's own, so that it spends no slack that the budgets keep
for the slice. Sign-off and flat timing keep reading the real views. Every input's setup and every output's
clock-to-output delay is set so that a path between a top register and a slice pin meets timing in the top
exactly when it meets its budget: the budget counts from the mean clock arrival at the slice's registers,
which lies the slice's mean insertion delay behind its clock pin. The clock pin's tree arcs take that mean
too, so that the top's tree balances its own registers against the slices' registers on average.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks" / "flat_timing"))
from budgets import budget_of, read_budgets  # noqa: E402

PIN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?(\w+)"?\s*;')
TABLE = re.compile(r"^\s*(\w+)\((\w+)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", type=Path, required=True, help="the slice's own slow-corner view")
    parser.add_argument("--sdc", type=Path, required=True, help="the slice constraints that hold the budgets")
    parser.add_argument("--insertion", type=Path, required=True, help="file with the mean insertion delay in ps")
    parser.add_argument("--late-derate", type=float, default=1.05,
                        help="late cell derate of the top's constraints, which also scales the slice's output arcs")
    parser.add_argument("--constant", nargs="*", default=["scan_en"], help="pins held by case analysis")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    budgets, clocks, period, uncertainty = read_budgets(args.sdc)
    words = args.insertion.read_text().split()
    if len(words) != 2 or words[0] != "insertion_ps":
        sys.exit(f"{args.insertion}: expected 'insertion_ps VALUE'")
    insertion = float(words[1])

    lines = args.lib.read_text().splitlines(keepends=True)
    out = []
    pin = None
    timing = None
    changed = {"input": 0, "output": 0, "clock": 0}
    missing = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if match := PIN.match(line):
            pin = match.group(2)
        if pin and TIMING.match(line):
            # gather the whole timing group, then rewrite its tables
            depth = 0
            group = []
            while True:
                current = lines[index]
                depth += current.count("{") - current.count("}")
                group.append(current)
                index += 1
                if depth == 0:
                    break
            kind = next((TYPE.match(item).group(1) for item in group if TYPE.match(item)), None)
            related = next((RELATED.match(item).group(1) for item in group if RELATED.match(item)), None)
            base = re.sub(r"\[\d+\]$", "", pin)
            target = None
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # the tree builder then brings the slices' registers, not their latest one, to the top's arrival
                target = ("clock", insertion, ("cell_rise", "cell_fall"))
            elif related in clocks and base not in args.constant:
                if kind == "setup_rising":
                    budget = budget_of(budgets, pin, "input")
                    if budget is None:
                        missing.append(f"{pin} input")
                    else:
                        target = ("input", period - insertion - budget - uncertainty,
                                  ("rise_constraint", "fall_constraint"))
                elif kind == "rising_edge":
                    budget = budget_of(budgets, pin, "output")
                    if budget is None:
                        missing.append(f"{pin} output")
                    else:
                        target = ("output", (insertion + period - uncertainty - budget) / args.late_derate,
                                  ("cell_rise", "cell_fall"))
            if target is None:
                out.extend(group)
                continue
            direction, value, tables = target
            table = None
            in_values = False
            for item in group:
                if match := TABLE.match(item):
                    table = match.group(1)
                if "values(" in item:
                    in_values = True
                if in_values and table in tables:
                    item = NUMBER.sub(f"{value:.2f}", item)
                if ");" in item:
                    in_values = False
                out.append(item)
            changed[direction] += 1
            continue
        if line.startswith("  library") or line.startswith("library"):
            line = re.sub(r"library\s*\((\w+)\)", r"library (\1_budget)", line)
        out.append(line)
        index += 1

    if missing:
        for item in missing:
            print(f"no budget for {item}")
        return 1
    args.out.write_text("".join(out))
    print(f"{args.out}: {changed['input']} input, {changed['output']} output and {changed['clock']} clock tree arcs set "
          f"from the budgets "
          f"(period {period:.0f} ps, uncertainty {uncertainty:.0f} ps, mean insertion {insertion:.1f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
