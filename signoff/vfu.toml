include = "signoff/vfu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = [
  "out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_data[4]", "out_data[5]", "out_data[6]", "out_data[7]",
  "out_data[8]", "out_data[9]", "out_data[10]", "out_data[11]", "out_data[12]", "out_data[13]", "out_data[14]", "out_data[15]",
  "out_data[96]", "out_data[97]", "out_data[98]", "out_data[99]", "out_data[100]", "out_data[101]", "out_data[102]", "out_data[103]",
  "out_data[104]", "out_data[105]", "out_data[106]", "out_data[107]", "out_data[108]", "out_data[109]", "out_data[110]", "out_data[111]",
  "out_data[192]", "out_data[193]", "out_data[194]", "out_data[195]", "out_data[196]", "out_data[197]", "out_data[198]", "out_data[199]",
  "out_data[200]", "out_data[201]", "out_data[202]", "out_data[203]", "out_data[204]", "out_data[205]", "out_data[206]", "out_data[207]",
  "out_data[288]", "out_data[289]", "out_data[290]", "out_data[291]", "out_data[292]", "out_data[293]", "out_data[294]", "out_data[295]",
  "out_data[296]", "out_data[297]", "out_data[298]", "out_data[299]", "out_data[300]", "out_data[301]", "out_data[302]", "out_data[303]",
]
reason = "the reserved field of each output record is 0 in the base revision and carries the runner-up class after the final RTL drop"

[[allow]]
what = "unread_input"
names = [
  "upd_data[0]", "upd_data[1]", "upd_data[2]", "upd_data[3]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]",
  "upd_data[136]", "upd_data[137]", "upd_data[138]", "upd_data[139]", "upd_data[204]", "upd_data[205]", "upd_data[206]", "upd_data[207]",
]
reason = "the confidence field of each update is read only by the final RTL drop"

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
