-Itb
tb/cells/ICGx1_ASAP7_75t_R.v
tb/cells/AO22x1_ASAP7_75t_R.v
models/fakeram_32x46.v
models/fakeregfile_64x64.v
rtl/vfu_sync.sv
rtl/vfu_reset_sync.sv
rtl/vfu_clock_gate.sv
rtl/vfu_brick_ram.sv
rtl/vfu_voxel_ram.sv
rtl/vfu_recip_table.sv
rtl/vfu_confidence_table.sv
rtl/vfu_fuse.sv
rtl/vfu_lane.sv
rtl/vfu_fill_skid.sv
rtl/vfu_drain_buffer.sv
rtl/vfu_fill_drain.sv
rtl/vfu_core_regs.sv
rtl/vfu_ring_node.sv
rtl/vfu.sv
tb/vfu_model.sv
tb/vfu_tb.sv
