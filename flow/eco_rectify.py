#!/usr/bin/env python3
import argparse
import copy
import itertools
import re
import sys

from eco_patch import CLOCK_PINS, CONSTANT, SCAN_SWAP, Liberty, Netlist, Simulator, fail, is_output, register_key

# CELLS OF A FIX
# Kit cells for the gate at a rectification point, by function, with the
# pins that take the point, then a new register, then layout nets. Sizes and
# flavours that the flow does not use are left out.
TWO_INPUT = {
    "AND2x2": ("and", False), "NAND2x1": ("and", True),
    "OR2x2": ("or", False), "NOR2x1": ("or", True),
    "XOR2x1": ("xor", False), "XNOR2x1": ("xor", True),
}
THREE_INPUT = {
    "AO21x1": ("or", "and", False, ("B", "A1", "A2")), "AOI21x1": ("or", "and", True, ("B", "A1", "A2")),
    "OA21x2": ("and", "or", False, ("B", "A1", "A2")), "OAI21x1": ("and", "or", True, ("B", "A1", "A2")),
    "AND3x1": ("and", "and", False, ("A", "B", "C")), "NAND3x1": ("and", "and", True, ("A", "B", "C")),
    "OR3x1": ("or", "or", False, ("A", "B", "C")), "NOR3x1": ("or", "or", True, ("A", "B", "C")),
}
FOUR_INPUT = {
    "AO31x2": ("or", "and", ("B", "A1", "A2", "A3")),
    "OA31x2": ("and", "or", ("B1", "A1", "A2", "A3")),
}
INVERTER = "INVx1"
FLAVOUR = "_ASAP7_75t_R"


def operate(operator, left, right):
    if operator == "and":
        return left & right
    if operator == "or":
        return left | right
    return left ^ right


def other_input(operator, known, wanted, care, mask):
    """What the second input of a two-input operator must carry so that the
    output is wanted on care, given the first input: (value, care, ok)."""
    if operator == "and":
        return wanted, care & known, (care & ~known & wanted) == 0
    if operator == "or":
        return wanted, care & ~known & mask, (care & known & ~wanted & mask) == 0
    return (wanted ^ known) & mask, care, True


