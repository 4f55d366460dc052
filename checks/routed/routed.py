#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^Group\s+Slack\s*$")
TABLE_ROW = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s*$")


class Unreadable(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing file: {path}")
    return path.read_text(errors="replace")


def slacks(text, path):
    setup = re.findall(r"^worst slack max\s+(-?[\d.]+)", text, re.M)
    if not setup:
        raise Unreadable(f"{path}: no worst setup slack")
    holds = [float(value) for value in re.findall(r"^worst slack min\s+(-?[\d.]+)", text, re.M)]
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if HEADER.match(line):
            for row in lines[number + 2:]:
                match = TABLE_ROW.match(row.strip())
                if not match:
                    break
                holds.append(float(match.group(2)))
    if not holds:
        raise Unreadable(f"{path}: no hold slack")
    return float(setup[0]), min(holds)


def router_violations(paths):
    count = 0
    for path in paths:
        text = read(path)
        count += len(re.findall(r"^\s*violation type", text, re.M))
    return count


def unrouted_nets(path):
    text = read(path)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no NETS section")
    unrouted = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement.split("+", 1)[0]))
        if pins >= 2 and "ROUTED" not in statement:
            unrouted.append(words[1])
    return unrouted


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Slack, router violations and unrouted nets of a routed level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="timing report of the last stage")
    parser.add_argument("--drc", nargs="+", required=True, help="router violation reports")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        setup, hold = slacks(read(args.report), args.report)
        violations = router_violations(args.drc)
        unrouted = unrouted_nets(args.def_file)
        listed = pending_keys(args.pending)
    except Unreadable as error:
        print(f"{args.level}: ROUTED FAIL: {error}")
        return 1

    faults = []
    print(f"{args.level}: setup {setup:+.2f} ps, hold {hold:+.2f} ps, {violations} router violations, "
          f"{len(unrouted)} unrouted nets")
    if setup < 0 or hold < 0:
        faults.append(("slack", f"negative slack (setup {setup:+.2f} ps, hold {hold:+.2f} ps)"))
    if violations:
        faults.append(("routing", f"{violations} router violations"))
    if unrouted:
        faults.append(("routing", f"{len(unrouted)} unrouted nets, such as {', '.join(unrouted[:3])}"))

    failed = False
    for check, text in faults:
        key = f"{args.level}:{check}"
        if key in listed:
            print(f"{args.level}: listed in pending as {key}: {text}")
        else:
            print(f"{args.level}: fail: {text}")
            failed = True
    print(f"{args.level}: ROUTED {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
