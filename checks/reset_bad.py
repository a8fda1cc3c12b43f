#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import INVERTER, OUTPUT_PINS, PASS_THROUGH, Netlist

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fake)")


def reset_nets(netlist, sources):
    """Every net of the reset trees, with its value while reset is inactive."""
    inactive = {}
    pending = []
    for name in netlist.cells:
        if sources.search(name):
            pending.append((netlist.pins[name]["Y"], 0))
    if not pending:
        sys.exit("FAIL reset bad: no reset bypass cell in the netlist")
    while pending:
        net, value = pending.pop()
        if net in inactive:
            continue
        inactive[net] = value
        for inst, _ in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if PASS_THROUGH.match(cell):
                pending.append((netlist.pins[inst]["Y"], value))
            elif INVERTER.match(cell):
                pending.append((netlist.pins[inst]["Y"], 1 - value))
    return inactive


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("--sources", default=r"_rst_sync\.u_(early|reset)_bypass$")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    inactive = reset_nets(netlist, re.compile(args.sources))
    flops = [name for name in netlist.cells if args.flop in name and SEQUENTIAL.match(netlist.cells[name])]
    if len(flops) != 1:
        sys.exit(f"FAIL reset bad: {len(flops)} flops match {args.flop}")
    flop = flops[0]

    # CUT THE NEAREST RESET PIN
    # The data cone of the flop is searched breadth first, so the cut lands on
    # the gate closest to the flop and leaves the other flops' resets alone.
    pending = [netlist.pins[flop]["D"]]
    seen = set()
    while pending:
        net = pending.pop(0)
        driver = netlist.drivers.get(net)
        if net in seen or driver is None or SEQUENTIAL.match(netlist.cells[driver[0]]):
            continue
        seen.add(net)
        inst = driver[0]
        for pin, source in netlist.pins[inst].items():
            if pin in OUTPUT_PINS:
                continue
            if source in inactive and not PASS_THROUGH.match(netlist.cells[inst]) \
                    and not INVERTER.match(netlist.cells[inst]):
                start, end = netlist.spans[inst]
                statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}(1'b{inactive[source]})",
                                           netlist.text[start:end])
                if count != 1:
                    sys.exit(f"FAIL reset bad: cannot rewrite pin {pin} of {inst}")
                open(args.out, "w").write(netlist.text[:start] + statement + netlist.text[end:])
                print(f"reset bad: tied {inst}/{pin} to {inactive[source]}, the reset of {flop}")
                return
            pending.append(source)
    sys.exit(f"FAIL reset bad: no reset reaches {flop}")


if __name__ == "__main__":
    main()
