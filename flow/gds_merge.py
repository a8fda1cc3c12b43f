import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", default="")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH LEF ABSTRACTS
# The technology file gives the layer map and the reader's settings. Its
# own LEF paths count from the DEF's folder, so the LEF files are named here
# in full.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Each cell that the DEF places takes its drawn layout from the kit's GDS.
drawn = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn.setdefault(cell.name, (library, cell.cell_index()))

black_box = re.compile(args.black_box) if args.black_box else None
boxes = set()
unknown = set()
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    name = cell.name
    if name in drawn:
        library, source = drawn[name]
        cell.clear()
        cell.copy_tree(library.cell(source))
    elif black_box and black_box.fullmatch(name):
        # The SRAM macros have no layout in the kit, so they stay empty
        # cells of their own name, as black boxes for the decks.
        cell.clear()
        boxes.add(name)
    elif not cell.is_proxy() and not name.upper().startswith("VIA"):
        unknown.add(name)

# The reader draws the DEF's own vias. Any other cell without a layout is
# an error.
if unknown:
    sys.exit("gds_merge: no layout for " + " ".join(sorted(unknown)[:20]))

# Without timestamps the same layout always gives the same file, so the
# hand-off can hold the GDS to the one that sign-off read.
layout.cleanup()
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_merge: {len(drawn)} kit cells read, black boxes {' '.join(sorted(boxes))}, wrote {args.out}")
