{
  "top": "arakan_rbb",
  "files": ["rtl/common/*.v", "rtl/port/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "adc_clk0", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "adc_clk1", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "adc_clk2", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "adc_clk3", "period_ns": 31.25, "target_ns": 31.25},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "arakan_rbb_tb",
    "files": ["tb/model/*.sv", "tb/agents/*.sv", "tb/arakan_rbb_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=canc", "+test=backpressure", "+test=saturate", "+test=latency",
                 "+test=stall", "+test=gating", "+test=core_reset", "+test=host_reset",
                 "+test=preamble", "+test=reset_settings", "+test=full"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/*.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "rx_port"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/arakan_rbb/config.mk", "sdc": ["constraints/arakan_rbb_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
