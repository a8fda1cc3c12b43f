import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# One payload macro moves by one site, and the first M7 strap of VDD goes.
moved = False
removed = False
section = None
lines = []
for line in open(args.layout):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
        section = words[0]
    if not moved and section == "COMPONENTS" and "fakeregfile_64x64" in words:
        line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", line, count=1)
        moved = True
    if not removed and section == "SPECIALNETS" and words[:2] == ["NEW", "M7"] and "STRIPE" in words and words[-1] == ")":
        removed = True
        continue
    lines.append(line)
if not (moved and removed):
    sys.exit("ERROR no payload macro or M7 strap to change")
open(args.out, "w").writelines(lines)
