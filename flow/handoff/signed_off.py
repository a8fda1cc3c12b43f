import argparse
import hashlib
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--layout", nargs="+", required=True)
args = parser.parse_args()

report = json.load(open(args.report))
if report.get("verdict") != "PASS":
    sys.exit(f"signed_off: {args.report} gives {report.get('verdict')}, not PASS")

# The views are written only from the files that the sign-off run judged.
for path in args.layout:
    recorded = report.get("inputs", {}).get(path)
    if recorded is None:
        sys.exit(f"signed_off: {path} is not among the inputs of {args.report}")
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        sys.exit(f"signed_off: {path} has changed since the sign-off run")
    print(f"signed_off: {path} is the signed-off file")
