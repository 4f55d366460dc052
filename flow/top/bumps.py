#!/usr/bin/env python3
"""Bump map of the block and the feed points that sign-off's drop analysis takes from it.

Each rail has a bump every 50 um in x and y. Power and ground alternate along every row, power at 25 + 50i
and ground at 50 + 50i, and the rows lie symmetric about the spine's centre line, so that both slice rows
see the same bumps of each rail. Under each bump column run two 2 um M9 straps of its rail, 3.5 um either side
of the column (flow/top/pdn.tcl), and a 16 um bump feeds each of them at three points along its pad. The
script rewrites the sources in the top's sign-off configuration between its marker lines, or prints the map.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
COLUMNS = {"VDD": 25.0, "VSS": 50.0}
STRAPS = (-3.5, 3.5)
ALONG_PAD = (-6.0, 0.0, 6.0)
BEGIN = "# bump sources, written by flow/top/bumps.py"
END = "# end of bump sources"


def bumps(width, height, centre):
    rows = [centre + offset for offset in (-75.0, -25.0, 25.0, 75.0)]
    rows = [row for row in rows if 8.0 <= row <= height - 8.0]
    found = {}
    for net, first in COLUMNS.items():
        columns = []
        x = first
        while x <= width - 8.0:
            columns.append(x)
            x += PITCH
        found[net] = [(x, y) for y in rows for x in columns]
    return found


def sources(found):
    lines = [BEGIN]
    for net, points in found.items():
        entries = []
        for x, y in points:
            feed = [f'["M9", {x + strap:.2f}, {y + along:.2f}]' for strap in STRAPS for along in ALONG_PAD]
            entries.append("  " + ", ".join(feed) + ",")
        lines.append(f"sources.{net} = [")
        lines.extend(entries)
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, default=581.472, help="die width, um")
    parser.add_argument("--height", type=float, default=212.760, help="die height, um")
    parser.add_argument("--centre", type=float, default=106.380, help="the spine's centre line, um")
    parser.add_argument("--config", type=Path, help="sign-off configuration to rewrite")
    args = parser.parse_args()

    found = bumps(args.width, args.height, args.centre)
    if not args.config:
        for net, points in found.items():
            print(f"{net}: {len(points)} bumps, rows at " + ", ".join(f"{y:.2f}" for y in sorted({y for _, y in points})))
        return 0
    text = args.config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        print(f"{args.config}: marker lines not found")
        return 1
    args.config.write_text(pattern.sub(lambda _: sources(found), text))
    print(f"{args.config}: {sum(len(points) for points in found.values())} bumps written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
