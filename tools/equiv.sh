#!/bin/bash
# equiv.sh FLOW_DIR NETLIST LANES RTL_FILES..
set -euo pipefail
flow_dir=$(realpath "$1")
netlist=$(realpath "$2")
lanes=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder.
work=$flow_dir/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$flow_dir/stages" "$work/in/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*)
  done
done
# The derivative's payload banks hold 128 words.
payload_lib=fakeregfile_64x64
[ "${FLOW_LEVEL:-}" = vfu_x2 ] && payload_lib=fakeregfile_128x64
libs+=("$lib_dir/fakeram_32x46.lib" "$lib_dir/$payload_lib.lib")

# REFERENCE
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

gatesyn ref --top vfu -G LANES="$lanes" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@"

# JOB
# Two clocks, so the pulse guard is off and crossings rest on the crossing
# check. Scan enable and scan mode are held at 0, the functional mode.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vfu'
verilog_design2_top: 'vfu'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: ${FLOW_THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
