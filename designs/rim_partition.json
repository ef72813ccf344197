{
  "top": "rim_partition",
  "files": [
    "rtl/rim_pkg.sv",
    "rtl/rim_clkgate.sv",
    "rtl/rim_sync.sv",
    "rtl/rim_reset_sync.sv",
    "rtl/rim_sram_256x64.sv",
    "rtl/rim_cmul.sv",
    "rtl/rim_frame.sv",
    "rtl/rim_seq_gen.sv",
    "rtl/rim_derotator.sv",
    "rtl/rim_correlator.sv",
    "rtl/rim_delay_track.sv",
    "rtl/rim_recon_sub.sv",
    "rtl/rim_est_store.sv",
    "rtl/rim_partition.sv"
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
      "rtl/rim_ahb_regs.sv",
      "rtl/rim_cfg_cdc.sv",
      "rtl/rim_sts_cdc.sv",
      "rtl/rim_slot_timer.sv",
      "rtl/rim_seed_gen.sv",
      "rtl/rim_bus_stage.sv",
      "rtl/rim_top.sv",
      "tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=bus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rim_model.py",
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