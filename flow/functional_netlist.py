#!/usr/bin/env python3
import argparse
import re
import sys

# Writes a copy of a netlist without the given output ports, which stay as
# wires, for an equivalence check of the functional ports alone.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--drop", nargs="+", required=True, help="output ports to leave out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header_end = text.find(");")
if header_end < 0:
    sys.exit(f"FAIL functional netlist: no module header in {args.netlist}")
header = text[:header_end]
body = text[header_end:]
for port in args.drop:
    header, count = re.subn(rf",\s*{re.escape(port)}\b(?=\s*(,|$))", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s*)?){re.escape(port)};", rf"\1wire\2{port};", body, flags=re.M)
    if count != 1 or declared != 1:
        sys.exit(f"FAIL functional netlist: output {port} is not a port of {args.netlist}")
open(args.out, "w").write(header + body)
