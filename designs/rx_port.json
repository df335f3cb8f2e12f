{
  "top": "rx_port",
  "files": ["rtl/common/clock_gate.v", "rtl/common/reset_sync.v", "rtl/common/sync_bit.v", "rtl/common/sram_sp_512x32.v",
            "rtl/port/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "adc_clk", "period_ns": 31.25, "target_ns": 31.25}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rx_port_tb",
    "files": ["tb/model/*.sv", "tb/rx_port_tb.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=canc", "+test=backpressure", "+test=capture", "+test=restart",
                 "+test=settings", "+test=registers", "+test=overrun", "+test=stall", "+test=reset"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/*.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rx_port/config.mk", "sdc": ["constraints/rx_port_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
