// ============================================================================
// arakan_rbb_scan_tb.v : scan shift of the top with its partitions
// ============================================================================

`timescale 1ns/1ps

module arakan_rbb_scan_tb;

  wire        clk;
  wire [24:0] scan_in;
  wire [24:0] scan_out;

  scan_shift_check #(
    .CHAINS (25)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: every gate opens through its test pin, the resets stay
  // released, and every clock runs at the shift period.
  arakan_rbb dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .adc_clk0     (clk),
    .adc_valid0   (1'b0),
    .adc_data0    (24'd0),
    .canc_code0   (),
    .adc_clk1     (clk),
    .adc_valid1   (1'b0),
    .adc_data1    (24'd0),
    .canc_code1   (),
    .adc_clk2     (clk),
    .adc_valid2   (1'b0),
    .adc_data2    (24'd0),
    .canc_code2   (),
    .adc_clk3     (clk),
    .adc_valid3   (1'b0),
    .adc_data3    (24'd0),
    .canc_code3   (),
    .tx_cmd_data  (),
    .tx_cmd_valid (),
    .tx_cmd_ready (1'b0),
    .hclk         (clk),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (32'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd0),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (),
    .hresp        (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
