import argparse
import collections
import re
import sys

MACRO_MASTERS = ("fakeram_32x46", "fakeregfile_64x64")
SUPPLY_NETS = ("VDD", "VSS")


def sections(path):
    found = collections.defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            if section is not None:
                found[section].append(line.strip())
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if not found[name]:
            sys.exit(f"ERROR {path} has no {name} section")
    return found


def statements(lines):
    text = " ".join(lines)
    return [part.strip() for part in text.split(";") if part.strip()]


def macros(lines):
    placed = {}
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in MACRO_MASTERS:
            continue
        match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            sys.exit(f"ERROR macro {words[1]} has no placement")
        placed[words[1]] = (words[2], match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
    return placed


def supply_wires(lines):
    wires = {}
    for statement in statements(lines):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in SUPPLY_NETS:
            continue
        routed = statement.find("+ ROUTED")
        if routed < 0:
            sys.exit(f"ERROR supply net {words[1]} has no wires")
        body = statement[routed + len("+ ROUTED"):]
        body = re.split(r"\+ USE \S+", body)[0]
        segments = [" ".join(part.split()) for part in body.split(" NEW ")]
        wires[words[1]] = collections.Counter(segments)
    return wires


def vias(lines, used):
    defined = {}
    for statement in statements(lines):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            defined[words[1]] = " ".join(words[2:])
    return {name: defined.get(name) for name in used}


def used_vias(wires):
    names = set()
    for counter in wires.values():
        for segment in counter:
            last = segment.split()[-1]
            if not last.startswith(")"):
                names.add(last)
    return names


def verdict(name, faults, summary):
    if faults:
        print(f"FAIL {name}: {len(faults)} differences")
        for fault in faults[:10]:
            print(f"  {fault}")
        return False
    print(f"PASS {name}: {summary}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    base = sections(args.base)
    layout = sections(args.layout)

    # MACROS
    base_macros = macros(base["COMPONENTS"])
    layout_macros = macros(layout["COMPONENTS"])
    if not base_macros:
        sys.exit(f"ERROR {args.base} has no macros")
    faults = []
    for name in sorted(set(base_macros) | set(layout_macros)):
        if base_macros.get(name) != layout_macros.get(name):
            faults.append(f"{name}: base {base_macros.get(name)}, layout {layout_macros.get(name)}")
    passed = verdict("macros", faults, f"{len(base_macros)} macros with the base's masters, places and orientations")

    # SUPPLY WIRES AND VIAS
    base_wires = supply_wires(base["SPECIALNETS"])
    layout_wires = supply_wires(layout["SPECIALNETS"])
    faults = []
    for net in SUPPLY_NETS:
        if net not in base_wires:
            sys.exit(f"ERROR {args.base} has no wires on {net}")
        missing = base_wires[net] - layout_wires.get(net, collections.Counter())
        extra = layout_wires.get(net, collections.Counter()) - base_wires[net]
        faults += [f"{net} missing: {segment}" for segment in missing.elements()]
        faults += [f"{net} added: {segment}" for segment in extra.elements()]
    names = used_vias(base_wires) | used_vias(layout_wires)
    base_vias = vias(base["VIAS"], names)
    layout_vias = vias(layout["VIAS"], names)
    for name in sorted(names):
        if base_vias[name] is None:
            continue
        if base_vias[name] != layout_vias[name]:
            faults.append(f"via {name}: base {base_vias[name]}, layout {layout_vias[name]}")
    count = sum(sum(counter.values()) for counter in base_wires.values())
    passed &= verdict("grid", faults, f"{count} wires and vias on {' and '.join(SUPPLY_NETS)}, {len(names)} via types")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
