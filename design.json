{
  "top": "balloch_mls",
  "files": [
    "rtl/mls_clock_gate.sv",
    "rtl/mls_sync.sv",
    "rtl/mls_reset_sync.sv",
    "rtl/mls_sram.sv",
    "rtl/mls_halfband.sv",
    "rtl/mls_ddc.sv",
    "rtl/mls_detector.sv",
    "rtl/mls_cordic_vec.sv",
    "rtl/mls_derotator.sv",
    "rtl/mls_ring.sv",
    "rtl/mls_band_out.sv",
    "rtl/mls_mbist.sv",
    "rtl/mls_tap.sv",
    "rtl/mls_tracker_mac.sv",
    "rtl/mls_tracker_divider.sv",
    "rtl/mls_tracker.sv",
    "rtl/mls_axi_slave.sv",
    "rtl/mls_regs.sv",
    "rtl/mls_band.sv",
    "rtl/balloch_mls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balloch_mls_tb",
    "files": [
      "model/mls_model_detect.sv",
      "model/mls_model_cordic.sv",
      "model/mls_model_tracker.sv",
      "model/mls_model_ring.sv",
      "model/mls_model_mbist.sv",
      "model/mls_model.sv",
      "model/fakeram_256x64.sv",
      "tb/mls_tb_signal.sv",
      "tb/mls_tb_axi.sv",
      "tb/mls_tb_tap.sv",
      "tb/mls_tb_band.sv",
      "tb/balloch_mls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=replay_offsets",
      "+test=replay_stall",
      "+test=tracker",
      "+test=derotation",
      "+test=resets",
      "+test=axi",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck=u_band5.u_ring.u_sram2 +sram_stuck_bit=17 +sram_stuck_value=1",
      "+test=mbist_fault +sram_stuck=u_band6.u_ring.u_sram1 +sram_stuck_bit=5 +sram_stuck_value=0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mls_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
