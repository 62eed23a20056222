{
  "top": "irx_fbank",
  "files": [
    "rtl/irx_pkg.sv",
    "rtl/common/irx_sram_512x32.sv",
    "rtl/common/irx_sram_256x64.sv",
    "rtl/common/irx_sram_2p_512x32.sv",
    "rtl/fbank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "irx_tb",
    "files": [
      "rtl/common/irx_clock_gate.sv",
      "rtl/common/irx_reset_sync.sv",
      "rtl/common/irx_sync.sv",
      "rtl/common/irx_sram_512x64.sv",
      "rtl/top/*.sv",
      "tb/irx_tb_adc.sv",
      "tb/irx_tb_ahb.sv",
      "tb/irx_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_fbank0",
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
      "+test=pullin"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/irx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fbank/config.mk", "sdc": ["constraints/irx_fbank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
