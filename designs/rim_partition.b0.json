{
  "top": "rim_partition",
  "files": [
    "build/b0/rtl/rim_pkg.sv",
    "build/b0/rtl/rim_clkgate.sv",
    "build/b0/rtl/rim_sync.sv",
    "build/b0/rtl/rim_reset_sync.sv",
    "build/b0/rtl/rim_sram_256x64.sv",
    "build/b0/rtl/rim_cmul.sv",
    "build/b0/rtl/rim_frame.sv",
    "build/b0/rtl/rim_seq_gen.sv",
    "build/b0/rtl/rim_derotator.sv",
    "build/b0/rtl/rim_correlator.sv",
    "build/b0/rtl/rim_delay_track.sv",
    "build/b0/rtl/rim_recon_sub.sv",
    "build/b0/rtl/rim_est_store.sv",
    "build/b0/rtl/rim_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "rim_tb",
    "files": [
      "build/b0/rtl/rim_ahb_regs.sv",
      "build/b0/rtl/rim_cfg_cdc.sv",
      "build/b0/rtl/rim_sts_cdc.sv",
      "build/b0/rtl/rim_slot_timer.sv",
      "build/b0/rtl/rim_seed_gen.sv",
      "build/b0/rtl/rim_bus_stage.sv",
      "build/b0/rtl/rim_top.sv",
      "build/b0/tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=band_edges",
      "+test=reconfig",
      "+test=framing",
      "+test=restart_after_rb",
      "+test=flush_race",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=apply",
      "+test=bus",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b0/model/rim_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rim_partition/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
