import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"


def run_check(case, out):
    command = [sys.executable, str(ROOT / "checks/xcheck/xcheck.py"), "qm_slice",
               "--sources", str(CASES / case), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


def test_reset_valid_passes(tmp_path):
    result = run_check("xcheck_slice_reset.sv", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_unreset_valid_fails(tmp_path):
    result = run_check("xcheck_slice_unreset.sv", tmp_path)
    assert result.returncode == 1
    assert "deq_rsp_valid" in result.stdout
