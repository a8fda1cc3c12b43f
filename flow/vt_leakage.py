#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"FAIL vt leakage: {message}")
    sys.exit(1)


# LIBERTY
# A cell's leakage is the mean of its state-dependent values, so every input
# state counts the same.
def cell_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        if not unit or unit.group(1) != "pW":
            fail(f"{path} does not give leakage in pW")
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip()
            values = [float(value) for value in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-\d.eE+]+)", block)]
            if not values:
                fail(f"{name} in {path} has no leakage values")
            leakage[name] = sum(values) / len(values)
    return leakage


def masters(path):
    text = open(path).read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    found = []
    for statement in section.group(2).split(";"):
        match = COMPONENT.match(" ".join(statement.split()))
        if match:
            found.append(match.group(2))
    if len(found) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    leakage = cell_leakage(args.liberty)
    count = collections.Counter()
    power = collections.Counter()
    for master in masters(args.def_file):
        flavour = FLAVOUR.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        if master not in leakage:
            fail(f"no Liberty leakage for {master}")
        count[flavour.group(1)] += 1
        power[flavour.group(1)] += leakage[master]
    cells = sum(count.values())
    total = sum(power.values())
    if not cells or total <= 0:
        fail("no logic cells with leakage")
    print(f"{'flavour':8} {'cells':>7} {'share':>7} {'leakage uW':>11} {'share':>7}")
    for flavour in ("R", "L", "SL"):
        print(f"{flavour + 'VT':8} {count[flavour]:7d} {100 * count[flavour] / cells:6.1f}% "
              f"{power[flavour] / 1e6:11.1f} {100 * power[flavour] / total:6.1f}%")
    print(f"{'all':8} {cells:7d} {'':7} {total / 1e6:11.1f}")


if __name__ == "__main__":
    main()
