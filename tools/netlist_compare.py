#!/usr/bin/env python3
# usage: netlist_compare.py GOLDEN CANDIDATE OUT.json --top NAME
# compares two gate netlists register by register with scan held off; OUT.json gives the differing points and,
# for a difference, the candidate's net values in the failing frame. env LIBS, THREADS, COMPARE_DROP (scan_out)
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def strip(source, target, top, drop):
    text = Path(source).read_text()
    start = text.index(f"module {top}")
    header_end = text.index(";", start)
    header = text[start:header_end]
    body = text[header_end:]
    for port in drop:
        header = re.sub(rf",\s*{port}\b", "", header)
        body = re.sub(rf"\boutput\s+(\[\d+:\d+\]\s*)?{port}\s*;", rf"wire \1{port};", body)
    body = re.sub(r"\n\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);", "\n", body, flags=re.S)
    Path(target).write_text(text[:start] + header + body)


def read_trace(path, scope_name):
    text = Path(path).read_text()
    header, body = text.split("$enddefinitions", 1)
    names = {}
    scope = None
    for line in header.split("\n"):
        match = re.match(r"\s*\$scope module (\S+)", line)
        if match:
            scope = match.group(1)
        match = re.match(r"\s*\$var wire \d+ (\S+) (.+?) \$end", line)
        if match and scope == scope_name:
            names.setdefault(match.group(1), []).append(match.group(2))
    values = {}
    for token in body.split():
        if token[0] in "01" and len(token) > 1:
            for name in names.get(token[1:], []):
                values[name] = int(token[0])
    return values


def point_name(name):
    name = re.sub(r":data$", "/D", name)
    return re.sub(r":q$", "/Q", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    drop = os.environ.get("COMPARE_DROP", "scan_out").split()
    libraries = os.environ["LIBS"].split()
    # the checker refuses paths through links, so it runs in a real folder with its inputs one folder below
    with tempfile.TemporaryDirectory(prefix="compare_", dir="/tmp") as folder:
        Path(folder, "in").mkdir()
        strip(arguments.golden, f"{folder}/in/golden.v", arguments.top, drop)
        strip(arguments.candidate, f"{folder}/in/candidate.v", arguments.top, drop)
        job = [
            "input_paths: ['in/golden.v', 'in/candidate.v']",
            f"verilog_design1_top: '{arguments.top}'",
            f"verilog_design2_top: '{arguments.top}'",
            "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
            "registers: paired",
            "clock: ['core_clk']",
            "constants: {scan_en: 0}",
            "control_rule: off",
            f"threads: {os.environ.get('THREADS', '3')}",
            "budget_wall_s: 900",
            "report_json: 'report.json'",
            "trace_vcd: 'trace.vcd'",
        ]
        Path(folder, "job.yaml").write_text("\n".join(job) + "\n")
        run = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
        report_path = Path(folder, "report.json")
        result = {"answered": run.returncode in (0, 1), "equal": run.returncode == 0, "points": [], "witness": {}}
        if report_path.exists():
            report = json.loads(report_path.read_text())
            for difference in report.get("comparison", {}).get("differences", []):
                result["points"].append(point_name(difference["candidate"]))
        if run.returncode == 1 and Path(folder, "trace.vcd").exists():
            result["witness"] = read_trace(Path(folder, "trace.vcd"), "candidate")
        verdict = re.findall(r"Verdict: (.*)", run.stdout + run.stderr)
        result["verdict"] = verdict[-1][:300] if verdict else f"no verdict, exit {run.returncode}"
    Path(arguments.out).write_text(json.dumps(result) + "\n")
    print(f"compare: {result['verdict']}")
    return 0 if result["answered"] else 2


if __name__ == "__main__":
    sys.exit(main())
