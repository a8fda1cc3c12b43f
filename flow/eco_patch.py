#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys

HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
CONSTANT = re.compile(r"^1'b([01])$")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|fake)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
DRIVE_AND_FLAVOUR = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_\w+$")


def fail(message):
    sys.exit(f"FAIL eco patch: {message}")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def plain(name):
    """Instance or net name without Verilog escaping."""
    return name[1:] if name.startswith("\\") else name


def function(cell):
    """A cell's logic function, without its drive strength and threshold."""
    return DRIVE_AND_FLAVOUR.sub("", cell)


def flavourless(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def register_key(name):
    """A register's RTL name, without the suffix that synthesis appends."""
    return re.sub(r"\$_\w+_$", "", plain(name))


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error.strerror})")
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        start = text.find(";") + 1
        end = text.rfind("endmodule")
        if start <= 0 or end < 0:
            fail(f"no module in {path}")
        for statement in text[start:end].split(";"):
            if not statement.strip():
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                bits = [plain(name)] if high is None else [
                    f"{plain(name)}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                continue
            if DECLARATION.match(statement):
                continue
            match = HEADER.match(statement)
            if not match:
                fail(f"cannot read '{statement.strip()[:80]}' in {path}")
            cell, name, connections = match.groups()
            name = plain(name)
            pins = {}
            for pin, net in PIN.findall(connections):
                if net.startswith("{"):
                    # Bus pins of the macros, MSB first
                    bits = [plain(bit.strip()) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = plain(net)
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if is_output(pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]))

    def registers(self):
        return {register_key(name): name for name in self.cells if self.sequential(name)}


class Liberty:
    """Output functions of the kit's cells, by cell name without flavour."""

    CELL = re.compile(r'^\s*cell\s*\(\s*"?(\w+?)"?\s*\)')
    PIN_GROUP = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]+)"')

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as handle:
                for line in handle:
                    match = self.CELL.match(line)
                    if match:
                        cell = flavourless(match.group(1))
                        continue
                    match = self.PIN_GROUP.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = self.FUNCTION.match(line)
                    if match and cell and pin:
                        expression = match.group(1)
                        expression = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                        expression = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", expression)
                        self.functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, "eval")
        if not self.functions:
            fail("no cell functions read")

    def output(self, cell, pin, values):
        try:
            return eval(self.functions[flavourless(cell)][pin], {}, {"v": values})
        except KeyError:
            fail(f"no function for {cell} pin {pin}")


