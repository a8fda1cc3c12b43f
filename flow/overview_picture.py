import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--height", type=int, default=540)
args = parser.parse_args()

other = "other"
payload_master = "fakeregfile_64x64"
brick_master = "fakeram_32x46"


def fail(message):
    print(f"overview picture: {message}", file=sys.stderr)
    sys.exit(1)


# LEF SIZES
sizes = {}
classes = {}
clocked = set()
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and words[1] == "CLK":
                clocked.add(macro)
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None

# DEF SECTIONS
with open(args.def_file) as handle:
    text = handle.read()

units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [int(value) for value in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]


def section(name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def unescape(name):
    return name.replace("\\", "")


placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# COMPONENTS
cells = {}
macros = []
for statement in section("COMPONENTS"):
    words = statement.split()
    name, master = unescape(words[1]), words[2]
    place = placement.search(statement)
    if not place:
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if classes.get(master) == "BLOCK":
        macros.append((name, master, box))
    elif classes.get(master) not in ("CORE WELLTAP", "CORE SPACER"):
        cells[name] = (master, box)

# PINS
pin_groups = {
    "updates": re.compile(r"upd_"),
    "records": re.compile(r"out_"),
    "ports": re.compile(r"(fill|drain|ring)_"),
    "control": re.compile(r"(clk|rst_n|scan_)"),
}
pins = []
for statement in section("PINS"):
    name = statement.split()[1]
    place = placement.search(statement)
    if not place or re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
        continue
    group = next((key for key, pattern in pin_groups.items() if pattern.match(name)), other)
    pins.append((name, group, int(place.group(1)), int(place.group(2))))

# NETS
# Clock and scan pins and broadcast nets (reset, scan enable, their buffer
# trees) would pull every cell towards one lane, so they give no votes.
skipped_pins = {"CLK", "SI", "SE"}
fanout_limit = 32
neighbours = defaultdict(list)
for statement in section("NETS"):
    if re.search(r"\+\s*USE\s+(CLOCK|POWER|GROUND)", statement):
        continue
    members = {unescape(instance) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
               if instance != "PIN" and pin not in skipped_pins and unescape(instance) in cells}
    if len(members) < 2 or len(members) > fanout_limit:
        continue
    for member in members:
        neighbours[member].append(members)

# LANES BY NAME
lane_name = re.compile(r"g_lane\[(\d+)\]\.")
lane_count = 4
lanes = {}
for name in cells:
    match = lane_name.match(name)
    if match:
        lanes[name] = int(match.group(1))
    elif "." in name:
        lanes[name] = other

# LANES BY CONNECTION
# Named cells outside the lanes vote for grey, so that logic of the ring
# node and the fill and drain engine is not drawn into a lane.
rounds = 6
for _ in range(rounds):
    found = {}
    for name in cells:
        if name in lanes:
            continue
        votes = Counter()
        for members in neighbours[name]:
            for member in members:
                if member != name and member in lanes:
                    votes[lanes[member]] += 1
        ranked = votes.most_common(2)
        if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
            found[name] = ranked[0][0]
    if not found:
        break
    lanes.update(found)

# CHECKS
registers = [name for name, (master, _) in cells.items() if master in clocked]
lane_registers = [name for name in registers if lanes.get(name, other) != other]
lane_cells = Counter(lanes.get(name, other) for name in cells)
register_share = len(lane_registers) / max(len(registers), 1)
print(f"macros {len(macros)}, pins {len(pins)}, cells {len(cells)}")
print(f"registers {len(registers)}, in a lane {len(lane_registers)} ({100 * register_share:.1f}%)")
print("cells by lane " + ", ".join(f"{key} {lane_cells[key]}" for key in [*range(lane_count), other]))
if not macros:
    fail("the DEF has no macros")
if not pins:
    fail("the DEF has no pins")
# The fill and drain engine, the ring node and the core registers hold
# about a fifth of the registers and belong to no lane.
minimum_register_share = 0.7
if register_share < minimum_register_share:
    fail(f"only {100 * register_share:.1f}% of the registers have a lane")
for lane in range(lane_count):
    if not lane_cells[lane]:
        fail(f"lane {lane} has no cells")

# LAYOUT
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("overview")


def layer(number):
    return layout.layer(number, 0)


die_box = db.Box(*die)
top.shapes(layer(1)).insert(die_box)

for name, (master, box) in cells.items():
    lane = lanes.get(name, other)
    top.shapes(layer(10 + lane if lane != other else 14)).insert(box)

for name, master, box in macros:
    top.shapes(layer(20 if master == payload_master else 21)).insert(box)

# Pins are far below a pixel, so each is drawn as a tick outside its edge.
tick_length = round(1.6 * units)
tick_width = round(0.25 * units)
group_layers = {group: 30 + index for index, group in enumerate([*pin_groups, other])}
for name, group, x, y in pins:
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distance, key=distance.get)
    if edge == "west":
        tick = db.Box(die[0] - tick_length, y - tick_width, die[0], y + tick_width)
    elif edge == "east":
        tick = db.Box(die[2], y - tick_width, die[2] + tick_length, y + tick_width)
    elif edge == "south":
        tick = db.Box(x - tick_width, die[1] - tick_length, x + tick_width, die[1])
    else:
        tick = db.Box(x - tick_width, die[3], x + tick_width, die[3] + tick_length)
    top.shapes(layer(group_layers[group])).insert(tick)

