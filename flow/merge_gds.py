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

# Place each block again from the DEF's own placement
# The DEF reader mirrors a block about its LEF view's drawn extent, which is narrower than its outline, so a mirrored
# copy lands off its place.
sizes = {}
for path in args.lef:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
                sizes[macro] = None
            elif words[:1] == ["SIZE"] and macro in sizes and sizes[macro] is None:
                sizes[macro] = (float(words[1]), float(words[3]))
blocks = {name for name in replaced if sizes.get(name)}
orients = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}
placements = []
with open(args.def_file) as def_text:
    units = None
    for line in def_text:
        words = line.replace("(", " ").replace(")", " ").split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif len(words) >= 8 and words[0] == "-" and words[2] in blocks and words[3] == "+":
            placements.append((words[1], words[2], float(words[5]) / units, float(words[6]) / units, words[7]))
if blocks:
    for instance in list(top.each_inst()):
        if instance.cell.name in blocks:
            instance.delete()
    for name, master, x, y, orient in placements:
        width, height = sizes[master]
        rotation = db.DTrans(orients[orient])
        outline = rotation * db.DBox(0, 0, width, height)
        trans = db.DTrans(orients[orient], db.DVector(x - outline.left, y - outline.bottom))
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), trans))
        print(f"merge: placed {name} ({master}) at {x:.3f} {y:.3f} {orient}")

# Stop on a cell without a layout unless it may keep its LEF view
missing = sorted(placed - replaced)
allowed = [name for name in missing if args.allow_empty and re.fullmatch(args.allow_empty, name)]
for name in allowed:
    print(f"merge: {name} keeps its LEF view, as it has no layout")
refused = [name for name in missing if name not in allowed]
if refused:
    sys.exit(f"merge: no layout for {len(refused)} cells: {' '.join(refused[:20])}")

# Write no dates into the library and cell headers, so that a rebuild of the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"merge: wrote {args.out}, {len(placed)} cells placed in {top.name}")