class Simulator:
    """Values of every net under random register outputs and inputs, drawn
    by register and port name, so that two netlists of one RTL get the same
    draw and equal logic gives equal values."""

    def __init__(self, netlist, liberty, width, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.width = width - width % self.BLOCK
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.values = {}

    def words(self, text, count, width):
        digest = b""
        counter = 0
        while len(digest) * 8 < count * width:
            digest += hashlib.sha256(f"{self.seed} {text} {counter}".encode()).digest()
            counter += 1
        whole = int.from_bytes(digest, "big")
        block = (1 << width) - 1
        return [(whole >> (index * width)) & block for index in range(count)]

    # Patterns come in blocks of 64. In each block every bus takes its own
    # one-probability, from 1/32 to 31/32, so that long AND and carry chains
    # of one register are driven both ways while its neighbours differ.
    BIASES = [("and", 1), ("and", 2), ("and", 3), ("and", 5), ("or", 2), ("or", 3), ("or", 5)]
    BLOCK = 64

    def draw(self, text):
        bus = re.sub(r"\[\d+\]( \S+)?$", "", text)
        choices = self.words(f"bias {bus}", self.width // self.BLOCK, 8)
        value = 0
        for index, choice in enumerate(choices):
            operator, count = self.BIASES[choice % len(self.BIASES)]
            words = self.words(f"{text} {index}", count, self.BLOCK)
            block = words[0]
            for word in words[1:]:
                block = block & word if operator == "and" else block | word
            value |= block << (index * self.BLOCK)
        return value

    def leaf(self, net):
        constant = CONSTANT.match(net)
        if constant:
            return self.mask if constant.group(1) == "1" else 0
        if net in self.netlist.inputs or net not in self.netlist.drivers:
            return self.draw(f"port {net}")
        name, pin = self.netlist.drivers[net]
        if self.netlist.sequential(name):
            return self.draw(f"reg {register_key(name)} {pin}")
        return None

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            value = self.leaf(top)
            if value is not None:
                self.values[top] = value
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            inputs = {p: n for p, n in self.netlist.pins[name].items() if not is_output(p)}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.values[n] for p, n in inputs.items()}
            cell = self.netlist.cells[name]
            for output, output_net in self.netlist.pins[name].items():
                if is_output(output):
                    self.values[output_net] = self.liberty.output(cell, output, values) & self.mask
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cell functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reuse-loads", type=int, default=4, help="new loads on a gate output of the layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    layout = Netlist(args.layout)
    liberty = Liberty(args.liberty)
    old_sim = Simulator(old, liberty, args.width, args.seed)
    new_sim = Simulator(new, liberty, args.width, args.seed)
    old_regs = old.registers()
    new_regs = new.registers()
    layout_regs = layout.registers()

    # CHANGED REGISTER INPUTS
    removed = sorted(set(old_regs) - set(new_regs))
    if removed:
        fail(f"{len(removed)} registers of the layout are gone in the new RTL, first {removed[0]}")
    for port in sorted(new.outputs):
        if port in old.outputs and port in new.drivers and new_sim.net(port) != old_sim.net(port):
            fail(f"output {port} changes, which the patch does not cover")
    # Random patterns can only show that an input changed. Where some bits
    # of a register bus changed, its other bits are tried again with many
    # more patterns, because a carry into a high bit is rare. The equivalence
    # check of the patched layout is the proof.
    def differs(key, pin, simulators):
        name = new_regs[key]
        before = old.pins[old_regs[key]].get(pin)
        return before is None or simulators[1].net(new.pins[name][pin]) != simulators[0].net(before)

    def bus(key):
        return re.sub(r"\[\d+\]$", "", key)

    changed = []
    added = []
    unchanged = []
    for key, name in sorted(new_regs.items()):
        pins = [p for p in new.pins[name] if not is_output(p)]
        if key not in old_regs:
            added.append(key)
            changed.extend((key, p) for p in pins if p not in CLOCK_PINS)
            continue
        if key not in layout_regs:
            fail(f"register {key} is not in the layout")
        for pin in pins:
            if differs(key, pin, (old_sim, new_sim)):
                if pin in CLOCK_PINS:
                    fail(f"the clock of {key} changes")
                changed.append((key, pin))
            else:
                unchanged.append((key, pin))
    changed_buses = {bus(key) for key, pin in changed}
    wide = (Simulator(old, liberty, args.width * 16, args.seed + 1),
            Simulator(new, liberty, args.width * 16, args.seed + 1))
    retried = [(key, pin) for key, pin in unchanged if bus(key) in changed_buses]
    found = [(key, pin) for key, pin in retried if differs(key, pin, wide)]
    changed = sorted(set(changed) | set(found))
    for key in added:
        if not SCAN_SWAP.match(new.cells[new_regs[key]]):
            fail(f"new register {key} is a {new.cells[new_regs[key]]}, which has no scan twin here")

    # NETS OF THE LAYOUT BY FUNCTION
    # A net of the changed cones whose values equal those of a net that the
    # layout already has is taken from the layout, so that only logic with a
    # new function is added. Register outputs come first, then logic gates,
    # and buffers and delay cells last. Each match is tried again with the
    # wide patterns.
    layout_sim = Simulator(layout, liberty, args.width, args.seed)
    layout_wide = Simulator(layout, liberty, args.width * 16, args.seed + 1)

    def rank(net):
        driver = layout.drivers.get(net)
        if driver is None:
            return (0, net)
        cell = function(layout.cells[driver[0]])
        if layout.sequential(driver[0]):
            return (0, net)
        if cell.startswith(("BUF", "HB", "CKINV", "INV")):
            return (2, net)
        return (1, net)

    by_value = {}
    for net in sorted(set(layout.drivers) | (layout.inputs & set(layout.loads)), key=rank):
        if CONSTANT.match(net) or net.startswith("clknet") or net in layout.outputs:
            continue
        if layout.drivers.get(net) and layout.cells[layout.drivers[net][0]].startswith(("BUFx", "CKINV")) \
                and "clk" in net:
            continue
        by_value.setdefault(layout_sim.net(net), net)

    # A gate output of the layout takes a few new loads at most, so that
    # the layout's sizing still holds; a net that more of the copy reads is
    # copied with its gate, which repair can then size.
    new_loads = {}

    def layout_match(net):
        candidate = by_value.get(new_sim.net(net))
        if candidate is None or layout_wide.net(candidate) != wide[1].net(net):
            return None
        if rank(candidate)[0] > 0 and len(new.loads.get(net, [])) + new_loads.get(candidate, 0) > args.reuse_loads:
            return None
        new_loads[candidate] = new_loads.get(candidate, 0) + len(new.loads.get(net, []))
        return candidate

    # NEW CONES
    # The copy walks back from each changed input and stops at registers,
    # ports and nets that the layout has.
    cone = []
    seen = set()
    reused = {}
    stack = [new.pins[new_regs[key]][pin] for key, pin in changed]
    while stack:
        net = stack.pop()
        if CONSTANT.match(net) or net in new.inputs or net not in new.drivers or net in reused:
            continue
        name = new.drivers[net][0]
        if new.sequential(name) or name in seen:
            continue
        match = layout_match(net)
        if match is not None:
            reused[net] = match
            continue
        seen.add(name)
        cone.append(name)
        stack.extend(n for p, n in new.pins[name].items() if not is_output(p))
    cone.sort()

    # REFERENCES INTO THE LAYOUT
    # A cone input is a register pin, a gate output or a port of the layout,
    # or a net of the copy, named after the synthesized net.
    def reference(net):
        if CONSTANT.match(net):
            fail(f"a copied gate has the constant {net} on a pin")
        if net in reused:
            net_name = reused[net]
            if net_name in layout.inputs:
                return f"port|{net_name}"
            driver, pin = layout.drivers[net_name]
            return f"pin|{driver}|{pin}"
        if net in new.inputs:
            return f"port|{net}"
        name, pin = new.drivers[net]
        if new.sequential(name):
            key = register_key(name)
            if key in added:
                return f"new|{name}|{pin}"
            if pin not in layout.pins[layout_regs[key]]:
                fail(f"{layout_regs[key]} has no pin {pin}")
            return f"pin|{layout_regs[key]}|{pin}"
        return f"net|eco_{net.strip('_')}"

    # PATCH
    with open(args.out, "w") as patch:
        for key in added:
            name = new_regs[key]
            width, flavour = SCAN_SWAP.match(new.cells[name]).groups()
            clock = new.pins[name].get("CLK")
            sharers = sorted(layout_regs[register_key(n)] for n, p in new.loads.get(clock, [])
                             if p == "CLK" and register_key(n) in layout_regs)
            if not sharers:
                fail(f"no register of the layout shares the clock of {key}")
            patch.write(f"register {name} SDFHx{width}_ASAP7_75t_{flavour} {' '.join(sharers)}\n")
        for name in cone:
            pins = []
            for pin, net in sorted(new.pins[name].items()):
                pins.append(f"{pin}=net|eco_{net.strip('_')}" if is_output(pin) else f"{pin}={reference(net)}")
            patch.write(f"cell eco_{name.strip('_')} {new.cells[name]} {' '.join(pins)}\n")
        for key, pin in changed:
            target = layout_regs.get(key, new_regs[key])
            patch.write(f"input {target} {pin} {reference(new.pins[new_regs[key]][pin])}\n")

    with open(args.summary, "w") as summary:
        summary.write(f"changed register inputs {len(changed)}\n")
        summary.write(f"new registers {len(added)}\n")
        summary.write(f"inputs retried {len(retried)}, found changed {len(found)}\n")
        summary.write(f"gates copied {len(cone)}\n")
        summary.write(f"nets taken from the layout {len(reused)}\n")
        gates_read = {layout.drivers[n][0] for n in reused.values()
                      if n in layout.drivers and not layout.sequential(layout.drivers[n][0])}
        summary.write(f"layout gates read by the copy {len(gates_read)}\n")
        old_cone = set()
        stack = [old.pins[old_regs[key]][pin] for key, pin in changed if key in old_regs]
        while stack:
            net = stack.pop()
            if CONSTANT.match(net) or net in old.inputs or net not in old.drivers:
                continue
            name = old.drivers[net][0]
            if old.sequential(name) or name in old_cone:
                continue
            old_cone.add(name)
            stack.extend(n for p, n in old.pins[name].items() if not is_output(p))
        summary.write(f"gates of the old cones {len(old_cone)}\n")
        for key, pin in changed:
            summary.write(f"input {key} {pin}\n")
    print("".join(line for line in open(args.summary) if not line.startswith("input ")).strip())


if __name__ == "__main__":
    main()
