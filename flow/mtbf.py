#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
OSDI = os.path.join(PDK, "models", "osdi", "bsimcmg.osdi")
ROW_HEIGHT = 0.27  # um

CORNERS = {
    "TT": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25},
    "SS": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100},
}


class CheckError(Exception):
    pass


# KIT NETLIST
# The kit's devices are compact-model instances, so every M line becomes an
# N line and loses W, which BSIM-CMG takes from nfin instead. Inline $
# fields are dropped after continuation lines are joined.
def netlist_lines(flavour):
    path = os.path.join(PDK, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
    if not os.path.isfile(path):
        raise CheckError(f"no kit netlist {path}")
    lines = []
    for raw in open(path):
        raw = raw.rstrip("\n")
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    return lines


def subcircuits(flavour, cells):
    wanted = set(cells)
    kept = []
    found = set()
    keep = False
    for line in netlist_lines(flavour):
        fields = line.split()
        if fields and fields[0].lower() == ".subckt":
            name = fields[1]
            keep = name in wanted or name.split("%")[0][3:] in wanted and name.startswith("PM_")
            if name in wanted:
                found.add(name)
        if not keep:
            continue
        line = re.sub(r"\s\$.*$", "", line)
        if line.startswith("M"):
            fields = [field for field in line.split() if not field.upper().startswith("W=")]
            fields[0] = "N" + fields[0][1:]
            line = " ".join(fields)
        kept.append(line)
        if fields and fields[0].lower() == ".ends":
            keep = False
    missing = wanted - found
    if missing:
        raise CheckError(f"cells not in the {flavour} netlist: {', '.join(sorted(missing))}")
    return "\n".join(kept) + "\n"


# A deck whose text and log are already in the folder is not run again.
# ngspice can abort on a too small time step at the stop time itself, after
# every point has been written, and exit with an error. That is taken as a
# complete run.
def run_deck(folder, name, text, timeout=1800, stop=None):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as handle:
        handle.write(f"osdi {OSDI}\nset num_threads=1\n")
    deck = os.path.join(folder, name + ".sp")
    log = os.path.join(folder, name + ".log")
    cached = os.path.isfile(deck) and os.path.isfile(log) and open(deck).read() == text
    if cached:
        output = open(log).read()
    else:
        with open(deck, "w") as handle:
            handle.write(text)
        try:
            result = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=folder, timeout=timeout,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{deck} timed out")
        output = result.stdout
    step = re.search(r"Timestep too small; time = ([-+\d.eE]+)", output)
    at_stop = bool(step) and stop is not None and float(step.group(1)) >= stop * (1 - 1e-9)
    errors = [line for line in output.splitlines() if re.match(r"\s*(Error|error):", line)]
    if at_stop:
        errors = [line for line in errors if "incomplete or empty netlist" not in line]
    if not cached:
        if result.returncode != 0 and not at_stop:
            errors.append(f"ngspice exit {result.returncode}")
        if errors or (step and not at_stop):
            log = os.path.join(folder, name + ".failed.log")
        with open(log, "w") as handle:
            handle.write(output)
    if step and not at_stop:
        raise CheckError(f"{deck} stopped early, see {log}")
    if errors:
        raise CheckError(f"{deck}: {errors[0].strip()}, see {log}")
    return output


def measures(output, names):
    values = {}
    for name in names:
        match = re.search(rf"^{name}\s*=\s*([-+\d.eE]+)", output, re.M)
        if not match:
            raise CheckError(f"no measurement {name}")
        values[name] = float(match.group(1))
    return values


# DECAP CAPACITANCE
def lef_widths(flavour):
    path = os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    if not os.path.isfile(path):
        raise CheckError(f"no LEF {path}")
    sizes = re.findall(r"MACRO\s+(\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S)
    widths = {}
    for name, width, height in sizes:
        if abs(float(height) - ROW_HEIGHT) > 1e-6 and name.startswith("DECAP"):
            raise CheckError(f"{name} is not one row high")
        widths[name] = float(width)
    return widths


# The rails power up from 0 V before the ramps, because the operating point of
# the cross-coupled tie devices fails to converge for some cells. The rail
# then rises by 10 mV in 1 ns and falls back, and C is I / (dV/dt) on each.
def decap_deck(cell, corner, netlist):
    setting = CORNERS[corner]
    vdd = setting["vdd"]
    return f"""decap {cell} {corner}
.include {os.path.join(PDK, "models", "ngspice", setting["models"])}
.include {netlist}
.temp {setting["temp"]}
.option reltol=1e-4 abstol=1e-14
X1 0 vdd {cell}
V1 vdd 0 PWL(0 0 1n {vdd} 3n {vdd} 4n {vdd + 0.01} 5n {vdd + 0.01} 6n {vdd} 7n {vdd})
.control
tran 1p 7n 0 2p uic
meas tran rise_current avg i(V1) from=3.2n to=3.8n
meas tran fall_current avg i(V1) from=5.2n to=5.8n
let cap_rise = -rise_current / 1e7
let cap_fall = fall_current / 1e7
print cap_rise cap_fall
.endc
.end
"""


def decap(build, flavours, cells):
    rows = []
    jobs = []
    for flavour in flavours:
        widths = lef_widths(flavour)
        names = [f"{cell}_ASAP7_75t_{flavour}" for cell in cells]
        folder = os.path.join(build, "decap", flavour)
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "cells.sp")
        with open(netlist, "w") as handle:
            handle.write(subcircuits(flavour, names))
        for name in names:
            if name not in widths:
                raise CheckError(f"{name} not in the LEF")
            for corner in CORNERS:
                jobs.append((flavour, name, corner, folder, netlist, widths[name]))

    def measure(job):
        flavour, name, corner, folder, netlist, width = job
        output = run_deck(folder, f"{name}_{corner}", decap_deck(name, corner, netlist))
        values = {}
        for key in ("cap_rise", "cap_fall"):
            match = re.search(rf"^{key}\s*=\s*([-+\d.eE]+)", output, re.M)
            if not match:
                raise CheckError(f"{name} {corner}: no {key} in the output")
            values[key] = float(match.group(1))
        if values["cap_rise"] <= 0 or abs(values["cap_fall"] / values["cap_rise"] - 1) > 0.02:
            raise CheckError(f"{name} {corner}: rising {values['cap_rise']:.3e} F and falling "
                             f"{values['cap_fall']:.3e} F disagree")
        return (flavour, name, corner, width, values)

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        rows = list(pool.map(measure, jobs))
    return rows


def decap_report(rows, path):
    lines = [f"{'cell':22} {'corner':15} {'width um':>8} {'area um2':>8} {'C fF':>7} {'fF/um2':>7} "
             f"{'rise fF':>7} {'fall fF':>7}"]
    for flavour, name, corner, width, values in rows:
        setting = CORNERS[corner]
        area = width * ROW_HEIGHT
        capacitance = (values["cap_rise"] + values["cap_fall"]) / 2 * 1e15
        label = f"{corner} {setting['vdd']:.2f} V {setting['temp']} C"
        lines.append(f"{name:22} {label:15} {width:8.3f} {area:8.4f} {capacitance:7.3f} "
                     f"{capacitance / area:7.2f} {values['cap_rise'] * 1e15:7.3f} "
                     f"{values['cap_fall'] * 1e15:7.3f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# FLOP TESTBENCH
# Each flop drives the load of its first-stage net in the layouts. The scan
# flop's QN goes to the reset gate in front of the second stage and to a scan
# input, the reset synchronizer's QN to one inverter. The routed wire on
# these nets is at most 2.03 fF in vfu_eco and vfu_1200, and the scan input
# is counted as 0.6 fF more.
FLOPS = {
    "SDFHx1": {"cell": "SDFHx1_ASAP7_75t_R", "pins": "CLK 0 d 0 qn", "gate": "NOR2x1_ASAP7_75t_R",
               "load": "XL 0 vdd qn 0 y NOR2x1_ASAP7_75t_R", "wire": 2.7e-15},
    "DFFHQNx1": {"cell": "DFFHQNx1_ASAP7_75t_R", "pins": "CLK d qn", "gate": "INVx1_ASAP7_75t_R",
                 "load": "XL 0 vdd qn y INVx1_ASAP7_75t_R", "wire": 0.2e-15},
}
SLEW = 40e-12  # 10-90%, clock and data
FIRST_EDGE = 200e-12
TEST_EDGE = 900e-12
WINDOW = 800e-12


# The rail powers up from 0 V with every node at 0, then the first clock edge
# stores the opposite of the test value, so no operating point is needed.
def flop_deck(flop, edge, offset, netlist):
    setting = CORNERS["SS"]
    vdd = setting["vdd"]
    ramp = SLEW / 0.8
    before, after = (0, vdd) if edge == "rise" else (vdd, 0)
    data_time = TEST_EDGE - offset
    clock = (f"0 0 {FIRST_EDGE:.6e} 0 {FIRST_EDGE + ramp:.6e} {vdd} {FIRST_EDGE + 300e-12:.6e} {vdd} "
             f"{FIRST_EDGE + 300e-12 + ramp:.6e} 0 {TEST_EDGE - ramp / 2:.6e} 0 {TEST_EDGE + ramp / 2:.6e} {vdd}")
    data = (f"0 0 100p {before} {data_time - ramp / 2:.15e} {before} {data_time + ramp / 2:.15e} {after}")
    stop = TEST_EDGE + WINDOW
    pins = FLOPS[flop]["pins"].replace("CLK", "clk")
    return f"""flop {flop} {edge} {offset:.15e}
.include {os.path.join(PDK, "models", "ngspice", setting["models"])}
.include {netlist}
.temp {setting["temp"]}
.option reltol=1e-6
VS vdd 0 PWL(0 0 100p {vdd})
VC clk 0 PWL({clock})
VD d 0 PWL({data})
XF 0 vdd {pins} {FLOPS[flop]["cell"]}
{FLOPS[flop]["load"]}
CW qn 0 {FLOPS[flop]["wire"]}
.control
tran 0.2p {stop + 5e-12:.6e} 0 0.5p uic
meas tran qn_final find v(qn) at={stop:.6e}
meas tran qn_cross when v(qn)={vdd / 2} cross=last
.endc
.end
"""


def simulate(folder, flop, edge, offset, netlist):
    name = f"{flop}_{edge}_{offset * 1e12:+.12f}ps".replace(".", "p")
    output = run_deck(folder, name, flop_deck(flop, edge, offset, netlist), timeout=600,
                      stop=TEST_EDGE + WINDOW + 5e-12)
    vdd = CORNERS["SS"]["vdd"]
    final = measures(output, ["qn_final"])["qn_final"]
    if edge == "rise":
        captured = final < 0.1 * vdd
        held = final > 0.9 * vdd
    else:
        captured = final > 0.9 * vdd
        held = final < 0.1 * vdd
    if not captured:
        return {"offset": offset, "state": "held" if held else "open", "tcq": None}
    return {"offset": offset, "state": "captured",
            "tcq": measures(output, ["qn_cross"])["qn_cross"] - TEST_EDGE}


# SWEEP AND FIT
# The offset is data edge to clock edge, positive when data comes first.
# Bisection stops at the simulator's own resolution, where a run ends with
# QN still between the rails or the bracket falls below 1e-21 s.
def sweep(build, flop, edge, netlist):
    folder = os.path.join(build, "sweep", f"{flop}_{edge}")
    runs = []
    early, late = 60e-12, -60e-12
    for offset in (early, late):
        runs.append(simulate(folder, flop, edge, offset, netlist))
    if runs[0]["state"] != "captured" or runs[1]["state"] != "held":
        raise CheckError(f"{flop} {edge}: the offsets +-60 ps do not bracket the capture")
    while early - late > 1e-21:
        middle = (early + late) / 2
        result = simulate(folder, flop, edge, middle, netlist)
        runs.append(result)
        if result["state"] == "captured":
            early = middle
        elif result["state"] == "held":
            late = middle
        else:
            break
    balance = (early + late) / 2
    for exponent in (11, 12, 13, 13.5, 14, 14.5, 15, 15.5, 16, 16.5, 17):
        runs.append(simulate(folder, flop, edge, balance + 10 ** -exponent, netlist))
    return balance, early - late, runs


# The fit takes the deep metastable region, 3e-16 s to 3.2e-14 s from the
# balance point. Nearer than 3e-16 s the scan flop's delay is the simulator's
# noise, and farther out the delay bends towards its nominal value. Inside
# it the delay must grow towards the balance point, to within 2 ps.
FIT_NEAR = 3e-16
FIT_FAR = 3.2e-14


def fit(flop, edge, balance, bracket, runs):
    points = []
    for run in runs:
        distance = run["offset"] - balance
        if run["state"] == "captured" and max(FIT_NEAR, 1e3 * bracket) <= distance <= FIT_FAR:
            points.append((math.log(distance), run["tcq"]))
    points.sort(reverse=True)
    if len(points) < 6:
        raise CheckError(f"{flop} {edge}: {len(points)} points in the metastable region, 6 needed")
    for (_, nearer), (_, farther) in zip(points[1:], points):
        if nearer < farther - 2e-12:
            raise CheckError(f"{flop} {edge}: clock-to-QN does not grow towards the balance point")
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in points)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in points)
    syy = sum((y - mean_y) ** 2 for _, y in points)
    slope = sxy / sxx
    intercept = mean_y - slope * mean_x
    r_squared = sxy * sxy / (sxx * syy) if syy > 0 else 0.0
    residual = max(abs(y - intercept - slope * x) for x, y in points)
    tau = -slope
    if tau <= 0 or r_squared < 0.99:
        raise CheckError(f"{flop} {edge}: no log-linear region (tau {tau * 1e12:.2f} ps, R2 {r_squared:.4f})")
    nominal = min(run["tcq"] for run in runs if run["state"] == "captured")
    span = (min(x for x, _ in points), max(x for x, _ in points))
    return {"flop": flop, "edge": edge, "tau": tau, "t0": intercept, "r2": r_squared,
            "residual": residual, "points": count, "balance": balance, "bracket": bracket,
            "span": span, "nominal": nominal, "runs": len(runs)}


