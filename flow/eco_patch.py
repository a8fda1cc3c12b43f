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
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def fail(message):
    sys.exit(f"FAIL eco patch: {message}")


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def plain(name):
    """Instance or net name without Verilog escaping."""
    return name[1:] if name.startswith("\\") else name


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
    draw and equal logic gives equal values. Draws are kept, since the
    netlists of one check draw the same registers and ports."""

    drawn = {}

    def __init__(self, netlist, liberty, width, seed):
        self.netlist = netlist
        self.liberty = liberty
        self.width = width - width % self.BLOCK
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.values = {}

    def words(self, text, count, width):
        whole = int.from_bytes(hashlib.shake_256(f"{self.seed} {text}".encode()).digest(count * width // 8), "big")
        block = (1 << width) - 1
        return [(whole >> (index * width)) & block for index in range(count)]

    # Patterns come in blocks of 64. In each block every bus takes its own
    # one-probability, from 1/32 to 31/32, so that long AND and carry chains
    # of one register are driven both ways while its neighbours differ.
    BIASES = [("and", 1), ("and", 2), ("and", 3), ("and", 5), ("or", 2), ("or", 3), ("or", 5)]
    BLOCK = 64

    def draw(self, text):
        key = (self.seed, self.width, text)
        if key not in self.drawn:
            self.drawn[key] = self.draw_new(text)
        return self.drawn[key]

    def draw_new(self, text):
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
