import argparse
import collections
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", required=True)
args = parser.parse_args()

failures = 0


def verdict(name, faults, figure=""):
    global failures
    if faults:
        failures += 1
        print(f"FAIL {name}: {len(faults)} {faults[:5]}")
    else:
        print(f"PASS {name} {figure}")


# PLACED CELLS OF THE LAYOUT
placed = collections.Counter()
die = None
with open(args.def_file) as layout_def:
    for line in layout_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            break
    for line in layout_def:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            placed[words[2]] += 1

# GDS
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
verdict("top cell", [] if tops == [args.top] else [f"top cells {tops}"], args.top)
top = layout.cell(args.top)
if top is None:
    sys.exit(1)

outline = top.dbbox()
expected = db.DBox(die.left / units, die.bottom / units, die.right / units, die.top / units)
verdict("outline", [] if (outline + expected) == outline else [f"{outline} inside the die {expected}"], str(outline))

# REFERENCES
# Every cell that the layout places stands in the top with the same count,
# and has a drawing, but for the black boxes.
black_box = re.compile(args.black_box)
found = collections.Counter()
for instance in top.each_inst():
    found[instance.cell.name] += instance.size()
faults = [f"{name} {found[name]} of {count}" for name, count in sorted(placed.items()) if found[name] != count]
verdict("placed cells", faults, f"{sum(placed.values())} of {len(placed)} masters")

empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
boxes = [name for name in empty if black_box.fullmatch(name)]
verdict("drawn cells", [name for name in empty if not black_box.fullmatch(name)], f"black boxes {boxes}")

sys.exit(1 if failures else 0)
