import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a routed DEF with the kit's cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config

# cells come in empty, named after their masters, and take their content from the gds below; the lef paths are
# given whole, since the technology file would look for them beside the def and drop the vias with a warning only
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
for path in args.gds:
    layout.read(path)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# nothing but the design's tree goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"note: cell {cell.name} left empty")
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is placed nowhere")
        errors += 1

# no time stamps, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells, dbu {result.dbu}")
sys.exit(1 if errors else 0)
