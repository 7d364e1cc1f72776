{
  "top": "vsa_top",
  "files": [
    "rtl/vsa_pkg.sv",
    "rtl/vsa_clock_gate.sv",
    "rtl/vsa_sync.sv",
    "rtl/vsa_reset_sync.sv",
    "rtl/vsa_sram_sp512x16.sv",
    "rtl/vsa_sram_sp512x64.sv",
    "rtl/vsa_sram_dp512x32.sv",
    "rtl/vsa_pe.sv",
    "rtl/vsa_tile.sv",
    "rtl/vsa_feeder.sv",
    "rtl/vsa_loader.sv",
    "rtl/vsa_fold.sv",
    "rtl/vsa_score.sv",
    "rtl/vsa_regs.sv",
    "rtl/vsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsa_tb",
    "files": [
      "tb/vsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=folds",
      "+test=stream",
      "+test=credits",
      "+test=resets",
      "+test=regs",
      "+test=scoring",
      "+test=collisions",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "vsa_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vsa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
