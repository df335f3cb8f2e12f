// ============================================================================
// reset_sync.v : reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n,
  output active
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Raw reset in test mode so that scan shift controls every flop
  assign rst_n = test_mode ? arst_n : sync;

  // Holds clock gates open while the reset is asserted. It comes from the
  // synchronizer in test mode too, so that no reset pin reaches a gate.
  assign active = ~sync;

endmodule
