# GDS merge

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="regular expression of cells that may keep their LEF view")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to its own folder, so the LEF list is given here in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"merge: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

# Replace each cell's LEF view by its layout, kept as a cell of its own
# Only the LEF's macros are replaced; the DEF's vias stay as the reader drew them.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
replaced = set()
for path in args.gds:
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge: {path} has database unit {source.dbu}, the DEF {layout.dbu}")
    for name in sorted(placed - replaced):
        source_cell = source.cell(name)
        if source_cell is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source_cell)
        replaced.add(name)
    print(f"merge: {path} gave {len(replaced)} cells so far")

# Stop on a cell without a layout unless it may keep its LEF view
missing = sorted(placed - replaced)
allowed = [name for name in missing if args.allow_empty and re.fullmatch(args.allow_empty, name)]
for name in allowed:
    print(f"merge: {name} keeps its LEF view, as it has no layout")
refused = [name for name in missing if name not in allowed]
if refused:
    sys.exit(f"merge: no layout for {len(refused)} cells: {' '.join(refused[:20])}")

layout.write(args.out)
print(f"merge: wrote {args.out}, {len(placed)} cells placed in {top.name}")