# LIBERTY AT SS
def block(text, keyword, name):
    match = re.search(rf"\b{keyword}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*{{", text)
    if not match:
        raise CheckError(f"no {keyword} {name} in the Liberty")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise CheckError(f"unterminated {keyword} {name}")


def table(pin_text, related, timing_type, kind):
    for group in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", pin_text, re.S):
        if not re.search(rf'related_pin\s*:\s*"{related}"', group):
            continue
        if not re.search(rf"timing_type\s*:\s*{timing_type}\s*;", group):
            continue
        match = re.search(rf"\b{kind}\s*\(\w+\)\s*\{{(.*?)\}}", group, re.S)
        if not match:
            continue
        body = match.group(1)
        first = [float(v) for v in re.search(r'index_1\s*\("([^"]+)"\)', body).group(1).split(",")]
        second = [float(v) for v in re.search(r'index_2\s*\("([^"]+)"\)', body).group(1).split(",")]
        rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
        values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', rows)]
        return first, second, values
    raise CheckError(f"no {kind} for {related} ({timing_type})")


def lookup(lut, first, second):
    index_1, index_2, values = lut

    def bracket(index, value):
        for position in range(len(index) - 2):
            if value <= index[position + 1]:
                return position
        return len(index) - 2

    i = bracket(index_1, first)
    j = bracket(index_2, second)
    u = (first - index_1[i]) / (index_1[i + 1] - index_1[i])
    v = (second - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def liberty(name):
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    matches = [entry for entry in sorted(os.listdir(folder)) if entry.startswith(name)]
    if not matches:
        raise CheckError(f"no Liberty {name}* in {folder}")
    path = os.path.join(folder, matches[0])
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        return path, handle.read()


def pin_capacitance(cell_text, pin):
    match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", block(cell_text, "pin", pin))
    if not match:
        raise CheckError(f"no capacitance on pin {pin}")
    return float(match.group(1))


# Slews are 40 ps at every pin, a table point at SS. Loads are pin
# capacitances from the same Liberty plus the routed wire.
def overheads():
    _, sequential = liberty("asap7sc7p5t_SEQ_RVT_SS_nldm_")
    _, simple = liberty("asap7sc7p5t_SIMPLE_RVT_SS_nldm_")
    _, inverters = liberty("asap7sc7p5t_INVBUF_RVT_SS_nldm_")
    slew = SLEW * 1e12
    found = {}
    for flop, gate, gate_text, wire, scan_load in (
            ("SDFHx1", "NOR2x1", simple, 2.1, "SI"),
            ("SDFHx1", "NAND2x1", simple, 2.1, "SI"),
            ("DFFHQNx1", "INVx1", inverters, 0.2, None)):
        flop_text = block(sequential, "cell", f"{flop}_ASAP7_75t_R")
        gate_cell = block(gate_text, "cell", f"{gate}_ASAP7_75t_R")
        load = pin_capacitance(gate_cell, "A") + wire
        if scan_load:
            load += pin_capacitance(flop_text, scan_load)
        qn = block(flop_text, "pin", "QN")
        clock_to_q = max(lookup(table(qn, "CLK", "rising_edge", kind), slew, load)
                         for kind in ("cell_rise", "cell_fall"))
        data = block(flop_text, "pin", "D")
        setup = max(lookup(table(data, "CLK", "setup_rising", kind), slew, slew)
                    for kind in ("rise_constraint", "fall_constraint"))
        output = block(gate_cell, "pin", "Y")
        gate_load = pin_capacitance(flop_text, "D") + 0.3
        gate_delay = max(lookup(table(output, "A", "combinational", kind), slew, gate_load)
                         for kind in ("cell_rise", "cell_fall"))
        found[(flop, gate)] = {"clock_to_q": clock_to_q * 1e-12, "setup": setup * 1e-12,
                               "gate": gate_delay * 1e-12, "load": load}
    return found


# MTBF
# Four fuser slices on a chip, 6 synchronizers each, 1e7 chips for 10 years
# and at most 0.01 failures in the fleet: each synchronizer needs 2.4e11
# years.
YEAR = 365.25 * 86400
BAR = 4 * 6 * 1e7 * 10 * YEAR / 0.01
GRADES = {"1067 MHz": 0.937e-9, "1200 MHz": 0.833e-9, "1333 MHz": 0.750e-9}
RING_PERIOD = 10e-9
SKEW = 25e-12
WIRE = 10e-12
ROUND_TRIP = 6 * RING_PERIOD
RESET_RATE = 2 / 1e-3  # one assertion and one release per ms


# RESET SYNCHRONIZER DEPTH
# The level's top sets STAGES on each reset synchronizer, or leaves it at
# three flops. The module knows three and four, and builds three for any
# other value, so other values are refused.
def reset_stages(design_path, instance):
    design = json.load(open(design_path))
    tops = [path for path in design["files"] if os.path.basename(path) == design["top"] + ".sv"]
    if len(tops) != 1:
        raise CheckError(f"{design_path} names {len(tops)} files {design['top']}.sv")
    text = open(tops[0]).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bvfu_reset_sync\s*(?:#\s*\(([^;]*?)\))?\s*\b{re.escape(instance)}\s*\(", text, re.S)
    if not match:
        raise CheckError(f"no vfu_reset_sync {instance} in {tops[0]}")
    stages = 3
    if match.group(1):
        setting = re.search(r"\.STAGES\s*\(\s*(\d+)\s*\)", match.group(1))
        if setting:
            stages = int(setting.group(1))
    if stages not in (3, 4):
        raise CheckError(f"{instance} in {tops[0]}: STAGES is {stages}, the synchronizer has 3 or 4 flops")
    print(f"{instance}: {stages} flops in {tops[0]}")
    return stages


# HANDSHAKE SYNCHRONIZER DEPTH
# Each vfu_sync takes STAGES from its instance or from the module's default.
# The depths that the level's module builds are the STAGES == N branches of
# its generate, and any other value is refused.
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def level_file(design, name):
    paths = [path for path in design["files"] if os.path.basename(path) == name]
    if len(paths) != 1:
        raise CheckError(f"the design names {len(paths)} files {name}")
    return paths[0]


def handshake_stages(design_path, instance):
    design = json.load(open(design_path))
    module_path = level_file(design, "vfu_sync.sv")
    module = strip_comments(open(module_path).read())
    default = re.search(r"\bparameter\s+int\s+STAGES\s*=\s*(\d+)", module)
    built = {int(value) for value in re.findall(r"\bSTAGES\s*==\s*(\d+)", module)}
    if not default or not built:
        raise CheckError(f"no STAGES parameter or branches in {module_path}")
    parent, child = instance.split(".")
    parent_path = level_file(design, "vfu_" + parent[2:] + ".sv")
    text = strip_comments(open(parent_path).read())
    match = re.search(rf"\bvfu_sync\s*(?:#\s*\(([^;]*?)\))?\s*\b{re.escape(child)}\s*\(", text, re.S)
    if not match:
        raise CheckError(f"no vfu_sync {child} in {parent_path}")
    stages = int(default.group(1))
    if match.group(1):
        setting = re.search(r"\.STAGES\s*\(\s*(\d+)\s*\)", match.group(1))
        if setting:
            stages = int(setting.group(1))
    if stages not in built:
        raise CheckError(f"{instance} in {parent_path}: STAGES is {stages}, {module_path} builds "
                         f"{', '.join(str(value) for value in sorted(built))}")
    print(f"{instance}: {stages} flops in {parent_path}")
    return stages


# name, flop, gate in front of the second stage, sampling clock, sender,
# resolving stages up to the output that logic samples, and the flops that
# the sender's answer passes on its own side. The early reset output is
# taken one flop before the main one.
def synchronizers(design_path, core_stages, ring_stages):
    depth = {name: handshake_stages(design_path, name) for name in (
        "u_core_regs.u_config_req_sync", "u_core_regs.u_counter_ack_sync",
        "u_ring_node.u_config_ack_sync", "u_ring_node.u_counter_req_sync")}
    return [
        ("u_core_regs.u_config_req_sync", "SDFHx1", "NOR2x1", "clk", "ring",
         depth["u_core_regs.u_config_req_sync"] - 1, depth["u_ring_node.u_config_ack_sync"]),
        ("u_core_regs.u_counter_ack_sync", "SDFHx1", "NAND2x1", "clk", "ring",
         depth["u_core_regs.u_counter_ack_sync"] - 1, depth["u_ring_node.u_counter_req_sync"]),
        ("u_ring_node.u_config_ack_sync", "SDFHx1", "NAND2x1", "ring_clk", "core",
         depth["u_ring_node.u_config_ack_sync"] - 1, depth["u_core_regs.u_config_req_sync"]),
        ("u_ring_node.u_counter_req_sync", "SDFHx1", "NOR2x1", "ring_clk", "core",
         depth["u_ring_node.u_counter_req_sync"] - 1, depth["u_core_regs.u_counter_ack_sync"]),
        ("u_rst_sync.early_reset", "DFFHQNx1", "INVx1", "clk", "pin", core_stages - 2, 0),
        ("u_rst_sync.reset", "DFFHQNx1", "INVx1", "clk", "pin", core_stages - 1, 0),
        ("u_ring_rst_sync.reset", "DFFHQNx1", "INVx1", "ring_clk", "pin", ring_stages - 1, 0),
    ]


# GRADES OF THE LEVEL
# Every level is judged at 1,067 and 1,200 MHz. A faster grade is judged
# only on a level whose clk is built for it.
def level_grades(design_path):
    design = json.load(open(design_path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise CheckError(f"{design_path} gives {len(clocks)} clocks on clk")
    period = clocks[0]["period_ns"] * 1e-9
    return {grade: value for grade, value in GRADES.items()
            if value >= GRADES["1200 MHz"] or value >= period - 1e-15}


def mtbf_table(fits, costs, tau_scale, listed, grades):
    rows = []
    for grade, core_period in grades.items():
        for name, flop, gate, clock, sender, stages, answer in listed:
            period = core_period if clock == "clk" else RING_PERIOD
            cost = costs[(flop, gate)]
            stage_time = period - cost["clock_to_q"] - cost["gate"] - cost["setup"] - SKEW - WIRE
            resolution = stages * stage_time
            if sender == "pin":
                bound = steady = RESET_RATE
            else:
                # A handshake signal changes again only after the partner's
                # answer has come back through the sender's own synchronizer,
                # one edge of the sender's clock a flop.
                bound = 1 / (answer * (RING_PERIOD if sender == "ring" else core_period))
                steady = 2 / ROUND_TRIP
            rate = max(bound, steady)
            worst = None
            for item in fits:
                if item["flop"] != flop:
                    continue
                window = 2 * math.exp((item["t0"] - cost["clock_to_q"]) / item["tau"])
                tau = item["tau"] * tau_scale
                exponent = resolution / tau - math.log(window / period * rate)
                needed = tau * (math.log(BAR) + math.log(window / period * rate))
                if worst is None or exponent < worst["exponent"]:
                    worst = {"exponent": exponent, "tau": tau, "window": window, "edge": item["edge"],
                             "needed": needed}
            if worst is None:
                raise CheckError(f"no fit for {flop}")
            rows.append({"grade": grade, "name": name, "clock": clock, "period": period, "rate": rate,
                         "steady": steady, "resolution": resolution, "stages": stages, **worst,
                         "mtbf": math.exp(min(worst["exponent"], 700)) if resolution > 0 else 0.0,
                         "verdict": "PASS" if worst["exponent"] >= math.log(BAR) else "FAIL"})
    return rows


def mtbf_report(rows, fits, costs, path):
    lines = [f"bar: 4 slices x 6 synchronizers x 1e7 chips x 10 years / 0.01 failures = "
             f"{BAR / YEAR:.2e} years = {BAR:.2e} s per synchronizer", ""]
    for item in fits:
        lines.append(f"fit {item['flop']} data {item['edge']}: tau {item['tau'] * 1e12:.3f} ps, "
                     f"t0 {item['t0'] * 1e12:.1f} ps, R2 {item['r2']:.5f}, max residual "
                     f"{item['residual'] * 1e12:.2f} ps, {item['points']} points over "
                     f"ln(dt - dt0) {item['span'][0]:.1f} to {item['span'][1]:.1f}, dt0 "
                     f"{item['balance'] * 1e12:.4f} ps, nominal clock-to-QN {item['nominal'] * 1e12:.1f} ps")
    for (flop, gate), cost in costs.items():
        lines.append(f"liberty SS {flop} + {gate}: clock-to-QN {cost['clock_to_q'] * 1e12:.1f} ps at "
                     f"{cost['load']:.2f} fF, {gate} {cost['gate'] * 1e12:.1f} ps, setup "
                     f"{cost['setup'] * 1e12:.1f} ps, skew {SKEW * 1e12:.0f} ps, wire {WIRE * 1e12:.0f} ps")
    lines.append("")
    failed = 0
    for row in rows:
        failed += row["verdict"] == "FAIL"
        if row["exponent"] > 690:
            mtbf = "MTBF > 1e300 s"
        else:
            mtbf = f"MTBF {row['mtbf']:.2e} s ({row['mtbf'] / YEAR:.2e} years)"
        lines.append(f"{row['verdict']} {row['name']} {row['grade']}: {row['clock']} {1e-6 / row['period']:.0f} MHz, "
                     f"f_data {row['rate'] / 1e6:.4g} MHz (steady state {row['steady'] / 1e6:.4g}), "
                     f"t_r {row['resolution'] * 1e12:.0f} ps over {row['stages']} stage(s), tau "
                     f"{row['tau'] * 1e12:.2f} ps (data {row['edge']}), T_w {row['window'] * 1e12:.3g} ps, "
                     f"{mtbf}, t_r for the bar {row['needed'] * 1e12:.0f} ps")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return failed


THREADS = 4


def measure_flops(build):
    folder = os.path.join(build, "sweep")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "cells.sp")
    with open(netlist, "w") as handle:
        handle.write(subcircuits("R", [FLOPS[flop]["cell"] for flop in FLOPS]
                                 + [FLOPS[flop]["gate"] for flop in FLOPS]))
    cases = [(flop, edge) for flop in FLOPS for edge in ("rise", "fall")]

    def one(case):
        flop, edge = case
        balance, bracket, runs = sweep(build, flop, edge, netlist)
        with open(os.path.join(folder, f"{flop}_{edge}.csv"), "w") as handle:
            handle.write("offset_s,state,tcq_s\n")
            for run in sorted(runs, key=lambda run: run["offset"]):
                tcq = "" if run["tcq"] is None else f"{run['tcq']:.6e}"
                handle.write(f"{run['offset']:.15e},{run['state']},{tcq}\n")
        return fit(flop, edge, balance, bracket, runs)

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        fits = list(pool.map(one, cases))
    with open(os.path.join(build, "fits.json"), "w") as handle:
        json.dump(fits, handle, indent=1)
    return fits


def main():
    global THREADS
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mtbf")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--decap", action="store_true")
    parser.add_argument("--fits")
    parser.add_argument("--tau-scale", type=float, default=1.0)
    parser.add_argument("--flavours", nargs="+", default=["R", "L", "SL"])
    args = parser.parse_args()
    THREADS = args.threads
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    try:
        if args.decap:
            rows = decap(args.build, args.flavours, ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4",
                                                     "DECAPx6", "DECAPx10"])
            decap_report(rows, os.path.join(args.build, "decap_report.txt"))
            return
        listed = synchronizers(args.design, reset_stages(args.design, "u_rst_sync"),
                               reset_stages(args.design, "u_ring_rst_sync"))
        grades = level_grades(args.design)
        if args.fits:
            fits = json.load(open(args.fits))
        else:
            fits = measure_flops(args.build)
        costs = overheads()
        rows = mtbf_table(fits, costs, args.tau_scale, listed, grades)
        failed = mtbf_report(rows, fits, costs, os.path.join(args.build, "mtbf_report.txt"))
        if failed:
            print(f"FAIL {failed} synchronizer lines below the bar")
            sys.exit(1)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
