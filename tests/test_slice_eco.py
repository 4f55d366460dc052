import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/eco"
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LIBS = [str(PLATFORM / "lib/NLDM" / name) for name in (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
)]


def run_eco(*words):
    command = [sys.executable, str(ROOT / "eco/slice_eco.py"), *words]
    return subprocess.run(command, capture_output=True, text=True)


def run_patch(new, tmp_path):
    return run_eco("patch", "--frozen", str(CASES / "frozen.v"), "--new", str(CASES / new),
                   "--def", str(CASES / "frozen.def"), "--liberty", *LIBS, "--top", "tiny", "--width", "256",
                   "--tcl", str(tmp_path / "edits.tcl"), "--summary", str(tmp_path / "edits.json"))


def test_patch_takes_the_new_input_of_a_decision(tmp_path):
    result = run_patch("new.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    summary = json.loads((tmp_path / "edits.json").read_text())
    assert summary["points_changed"] == [["register", "ry", "D"]]
    assert summary["check_wrong"] == []
    masters = {cell["master"] for cell in summary["cells_added"]}
    assert masters & {"NOR3x1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"}
    edits = (tmp_path / "edits.tcl").read_text()
    assert "odb::dbInst_create" in edits


def test_patch_refuses_a_lost_register(tmp_path):
    result = run_patch("lost_register.v", tmp_path)
    assert result.returncode == 2
    assert "registers of the frozen netlist missing from the new one: ['rc']" in result.stdout
    assert not (tmp_path / "edits.tcl").exists()


def test_report_counts_changes_against_the_frozen_layout(tmp_path):
    out = tmp_path / "report.txt"
    result = run_eco("report", "--before", str(CASES / "frozen.def"), "--after", str(CASES / "changed.def"),
                     "--out", str(out))
    assert result.returncode == 0, result.stdout + result.stderr
    lines = out.read_text().splitlines()
    assert lines[:6] == ["cells_added 1", "cells_removed 1", "cells_resized 1", "cells_moved 1",
                         "nets_rerouted 1", "nets_removed 1"]
    assert "added eco_0 - NOR3x1_ASAP7_75t_R" in lines
    assert "resized rb SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R" in lines
