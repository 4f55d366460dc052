import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/budget_view"


def run_view(tmp_path, sdc=ROOT / "constraints/qm_slice_func.sdc", insertion=CASES / "insertion.txt"):
    out = tmp_path / "budget.lib"
    command = [sys.executable, str(ROOT / "flow/top/budget_view.py"), "--lib", str(CASES / "slice.lib"),
               "--sdc", str(sdc), "--insertion", str(insertion), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_arcs_take_the_budgets(tmp_path):
    result, out = run_view(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    # input setup: 909 - 200 - 250 - 27; output delay: (200 + 909 - 27 - 250) / 1.05
    assert text.count("432.00") == 6
    assert text.count("792.38") == 4
    # the clock pin's tree arc: the mean insertion
    assert text.count("200.00") == 4
    assert 'values("10.5,11.5")' in text
    assert 'values("23.8,31.23")' in text
    assert "library (qm_slice_ss_budget)" in text


def test_pin_without_budget_fails(tmp_path):
    result, out = run_view(tmp_path, sdc=CASES / "slice_partial.sdc")
    assert result.returncode == 1
    assert "no budget for deq_rsp_valid output" in result.stdout
    assert not out.exists()


def test_unreadable_insertion_fails(tmp_path):
    bad = tmp_path / "insertion.txt"
    bad.write_text("207.9\n")
    result, out = run_view(tmp_path, insertion=bad)
    assert result.returncode != 0
    assert not out.exists()
