#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(.+)$")
GATE_ROLE = re.compile(r"^([a-z0-9]+)_(\d+)_(\d+)$")
COLUMNS = ["name", "cluster", "master", "type", "x_um", "y_um", "state", "driven_net"]


def fail(message):
    print(f"FAIL spare map: {message}")
    sys.exit(1)


def read_lef(paths):
    """Size and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1].rstrip(";")
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """Spare components, and the pins of every net that touches a spare."""
    units = 1000
    components = {}
    nets = {}
    section = None
    statement = None

    def component(words):
        name, master = words[1], words[2]
        if not SPARE_NAME.match(name):
            return
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = {"master": master, "place": place}

    def net(words):
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        if any(SPARE_NAME.match(inst) for inst, _ in pins):
            nets[words[1]] = pins

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1] == "DISTANCE":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                statement = []
            elif statement is None:
                continue
            statement.extend(words)

            # A net's pins come before its first option, and the routing
            # after it can run to thousands of lines.
            if section == "COMPONENTS" and words[-1] == ";":
                component(statement)
                statement = None
            elif section == "NETS" and ("+" in words or words[-1] == ";"):
                net(statement)
                statement = None
    return units, components, nets


def pin_nets(nets):
    """Net of each spare pin."""
    found = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if SPARE_NAME.match(inst):
                found[(inst, pin)] = name
    return found


def spare_type(role):
    if role in ("tielo", "tiehi"):
        return role
    match = re.match(r"^sdf_(clk|ring_clk)$", role)
    if match:
        return match.group(1)
    match = GATE_ROLE.match(role)
    if match:
        return match.group(1)
    return None


def write_map(args):
    units, components, nets = read_def(args.def_file)
    if not components:
        fail(f"no spare cells in {args.def_file}")
    macros = read_lef(args.lef)
    by_pin = pin_nets(nets)
    rows = []

    for name in sorted(components, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)]):
        column, row, role = SPARE_NAME.match(name).groups()
        cluster = f"{column}_{row}"
        master = components[name]["master"]
        kind = spare_type(role)
        if kind is None:
            fail(f"{name} is no spare of the rule")
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master}")
        if components[name]["place"] is None:
            fail(f"{name} is not placed")

        # Cell centre
        x, y, orient = components[name]["place"]
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x_um = x / units + width / 2
        y_um = y / units + height / 2

        # A gate is used once an input leaves its cluster's tie nets or its
        # output reaches another pin. A flop is used once its D leaves the
        # low tie, because its clock, scan pins and output are always
        # connected. A tie is used once its net reaches a cell outside the
        # cluster.
        ties = {f"spare_{cluster}_lo", f"spare_{cluster}_hi"}
        used = False
        driven = ""
        for pin, info in macros[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = by_pin.get((name, pin))
            if kind in ("clk", "ring_clk"):
                if info["direction"] == "OUTPUT":
                    driven = net or ""
                elif pin == "D":
                    used = net != f"spare_{cluster}_lo"
            elif info["direction"] == "OUTPUT":
                if net is None:
                    continue
                driven = net
                if kind in ("tielo", "tiehi"):
                    used |= any(not inst.startswith(f"spare_{cluster}_") for inst, _ in nets[net])
                else:
                    used |= len(nets[net]) > 1
            elif net is not None and net not in ties:
                used = True
        rows.append([name, cluster, master, kind, f"{x_um:.3f}", f"{y_um:.3f}",
                     "used" if used else "free", driven if used else ""])

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by flow/spare_map.py from {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    used_count = sum(row[6] == "used" for row in rows)
    print(f"spare map: {len(rows)} spare cells in {len({row[1] for row in rows})} clusters, "
          f"{used_count} used, written to {args.out}")


def check_map(args):
    _, components, _ = read_def(args.def_file)
    if not components:
        fail(f"no spare cells in {args.def_file}")
    with open(args.check) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        fail(f"{args.check} has no header row")
    names = [row[0] for row in rows[1:] if row]
    missing = sorted(set(components) - set(names))
    extra = sorted(set(names) - set(components))
    if len(names) != len(components) or missing or extra:
        fail(f"{len(names)} rows for {len(components)} spare cells, missing {missing[:3]}, extra {extra[:3]}")
    print(f"PASS spare map: {len(names)} rows, one for each spare cell of {args.def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for sizes and pin directions")
    parser.add_argument("--out", help="map to write")
    parser.add_argument("--check", help="map to read back against the DEF")
    args = parser.parse_args()
    if args.check:
        check_map(args)
    elif args.out and args.lef:
        write_map(args)
    else:
        parser.error("give --out with --lef, or --check")


if __name__ == "__main__":
    main()
