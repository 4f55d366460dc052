import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/budgets"


def run_budgets(boundary, *extra):
    command = [sys.executable, str(ROOT / "checks/flat_timing/budgets.py"), "--boundary", str(CASES / boundary), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_arrivals_within_budget_pass():
    result = run_budgets("boundary_good.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "BUDGETS PASS" in result.stdout
    assert "3 slice pins timed, 1 unconnected" in result.stdout


def test_late_arrivals_fail():
    result = run_budgets("boundary_late.txt")
    assert result.returncode == 1
    assert "u_slice_0/enq_valid (input): 300.0 ps outside the slice, budget 250 ps" in result.stdout
    assert "u_slice_0/deq_rsp_valid (output): 282.0 ps outside the slice, budget 250 ps" in result.stdout
    assert "BUDGETS FAIL" in result.stdout


def test_missing_slice_latency_fails():
    result = run_budgets("boundary_no_latency.txt")
    assert result.returncode == 1
    assert "u_slice_0: no clock latency" in result.stdout


def test_unparsed_port_delay_fails():
    result = run_budgets("boundary_good.txt", "--sdc", str(CASES / "slice_unparsed.sdc"))
    assert result.returncode == 1
    assert "unparsed port delay" in result.stdout


def test_missing_flat_times_fail():
    result = run_budgets("absent.txt")
    assert result.returncode == 1
    assert "missing input" in result.stdout


def test_estimate_never_passes():
    result = run_budgets("boundary_good.txt", "--estimate", "placement parasitics")
    assert result.returncode == 1
    assert "BUDGETS ESTIMATE, NOT SIGN-OFF: 0 faults" in result.stdout
