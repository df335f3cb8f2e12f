# Arakan-RBB top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 48000                      # twice the top's own estimate of 24,000

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the partition holds the other half

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.8                 # no crossing bound beyond one core_clk period

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC, timed from the forwarded clock at the pin
[[timing.port]]
name = ["adc_data*", "adc_valid*"]
modes = ["func"]
input_ns = [1.5, 14.0]
against = "pin"

# Canceller codes
[[timing.port]]
name = "canc_code*"
modes = ["func"]
output_ns = [0.0, 3.5]

# Transmit commands
[[timing.port]]
name = ["tx_cmd_data*", "tx_cmd_valid", "tx_cmd_ready"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]

# Sustained workload, all four ports at full ADC rate
[[goal]]
figure = "bench_cycles_per_sample"
max = 4.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

# Outline of the area recovery: a 2:1 die at least 10% smaller than
# release 2.0's 3,598.56 um x 1,799.28 um (6,474,817 um2), so at most
# about 3,413.9 um x 1,706.9 um (Arakan-RBB Specification, floorplan)
[[goal]]
figure = "die_area_um2"
max = 5827000
