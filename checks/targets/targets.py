#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLICE_MASTER = "qm_slice"

SLVT_SHARE_MAX = 35.0
UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 10.0
LEVEL_MISMATCH_MAX_PS = 60.0
BENCH_FIGURES = [
    ("enqueues_per_cycle", ">=", 4.0),
    ("dequeues_per_cycle", ">=", 4.0),
    ("dequeue_latency_cycles", "<=", 9.0),
]


class Missing(Exception):
    pass


def need(path):
    if path is None or not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Missing(f"missing source: {path}")
    return Path(path)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Def:
    def __init__(self, path):
        self.path = need(path)
        text = self.path.read_text(errors="replace")
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not units or not die or not section:
            raise Missing(f"{path}: no units, die area or components")
        self.scale = float(units.group(1))
        x0, y0, x1, y1 = (int(value) / self.scale for value in die.groups())
        self.die = (x0, y0, x1, y1)
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.components = []
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = (int(placed.group(2)) / self.scale, int(placed.group(3)) / self.scale, placed.group(4)) if placed else None
            self.components.append((words[1], words[2], location))


def vt_share(design):
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, master, _ in design.components:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        raise Missing(f"{design.path}: no standard cells")
    return 100.0 * counts["SL"] / total, counts["SL"], total


def slice_outline(design, sizes):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    if not design.rows:
        raise Missing(f"{design.path}: no rows")
    heights = sorted({row[1] for row in design.rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0.27
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for _, master, _ in design.components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if unknown:
        raise Missing(f"{design.path}: no LEF size for {', '.join(sorted(unknown)[:5])}")
    return 100.0 * used / core_area, aspect, core_area, used


def channels(design, sizes):
    if SLICE_MASTER not in sizes:
        raise Missing(f"no LEF size for {SLICE_MASTER}")
    width, height = sizes[SLICE_MASTER]
    slices = [(location[1], location[0], name) for name, master, location in design.components
              if master == SLICE_MASTER and location]
    if len(slices) != 8:
        raise Missing(f"{design.path}: {len(slices)} placed {SLICE_MASTER} instances, expected 8")
    rows = {}
    for y, x, name in slices:
        rows.setdefault(round(y, 3), []).append((x, name))
    gaps = []
    for y, members in sorted(rows.items()):
        members.sort()
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            gaps.append((right_x - left_x - width, left, right))
    if not gaps:
        raise Missing(f"{design.path}: no two slices side by side")
    return gaps, len(rows)


def read_clocks(path):
    levels = {}
    mode = None
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["clocks"] and len(fields) == 2:
            mode = fields[1]
        elif fields[:1] == ["clock"] and len(fields) == 6:
            levels[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
        elif fields[:1] == ["clock"] and len(fields) == 3:
            raise Missing(f"{path}: no registers found in {fields[1]}")
    if mode != "propagated":
        raise Missing(f"{path}: clocks were {mode or 'not stated'}, so no tree was timed")
    if "qm_top" not in levels or len(levels) < 2:
        raise Missing(f"{path}: clock arrivals of the top or the slices missing")
    return levels


def bench_figures(paths):
    found = {}
    for path in paths:
        path = need(path)
        if path.suffix == ".json":
            report = json.loads(path.read_text())
            bench = report.get("checks", {}).get("bench", {})
            if bench.get("status") != "pass":
                raise Missing(f"{path}: bench check is {bench.get('status', 'absent')}, so its figures do not count")
            for name, _, _ in BENCH_FIGURES:
                value = report.get("figures", {}).get(f"bench_{name}")
                if value is not None:
                    found[name] = (float(value), path)
        else:
            text = path.read_text(errors="replace")
            if "BENCH PASS" not in text:
                raise Missing(f"{path}: the run did not print BENCH PASS")
            for match in re.finditer(r"^FIGURE\s+(\w+)\s+([-\d.]+)\s*$", text, re.M):
                found[match.group(1)] = (float(match.group(2)), path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Targets of Indigobird-QM that the sign-off command does not measure.")
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--outline-def", type=Path,
                        help="slice layout after the clock tree and repair, which the outline counts; default --slice-def")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology, cell, macro and slice LEFs")
    parser.add_argument("--clocks", type=Path, required=True, help="clock arrivals written by the flat timing run")
    parser.add_argument("--bench", type=Path, nargs="+", required=True, help="sign-off report.json or bench run logs")
    args = parser.parse_args()

    rows = []
    failures = []

    def record(target, figure, limit, passed, source):
        rows.append((target, figure, limit, "pass" if passed else "FAIL", str(source)))
        if not passed:
            failures.append(f"{target}: {figure} against {limit}")

    def attempt(target, action):
        try:
            action()
        except (Missing, OSError, ValueError, KeyError) as error:
            rows.append((target, "-", "-", "FAIL", str(error)))
            failures.append(f"{target}: {error}")

    sizes = {}
    attempt("LEF sizes", lambda: sizes.update(lef_sizes(args.lef)))
    designs = {}

    def load(level, path):
        designs[level] = Def(path)

    attempt("slice layout", lambda: load("qm_slice", args.slice_def))
    attempt("slice outline layout", lambda: load("outline", args.outline_def or args.slice_def))
    attempt("top layout", lambda: load("qm_top", args.top_def))

    for level in ("qm_slice", "qm_top"):
        def share(level=level):
            percent, count, total = vt_share(designs[level])
            record(f"SLVT share {level}", f"{percent:.1f}% ({count} of {total})", f"<= {SLVT_SHARE_MAX:.0f}%",
                   percent <= SLVT_SHARE_MAX, designs[level].path)
        if level in designs:
            attempt(f"SLVT share {level}", share)

    def outline():
        utilization, aspect, core_area, used = slice_outline(designs["outline"], sizes)
        source = designs["outline"].path
        record("slice utilization", f"{utilization:.1f}% ({used:.0f} of {core_area:.0f} um2)",
               f"{UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               source)
        record("slice aspect ratio", f"{aspect:.3f}:1", f"{ASPECT}:1 +- {ASPECT_TOLERANCE}",
               abs(aspect - ASPECT) <= ASPECT_TOLERANCE, source)

    if "outline" in designs:
        attempt("slice outline", outline)

    def channel():
        gaps, row_count = channels(designs["qm_top"], sizes)
        widest = max(gaps)
        narrowest = min(gaps)
        record("channel between slices", f"{narrowest[0]:.2f} to {widest[0]:.2f} um ({widest[1]}, {widest[2]})",
               f"0 to {CHANNEL_MAX_UM:.0f} um", narrowest[0] >= 0 and widest[0] <= CHANNEL_MAX_UM,
               designs["qm_top"].path)

    if "qm_top" in designs:
        attempt("channel between slices", channel)

    def clock():
        levels = read_clocks(args.clocks)
        top_mean = levels["qm_top"][3]
        for level, (count, earliest, latest, mean) in levels.items():
            rows.append((f"clock {level}", f"insertion {mean:.1f} ps, skew {latest - earliest:.1f} ps, {count} registers",
                         "reported", "-", str(args.clocks)))
        worst = max((abs(levels[level][3] - top_mean), level) for level in levels if level != "qm_top")
        record("clock mismatch between levels", f"{worst[0]:.1f} ps ({worst[1]} against qm_top)",
               f"<= {LEVEL_MISMATCH_MAX_PS:.0f} ps", worst[0] <= LEVEL_MISMATCH_MAX_PS, args.clocks)

    attempt("clock tree", clock)

    def bench():
        found = bench_figures(args.bench)
        for name, sense, limit in BENCH_FIGURES:
            if name not in found:
                raise Missing(f"no FIGURE {name} in {' '.join(map(str, args.bench))}")
            value, source = found[name]
            passed = value >= limit if sense == ">=" else value <= limit
            record(name, f"{value:g}", f"{sense} {limit:g}", passed, source)

    attempt("bench figures", bench)

    width = max(len(row[0]) for row in rows)
    for target, figure, limit, verdict, source in rows:
        print(f"{target:{width}}  {figure:45}  {limit:14}  {verdict:4}  {source}")
    for failure in failures:
        print(f"fail: {failure}")
    print("TARGETS FAIL" if failures else "TARGETS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
