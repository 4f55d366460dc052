import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/routed"


def run_routed(report, drc, def_file, pending="pending_none"):
    command = [sys.executable, str(ROOT / "checks/routed/routed.py"), "--level", "tiny",
               "--report", str(CASES / report), "--drc", str(CASES / drc), "--def", str(CASES / def_file),
               "--pending", str(CASES / pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_routed_level_passes():
    result = run_routed("report_met.txt", "drc_clean.rpt", "routed.def")
    assert result.returncode == 0, result.stdout
    assert "setup +12.50 ps, hold +8.20 ps, 0 router violations, 0 unrouted nets" in result.stdout
    assert "ROUTED PASS" in result.stdout


def test_negative_slack_fails():
    result = run_routed("report_setup_miss.txt", "drc_clean.rpt", "routed.def")
    assert result.returncode == 1
    assert "fail: negative slack (setup -2.10 ps, hold +5.33 ps)" in result.stdout


def test_negative_slack_listed_in_pending_passes():
    result = run_routed("report_setup_miss.txt", "drc_clean.rpt", "routed.def", "pending_slack")
    assert result.returncode == 0, result.stdout
    assert "listed in pending as tiny:slack" in result.stdout


def test_router_violations_fail():
    result = run_routed("report_met.txt", "drc_two.rpt", "routed.def")
    assert result.returncode == 1
    assert "fail: 2 router violations" in result.stdout


def test_unrouted_net_fails():
    result = run_routed("report_met.txt", "drc_clean.rpt", "unrouted.def")
    assert result.returncode == 1
    assert "fail: 1 unrouted nets, such as b" in result.stdout


def test_report_without_hold_fails():
    result = run_routed("report_no_hold.txt", "drc_clean.rpt", "routed.def")
    assert result.returncode == 1
    assert "no hold slack" in result.stdout


def test_missing_report_fails():
    result = run_routed("no_such_report.txt", "drc_clean.rpt", "routed.def")
    assert result.returncode == 1
    assert "missing file" in result.stdout
