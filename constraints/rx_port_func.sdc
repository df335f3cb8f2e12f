# ============================================================================
# rx_port_func.sdc : rx_port functional mode
# ============================================================================

# ---- clock periods --------------------------------------------------------
set core_clk_period 7.8125
set adc_clk_period  31.25

# ADC inputs count from the forwarded clock at the pin.
set adc_timing pin

# ---- mode -----------------------------------------------------------------
# Functional mode holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] rx_port.sdc]
