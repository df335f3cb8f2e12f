// ============================================================================
// rx_port_reset_tb.v : port partition control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module rx_port_reset_tb;

  localparam SIGNALS = 7;

  reg        core_clk;
  reg        adc_clk;
  reg        core_rst_n;
  wire [19:0] canc_code;
  wire        reg_ack;
  wire        corr_valid;
  wire        stat_busy;
  wire        stat_adc_stall;
  wire [9:0]  stat_windows;
  wire [4:0]  scan_out;

  reg [8*24-1:0] names [0:SIGNALS-1];
  integer unknown [0:SIGNALS-1];
  integer signal;
  integer cycle;
  integer failures;

  rx_port dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_clk_en   (1'b1),
    .adc_clk       (adc_clk),
    .adc_valid     (1'b0),
    .adc_data      (24'd0),
    .canc_code     (canc_code),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (4'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .cap_run       (1'b0),
    .cap_start     (1'b0),
    .cap_stop      (1'b0),
    .cap_windows   (10'd0),
    .cap_slen_log2 (4'd6),
    .cap_wlen      (7'd8),
    .corr_valid    (corr_valid),
    .corr_data     (),
    .corr_hyp      (),
    .corr_win      (),
    .corr_last     (),
    .corr_ready    (1'b1),
    .stat_busy     (stat_busy),
    .stat_adc_stall(stat_adc_stall),
    .stat_windows  (stat_windows),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out)
  );

  // ---- clocks -------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #3.90625 core_clk = ~core_clk;
  end

  initial begin
    adc_clk = 1'b0;
    #5.0;
    forever #15.625 adc_clk = ~adc_clk;
  end

  // ---- checks -------------------------------------------------------------
  task check;
    input integer index;
    input [8*24-1:0] name;
    input [63:0] value;
    begin
      names[index] = name;
      if (^value === 1'bx)
        unknown[index] = unknown[index] + 1;
    end
  endtask

  initial begin
    for (signal = 0; signal < SIGNALS; signal = signal + 1)
      unknown[signal] = 0;
    failures = 0;

    // Reset held over several cycles of both clocks, released between edges
    core_rst_n = 1'b0;
    #400.0;
    core_rst_n = 1'b1;

    // Synchronizers settle within a few cycles; every cycle after that counts.
    repeat (64) @(posedge core_clk);
    for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
      @(negedge core_clk);
      check(0, "reg_ack", reg_ack);
      check(1, "corr_valid", corr_valid);
      check(2, "stat_busy", stat_busy);
      check(3, "stat_adc_stall", stat_adc_stall);
      check(4, "stat_windows", stat_windows);
      check(5, "canc_code", canc_code);
      check(6, "scan_out", scan_out);
    end

    $display("  result  unknown cycles  output");
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (unknown[signal] != 0)
        failures = failures + 1;
      $display("  %0s    %14d  %0s", unknown[signal] ? "FAIL" : "pass", unknown[signal], names[signal]);
    end
    if (failures != 0) begin
      $display("reset_check: FAIL (%0d of %0d outputs unknown after reset)", failures, SIGNALS);
      $fatal(1);
    end
    $display("reset_check: PASS (%0d outputs known over %0d cycles)", SIGNALS, cycle);
    $finish;
  end

endmodule
