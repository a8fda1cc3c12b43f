#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)


def fail(message):
    print(f"FAIL slvt share: {message}")
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    declared, body = int(section.group(1)), section.group(2)
    found = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            fail(f"cannot read the component '{statement[:80]}'")
        name, master, rest = match.groups()
        found.append((name, master, re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest) is not None))
    if len(found) != declared:
        fail(f"{path} declares {declared} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="percent")
    args = parser.parse_args()

    # COUNT BY FLAVOR
    # Fill, tap and decap cells carry no logic and are counted apart. The
    # share is taken over the placed logic cells, the cells that the plan's
    # cell count means.
    logic = {"R": 0, "L": 0, "SL": 0}
    physical = {"R": 0, "L": 0, "SL": 0}
    unplaced = 0
    macros = 0
    for name, master, placed in components(args.def_file):
        flavor = STANDARD.search(master)
        if not flavor:
            macros += 1
            continue
        if not placed:
            unplaced += 1
            continue
        counts = physical if PHYSICAL.match(master) else logic
        counts[flavor.group(1)] += 1

    cells = sum(logic.values())
    if cells == 0:
        fail(f"no placed standard cells in {args.def_file}")
    share = 100.0 * logic["SL"] / cells
    with_physical = 100.0 * (logic["SL"] + physical["SL"]) / (cells + sum(physical.values()))

    print(f"slvt share: {cells} logic cells, RVT {logic['R']}, LVT {logic['L']}, SLVT {logic['SL']}")
    print(f"slvt share: {sum(physical.values())} fill, tap and decap cells apart, "
          f"{with_physical:.1f}% SLVT with them")
    print(f"slvt share: {macros} macros, {unplaced} unplaced standard cells left out")
    if share > args.limit:
        fail(f"{share:.1f}% SLVT of {cells} logic cells, above {args.limit:g}%")
    print(f"PASS slvt share: {share:.1f}% SLVT of {cells} logic cells, limit {args.limit:g}%")


if __name__ == "__main__":
    main()
