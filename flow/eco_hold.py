"""Holds every net but the changed ones while a metal-only change is routed.

hold:   writes a scratch DEF in which every routed net that the change does
        not touch is a special net, its wires and vias written as they are
        (rectangles and vias at their places), so that the router can
        neither move nor rip them up and routes the touched nets alone.
splice: puts the touched nets' new wiring from the routed scratch DEF into
        the changed DEF, whose other nets keep their wiring as it was.

The DEF is the router's own writing: regular wiring of paths with the
default width of each layer and half a width of extension at both ends,
vias at points, and patches (RECT) relative to a point.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def fail(message):
    sys.exit(f"FAIL eco hold: {message}")


def read(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def section(lines, name):
    """Index of the section's header line and of its END line."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name}\s+\d+\s*;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """The entries of a section, each a list of lines, in order."""
    found = []
    current = None
    for line in lines[start + 1:end]:
        if NET_START.match(line) and (current is None or current[-1].rstrip().endswith(";")):
            current = [line]
            found.append(current)
        elif current is not None:
            current.append(line)
        elif line.strip():
            fail(f"cannot read '{line.strip()[:60]}'")
    for entry in found:
        if not entry[-1].rstrip().endswith(";"):
            fail(f"the entry of {NET_START.match(entry[0]).group(1)} does not end")
    return found


def layer_widths(lef):
    widths = {}
    layer = None
    units = None
    for line in read(lef):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"^\s*WIDTH\s+([\d.]+)\s*;", line)
        if match and layer and layer not in widths:
            widths[layer] = float(match.group(1))
        if re.match(rf"^\s*END\s+{re.escape(layer or '')}\s*$", line):
            layer = None
    if not widths:
        fail(f"no layer widths in {lef}")
    return widths


def shapes(entry, widths, units):
    """Rectangles and vias of one net's regular wiring."""
    text = " ".join(line.strip() for line in entry)
    routed = text.find("+ ROUTED")
    if routed < 0:
        return None
    # Other options after the wiring end it.
    wiring = text[routed + len("+ ROUTED"):].rstrip(" ;")
    wiring = re.split(r"\s\+\s(?!ROUTED)", wiring)[0]
    rects = []
    vias = []
    for part in re.split(r"\bNEW\b", wiring):
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            fail(f"unknown layer {layer} in {text[:60]}")
        half = round(widths[layer] * units / 2)
        index = 1
        if index < len(tokens) and tokens[index] == "TAPER":
            index += 1
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) != 2:
                    fail(f"cannot read a point of {text[:60]}")
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:close])
                x, y = points[-1]
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index = close + 1
            elif token in ("VIRTUAL", "MASK"):
                fail(f"{token} wiring is not read: {text[:60]}")
            else:
                # A via at the last point
                x, y = points[-1]
                vias.append((token, x, y))
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return rects, vias


