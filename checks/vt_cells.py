#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\)\s*;(.*?)^endmodule", re.M | re.S)
PORTS = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    # The kit has Verilog for the RVT cells only. The other flavors share
    # their function and pins, so a wrapper around the RVT cell serves.
    lines = []
    count = 0
    for path in args.models:
        text = pathlib.Path(path).read_text()
        for match in MODULE.finditer(text):
            cell, header, body = match.groups()
            ports = [name.strip() for name in header.split(",") if name.strip()]
            declared = []
            for direction, names in PORTS.findall(body):
                declared += [(direction, name.strip()) for name in names.split(",")]
            if sorted(name for _, name in declared) != sorted(ports):
                sys.exit(f"FAIL vt cells: cannot read the ports of {cell} in {path}")
            for flavor in ("L", "SL"):
                lines.append(f"module {cell}_ASAP7_75t_{flavor} ({', '.join(ports)});")
                lines += [f"  {direction} {name};" for direction, name in declared]
                pins = ", ".join(f".{name}({name})" for name in ports)
                lines.append(f"  {cell}_ASAP7_75t_R rvt ({pins});")
                lines.append("endmodule")
            count += 1
    if count == 0:
        sys.exit("FAIL vt cells: no cell models found")

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"vt cells: {count} cells in LVT and SLVT")


if __name__ == "__main__":
    main()
