// ============================================================================
// dc_remove.v : first-order DC removal on I and Q
// ============================================================================

module dc_remove (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reset_active,
  input  [3:0]  shift,
  input         in_valid,
  input  [23:0] in_data,
  output        out_valid,
  output [15:0] out_i,
  output [15:0] out_q,
  output        busy
);

  // The estimate update is split over two cycles. Samples arrive at least
  // four cycles apart, so the next output always sees the updated estimate.

  // ---- output sample -------------------------------------------------------

  wire signed [15:0] x_i = {in_data[23:12], 4'b0000};
  wire signed [15:0] x_q = {in_data[11:0], 4'b0000};

  reg signed [23:0] estimate_i;
  reg signed [23:0] estimate_q;

  wire signed [16:0] offset_i = {x_i[15], x_i} - {estimate_i[23], estimate_i[23:8]};
  wire signed [16:0] offset_q = {x_q[15], x_q} - {estimate_q[23], estimate_q[23:8]};

  // ---- estimate difference -------------------------------------------------

  wire signed [25:0] error_i = {{2{x_i[15]}}, x_i, 8'd0} - {{2{estimate_i[23]}}, estimate_i};
  wire signed [25:0] error_q = {{2{x_q[15]}}, x_q, 8'd0} - {{2{estimate_q[23]}}, estimate_q};

  reg        [15:0] y_i;
  reg        [15:0] y_q;
  reg signed [25:0] difference_i;
  reg signed [25:0] difference_q;
  reg               update;
  wire              sample_clk;

  // The output and difference load with a sample, the estimate in the cycle
  // after it; update alone is clocked on every cycle.
  // Local gates are held open in reset, so that a simulation whose reset is
  // low from time zero still clocks the reset values in.
  clock_gate u_cg_sample (
    .clk     (clk),
    .enable  (reset_active | in_valid | update),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= in_valid;
    end
  end

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_i          <= 16'd0;
      y_q          <= 16'd0;
      difference_i <= 26'sd0;
      difference_q <= 26'sd0;
    end else if (in_valid) begin
      y_i          <= (offset_i[16] == offset_i[15]) ? offset_i[15:0] : {offset_i[16], {15{~offset_i[16]}}};
      y_q          <= (offset_q[16] == offset_q[15]) ? offset_q[15:0] : {offset_q[16], {15{~offset_q[16]}}};
      difference_i <= error_i;
      difference_q <= error_q;
    end
  end

  // ---- estimate update -----------------------------------------------------

  // The shifted difference is truncated to the estimate width
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [25:0] step_i = difference_i >>> shift;
  wire signed [25:0] step_q = difference_q >>> shift;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_i <= 24'sd0;
      estimate_q <= 24'sd0;
    end else if (update) begin
      estimate_i <= estimate_i + step_i[23:0];
      estimate_q <= estimate_q + step_q[23:0];
    end
  end

  assign out_valid = update;
  assign out_i     = y_i;
  assign out_q     = y_q;
  assign busy      = update;

endmodule
