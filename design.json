{
  "top": "kenyaite_noc",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/noc_switch.sv",
    "rtl/noc_rob.sv",
    "rtl/noc_ingress.sv",
    "rtl/noc_quad_regs.sv",
    "rtl/noc_quad.sv",
    "rtl/noc_channel_adapter.sv",
    "rtl/noc_link_stage.sv",
    "rtl/noc_regs.sv",
    "rtl/kenyaite_noc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kenyaite_noc_tb",
    "files": [
      "tb/kenyaite_noc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency,ctrl_short_reset",
      "+test=write_read,reg_release_late +seed=2",
      "+test=mixed +seed=3",
      "+test=tags,read_then_reset",
      "+test=slots,ack_then_reset",
      "+test=net_reset +seed=4",
      "+test=reg_reset,reg_reset_ctrl +seed=5",
      "+test=reset_in_write,reset_in_ack",
      "+test=hash_mask +seed=6",
      "+test=reset_masks,release_then_reset +seed=7",
      "+test=fairness +seed=8 +test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/noc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "noc_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kenyaite_noc/setup.tcl",
    "sdc": [
      "constraints/kenyaite_noc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Building the 4 Processor SB-PRAM Prototype"
    ]
  }
}
