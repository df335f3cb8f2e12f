// ============================================================================
// arakan_rbb_reset_tb.v : top and partition control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module arakan_rbb_reset_tb;

  localparam SIGNALS = 28;

  reg         core_clk;
  reg         hclk;
  reg  [3:0]  adc_clk;
  reg         core_rst_n;
  reg         hresetn;
  wire [19:0] canc_code0;
  wire [19:0] canc_code1;
  wire [19:0] canc_code2;
  wire [19:0] canc_code3;
  wire        tx_cmd_valid;
  wire        hreadyout;
  wire        hresp;
  wire [24:0] scan_out;

  reg [8*24-1:0] names [0:SIGNALS-1];
  integer unknown [0:SIGNALS-1];
  integer signal;
  integer cycle;
  integer failures;

  arakan_rbb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc_clk0     (adc_clk[0]),
    .adc_valid0   (1'b0),
    .adc_data0    (24'd0),
    .canc_code0   (canc_code0),
    .adc_clk1     (adc_clk[1]),
    .adc_valid1   (1'b0),
    .adc_data1    (24'd0),
    .canc_code1   (canc_code1),
    .adc_clk2     (adc_clk[2]),
    .adc_valid2   (1'b0),
    .adc_data2    (24'd0),
    .canc_code2   (canc_code2),
    .adc_clk3     (adc_clk[3]),
    .adc_valid3   (1'b0),
    .adc_data3    (24'd0),
    .canc_code3   (canc_code3),
    .tx_cmd_data  (),
    .tx_cmd_valid (tx_cmd_valid),
    .tx_cmd_ready (1'b0),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .haddr        (32'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hburst       (3'd0),
    .hprot        (4'd0),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hrdata       (),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (25'd0),
    .scan_out     (scan_out)
  );

  // ---- clocks -------------------------------------------------------------
  // Each ADC clock has a phase of its own, as the clocks are asynchronous.
  initial begin
    core_clk = 1'b0;
    forever #3.90625 core_clk = ~core_clk;
  end

  initial begin
    hclk = 1'b0;
    #1.7;
    forever #10.0 hclk = ~hclk;
  end

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_adc
      initial begin
        adc_clk[port] = 1'b0;
        #(3.1 + 7.3 * port);
        forever #15.625 adc_clk[port] = ~adc_clk[port];
      end
    end
  endgenerate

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

    // Both resets held over several cycles of every clock; hresetn is
    // released after an hclk edge, as AHB-Lite does, and core_rst_n between
    // edges.
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #400.0;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;

    // The handshakes between the domains settle within a few hclk cycles;
    // every cycle after that counts.
    repeat (64) @(posedge hclk);
    for (cycle = 0; cycle < 256; cycle = cycle + 1) begin
      @(negedge core_clk);
      check(0, "tx_cmd_valid", tx_cmd_valid);
      check(1, "hreadyout", hreadyout);
      check(2, "hresp", hresp);
      check(3, "canc_code0", canc_code0);
      check(4, "canc_code1", canc_code1);
      check(5, "canc_code2", canc_code2);
      check(6, "canc_code3", canc_code3);
      check(7, "scan_out", scan_out);
      check(8, "u_port0.reg_ack", dut.u_port0.reg_ack);
      check(9, "u_port0.corr_valid", dut.u_port0.corr_valid);
      check(10, "u_port0.stat_busy", dut.u_port0.stat_busy);
      check(11, "u_port0.stat_adc_stall", dut.u_port0.stat_adc_stall);
      check(12, "u_port0.stat_windows", dut.u_port0.stat_windows);
      check(13, "u_port1.reg_ack", dut.u_port1.reg_ack);
      check(14, "u_port1.corr_valid", dut.u_port1.corr_valid);
      check(15, "u_port1.stat_busy", dut.u_port1.stat_busy);
      check(16, "u_port1.stat_adc_stall", dut.u_port1.stat_adc_stall);
      check(17, "u_port1.stat_windows", dut.u_port1.stat_windows);
      check(18, "u_port2.reg_ack", dut.u_port2.reg_ack);
      check(19, "u_port2.corr_valid", dut.u_port2.corr_valid);
      check(20, "u_port2.stat_busy", dut.u_port2.stat_busy);
      check(21, "u_port2.stat_adc_stall", dut.u_port2.stat_adc_stall);
      check(22, "u_port2.stat_windows", dut.u_port2.stat_windows);
      check(23, "u_port3.reg_ack", dut.u_port3.reg_ack);
      check(24, "u_port3.corr_valid", dut.u_port3.corr_valid);
      check(25, "u_port3.stat_busy", dut.u_port3.stat_busy);
      check(26, "u_port3.stat_adc_stall", dut.u_port3.stat_adc_stall);
      check(27, "u_port3.stat_windows", dut.u_port3.stat_windows);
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
