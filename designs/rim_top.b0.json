{
  "top": "rim_top",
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
    "build/b0/rtl/rim_partition.sv",
    "build/b0/rtl/rim_ahb_regs.sv",
    "build/b0/rtl/rim_cfg_cdc.sv",
    "build/b0/rtl/rim_sts_cdc.sv",
    "build/b0/rtl/rim_slot_timer.sv",
    "build/b0/rtl/rim_seed_gen.sv",
    "build/b0/rtl/rim_bus_stage.sv",
    "build/b0/rtl/rim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rim_tb",
    "files": [
      "build/b0/tb/rim_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b0/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=converge",
      "+test=band_edges",
      "+test=reconfig",
      "+test=framing",
      "+test=restart_after_rb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=apply",
      "+test=bus",
      "+test=flush_race_saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b0/model/rim_model.py",
  "macros": [
    "fakeram_256x64",
    "rim_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rim_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
