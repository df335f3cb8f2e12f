# Arakan-RBB port partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 53000                      # twice the partition's estimate of 26,500

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top holds the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8                 # no crossing bound beyond one core_clk period

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.2344]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline of the area recovery: the partition's die at least 10% smaller
# than release 2.0's 660.00 um x 1,538.46 um (1,015,384 um2)
# (Arakan-RBB Specification, floorplan)
[[goal]]
figure = "die_area_um2"
max = 913800