class Rectifier:
    def __init__(self, layout, new, liberty, args):
        self.layout = layout
        self.new = new
        self.liberty = liberty
        self.args = args
        self.sim = Simulator(layout, liberty, args.width, args.seed)
        self.new_sim = Simulator(new, liberty, args.width, args.seed)
        self.mask = self.sim.mask
        # Spare flops are the layout's own and have no RTL register.
        self.layout_regs = {key: name for key, name in layout.registers().items() if not name.startswith("spare_")}
        self.new_regs = new.registers()
        self.inverted = {}

    # CHANGED REGISTER INPUTS
    # The new synthesis against the layout itself, so that what the layout
    # already does differently from the old synthesis does not count.
    def changed_inputs(self):
        layout, new = self.layout, self.new
        # Scan outputs come from the layout's chains, which synthesis lacks.
        for port in sorted(new.outputs):
            if port.startswith(self.args.scan_out):
                continue
            if port in layout.outputs and port in new.drivers and port in layout.drivers \
                    and self.new_sim.net(port) != self.sim.net(port):
                fail(f"output {port} changes, which rectification does not cover")
        self.added = []
        changed = []
        unchanged = []
        for key, name in sorted(self.new_regs.items()):
            pins = sorted(p for p in new.pins[name] if not is_output(p) and p not in CLOCK_PINS)
            if key not in self.layout_regs:
                if not SCAN_SWAP.match(new.cells[name]):
                    fail(f"new register {key} is a {new.cells[name]}, which has no scan twin here")
                self.added.append(key)
                continue
            target = self.layout_regs[key]
            for pin in pins:
                if pin not in layout.pins[target]:
                    fail(f"{target} has no pin {pin}")
                if self.new_sim.net(new.pins[name][pin]) != self.sim.net(layout.pins[target][pin]):
                    changed.append((key, pin))
                else:
                    unchanged.append((key, pin))
        missing = sorted(set(self.layout_regs) - set(self.new_regs))
        if missing:
            fail(f"{len(missing)} registers of the layout are gone in the new RTL, first {missing[0]}")

        # Random patterns can only show that an input changed. The other
        # bits of a changed bus are tried again with 16 times the patterns,
        # because a carry into a high bit is rare.
        def bus(key):
            return re.sub(r"\[\d+\]$", "", key)
        buses = {bus(key) for key, pin in changed}
        self.wide = Simulator(self.layout, self.liberty, self.args.width * 16, self.args.seed + 1)
        self.new_wide = Simulator(self.new, self.liberty, self.args.width * 16, self.args.seed + 1)
        retried = [(key, pin) for key, pin in unchanged if bus(key) in buses]
        found = [(key, pin) for key, pin in retried
                 if self.new_wide.net(new.pins[self.new_regs[key]][pin])
                 != self.wide.net(layout.pins[self.layout_regs[key]][pin])]
        self.retried = len(retried)
        self.changed = sorted(set(changed) | set(found))
        self.changed_found_wide = len(found)

    # LAYOUT CONES
    def gate_inputs(self, name):
        return [n for p, n in self.layout.pins[name].items() if not is_output(p)]

    def gate_outputs(self, name):
        return [n for p, n in self.layout.pins[name].items() if is_output(p)]

    def combinational(self, net):
        driver = self.layout.drivers.get(net)
        if driver is None or CONSTANT.match(net) or net in self.layout.inputs:
            return None
        if self.layout.sequential(driver[0]) or self.layout.cells[driver[0]].startswith("TIE"):
            return None
        return driver[0]

    def cones(self):
        layout = self.layout
        self.endpoint_nets = {}
        for key, pin in self.changed:
            self.endpoint_nets.setdefault(layout.pins[self.layout_regs[key]][pin], []).append((key, pin))

        # Nets that reach an unchanged endpoint keep their function, so no
        # load on them may leave.
        changed_pins = {(self.layout_regs[key], pin) for key, pin in self.changed}
        fixed = set()
        stack = []
        for name in layout.cells:
            if layout.sequential(name) or not self.gate_outputs(name):
                for pin, net in layout.pins[name].items():
                    if not is_output(pin) and (name, pin) not in changed_pins:
                        stack.append(net)
        stack.extend(p for p in layout.outputs if p in layout.drivers)
        while stack:
            net = stack.pop()
            if net in fixed:
                continue
            fixed.add(net)
            driver = self.combinational(net)
            if driver is not None:
                stack.extend(self.gate_inputs(driver))
        self.fixed = fixed

        # The changed cones, and the region of their gates whose outputs
        # reach changed endpoints alone.
        cone_nets = set()
        region = set()
        stack = list(self.endpoint_nets)
        while stack:
            net = stack.pop()
            if net in cone_nets:
                continue
            cone_nets.add(net)
            driver = self.combinational(net)
            if driver is None:
                continue
            if not any(n in fixed for n in self.gate_outputs(driver)):
                region.add(driver)
            stack.extend(self.gate_inputs(driver))
        self.cone_nets = cone_nets
        self.region = region

        # Levels from the cone inputs, for the order of points
        level = {}

        def net_level(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in level:
                    stack.pop()
                    continue
                driver = self.combinational(top)
                if driver is None:
                    level[top] = 0
                    stack.pop()
                    continue
                pending = [n for n in self.gate_inputs(driver) if n not in level]
                if pending:
                    stack.extend(pending)
                    continue
                level[top] = 1 + max([level[n] for n in self.gate_inputs(driver)] or [0])
                stack.pop()
            return level[net]
        for net in cone_nets:
            net_level(net)
        self.level = level

        # Gates of the region in an order that evaluates inputs first
        order = sorted(region, key=lambda name: max(level.get(n, 0) for n in self.gate_outputs(name)))
        self.rank = {name: index for index, name in enumerate(order)}

    # POINTS
    def movable_loads(self, net):
        loads = []
        for name, pin in self.layout.loads.get(net, []):
            if name in self.region:
                loads.append((name, pin))
            elif self.layout.sequential(name) and (register_key(name), pin) in self.changed_set:
                loads.append((name, pin))
        return sorted(loads)

    def fan_out(self, loads):
        gates = set()
        stack = [name for name, pin in loads if name in self.region]
        while stack:
            name = stack.pop()
            if name in gates:
                continue
            gates.add(name)
            for net in self.gate_outputs(name):
                stack.extend(g for g, p in self.layout.loads.get(net, []) if g in self.region)
        return sorted(gates, key=self.rank.get)

    def forced(self, loads, gates, value, sim=None):
        """Endpoint values with the given loads driven by value."""
        sim = sim or self.sim
        override = set(loads)
        changed = {}
        for name in gates:
            values = {}
            for pin, net in self.layout.pins[name].items():
                if is_output(pin):
                    continue
                values[pin] = value if (name, pin) in override else changed.get(net, sim.net(net))
            for pin, net in self.layout.pins[name].items():
                if is_output(pin):
                    changed[net] = self.liberty.output(self.layout.cells[name], pin, values) & sim.mask
        result = {}
        for net, endpoints in self.endpoint_nets.items():
            direct = any((self.layout_regs[key], pin) in override for key, pin in endpoints)
            if direct:
                result[net] = value
            elif net in changed:
                result[net] = changed[net]
        return result

    def requirement(self, loads, gates, sim, new_sim):
        """Where the loads must see 1 and where their value matters, or None
        where no value at the point gives the new function."""
        low = self.forced(loads, gates, 0, sim)
        high = self.forced(loads, gates, sim.mask, sim)
        need_high = need_low = bad = 0
        for endpoint in sorted(low):
            key, pin = self.endpoint_nets[endpoint][0]
            target = new_sim.net(self.new.pins[self.new_regs[key]][pin])
            ok_low = ~(low[endpoint] ^ target) & sim.mask
            ok_high = ~(high[endpoint] ^ target) & sim.mask
            need_high |= ok_high & ~ok_low
            need_low |= ok_low & ~ok_high
            bad |= ~ok_low & ~ok_high & sim.mask
        if bad or need_high & need_low or not (need_high | need_low):
            return None
        return need_high, need_high | need_low, sorted(low)

    def candidates(self):
        self.changed_set = set(self.changed)
        points = []
        for net in sorted(self.cone_nets):
            if CONSTANT.match(net):
                continue
            loads = self.movable_loads(net)
            if not loads:
                continue
            gates = self.fan_out(loads)
            found = self.requirement(loads, gates, self.sim, self.new_sim)
            if found is None:
                continue
            points.append({
                "net": net, "loads": loads, "gates": gates, "endpoints": found[2],
                "wanted": found[0], "care": found[1], "level": self.level.get(net, 0),
            })
        return points

    # FUNCTION AT A POINT
    # The function that a point must carry is made by one gate over the
    # point itself, the new registers and nets of the layout. A net that
    # carries it already is taken as it is, and a missing complement of a
    # literal costs an inverter.
    def divisors(self):
        # The cones of the other bits of a changed bus hold the selects and
        # enables that a changed bit lacks.
        buses = {re.sub(r"\[\d+\]$", "", key) for key, pin in self.changed}
        siblings = [self.layout.pins[name][pin] for key, name in sorted(self.layout_regs.items())
                    if re.sub(r"\[\d+\]$", "", key) in buses
                    for pin in ("D",) if pin in self.layout.pins[name]]
        nets = set()
        stack = list(self.cone_nets) + siblings
        depth = {net: 0 for net in stack}
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.combinational(net)
            if driver is None or depth[net] >= self.args.divisor_depth:
                continue
            for input_net in self.gate_inputs(driver):
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    stack.append(input_net)
        region_outputs = {n for g in self.region for n in self.gate_outputs(g)}
        usable = sorted(n for n in nets if n not in region_outputs and not CONSTANT.match(n)
                        and not n.startswith("clknet") and n not in self.layout.outputs)
        return [(n, self.sim.net(n)) for n in usable]

    def literals(self, divisors, forbidden):
        """Every net with each polarity that it has without a new gate."""
        by_value = {}
        for net, value in divisors:
            if net not in forbidden:
                by_value.setdefault(value, net)
        result = []
        for net, value in divisors:
            if net in forbidden:
                continue
            result.append(((net, True), value, 0))
            complement = by_value.get(~value & self.mask)
            result.append(((complement, True) if complement else (net, False), ~value & self.mask,
                           0 if complement else 1))
        return result

    def search(self, point, divisors, anchors):
        wanted, care, net = point["wanted"], point["care"], point["net"]
        forbidden = {n for g in point["gates"] for n in self.gate_outputs(g)}
        literals = self.literals(divisors, forbidden)
        value = self.sim.net(net)
        offers = []

        def offer(cost, cell, inputs):
            cost -= sum(0.5 if n.startswith("new:") else 1
                        for n, positive in inputs if not positive and n in self.inverted)
            key = (cost, len(inputs), cell or "", [str(i) for i in inputs])
            offers.append((key, cost, cell, inputs))

        # A net that carries the function
        for literal, signal, cost in literals:
            if literal[0] != net and not ((signal ^ wanted) & care):
                offer(cost, None, [literal])

        point_literals = [((net, True), value, 0), ((net, False), ~value & self.mask, 1)]
        # An inverter on a new register serves every fix that reads it, so
        # it counts half.
        anchor_literals = []
        for anchor_net, anchor_value in anchors:
            anchor_literals.append(((anchor_net, True), anchor_value, 0))
            anchor_literals.append(((anchor_net, False), ~anchor_value & self.mask, 0.5))

        # One gate of two inputs, the point and a layout net or new register
        for cell, (operator, inverted) in TWO_INPUT.items():
            goal = ~wanted & self.mask if inverted else wanted
            for point_literal, point_value, point_cost in point_literals:
                need, need_care, ok = other_input(operator, point_value, goal, care, self.mask)
                if not ok:
                    continue
                for literal, signal, cost in literals + anchor_literals:
                    if not ((signal ^ need) & need_care):
                        offer(1 + point_cost + cost, cell, [point_literal, literal])

        # One gate of three inputs, the point, a new register and a layout net
        for cell, (outer, inner, inverted, pins) in THREE_INPUT.items():
            goal = ~wanted & self.mask if inverted else wanted
            for point_literal, point_value, point_cost in point_literals:
                inner_need, inner_care, ok = other_input(outer, point_value, goal, care, self.mask)
                if not ok:
                    continue
                for anchor, anchor_value, anchor_cost in anchor_literals:
                    need, need_care, ok = other_input(inner, anchor_value, inner_need, inner_care, self.mask)
                    if not ok:
                        continue
                    for literal, signal, cost in literals:
                        if not ((signal ^ need) & need_care):
                            offer(1 + point_cost + anchor_cost + cost, cell, [point_literal, anchor, literal])
        # One gate of four inputs, the point, a new register and two layout
        # nets. Only nets that can take part are paired.
        for cell, (outer, inner, pins) in FOUR_INPUT.items():
            for point_literal, point_value, point_cost in point_literals:
                inner_need, inner_care, ok = other_input(outer, point_value, wanted, care, self.mask)
                if not ok:
                    continue
                for anchor, anchor_value, anchor_cost in anchor_literals:
                    need, need_care, ok = other_input(inner, anchor_value, inner_need, inner_care, self.mask)
                    if not ok:
                        continue
                    if inner == "or":
                        usable = [l for l in literals if not (l[1] & ~need & need_care)]
                        covers = lambda a, b: not (need & need_care & ~(a | b))
                    else:
                        usable = [l for l in literals if not (~l[1] & need & need_care & self.mask)]
                        covers = lambda a, b: not (~need & need_care & a & b & self.mask)
                    for first in range(len(usable)):
                        for second in range(first + 1, len(usable)):
                            one, two = usable[first], usable[second]
                            if covers(one[1], two[1]):
                                offer(1 + point_cost + anchor_cost + one[2] + two[2], cell,
                                      [point_literal, anchor, one[0], two[0]])
        offers.sort(key=lambda item: item[0])
        return offers[:self.args.offers]

    # A fix is found on the first pattern set and must hold on the wide one
    # too, since a rare condition may have few care patterns in the first.
    def holds(self, point, fix):
        if "wide" not in point:
            point["wide"] = self.requirement(point["loads"], point["gates"], self.wide, self.new_wide)
        if point["wide"] is None:
            return False
        wanted, care = point["wide"][:2]
        cost, cell, inputs = fix[1:]
        mask = self.wide.mask
        values = []
        for net, positive in inputs:
            value = self.wide.draw(f"reg {net[4:]} QN") if net.startswith("new:") else self.wide.net(net)
            values.append(value if positive else ~value & mask)
        if cell is None:
            value = values[0]
        elif cell in TWO_INPUT:
            operator, inverted = TWO_INPUT[cell]
            value = operate(operator, values[0], values[1])
            value = ~value & mask if inverted else value
        elif cell in THREE_INPUT:
            outer, inner, inverted = THREE_INPUT[cell][:3]
            value = operate(outer, values[0], operate(inner, values[1], values[2]))
            value = ~value & mask if inverted else value
        else:
            outer, inner = FOUR_INPUT[cell][:2]
            value = operate(outer, values[0], operate(inner, operate(inner, values[1], values[2]), values[3]))
        return not ((value ^ wanted) & care)

    # CHOICE OF POINTS
    # Points that serve the most changed endpoints come first, then the
    # cheapest fix, then the point nearest the cone inputs. Every endpoint
    # is served by one point at most, so no two fixes meet.
    def choose(self, points, divisors, anchors):
        self.inverted = {}
        self.rejected = 0
        chosen = []
        covered = set()
        remaining = [p for p in points]
        while True:
            remaining = [p for p in remaining if not covered & set(p["endpoints"])]
            if not remaining:
                break
            widest = max(len(p["endpoints"]) for p in remaining)
            group = [p for p in remaining if len(p["endpoints"]) == widest]
            offers = []
            for point in group:
                for fix in self.search(point, divisors, anchors):
                    offers.append((fix[1], len(fix[3]), point["level"], point["net"], fix[0], point, fix))
            if not offers:
                remaining = [p for p in remaining if len(p["endpoints"]) < widest]
                continue
            offers.sort(key=lambda offer: offer[:5])
            held = next((index for index, offer in enumerate(offers) if self.holds(offer[5], offer[6])), None)
            if held is None:
                self.rejected += len(offers)
                remaining = [p for p in remaining if len(p["endpoints"]) < widest]
                continue
            self.rejected += held
            point, best = offers[held][5], offers[held][6]
            point["fix"] = best
            for net, positive in best[3]:
                if not positive and net not in self.inverted:
                    self.inverted[net] = f"eco_rect_inv_{len(self.inverted)}"
            chosen.append(point)
            covered |= set(point["endpoints"])
        self.covered = covered
        return chosen

    # WHAT NO POINT OR CLONE SERVES
    # Such inputs are copied from the new synthesis, down to registers,
    # ports and nets that the layout has with the same values.
    def copy_cones(self, endpoints):
        layout, new = self.layout, self.new
        region_outputs = {n for g in self.region for n in self.gate_outputs(g)}
        by_value = {}

        def rank(net):
            driver = layout.drivers.get(net)
            if driver is None or layout.sequential(driver[0]):
                return (0, net)
            if layout.cells[driver[0]].startswith(("BUF", "HB", "INV")):
                return (2, net)
            return (1, net)
        for net in sorted(set(layout.drivers) | (layout.inputs & set(layout.loads)), key=rank):
            if CONSTANT.match(net) or net.startswith("clknet") or net in layout.outputs or net in region_outputs:
                continue
            by_value.setdefault(self.sim.net(net), net)

        def layout_match(net):
            candidate = by_value.get(self.new_sim.net(net))
            if candidate is None or self.wide.net(candidate) != self.new_wide.net(net):
                return None
            return candidate

        cone = []
        seen = set()
        reused = {}
        stack = [new.pins[self.new_regs[key]][pin] for key, pin in endpoints]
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

        def reference(net):
            if CONSTANT.match(net):
                fail(f"a copied gate has the constant {net} on a pin")
            if net in reused:
                return self.layout_reference(reused[net])
            if net in new.inputs:
                return f"port|{net}"
            name, pin = new.drivers[net]
            if new.sequential(name):
                key = register_key(name)
                if key in self.added:
                    return f"new|{self.new_regs[key]}|{pin}"
                return f"pin|{self.layout_regs[key]}|{pin}"
            return f"net|eco_{net.strip('_')}"

        records = []
        for name in sorted(cone):
            pins = []
            for pin, net in sorted(new.pins[name].items()):
                pins.append(f"{pin}=net|eco_{net.strip('_')}" if is_output(pin) else f"{pin}={reference(net)}")
            records.append(f"cell eco_{name.strip('_')} {new.cells[name]} {' '.join(pins)}")
        moves = []
        for key, pin in endpoints:
            target = self.layout_regs.get(key, self.new_regs[key])
            moves.append(f"input {target} {pin} {reference(new.pins[self.new_regs[key]][pin])}")
        return records, moves

    # NEW REGISTERS AS CLONES
    # A new register often does what a register of the layout does with a
    # few other inputs (a freeze bit beside the configured bit). Such a
    # register's gates that see those inputs are copied with the inputs
    # swapped, and the rest of its cone is shared.
    def leaf(self, netlist, net):
        if net in netlist.inputs:
            return ("port", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net)
        name, pin = driver
        if netlist.sequential(name):
            return ("reg", register_key(name), pin)
        if netlist is self.layout and netlist.cells[name].startswith("BUF"):
            source = netlist.pins[name].get("A")
            if source in netlist.inputs:
                return ("port", source)
        return None

    def support(self, netlist, net):
        gates = []
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or CONSTANT.match(top):
                continue
            seen.add(top)
            leaf = self.leaf(netlist, top)
            if leaf is not None:
                leaves[top] = leaf
                continue
            name = netlist.drivers[top][0]
            gates.append(name)
            stack.extend(n for p, n in netlist.pins[name].items() if not is_output(p))
        return gates, leaves

    def leaf_value(self, leaf, sim):
        if leaf[0] == "port":
            return sim.net(leaf[1])
        if leaf[1] in self.added:
            return sim.draw(f"reg {leaf[1]} {leaf[2]}")
        return sim.net(self.layout.pins[self.layout_regs[leaf[1]]][leaf[2]])

    def leaf_reference(self, leaf):
        if leaf[0] == "port":
            return f"port|{leaf[1]}"
        if leaf[1] in self.added:
            return f"new|{self.new_regs[leaf[1]]}|{leaf[2]}"
        return f"pin|{self.layout_regs[leaf[1]]}|{leaf[2]}"

    def clone_value(self, gates, leaves, swap, sim):
        values = {}
        for net, leaf in leaves.items():
            values[net] = self.leaf_value(swap.get(leaf, leaf), sim)
        for name in gates:
            inputs = {p: values[n] if n in values else sim.net(n)
                      for p, n in self.layout.pins[name].items() if not is_output(p)}
            for pin, net in self.layout.pins[name].items():
                if is_output(pin):
                    values[net] = self.liberty.output(self.layout.cells[name], pin, inputs) & sim.mask
        return values

    def clone(self, key, by_value):
        name = self.new_regs[key]
        target_net = self.new.pins[name]["D"]
        wanted = self.new_sim.net(target_net)
        wanted_wide = self.new_wide.net(target_net)
        own = set(self.support(self.new, target_net)[1].values())
        module = key.rsplit(".", 1)[0]
        best = None
        for other, register in sorted(self.layout_regs.items()):
            if not other.startswith(module + ".") or "D" not in self.layout.pins[register]:
                continue
            gates, leaves = self.support(self.layout, self.layout.pins[register]["D"])
            if len(gates) > self.args.clone_gates:
                continue
            theirs = set(leaves.values())
            missing = sorted(theirs - own)
            extra = sorted(own - theirs)
            if not missing or len(missing) != len(extra) or len(missing) > self.args.clone_swaps:
                continue
            order = sorted(gates, key=lambda g: self.level_of(g))
            for permutation in itertools.permutations(extra):
                swap = dict(zip(missing, permutation))
                values = self.clone_value(order, leaves, swap, self.sim)
                if values[self.layout.pins[register]["D"]] != wanted:
                    continue
                wide = self.clone_value(order, leaves, swap, self.wide)
                if wide[self.layout.pins[register]["D"]] != wanted_wide:
                    continue
                # Gates that see a swapped input are copied, unless the
                # layout has a net with their new values already.
                swapped_nets = {n for n, leaf in leaves.items() if leaf in swap}
                copied = []
                reuse = {}
                dirty = set(swapped_nets)
                for gate in order:
                    inputs = [n for p, n in self.layout.pins[gate].items() if not is_output(p)]
                    if not dirty & set(inputs):
                        continue
                    output = self.gate_outputs(gate)[0]
                    match = by_value.get(values[output])
                    if match is not None and self.wide.net(match) == wide[output]:
                        reuse[output] = match
                        continue
                    copied.append(gate)
                    dirty.add(output)
                offer = (len(copied), other, swap, copied, reuse, leaves, register)
                if best is None or offer[:2] < best[:2]:
                    best = offer
        return best

    def level_of(self, gate):
        if not hasattr(self, "gate_level"):
            self.gate_level = {}
        if gate in self.gate_level:
            return self.gate_level[gate]
        stack = [gate]
        while stack:
            top = stack[-1]
            inputs = []
            for net in self.gate_inputs(top):
                driver = self.combinational(net)
                if driver is not None and self.leaf(self.layout, net) is None:
                    inputs.append(driver)
            pending = [g for g in inputs if g not in self.gate_level]
            if pending:
                stack.extend(pending)
                continue
            self.gate_level[top] = 1 + max([self.gate_level[g] for g in inputs] or [0])
            stack.pop()
        return self.gate_level[gate]

    def clone_records(self, key, found):
        count, other, swap, copied, reuse, leaves, register = found
        prefix = f"eco_{register_key(key).replace('.', '_').replace('[', '_').replace(']', '')}"
        names = {gate: f"{prefix}_{index}" for index, gate in enumerate(copied)}
        outputs = {self.gate_outputs(gate)[0]: f"{names[gate]}_y" for gate in copied}
        swapped = {net: swap[leaf] for net, leaf in leaves.items() if leaf in swap}

        def reference(net):
            if net in outputs:
                return f"net|{outputs[net]}"
            if net in swapped:
                return self.leaf_reference(swapped[net])
            if net in reuse:
                return self.layout_reference(reuse[net])
            if net in leaves:
                return self.leaf_reference(leaves[net])
            return self.layout_reference(net)
        records = []
        for gate in copied:
            pins = []
            for pin, net in sorted(self.layout.pins[gate].items()):
                pins.append(f"{pin}=net|{names[gate]}_y" if is_output(pin) else f"{pin}={reference(net)}")
            records.append(f"cell {names[gate]} {self.layout.cells[gate]} {' '.join(pins)}")
        move = f"input {self.new_regs[key]} D {reference(self.layout.pins[register]['D'])}"
        return records, move

    def layout_reference(self, net):
        if net.startswith("new:"):
            return f"new|{self.new_regs[net[4:]]}|QN"
        if net in self.layout.inputs:
            return f"port|{net}"
        driver, pin = self.layout.drivers[net]
        return f"pin|{driver}|{pin}"

    # PATCH
    def patch(self, chosen):
        lines = []
        for key in self.added:
            name = self.new_regs[key]
            width, flavour = SCAN_SWAP.match(self.new.cells[name]).groups()
            clock = self.new.pins[name].get("CLK")
            sharers = sorted(self.layout_regs[register_key(n)] for n, p in self.new.loads.get(clock, [])
                             if p == "CLK" and register_key(n) in self.layout_regs)
            if not sharers:
                fail(f"no register of the layout shares the clock of {key}")
            lines.append(f"register {name} SDFHx{width}_ASAP7_75t_{flavour} {' '.join(sharers)}")
        for net, name in sorted(self.inverted.items(), key=lambda item: item[1]):
            lines.append(f"cell {name} {INVERTER}{FLAVOUR} A={self.layout_reference(net)} Y=net|{name}_y")
        moves = []
        for index, point in enumerate(chosen):
            cost, cell, inputs = point["fix"][1:]

            def literal(item):
                net, positive = item
                return self.layout_reference(net) if positive else f"net|{self.inverted[net]}_y"
            if cell is None:
                source = literal(inputs[0])
            else:
                name = f"eco_rect_{index}"
                pins = ("A", "B") if cell in TWO_INPUT else (THREE_INPUT.get(cell) or FOUR_INPUT[cell])[-1]
                connections = " ".join(f"{pin}={literal(item)}" for pin, item in zip(pins, inputs))
                lines.append(f"cell {name} {cell}{FLAVOUR} {connections} Y=net|{name}_y")
                source = f"net|{name}_y"
            for load, pin in point["loads"]:
                moves.append(f"input {load} {pin} {source}")
        region_outputs = {n for g in self.region for n in self.gate_outputs(g)}
        by_value = {}
        for net in sorted(self.layout.drivers):
            if net in region_outputs or CONSTANT.match(net) or net.startswith("clknet") or net in self.layout.outputs:
                continue
            driver = self.layout.drivers[net][0]
            if self.layout.sequential(driver):
                continue
            by_value.setdefault(self.sim.net(net), net)
        self.clones = []
        clone_lines = []
        clone_moves = []
        rest = sorted(set(self.changed) - {ep for net in self.covered for ep in self.endpoint_nets[net]})
        for key in self.added:
            pins = [p for p in sorted(self.new.pins[self.new_regs[key]]) if not is_output(p) and p not in CLOCK_PINS]
            found = self.clone(key, by_value) if pins == ["D"] else None
            if found is None:
                rest += [(key, pin) for pin in pins]
                continue
            records, move = self.clone_records(key, found)
            self.clones.append((key, found[1], {line.split()[1] for line in records}))
            clone_lines += records
            clone_moves.append(move)
        records, copied_moves = self.copy_cones(rest)
        self.rest = rest
        lines = merge(lines + clone_lines + records + moves + clone_moves + copied_moves)
        kept = {line.split()[1] for line in lines if line.startswith("cell ")}
        self.clones = [(key, other, len(names & kept)) for key, other, names in self.clones]
        self.copied = len(kept & {line.split()[1] for line in records})
        self.cloned = len(kept & {line.split()[1] for line in clone_lines})
        return lines


def merge(lines):
    """Gates of the patch with the same cell and inputs become one."""
    while True:
        seen = {}
        rename = {}
        for line in lines:
            fields = line.split()
            if fields[0] != "cell":
                continue
            inputs = tuple(sorted(f for f in fields[3:] if not is_output(f.split("=")[0])))
            outputs = [f.split("=", 1)[1] for f in fields[3:] if is_output(f.split("=")[0])]
            signature = (fields[2], inputs)
            if signature in seen and len(outputs) == 1:
                rename[outputs[0]] = seen[signature]
            elif len(outputs) == 1:
                seen[signature] = outputs[0]
        if not rename:
            return lines
        merged = []
        for line in lines:
            fields = line.split()
            if fields[0] == "cell" and any(f.split("=", 1)[1] in rename for f in fields[3:] if is_output(f.split("=")[0])):
                continue
            merged.append(" ".join(
                f"{f.split('=', 1)[0]}={rename.get(f.split('=', 1)[1], f.split('=', 1)[1])}" if "=" in f
                else rename.get(f, f) for f in fields))
        lines = merged


# CHECK OF A PATCH
# The layout with the patch applied is simulated against the new synthesis
# at every register input and output port, on both pattern sets. A patch
# that differs anywhere is refused.
def apply_patch(layout, lines):
    patched = copy.deepcopy(layout)

    def connect(name, pin, net):
        patched.pins[name][pin] = net
        if is_output(pin):
            patched.drivers[net] = (name, pin)
        else:
            patched.loads.setdefault(net, []).append((name, pin))

    def resolve(reference):
        kind, *fields = reference.split("|")
        if kind == "pin":
            fields[0] = spares.get(fields[0], fields[0])
            if fields[0] not in patched.pins or fields[1] not in patched.pins[fields[0]]:
                fail(f"the patch names {reference}, which the layout lacks")
            return patched.pins[fields[0]][fields[1]]
        if kind == "new":
            return f"{fields[0]}/{fields[1]}"
        if kind == "net" and fields[0] in patched.cells:
            fail(f"the patch names a net {fields[0]} like a cell")
        if kind in ("net", "port"):
            return fields[0]
        if kind == "tie" and fields[0] in ("low", "high"):
            return "1'b0" if fields[0] == "low" else "1'b1"
        fail(f"cannot read the reference {reference}")

    def rename_cell(old, new):
        """A spare flop takes the name of the register that it becomes, so
        that it is drawn and compared as that register."""
        patched.cells[new] = patched.cells.pop(old)
        patched.pins[new] = patched.pins.pop(old)
        for net, (name, pin) in list(patched.drivers.items()):
            if name == old:
                patched.drivers[net] = (new, pin)
        for net, items in patched.loads.items():
            patched.loads[net] = [(new if name == old else name, pin) for name, pin in items]

    added = []
    cells = 0
    moves = 0
    touched = set()
    spares = {}
    for line in lines:
        fields = line.split()
        if fields[0] == "register" and len(fields) == 3 and fields[2] in patched.cells:
            # A new register made by a spare flop of the layout
            name, spare = fields[1], fields[2]
            if not patched.sequential(spare):
                fail(f"the patch makes {name} from {spare}, which is not a flop")
            spares[spare] = name
            rename_cell(spare, name)
            added.append(name)
            continue
        if fields[0] == "spare":
            # A spare gate of the layout, rewired
            name = spares.get(fields[1], fields[1])
            if name not in patched.cells or patched.cells[name] != fields[2]:
                fail(f"the patch uses the spare {fields[1]} ({fields[2]}), which the layout lacks")
            for connection in fields[3:]:
                pin, reference = connection.split("=", 1)
                old = patched.pins[name].get(pin)
                if old is not None:
                    if is_output(pin):
                        fail(f"the spare {name} already drives {old}")
                    patched.loads[old] = [load for load in patched.loads[old] if load != (name, pin)]
                    touched.add(old)
                net = resolve(reference)
                connect(name, pin, net)
                touched.add(net)
            cells += 1
            continue
        if fields[0] == "register":
            name = fields[1]
            patched.cells[name] = fields[2]
            patched.pins[name] = {}
            connect(name, "QN", f"{name}/QN")
            added.append(name)
            touched |= {f"{name}/QN", f"{name} clock", f"{name} scan enable", f"{name} scan link"}
        elif fields[0] == "cell":
            name = fields[1]
            if name in patched.cells or name in patched.drivers or name in patched.loads:
                fail(f"the patch adds {name}, a name that the layout has")
            patched.cells[name] = fields[2]
            patched.pins[name] = {}
            for connection in fields[3:]:
                pin, reference = connection.split("=", 1)
                net = resolve(reference)
                connect(name, pin, net)
                touched.add(net)
            cells += 1
        elif fields[0] == "input":
            name, pin, reference = fields[1:]
            name = spares.get(name, name)
            if name not in patched.pins:
                fail(f"the patch moves a pin of {name}, which the layout lacks")
            old = patched.pins[name].get(pin)
            if old is not None:
                patched.loads[old] = [load for load in patched.loads[old] if load != (name, pin)]
                touched.add(old)
            net = resolve(reference)
            connect(name, pin, net)
            touched.add(net)
            moves += 1
        else:
            fail(f"cannot read the patch line '{line[:60]}'")

    # Gates that the patch leaves without a load
    dead = set()
    changed = True
    while changed:
        changed = False
        for name, cell in patched.cells.items():
            if name in dead or patched.sequential(name) or cell.startswith(("TAP", "FILL", "DECAP", "TIE")):
                continue
            outputs = [n for p, n in patched.pins[name].items() if is_output(p)]
            if outputs and all(n not in patched.outputs and all(g in dead for g, p in patched.loads.get(n, []))
                               for n in outputs):
                dead.add(name)
                changed = True
    return patched, {"registers": added, "cells": cells, "moves": moves, "touched": touched, "dead": dead}


def check_patch(patched, new, liberty, args):
    new_regs = new.registers()
    patched_regs = patched.registers()
    for width, seed in ((args.width, args.seed), (args.width * 16, args.seed + 1)):
        patched_sim = Simulator(patched, liberty, width, seed)
        new_sim = Simulator(new, liberty, width, seed)
        differ = []
        for key, name in sorted(new_regs.items()):
            if key not in patched_regs:
                fail(f"the patched layout has no register {key}")
            for pin, net in sorted(new.pins[name].items()):
                if is_output(pin) or pin in CLOCK_PINS:
                    continue
                mine = patched.pins[patched_regs[key]].get(pin)
                if mine is None or patched_sim.net(mine) != new_sim.net(net):
                    differ.append(f"{key} {pin}")
        for port in sorted(new.outputs):
            if port.startswith(args.scan_out) or port not in new.drivers:
                continue
            if patched_sim.net(port) != new_sim.net(port):
                differ.append(port)
        if differ:
            print(f"FAIL eco patch: the patched layout differs from the new synthesis on {width} patterns "
                  f"at {len(differ)} inputs and ports, first {differ[0]}")
            sys.exit(1)
    print(f"PASS eco patch: the patched layout equals the new synthesis at every register input and "
          f"output port on {args.width} and {args.width * 16} patterns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cell functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--divisor-depth", type=int, default=6, help="gates behind a cone net that a fix may read")
    parser.add_argument("--scan-out", default="scan_out[", help="outputs of the scan chains")
    parser.add_argument("--clone-gates", type=int, default=40, help="gates of a register that a new one may copy")
    parser.add_argument("--clone-swaps", type=int, default=3, help="inputs that a copy may swap")
    parser.add_argument("--offers", type=int, default=5000, help="fixes kept for each point")
    parser.add_argument("--check", help="only check this patch")
    parser.add_argument("--out")
    parser.add_argument("--summary")
    args = parser.parse_args()

    layout = Netlist(args.layout)
    new = Netlist(args.new)
    liberty = Liberty(args.liberty)
    if args.check:
        lines = [line.strip() for line in open(args.check) if line.strip()]
        patched, _ = apply_patch(layout, lines)
        check_patch(patched, new, liberty, args)
        return
    if not args.out or not args.summary:
        fail("--out and --summary are needed unless --check is given")

    rectifier = Rectifier(layout, new, liberty, args)
    rectifier.changed_inputs()
    rectifier.cones()
    points = rectifier.candidates()
    divisors = rectifier.divisors()
    anchors = [(f"new:{key}", rectifier.sim.draw(f"reg {key} QN")) for key in rectifier.added]
    chosen = rectifier.choose(points, divisors, anchors)
    lines = rectifier.patch(chosen)
    patched, figures = apply_patch(layout, lines)
    check_patch(patched, new, liberty, args)

    with open(args.out, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    gates = figures["cells"]
    with open(args.summary, "w") as summary:
        summary.write(f"changed register inputs {len(rectifier.changed)}\n")
        summary.write(f"new registers {len(rectifier.added)}\n")
        summary.write(f"inputs retried {rectifier.retried}, found changed {rectifier.changed_found_wide}\n")
        summary.write(f"feasible points {len(points)}\n")
        summary.write(f"fixes refused on the wide patterns {rectifier.rejected}\n")
        summary.write(f"rectification points {len(chosen)}\n")
        summary.write(f"inputs served by points {sum(len(rectifier.endpoint_nets[n]) for n in rectifier.covered)}\n")
        summary.write(f"inputs copied from synthesis {len(rectifier.rest)}\n")
        summary.write(f"gates at points {sum(1 for p in chosen if p['fix'][2] is not None)}\n")
        summary.write(f"inverters {len(rectifier.inverted)}\n")
        summary.write(f"gates copied for new registers {rectifier.cloned}\n")
        summary.write(f"gates copied from synthesis {rectifier.copied}\n")
        summary.write(f"cells added {gates + len(figures['registers'])}\n")
        summary.write(f"cells removed {len(figures['dead'])}\n")
        summary.write(f"pins moved {figures['moves']}\n")
        summary.write(f"nets touched {len(figures['touched'])}\n")
        for point in chosen:
            cost, cell, inputs = point["fix"][1:]
            literals = " ".join(f"{'' if positive else '!'}{net}" for net, positive in inputs)
            summary.write(f"point {point['net']} level {point['level']} inputs {len(point['endpoints'])} "
                          f"loads {len(point['loads'])} fix {cell or 'wire'} {literals}\n")
        for key, other, count in rectifier.clones:
            summary.write(f"register {key} after {other} gates {count}\n")
        for key, pin in rectifier.changed:
            summary.write(f"input {key} {pin}\n")
    print("".join(line for line in open(args.summary) if not line.startswith(("input ", "point ", "register "))).strip())


if __name__ == "__main__":
    main()
