// ============================================================================
// rx_port_scan_tb.v : scan shift of the port partition's netlist
// ============================================================================

`timescale 1ns/1ps

module rx_port_scan_tb;

  wire       clk;
  wire [4:0] scan_in;
  wire [4:0] scan_out;

  scan_shift_check #(
    .CHAINS (5)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: the gate opens through its test pin alone, and every clock
  // runs at the shift period.
  rx_port dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .core_clk_en   (1'b0),
    .adc_clk       (clk),
    .adc_valid     (1'b0),
    .adc_data      (24'd0),
    .canc_code     (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .cap_run       (1'b0),
    .cap_start     (1'b0),
    .cap_stop      (1'b0),
    .cap_windows   (10'd0),
    .cap_slen_log2 (4'd0),
    .cap_wlen      (7'd0),
    .corr_valid    (),
    .corr_data     (),
    .corr_hyp      (),
    .corr_win      (),
    .corr_last     (),
    .corr_ready    (1'b0),
    .stat_busy     (),
    .stat_adc_stall(),
    .stat_windows  (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
