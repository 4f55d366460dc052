import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--abstract", nargs="*", default=[])
parser.add_argument("--allow-empty", default="^$")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# layer map and reader options from the platform, LEF paths given here because the
# technology file names them relative to a folder that is not ours
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# the DEF reader fills each placed master with its LEF shapes; empty them so the
# drawn layouts read below take their place, keeping the via cells of the routing
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in args.gds:
    layout.read(gds)

empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index()
    and cell.is_empty()
    and cell.name not in args.abstract
    and not re.match(args.allow_empty, cell.name)
]
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)), file=sys.stderr)
    sys.exit(1)
for name in args.abstract:
    print(f"{name} has no layout yet and stays an empty cell", file=sys.stderr)

# a second top cell means a GDS brought a cell that the design does not place
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
# no time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")
