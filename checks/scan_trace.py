#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import INVERTER, PASS_THROUGH, SCAN_FLOP, Netlist

RECORD_LINE = re.compile(r"^\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")


def read_record(path):
    chains = {}
    try:
        lines = open(path).readlines()
    except OSError as error:
        sys.exit(f"FAIL scan trace: cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = RECORD_LINE.match(line)
        if not match:
            sys.exit(f"FAIL scan trace: cannot read line {number} of {path}")
        chain, _, length, first, last = match.groups()
        chains[int(chain)] = {
            "length": int(length),
            "first": first.replace("\\", ""),
            "last": last.replace("\\", ""),
        }
    if sorted(chains) != list(range(len(chains))) or not chains:
        sys.exit(f"FAIL scan trace: chains in {path} are not numbered from 0")
    return chains


def next_stops(netlist, net, inverted):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            stops.append((net, inverted))
        for inst, pin in netlist.loads.get(net, []):
            cell = netlist.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append((inst, inverted))
            elif PASS_THROUGH.match(cell) and "Y" in netlist.pins[inst]:
                pending.append((netlist.pins[inst]["Y"], inverted))
            elif INVERTER.match(cell) and "Y" in netlist.pins[inst]:
                pending.append((netlist.pins[inst]["Y"], not inverted))
    return stops


def trace(netlist, chain):
    """Flops from a scan input to the first scan output, and whether the path inverts."""
    flops = []
    net = f"scan_in[{chain}]"
    inverted = False
    while True:
        stops = next_stops(netlist, net, inverted)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            return flops, None, None, f"{len(stops)} scan paths leave {where}"
        stop, inverted = stops[0]
        if stop not in netlist.cells:
            return flops, inverted, stop, None
        if stop in flops:
            return flops, None, None, f"loop at {stop}"
        flops.append(stop)
        net = netlist.pins[stop].get("QN")
        if net is None:
            return flops, None, None, f"{stop} has no QN"
        inverted = not inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = read_record(args.record)
    netlist = Netlist(args.netlist)

    # TRACE EACH CHAIN
    # A chain that does not reach its own scan output gets no polarity, and
    # the simulation fails it with what it saw there.
    polarity = []
    chained = set()
    for chain, expected in sorted(record.items()):
        flops, inverted, port, fault = trace(netlist, chain)
        chained.update(flops)
        if port != f"scan_out[{chain}]":
            fault = fault or f"reaches {port}"
            print(f"scan trace: chain {chain} broken after {len(flops)} flops, {fault}")
            polarity.append(-1)
            continue
        polarity.append(int(inverted))
        ends = tuple(name.lstrip("\\") for name in (flops[0], flops[-1])) if flops else ("", "")
        agrees = ends == (expected["first"], expected["last"]) and len(flops) == expected["length"]
        print(f"scan trace: chain {chain} {len(flops)} flops, {'inverting' if inverted else 'not inverting'}"
              f"{'' if agrees else ', differs from the stitch record'}")
    unchained = len(set(netlist.scan_flops()) - chained)
    print(f"scan trace: {len(chained)} scan flops on chains, {unchained} on none")

    # EXPECTED SHIFT
    # Lengths come from the stitch record and polarity from the trace, so a
    # link that was moved shows up in simulation as a wrong length.
    chains = sorted(record)
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int UNCHAINED = {unchained};\n")
        lengths = ", ".join(str(record[chain]["length"]) for chain in chains)
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam int INVERTED [CHAINS] = '{{{', '.join(map(str, polarity))}}};\n")


if __name__ == "__main__":
    main()
