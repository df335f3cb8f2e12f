# ============================================================================
# rx_port_shift.sdc : rx_port scan shift mode
# ============================================================================

# ---- clock periods --------------------------------------------------------
set core_clk_period 40.0
set adc_clk_period  40.0

# No sample is captured in shift, so the ADC inputs count from the mean
# register clock.
set adc_timing mean

# ---- mode -----------------------------------------------------------------
# Shift mode opens the clock gate through SCE, selects the scan path and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] rx_port.sdc]
