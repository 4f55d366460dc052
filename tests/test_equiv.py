import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/equiv"
FILES = "tests/cases/equiv/files.f"
COMPLEMENTS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "AOI": "OAI", "OAI": "AOI", "AO": "OA", "OA": "AO"}
CELL = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)


def make_variable(name):
    command = ["make", "-s", "--no-print-directory", "--eval", f"print-variable: ; @echo $({name})", "print-variable"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout.strip()


@pytest.fixture(scope="module")
def tools():
    return {name: make_variable(name) for name in ("SYNTH_RUN", "SYNTH_DONT_USE", "LIBS", "EQUIV_SCRIPT")}


@pytest.fixture(scope="module")
def synthesized(tools, tmp_path_factory):
    folder = tmp_path_factory.mktemp("equiv_synth")
    env = dict(os.environ, SYNTH_TOP="skid", SYNTH_FILES=FILES, SYNTH_SDC=str(CASES / "skid.sdc"),
               SYNTH_OUT=str(folder / "synth.v"), SYNTH_REPORT=str(folder / "counts.txt"),
               SYNTH_STAGES=str(folder / "stages"), SYNTH_LIBS=tools["LIBS"],
               SYNTH_DONT_USE=tools["SYNTH_DONT_USE"], THREADS="2")
    result = subprocess.run(tools["SYNTH_RUN"].split(), cwd=ROOT, env=env, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return folder


def run_check(tools, netlist, stages, folder):
    env = dict(os.environ, LIBS=tools["LIBS"], EQUIV_CLOCKS="clk", EQUIV_WALL="120", THREADS="2")
    command = [tools["EQUIV_SCRIPT"], "skid", str(netlist), str(stages), str(folder), FILES]
    return subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)


def change_driver(text, register):
    cells = CELL.findall(text)
    flop = next(body for kind, name, body in cells if name.lstrip("\\").startswith(register + "$"))
    data = re.search(r"\.D\(([^)]*)\)", flop).group(1).strip()
    kind, name, body = next(cell for cell in cells if re.search(r"\.Y\(\s*" + re.escape(data) + r"\s*\)", cell[2]))
    prefix = re.match(r"[A-Z]+", kind).group(0)
    assert prefix in COMPLEMENTS, f"no complement for {kind}"
    changed = COMPLEMENTS[prefix] + kind[len(prefix):]
    return text.replace(f"{kind} {name} ", f"{changed} {name} ", 1)


def test_synthesized_netlist_proves(tools, synthesized, tmp_path):
    result = run_check(tools, synthesized / "synth.v", synthesized / "stages", tmp_path / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "equiv skid: EQUIVALENT (exit 0)" in result.stdout
    assert "x Index in skid" in result.stdout
    assert "golden_x: dont_care" in (tmp_path / "good/job.yaml").read_text()


@pytest.mark.parametrize("register", ["valid", "data_out[0]"])
def test_changed_gate_fails(tools, synthesized, tmp_path, register):
    netlist = tmp_path / "changed.v"
    original = (synthesized / "synth.v").read_text()
    netlist.write_text(change_driver(original, register))
    assert netlist.read_text() != original
    result = run_check(tools, netlist, synthesized / "stages", tmp_path / "bad")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "equiv skid: NOT-EQUIVALENT (exit 1)" in result.stdout


def test_missing_netlist_fails(tools, synthesized, tmp_path):
    result = run_check(tools, tmp_path / "absent.v", synthesized / "stages", tmp_path / "missing")
    assert result.returncode != 0
