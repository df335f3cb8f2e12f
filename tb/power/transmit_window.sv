// ============================================================================
// transmit_window.sv : finds and dumps a transmit window, ports closed
// ============================================================================

`timescale 1ns/1ps

module transmit_window;

  // ---- watched names -------------------------------------------------------------
  // The netlist flattens the top, so its surviving names are escaped.
`ifdef GATE_LEVEL
  wire tx_busy    = arakan_rbb_tb.dut.\u_tx_interface.tx_busy ;
  wire [3:0] en_port = {arakan_rbb_tb.dut.\u_clock_control.gen_port_enable[3].u_enable.u_flop .Q_N,
                        arakan_rbb_tb.dut.\u_clock_control.gen_port_enable[2].u_enable.u_flop .Q_N,
                        arakan_rbb_tb.dut.\u_clock_control.gen_port_enable[1].u_enable.u_flop .Q_N,
                        arakan_rbb_tb.dut.\u_clock_control.gen_port_enable[0].u_enable.u_flop .Q_N};
`else
  wire tx_busy    = arakan_rbb_tb.dut.u_tx_interface.tx_busy;
  wire [3:0] en_port = {arakan_rbb_tb.dut.u_clock_control.gen_port_enable[3].u_enable.u_flop.Q_N,
                        arakan_rbb_tb.dut.u_clock_control.gen_port_enable[2].u_enable.u_flop.Q_N,
                        arakan_rbb_tb.dut.u_clock_control.gen_port_enable[1].u_enable.u_flop.Q_N,
                        arakan_rbb_tb.dut.u_clock_control.gen_port_enable[0].u_enable.u_flop.Q_N};
`endif

  wire core_clk  = arakan_rbb_tb.core_clk;
  wire reset_n   = arakan_rbb_tb.core_rst_n;
  wire qualifies = reset_n === 1'b1 && tx_busy === 1'b1 && en_port === 4'b0000;

  // ---- settings ------------------------------------------------------------------
  // Without +window_start_ns the run only searches. With it, the run dumps
  // the design from that core_clk edge to +window_end_ns and then ends.
  integer min_cycles;
  real    start_ns;
  real    end_ns;
  bit     dumping;
  reg [8*256-1:0] vcd_file;

  initial begin
    if (!$value$plusargs("window_cycles=%d", min_cycles)) min_cycles = 1000;
    if (!$value$plusargs("window_vcd=%s", vcd_file)) vcd_file = "transmit_window.vcd";
    dumping = $value$plusargs("window_start_ns=%f", start_ns);
    if (dumping && !$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("WINDOW ERROR: +window_start_ns without +window_end_ns");
      $fatal(1);
    end
  end

  // ---- search ----------------------------------------------------------------------
  // Conditions are sampled at the falling edge, away from the register
  // updates, and a qualifying cycle counts from the rising edge before it.
  real    edge_ns;
  real    stretch_ns;
  integer stretch_cycles = 0;
  integer stretches = 0;

  always @(posedge core_clk) edge_ns = $realtime;

  always @(negedge core_clk) begin
    if (!dumping) begin
      if (qualifies) begin
        if (stretch_cycles == 0) stretch_ns = edge_ns;
        stretch_cycles = stretch_cycles + 1;
      end else if (stretch_cycles > 0) begin
        stretches = stretches + 1;
        $display("STRETCH %0d: start %0.4f ns, end %0.4f ns, %0d cycles", stretches, stretch_ns, edge_ns,
                 stretch_cycles);
        if (stretch_cycles >= min_cycles) begin
          $display("WINDOW start_ns %0.4f end_ns %0.4f cycles %0d", stretch_ns, edge_ns, stretch_cycles);
          $finish;
        end
        stretch_cycles = 0;
      end
    end
  end

  // ---- dump ------------------------------------------------------------------------
  // Every cycle of the dump must qualify, so a run that drifts from the
  // search run fails instead of measuring another stretch.
  integer dumped_cycles = 0;
  integer failed_cycles = 0;

  initial begin
    #0;
    if (dumping) begin
      $dumpfile(vcd_file);
      #(start_ns);
      $dumpvars(0, arakan_rbb_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("WINDOW dumped %0d cycles, %0d not qualifying, %0.4f ns to %0.4f ns", dumped_cycles, failed_cycles,
               start_ns, end_ns);
      if (dumped_cycles == 0 || failed_cycles > 0) begin
        $display("WINDOW ERROR: the dumped stretch does not qualify");
        $fatal(1);
      end
      $display("WINDOW PASS");
      $finish;
    end
  end

  always @(negedge core_clk) begin
    if (dumping && $realtime > start_ns && $realtime < end_ns) begin
      dumped_cycles = dumped_cycles + 1;
      if (!qualifies) failed_cycles = failed_cycles + 1;
    end
  end

endmodule
