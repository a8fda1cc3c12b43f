import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--runs", nargs="+", required=True, help="MODE_CORNER")
parser.add_argument("--dir", required=True)
parser.add_argument("--tolerance", type=float, default=5.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def times(path):
    rows = {}
    for line in open(path):
        port, check, value, end = line.rstrip("\n").split("\t")
        rows[(port, check)] = (None if value == "-" else float(value), end)
    return rows


lines = [
    f"Port timing of the {args.level} models against the block, in ps.",
    "Setup and hold of an input count against the clock at its port, and an",
    "output's late and early times from the clock edge at the port. The block",
    "is the delivered netlist with its SPEF and the delivered constraints",
    f"without driving cells. Rows marked * differ by more than {args.tolerance:g} ps.",
]
worst = 0.0
for run in args.runs:
    model = times(os.path.join(args.dir, f"model_{run}.tsv"))
    block = times(os.path.join(args.dir, f"block_{run}.tsv"))
    if model.keys() != block.keys():
        sys.exit(f"accuracy: {run} has different paths in the model and the block")
    mode, corner = run.split("_")
    lines += ["", f"{mode} at {corner}", f"{'port':18} {'check':6} {'model':>8} {'block':>8} {'diff':>7}  block endpoint"]
    for (port, check), (value, end) in block.items():
        other = model[(port, check)][0]
        if value is None and other is None:
            lines.append(f"{port:18} {check:6} {'-':>8} {'-':>8} {'':>7}  no path")
            continue
        if value is None or other is None:
            lines.append(f"{port:18} {check:6} {other if other is not None else '-':>8} {value if value is not None else '-':>8} {'':>7}* path on one side only")
            worst = float("inf")
            continue
        difference = other - value
        worst = max(worst, abs(difference))
        mark = "*" if abs(difference) > args.tolerance else " "
        lines.append(f"{port:18} {check:6} {other:8.1f} {value:8.1f} {difference:+7.1f}{mark} {end}")
lines += ["", f"largest difference {worst:.1f} ps"]
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
