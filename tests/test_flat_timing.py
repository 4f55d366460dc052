import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/flat_timing"


def make_value(expression):
    command = ["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "flow/common/platform.mk",
               "--eval", f"value: ; @echo {expression}", "value", "THREADS=4"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()


@pytest.fixture(scope="module")
def timing_tool():
    library = make_value("$(LIB_DIR)")
    libraries = {corner: " ".join(f"{library}/asap7sc7p5t_{group}_RVT_{corner}_nldm_{stamp}"
                                  for group, stamp in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz")))
                 for corner in ("SS", "FF")}
    return make_value("$(PNR_RUN)"), libraries


def run_flat(tool, out, extra=(), **changes):
    command, libraries = tool
    files = {
        "top-netlist": CASES / "qm_top.v",
        "slice-netlist": CASES / "qm_slice.v",
        "top-spef-ss": CASES / "qm_top.spef",
        "top-spef-ff": CASES / "qm_top.spef",
        "slice-spef-ss": CASES / "qm_slice.spef",
        "slice-spef-ff": CASES / "qm_slice.spef",
        "sdc-func": CASES / "func.sdc",
        "sdc-shift": CASES / "shift.sdc",
        "slice-sdc-func": CASES / "slice_func.sdc",
        "slice-sdc-shift": CASES / "slice_shift.sdc",
    }
    files.update(changes)
    arguments = [sys.executable, str(ROOT / "checks/flat_timing/flat_timing.py"), "--pnr", command,
                 "--libs-ss", libraries["SS"], "--libs-ff", libraries["FF"], "--slices", "u_slice_0",
                 "--clocks", "ideal", "--out", str(out)]
    for name, path in files.items():
        arguments += [f"--{name}", str(path)]
    return subprocess.run(arguments + list(extra), capture_output=True, text=True)


def test_clean_hierarchy_passes(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FLAT TIMING PASS" in result.stdout
    assert "func   ss     setup" in result.stdout
    assert "shift  ff     hold" in result.stdout


def test_missing_slice_parasitics_fail(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"slice-spef-ff": CASES / "absent.spef"})
    assert result.returncode == 1
    assert "missing input" in result.stdout and "absent.spef" in result.stdout
    assert "FLAT TIMING FAIL" in result.stdout


def test_unannotated_net_fails(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"slice-spef-ss": CASES / "qm_slice_unannotated.spef"})
    assert result.returncode == 1
    assert "func ss: 1 drivers without parasitics" in result.stdout, result.stdout
    assert "FLAT TIMING FAIL" in result.stdout


def test_slice_left_as_empty_box_fails(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"slice-netlist": CASES / "qm_slice_renamed.v"})
    assert result.returncode == 1
    assert "1 instances linked as empty boxes, first u_slice_0" in result.stdout, result.stdout
    assert "FLAT TIMING FAIL" in result.stdout


def test_negative_setup_slack_fails(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"sdc-func": CASES / "func_fast.sdc"})
    assert result.returncode == 1
    assert "func ss: setup slack -" in result.stdout, result.stdout
    assert "FLAT TIMING FAIL" in result.stdout


def test_estimate_never_passes(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, extra=["--estimate", "placement parasitics"])
    assert result.returncode == 1
    assert "FLAT TIMING ESTIMATE, NOT SIGN-OFF: no negative slack" in result.stdout, result.stdout


def test_unannotated_input_port_fails(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"top-spef-ff": CASES / "qm_top_unannotated_port.spef"})
    assert result.returncode == 1
    assert "func ff: 1 drivers without parasitics" in result.stdout, result.stdout


def test_slice_constraints_without_cell_derate_fail(timing_tool, tmp_path):
    result = run_flat(timing_tool, tmp_path, **{"slice-sdc-func": CASES / "slice_no_derate.sdc"})
    assert result.returncode != 0
    assert "no library cell derate" in result.stdout + result.stderr
