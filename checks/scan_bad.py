#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist
from scan_trace import trace


def rewire(text, span, pin, net):
    start, end = span
    statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"FAIL scan bad: no single {pin} pin in '{text[start:end].strip()[:80]}'")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", default="3:100", help="chain:position of one link")
    parser.add_argument("--second", default="7:200", help="chain:position of the other")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = []
    for link in (args.first, args.second):
        chain, position = (int(field) for field in link.split(":"))
        chain_flops, _, _, fault = trace(netlist, chain)
        if fault or position >= len(chain_flops):
            sys.exit(f"FAIL scan bad: chain {chain} has no flop {position}")
        flops.append(chain_flops[position])

    # Swap the scan inputs of the two flops, so that each chain takes the
    # other's tail. The later edit comes first and keeps the earlier span valid.
    nets = [netlist.pins[flop]["SI"] for flop in flops]
    text = netlist.text
    edits = sorted(zip(flops, reversed(nets)), key=lambda edit: netlist.spans[edit[0]][0], reverse=True)
    for flop, net in edits:
        text = rewire(text, netlist.spans[flop], "SI", net)
    open(args.out, "w").write(text)
    print(f"scan bad: swapped the scan inputs of {flops[0]} and {flops[1]}")


if __name__ == "__main__":
    main()
