{
  "top": "prx_top",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "ahb_hclk", "period_ns": 15.15, "target_ns": 15.15},
    {"port": "tdm_clk", "period_ns": 61.03, "target_ns": 61.03},
    {"port": "jtag_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ahb_hresetn", "active": "low", "sync": false},
    {"port": "tdm_rst_n", "active": "low", "sync": false},
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prx_tb",
    "files": ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
              "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/prx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +preload=tests/cases/preload +preload_ns=6000",
      "+test=regmap",
      "+test=pass_write",
      "+test=packets",
      "+test=resets",
      "+test=bist +sram_faults=1a5a5 +sram_fault_ns=260000",
      "+test=heads +preload=tests/cases/preload +preload_ns=6000 +sram_faults=25a5a +sram_fault_ns=135000",
      "+test=ingress",
      "+test=passes",
      "+test=counts +preload=tests/cases/preload +preload_ns=6000",
      "+test=races",
      "+test=releases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prx_model.py",
  "macros": [
    {"name": "prx_part"},
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "model": ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]},
    {"name": "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "model": ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]}
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/prx_top.mk", "sdc": ["constraints/prx_top.func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
