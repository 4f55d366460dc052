import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"


def run_check(case, out):
    command = [sys.executable, str(ROOT / "checks/scan_shift/scan_shift.py"), str(CASES / case), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


def test_stitched_chains_pass(tmp_path):
    result = run_check("scan_shift_good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_case: PASS" in result.stdout


def test_broken_chains_fail_on_each_fault(tmp_path):
    result = run_check("scan_shift_bad.v", tmp_path)
    assert result.returncode == 1
    for fault in ("chain 0: 1 flops: broken after a[0]",
                  "ends on a synchronizer's first stage",
                  "chain 2: 3 flops: scan_out[2] after shift 3 is x",
                  "scan_in[3] comes out at scan_out[0]"):
        assert fault in result.stdout, result.stdout
