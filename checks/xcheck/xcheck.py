#!/usr/bin/env python3
"""Four-state reset check: no control output of a level is unknown after its reset."""
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCHES = {
    "qm_top": ("xcheck_top_tb", ROOT / "checks/xcheck/xcheck_top_tb.sv"),
    "qm_slice": ("xcheck_slice_tb", ROOT / "checks/xcheck/xcheck_slice_tb.sv"),
}
RESULT = re.compile(r"^XCHECK RESULT checked=(\d+) unknown=(\d+) missing=(\d+)", re.M)


def rtl_sources():
    listed = [ROOT / line.strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    return listed + sorted((ROOT / "rtl/macros").glob("*.sv"))


def run(level, sources, out, timeout):
    bench_top, bench = BENCHES[level]
    log = out / f"{level}.log"
    log.unlink(missing_ok=True)
    command = [str(ROOT / "tools/sim_run.sh"), "--timeout", str(timeout), str(log), bench_top,
               *map(str, sources), str(bench)]
    start = time.monotonic()
    status = subprocess.run(command, cwd=ROOT).returncode
    seconds = time.monotonic() - start

    failures = []
    if status != 0:
        failures.append(f"simulator exit {status}")
    text = log.read_text(errors="replace") if log.exists() else ""
    if not text:
        failures.append(f"no log at {log}")
    result = RESULT.search(text)
    if result is None:
        failures.append("no result line in the log")
        checked = unknown = missing = 0
    else:
        checked, unknown, missing = map(int, result.groups())
        if checked == 0:
            failures.append("no cycle was checked")
        if unknown:
            failures.append(f"{unknown} unknown control values")
        if missing:
            failures.append(f"{missing} transfers did not complete")

    for line in text.splitlines():
        if line.startswith(("XCHECK SIGNAL", "XCHECK MISSING")):
            print(f"  {line[7:]}")
    verdict = "FAIL: " + ", ".join(failures) if failures else "PASS"
    print(f"xcheck {level}: {verdict} ({checked} cycles checked, {seconds:.1f} s, log {log})")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=sorted(BENCHES))
    parser.add_argument("--sources", nargs="+", type=Path, help="design files in place of the rtl file list")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    sources = [path.resolve() for path in args.sources] if args.sources else rtl_sources()
    passed = [run(level, sources, out, args.timeout) for level in args.levels]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
