{
  "top": "irx_top",
  "files": [
    "rtl/irx_pkg.sv",
    "rtl/common/*.sv",
    "rtl/fbank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "clk_adc", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "irx_tb",
    "files": ["tb/irx_tb_adc.sv", "tb/irx_tb_ahb.sv", "tb/irx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=idle_ahb",
      "+test=weights",
      "+test=toggle",
      "+test=rst_adc",
      "+test=rst_core",
      "+test=rst_hclk",
      "+test=stall_in",
      "+test=stall_out",
      "+test=acquisition",
      "+test=pullin",
      "+test=drift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/irx_model.py",
  "macros": [
    "irx_fbank",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/irx_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
