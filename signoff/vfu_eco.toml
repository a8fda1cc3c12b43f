include = "signoff/vfu_eco.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the resets pass the synchronizer bypass and are held steady by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins synchronized on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_req_q", "u_core_regs.config_ack_q", "u_core_regs.counter_req_q", "u_ring_node.counter_ack_q"]
reason = "four-phase request and acknowledge of the configuration copy and the counter round robin"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold_q", "u_core_regs.counter_hold_q"]
reason = "held stable while the request is high and sampled after the synchronized request"

# POWER
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN
# Revision 3 is laid out on the base's final floorplan.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 3 keeps the base's outline and pin placement"
