import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/targets"


def run_targets(**changes):
    files = {
        "slice-def": "slice.def",
        "top-def": "top.def",
        "lef": "cells.lef",
        "clocks": "clocks.txt",
        "bench": "bench_report.json",
    }
    files.update(changes)
    command = [sys.executable, str(ROOT / "checks/targets/targets.py")]
    for name, case in files.items():
        command += [f"--{name}", str(CASES / case)]
    return subprocess.run(command, capture_output=True, text=True)


def test_targets_met_pass():
    result = run_targets()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TARGETS PASS" in result.stdout
    assert "bench_report.json" in result.stdout


def test_too_much_slvt_fails():
    result = run_targets(**{"slice-def": "slice_slvt.def"})
    assert result.returncode == 1
    assert "fail: SLVT share qm_slice: 37.7% (40 of 106)" in result.stdout


def test_low_utilization_fails():
    result = run_targets(**{"slice-def": "slice_sparse.def"})
    assert result.returncode == 1
    assert "fail: slice utilization: 56.2%" in result.stdout


def test_outline_counts_the_layout_after_the_clock_tree():
    result = run_targets(**{"outline-def": "slice_sparse.def"})
    assert result.returncode == 1
    assert "fail: slice utilization: 56.2%" in result.stdout
    assert "SLVT share qm_slice" in result.stdout and "slice_sparse.def" in result.stdout


def test_wide_channel_fails():
    result = run_targets(**{"top-def": "top_wide.def"})
    assert result.returncode == 1
    assert "fail: channel between slices: 6.00 to 12.00 um" in result.stdout


def test_clock_mismatch_between_levels_fails():
    result = run_targets(clocks="clocks_mismatch.txt")
    assert result.returncode == 1
    assert "fail: clock mismatch between levels: 73.0 ps (u_slice_1 against qm_top)" in result.stdout


def test_ideal_clocks_give_no_figure():
    result = run_targets(clocks="clocks_ideal.txt")
    assert result.returncode == 1
    assert "clocks were ideal, so no tree was timed" in result.stdout


def test_slow_dequeue_fails():
    result = run_targets(bench="bench_report_slow.json")
    assert result.returncode == 1
    assert "fail: dequeue_latency_cycles: 10 against <= 9" in result.stdout


def test_bench_log_short_of_figures_fails():
    result = run_targets(bench="workload_short.log")
    assert result.returncode == 1
    assert "fail: dequeues_per_cycle: 3.5 against >= 4" in result.stdout
    assert "no FIGURE dequeue_latency_cycles" in result.stdout


def test_missing_source_fails():
    result = run_targets(bench="absent.json")
    assert result.returncode == 1
    assert "missing source" in result.stdout and "absent.json" in result.stdout
