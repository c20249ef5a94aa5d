{
  "top": "kloof_tl1",
  "files": [
    "rtl/kloof_pkg.sv",
    "rtl/kloof_icg.sv",
    "rtl/kloof_sync2.sv",
    "rtl/kloof_sync2_clear.sv",
    "rtl/kloof_rst_sync.sv",
    "rtl/kloof_sram_bank.sv",
    "rtl/kloof_sram_tag.sv",
    "rtl/kloof_rf_fifo.sv",
    "rtl/kloof_reset.sv",
    "rtl/kloof_addr.sv",
    "rtl/kloof_plru.sv",
    "rtl/kloof_tags_epoch.sv",
    "rtl/kloof_tags.sv",
    "rtl/kloof_miss_fill.sv",
    "rtl/kloof_miss_req.sv",
    "rtl/kloof_miss.sv",
    "rtl/kloof_lfifo.sv",
    "rtl/kloof_dstore_plan.sv",
    "rtl/kloof_dstore_pass.sv",
    "rtl/kloof_dstore.sv",
    "rtl/kloof_xbar_obuf.sv",
    "rtl/kloof_xbar.sv",
    "rtl/kloof_ldret.sv",
    "rtl/kloof_regs.sv",
    "rtl/kloof_regs_core.sv",
    "rtl/kloof_tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kloof_tl1_tb",
    "files": [
      "tb/kloof_tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=layouts",
      "+test=misses",
      "+test=epochs",
      "+test=fifo_full",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=invalidate",
      "+test=passthrough",
      "+test=alias",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kloof_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Texture Caches (Doggett, 2012)"
    ]
  }
}
