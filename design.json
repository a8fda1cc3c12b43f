{
  "top": "vfu",
  "files": [
    "rtl/vfu_sync.sv",
    "rtl/vfu_reset_sync.sv",
    "rtl/vfu_clock_gate.sv",
    "rtl/vfu_brick_ram.sv",
    "rtl/vfu_voxel_ram.sv",
    "rtl/vfu_recip_table.sv",
    "rtl/vfu_confidence_table.sv",
    "rtl/vfu_fuse.sv",
    "rtl/vfu_lane.sv",
    "rtl/vfu_fill_skid.sv",
    "rtl/vfu_drain_buffer.sv",
    "rtl/vfu_fill_drain.sv",
    "rtl/vfu_core_regs.sv",
    "rtl/vfu_ring_node.sv",
    "rtl/vfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vfu_tb",
    "files": [
      "tb/vfu_model.sv",
      "tb/vfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=fusion +seed=1",
      "+test=fill +seed=2",
      "+test=ring +seed=3",
      "+test=core_reset +seed=4",
      "+test=counter_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=resets +seed=7",
      "+test=landing +seed=10",
      "+test=random +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vfu_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
