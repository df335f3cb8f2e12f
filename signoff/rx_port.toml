# ============================================================================
# rx_port.toml : sign-off of the port partition
# ============================================================================

include = "signoff/rx_port.limits.toml"
design  = "designs/rx_port.json"

[files]
synth = "build/rx_port/synth/rx_port.v"
def   = "build/rx_port/final/6_final.def"
gds   = "build/rx_port/final/6_final.gds"

# ---- power ----------------------------------------------------------------
# Release 3.0's smaller layout takes at most 2% more power on the workload
# than release 2.0 (13.95 mW in run Y4), Arakan-RBB Specification, section 15.
[[goal]]
figure = "power_mw"
max    = 14.2

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rx_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_port_shift.sdc"]

# ---- macros ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---- committed views ------------------------------------------------------
[[rebuilt]]
committed = "views/rx_port/*.lef"
built     = "build/rx_port/views/*.lef"

[[rebuilt]]
committed = "views/rx_port/*.lib"
built     = "build/rx_port/views/*.lib"

# ---- port budgets ---------------------------------------------------------
# Register slave, capture control and result ready from the top's strip
[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "cap_*", "corr_ready"]
input_ns  = [0.0, 3.5]

# Register answers, results and status to the top's strip
[[timing.port]]
name      = ["reg_ack", "reg_rdata*", "corr_valid", "corr_data*", "corr_hyp*", "corr_win*", "corr_last", "stat_*"]
output_ns = [0.0, 4.5]

# Clock gate enable from the top's enable register
[[timing.port]]
name      = "core_clk_en"
input_ns  = [0.0, 4.2]

# Canceller codes to the top's south pins
[[timing.port]]
name      = "canc_code*"
output_ns = [0.0, 3.8]

# ADC, timed from the forwarded clock at the pin. No sample is captured in
# shift, so there they count from the mean register clock.
[[timing.port]]
name      = ["adc_data*", "adc_valid"]
modes     = ["func"]
input_ns  = [1.5, 14.0]
against   = "pin"

[[timing.port]]
name      = ["adc_data*", "adc_valid"]
modes     = ["shift"]
input_ns  = [1.5, 14.0]

# Scan chains, 40% of the core_clk period at each end
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL declares the ports and ties scan_out low"

# ---- crossings ------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside reset, released through a reset_sync in the gated core_clk and in adc_clk"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the reset is held still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray", "u_capture.dropped_code", "u_control.run_q"]
reason = "FIFO Gray pointers, the Gray drop count and the registered cap_run, each into a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer, which shows them written and still"

# ---- structure ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
          "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no port register has a field in bits 30 to 20 (CANC_FORCE uses 31 and 19 to 0), so the register slave reads none of them"
