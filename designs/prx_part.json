{
  "top": "prx_part",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.47, "target_ns": 8.47}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "prx_tb",
    "files": ["rtl/top/*.sv", "tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
              "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "tb/prx_tb.sv"],
    "inc": ["tb"],
    "instance": "dut.u_part0",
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
    {"name": "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "model": ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]},
    {"name": "RM_IHPSG13_1P_512x32_c2_bm_bist",
     "model": ["tb/prx_sram_model.sv", "tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]}
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/prx_part.mk", "sdc": ["constraints/prx_part.func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
