// ============================================================================
// sync_bit.v : two-flop synchronizer per bit
// ============================================================================

module sync_bit #(
  parameter WIDTH       = 1,
  parameter RESET_VALUE = 0
) (
  input              clk,
  input              rst_n,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  localparam [WIDTH-1:0] INIT = RESET_VALUE;

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= INIT;
      sync <= INIT;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
