# ============================================================================
# arakan_rbb.toml : sign-off of the top level
# ============================================================================

include  = "signoff/arakan_rbb.limits.toml"
design   = "designs/arakan_rbb.json"

# The local clock gates of release 2.0 slow the simulator down, and
# test=full, which reads 1,025 tags over 351 ms of simulated time, needs
# more than the tools' 10 minutes.
patience = 3

[files]
synth = "build/arakan_rbb/synth/arakan_rbb.v"
def   = "build/arakan_rbb/final/6_final.def"
gds   = "build/arakan_rbb/final/6_final.gds"

# ---- power ----------------------------------------------------------------
# Release 3.0's smaller layout takes at most 2% more power on the workload
# than release 2.0 (88.03 mW in run Y5), Arakan-RBB Specification, section 15.
[[goal]]
figure = "power_mw"
max    = 89.8

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/arakan_rbb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/arakan_rbb_shift.sdc"]

# ---- macros ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rx_port"
lef  = "build/rx_port/views/rx_port.lef"
gds  = "build/rx_port/final/6_final.gds"
lib  = { slow = "build/rx_port/views/rx_port_func_slow.lib", typical = "build/rx_port/views/rx_port_func_typ.lib", fast = "build/rx_port/views/rx_port_func_fast.lib" }

# ---- committed views ------------------------------------------------------
[[rebuilt]]
committed = "views/arakan_rbb/*.lef"
built     = "build/arakan_rbb/views/*.lef"

[[rebuilt]]
committed = "views/arakan_rbb/*.lib"
built     = "build/arakan_rbb/views/*.lib"

# ---- port budgets ---------------------------------------------------------
# The functional budgets hold in shift too, where every clock runs at 40 ns.
# No sample is captured in shift, so the ADC inputs count from the mean
# register clock there.
[[timing.port]]
name      = ["adc_data*", "adc_valid*"]
modes     = ["shift"]
input_ns  = [1.5, 14.0]

[[timing.port]]
name      = "canc_code*"
modes     = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["tx_cmd_data*", "tx_cmd_valid", "tx_cmd_ready"]
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]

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
reason = "scan flops and chains are added in layout; the RTL declares the ports and ties the top's own scan_out bits low"

# ---- crossings ------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_port0.core_rst_n", "u_port1.core_rst_n", "u_port2.core_rst_n", "u_port3.core_rst_n"]
modes  = ["func"]
reason = "each partition releases core_rst_n through reset synchronizers of its own, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside reset, released through clock_control's reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the reset is held still while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.host_active", "u_ahb_slave.hreq_toggle", "u_core_bridge.cack_toggle", "u_core_bridge.core_ready", "u_csr.clear_done_h",
          "u_report_queue.read_pointer_gray", "u_report_queue.write_pointer_gray", "u_report_queue.drop_toggle"]
reason = "the host reset (host_active, cleared by hresetn) into core_clk, the AHB request and answer toggles, the reset handshakes and the report queue's Gray pointers and drop toggle, each into a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.hreq_write", "u_ahb_slave.hreq_addr", "u_ahb_slave.hreq_wdata", "u_core_bridge.cack_rdata", "u_core_bridge.cack_error"]
reason = "request and answer fields, held still from their toggle until the other side answers"

# ---- structure ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]",
          "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]",
          "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]"]
reason = "the slave decodes a 4 KB window (haddr[11:0]) and takes single transfers, so the fabric's upper address bits, burst type and protection carry nothing it uses, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY"
