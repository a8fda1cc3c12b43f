import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--raw", required=True)
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# PITCHES
# A layer with two pitches, x and y, is kept clear by the larger one. Only
# the first PITCH statement counts, because the LEF58 properties that follow
# repeat the word.
pitch = {}
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
        layer = None
    elif layer and words[:1] == ["PITCH"] and layer not in pitch:
        pitch[layer] = max(float(value) for value in words[1:] if re.fullmatch(r"[\d.]+", value))
missing = [name for name in args.layers if name not in pitch]
if missing:
    sys.exit(f"obstructions: no pitch for {missing} in {args.tech_lef}")

# ABSTRACT AS WRITTEN
text = open(args.raw).read()
units = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
if not size or "\n  OBS\n" not in text:
    sys.exit(f"obstructions: {args.raw} has no size or no obstructions")
head, tail = text.split("\n  OBS\n", 1)
tail = tail.split("\n  END\n", 1)[1]


def dbu(value):
    return round(float(value) * units)


die = db.Box(0, 0, dbu(size.group(1)), dbu(size.group(2)))
pins = {name: db.Region() for name in args.layers}
layer = None
for line in head.splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"] and layer in pins:
        pins[layer].insert(db.Box(*(dbu(value) for value in words[1:5])))

# OBSTRUCTIONS
# Each routing layer up to the top one is blocked over the die, less its
# pins grown by one pitch, so that the router can reach them. Implant and
# well layers are left out.
lines = ["  OBS"]
for name in args.layers:
    grown = pins[name].sized(dbu(pitch[name]))
    blocked = (db.Region(die) - grown).merged()
    lines.append(f"    LAYER {name} ;")
    for box in sorted(shape.bbox() for shape in blocked.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each()):
        lines.append(f"     RECT  {box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g} ;")
lines.append("  END")

with open(args.out, "w") as output:
    output.write(head + "\n" + "\n".join(lines) + "\n" + tail)
print(f"obstructions: {len(lines) - 2 - len(args.layers)} rectangles on {' '.join(args.layers)}")