def hold(args):
    lines = read(args.def_file)
    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}
    units_line = next((line for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units_line is None:
        fail("no UNITS line")
    units = int(units_line.split()[3])
    widths = layer_widths(args.lef)
    net_start, net_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    kept = []
    held = []
    found = set()
    for entry in entries(lines, net_start, net_end):
        name = NET_START.match(entry[0]).group(1)
        plain = name.replace("\\", "")
        found.add(plain)
        if plain in touched or "+ ROUTED" not in " ".join(entry):
            kept.append(entry)
            continue
        rects, vias = shapes(entry, widths, units)
        head = " ".join(line.strip() for line in entry)
        connections = head[:head.find("+ ROUTED")].rstrip()
        use = re.search(r"\+ USE (\w+)", head)
        connections = re.sub(r"\s\+\s(USE|NONDEFAULTRULE)\s+\S+", "", connections)
        text = [f"    {connections} + USE {use.group(1) if use else 'SIGNAL'}"]
        for layer, x1, y1, x2, y2 in rects:
            text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        # Vias as points of special paths: a path holds only the via.
        lower = {"VIA12": "M1", "VIA23": "M2", "VIA34": "M3", "VIA45": "M4", "VIA56": "M5",
                 "VIA67": "M6", "VIA78": "M7", "VIA89": "M8"}
        for index, (via, x, y) in enumerate(vias):
            if via not in lower:
                fail(f"unknown via {via}")
            text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {lower[via]} 0 ( {x} {y} ) {via}")
        text[-1] += " ;"
        held.append(text)
    missing = touched - found
    if missing:
        fail(f"{len(missing)} touched nets are not in the DEF, first {sorted(missing)[0]}")
    specials = entries(lines, special_start, special_end)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;")
    for entry in specials:
        out.extend(entry)
    for entry in held:
        out.extend(entry)
    out.extend(lines[special_end:net_start])
    out.append(f"NETS {len(kept)} ;")
    for entry in kept:
        out.extend(entry)
    out.extend(lines[net_end:])
    if special_start > net_start:
        fail("SPECIALNETS after NETS is not handled")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"PASS eco hold: {len(held)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(touched)} touched)")


def splice(args):
    lines = read(args.def_file)
    routed = read(args.routed)
    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}
    start, end = section(routed, "NETS")
    new = {}
    for entry in entries(routed, start, end):
        plain = NET_START.match(entry[0]).group(1).replace("\\", "")
        if plain in touched:
            new[plain] = entry
    start, end = section(lines, "NETS")
    out = lines[:start + 1]
    replaced = 0
    for entry in entries(lines, start, end):
        plain = NET_START.match(entry[0]).group(1).replace("\\", "")
        if plain in new:
            out.extend(new[plain])
            replaced += 1
        else:
            out.extend(entry)
    out.extend(lines[end:])
    unrouted = [name for name, entry in new.items() if "+ ROUTED" not in " ".join(entry)
                and sum(" ".join(entry).count(c) for c in "(") > 1]
    if replaced != len(new) or len(new) != len(touched):
        fail(f"{len(touched)} touched nets, {len(new)} in the routed DEF, {replaced} replaced")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    # The layers that the change alters: those of the touched nets' wiring
    # before and after it, vias named by their cut layer.
    cut = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
           "VIA78": "V7", "VIA89": "V8"}
    altered = {}
    for label, path in (("before", args.start), ("after", args.routed)):
        source = read(path)
        first, last = section(source, "NETS")
        layers = set()
        for entry in entries(source, first, last):
            if NET_START.match(entry[0]).group(1).replace("\\", "") not in touched:
                continue
            text = " ".join(line.strip() for line in entry)
            layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text))
            layers |= {cut.get(via, via) for via in re.findall(r"\)\s+(VIA\d\d)", text)}
        altered[label] = layers
    order = lambda name: (int(name[1:]), name[0] == "M")
    print("eco splice: layers of the touched nets before the change: " + " ".join(sorted(altered["before"], key=order)))
    print("eco splice: layers of the touched nets after the change: " + " ".join(sorted(altered["after"], key=order)))
    if args.layers_out:
        with open(args.layers_out, "w") as handle:
            handle.write("before " + " ".join(sorted(altered["before"], key=order)) + "\n")
            handle.write("after " + " ".join(sorted(altered["after"], key=order)) + "\n")
    print(f"PASS eco splice: {replaced} nets take their new wiring, {len(unrouted)} of them without wires")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("hold", "splice"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--lef", help="technology LEF, for the layers' widths (hold)")
    parser.add_argument("--routed", help="the routed scratch DEF (splice)")
    parser.add_argument("--start", help="the DEF before the change, for the layers that it alters (splice)")
    parser.add_argument("--layers-out", help="file for those layers (splice)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        if not args.lef:
            fail("hold needs --lef")
        hold(args)
    else:
        if not args.routed or not args.start:
            fail("splice needs --routed and --start")
        splice(args)


if __name__ == "__main__":
    main()
