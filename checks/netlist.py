import re
import sys

HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")

# Cells that pass a scan path through unchanged or inverted
PASS_THROUGH = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    """One flat module: its instances, their pins and the loads of each net."""

    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            sys.exit(f"FAIL netlist: cannot read {path} ({error.strerror})")
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        self.parse()

    def parse(self):
        body_start = self.text.find(";") + 1
        body_end = self.text.rfind("endmodule")
        if body_start <= 0 or body_end < 0:
            sys.exit(f"FAIL netlist: no module in {self.path}")
        position = body_start
        for statement in self.text[body_start:body_end].split(";"):
            start = position
            position += len(statement) + 1
            if not statement.strip() or DECLARATION.match(statement):
                continue
            match = HEADER.match(statement)
            if not match:
                sys.exit(f"FAIL netlist: cannot read '{statement.strip()[:80]}' in {self.path}")
            cell, name, connections = match.groups()
            pins = {pin: net for pin, net in PIN.findall(connections)}
            if not pins:
                sys.exit(f"FAIL netlist: instance {name} has no pins in {self.path}")
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = (start, position - 1)
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]
