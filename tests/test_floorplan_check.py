import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def run_check(case):
    command = [sys.executable, os.path.join(ROOT, "checks", "floorplan_check.py"), "--root", ROOT,
               "--level", "qm_top", "--def", os.path.join(CASES, case),
               "--lef", os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--lef", os.path.join(CASES, "floorplan_slice_outline.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_planned_top_passes():
    result = run_check("floorplan_top_good.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "qm_top: PASS" in result.stdout
    assert "port_registers=2 " in result.stdout


def test_broken_top_fails_on_each_fault():
    result = run_check("floorplan_top_bad.def")
    assert result.returncode == 1
    for fault in ("u_slice_5 is placed R0, planned MX",
                  "channel between u_slice_6 and u_slice_7 is 12.000 um wide",
                  "stray_buffer (BUFx2_ASAP7_75t_R) lies in a channel",
                  "pin enq_valid[0] is on the south edge, planned west",
                  "scan chain 3 ends on the synchronizer stage",
                  "port register ready_register of deq_req_ready[6] stands 203.9 um from its port, "
                  "over its reach of 162 um"):
        assert fault in result.stdout, result.stdout


def test_missing_design_fails():
    result = run_check("no_such_design.def")
    assert result.returncode == 1
    assert "is missing" in result.stdout


def run_grade_check(design, released):
    command = [sys.executable, os.path.join(ROOT, "checks", "floorplan_check.py"), "--root", ROOT,
               "--level", "qm_top_1g2", "--def", design, "--released", released,
               "--lef", os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
               "--lef", os.path.join(CASES, "floorplan_slice_outline.lef")]
    return subprocess.run(command, capture_output=True, text=True)


def test_grade_keeps_released_pins():
    good = os.path.join(CASES, "floorplan_top_good.def")
    result = run_grade_check(good, good)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pins_as_released=" in result.stdout


def test_grade_with_a_moved_pin_fails(tmp_path):
    good = os.path.join(CASES, "floorplan_top_good.def")
    text = open(good).read()
    start = text.index("- enq_valid[0]")
    end = text.index(";", start)
    pin = text[start:end]
    moved = pin.replace("PLACED ( 200 110000 )", "PLACED ( 200 120000 )", 1)
    assert moved != pin
    released = tmp_path / "released.def"
    released.write_text(text.replace(pin, moved))
    result = run_grade_check(good, str(released))
    assert result.returncode == 1
    assert "pin enq_valid[0] at" in result.stdout, result.stdout