# LABELS
font = db.TextGenerator.default_generator()


def label(words, number, x, y, rotate=False, backing=False, height=3.2):
    region = font.text(words, layout.dbu, height / font.dheight(), False, 0.04)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    bounds = region.bbox()
    region.move(round(x - bounds.center().x), round(y - bounds.center().y))
    if backing:
        top.shapes(layer(41)).insert(region.bbox().enlarged(round(0.8 * units)))
    top.shapes(layer(number)).insert(region)


macro_boxes = defaultdict(list)
for name, master, box in macros:
    match = lane_name.match(name)
    macro_boxes[(int(match.group(1)) if match else other, master)].append(box)

above = die[3] + round(5.0 * units)
below = die[1] - round(5.0 * units)
for lane in range(lane_count):
    group = db.Box()
    for box in macro_boxes[(lane, payload_master)]:
        group += box
    if group.empty():
        fail(f"lane {lane} has no payload macros")
    y = above if group.center().y > die_box.center().y else below
    label(f"lane {lane}", 10 + lane, group.center().x, y)

bricks = [box for name, master, box in macros if master == brick_master]
for west in (True, False):
    column = sorted((box for box in bricks if (box.center().x < die_box.center().x) == west),
                    key=lambda box: box.bottom)
    if len(column) > 1:
        label("brick tables", 40, column[0].center().x, (column[0].top + column[-1].bottom) / 2,
              backing=True, height=2.6)

label("updates in", 30, die[0] - round(5.5 * units), die_box.center().y, rotate=True)
label("records out", 31, die[2] + round(5.5 * units), die_box.center().y, rotate=True)
label("fill, drain, ring", 32, die_box.center().x, above)
label("clock, reset, scan", 33, die_box.center().x, below)

# RENDER
styles = {
    1: ("#ffffff", "#202020", 1),
    10: ("#1f5fbf", "#1f5fbf", 0),
    11: ("#d62728", "#d62728", 0),
    12: ("#2a9d2a", "#2a9d2a", 0),
    13: ("#8e44ad", "#8e44ad", 0),
    14: ("#b0b0b0", "#b0b0b0", 0),
    20: ("#e6dcc3", "#5e5038", 0),
    21: ("#f0b429", "#6e4a00", 0),
    30: ("#007c80", "#007c80", 0),
    31: ("#b8006b", "#b8006b", 0),
    32: ("#8a5a00", "#8a5a00", 0),
    33: ("#202020", "#202020", 0),
    34: ("#b0b0b0", "#b0b0b0", 0),
    40: ("#202020", "#202020", 0),
    41: ("#ffffff", "#ffffff", 0),
}
# Later entries of the layer list are drawn over earlier ones.
order = [1, 14, 10, 11, 12, 13, 20, 21, 30, 31, 32, 33, 34, 41, 40]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number in order:
    fill, frame, dither = styles[number]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 2 if number in (20, 21) else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

world = top.dbbox().enlarged(1.0, 1.0)
ratio = args.width / args.height
if world.width() / world.height() < ratio:
    world = world.enlarged((world.height() * ratio - world.width()) / 2, 0)
else:
    world = world.enlarged(0, (world.width() / ratio - world.height()) / 2)
view.save_image_with_options(args.out, args.width, args.height, 0, 1, 0, world, False)
print(f"wrote {args.out}")
