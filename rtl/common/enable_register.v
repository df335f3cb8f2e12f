// ============================================================================
// enable_register.v : reset-to-one clock enable register
// ============================================================================

module enable_register (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  // The kit's flops clear to 0, so the cell holds the complement and the
  // enable leaves on Q_N, with no inverter between the register and the gate.
  wire d_n;

  assign d_n = ~d;

  // Q is left open: only the complement output is used.
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_dfrbp_1 u_flop (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d_n),
    .Q       (),
    .Q_N     (q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
