// ============================================================================
// decimator.v : 24-tap decimate-by-eight FIR, shared MAC
// ============================================================================

module decimator (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reset_active,
  input         active,
  input         start,
  input         in_valid,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output        out_valid,
  output [15:0] out_i,
  output [15:0] out_q
);

  // Each input feeds three partial sums (taps 23-r, 15-r and 7-r for input
  // phase r), one multiply per cycle and component, so inputs must be at
  // least four cycles apart.

  // ---- input hold and phase ------------------------------------------------

  reg        [2:0]  phase;
  reg        [2:0]  input_phase;
  reg signed [15:0] hold_i;
  reg signed [15:0] hold_q;
  reg        [3:0]  step;

  wire take = active & ~start & in_valid;
  wire hold_clk;

  // The held input and its phase load only when a sample is taken; phase and
  // step stay on the region's clock.
  // Local gates are held open in reset, so that a simulation whose reset is
  // low from time zero still clocks the reset values in.
  clock_gate u_cg_hold (
    .clk     (clk),
    .enable  (reset_active | take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 3'd0;
      step        <= 4'd0;
    end else if (!active || start) begin
      phase       <= 3'd0;
      step        <= 4'd0;
    end else begin
      step <= {step[2:0], take};
      if (take) begin
        phase       <= phase + 3'd1;
      end
    end
  end

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_phase <= 3'd0;
      hold_i      <= 16'sd0;
      hold_q      <= 16'sd0;
    end else if (take) begin
      input_phase <= phase;
      hold_i      <= in_i;
      hold_q      <= in_q;
    end
  end

  // ---- coefficient select --------------------------------------------------

  reg         [4:0]  tap;
  reg  signed [14:0] coefficient;
  reg  signed [14:0] coefficient_q;

  always @(*) begin
    if (take) begin
      tap = 5'd23 - {2'b00, phase};
    end else if (step[0]) begin
      tap = 5'd15 - {2'b00, input_phase};
    end else begin
      tap = 5'd7 - {2'b00, input_phase};
    end
  end

  always @(*) begin
    case (tap)
      5'd0,  5'd23: coefficient = -15'sd73;
      5'd1,  5'd22: coefficient = -15'sd83;
      5'd2,  5'd21: coefficient = -15'sd92;
      5'd3,  5'd20: coefficient = -15'sd56;
      5'd4,  5'd19: coefficient = 15'sd92;
      5'd5,  5'd18: coefficient = 15'sd410;
      5'd6,  5'd17: coefficient = 15'sd928;
      5'd7,  5'd16: coefficient = 15'sd1625;
      5'd8,  5'd15: coefficient = 15'sd2425;
      5'd9,  5'd14: coefficient = 15'sd3205;
      5'd10, 5'd13: coefficient = 15'sd3828;
      5'd11, 5'd12: coefficient = 15'sd4175;
      default:      coefficient = 15'sd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_q <= 15'sd0;
    end else if (take || step[0] || step[1]) begin
      coefficient_q <= coefficient;
    end
  end

  // ---- multiply ------------------------------------------------------------

  reg signed [30:0] product_i;
  reg signed [30:0] product_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 31'sd0;
      product_q <= 31'sd0;
    end else if (step[0] || step[1] || step[2]) begin
      product_i <= hold_i * coefficient_q;
      product_q <= hold_q * coefficient_q;
    end
  end

  // ---- partial sums --------------------------------------------------------

  // partial_*[0] completes output m, [1] and [2] the next two outputs
  reg signed [31:0] partial_i [0:2];
  reg signed [31:0] partial_q [0:2];
  reg signed [16:0] sum_i;
  reg signed [16:0] sum_q;
  reg               sum_valid;

  wire signed [31:0] addend_i = {product_i[30], product_i};
  wire signed [31:0] addend_q = {product_q[30], product_q};
  wire               final_tap = step[3] & (input_phase == 3'd7);
  wire signed [31:0] total_i   = partial_i[0] + addend_i;
  wire signed [31:0] total_q   = partial_q[0] + addend_q;

  // The partial sums and the output sum load on the multiply steps, the
  // result with the output sum's valid, and the partial sums are cleared
  // once at the end of a run or at a start: partial_dirty holds that a step
  // has loaded them since they were last cleared.
  reg  partial_dirty;
  wire partial_clk;

  clock_gate u_cg_partial (
    .clk     (clk),
    .enable  (reset_active | step[1] | step[2] | step[3] | ((~active | start) & partial_dirty) |
              (active & ~start & sum_valid)),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      partial_dirty <= 1'b0;
    end else if (!active || start) begin
      sum_valid     <= 1'b0;
      partial_dirty <= 1'b0;
    end else begin
      sum_valid <= final_tap;
      if (step[1] | step[2] | step[3]) begin
        partial_dirty <= 1'b1;
      end
    end
  end

  always @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i[0] <= 32'sd0;
      partial_i[1] <= 32'sd0;
      partial_i[2] <= 32'sd0;
      partial_q[0] <= 32'sd0;
      partial_q[1] <= 32'sd0;
      partial_q[2] <= 32'sd0;
      sum_i        <= 17'sd0;
      sum_q        <= 17'sd0;
    end else if (!active || start) begin
      partial_i[0] <= 32'sd0;
      partial_i[1] <= 32'sd0;
      partial_i[2] <= 32'sd0;
      partial_q[0] <= 32'sd0;
      partial_q[1] <= 32'sd0;
      partial_q[2] <= 32'sd0;
    end else begin
      if (step[1]) begin
        partial_i[2] <= partial_i[2] + addend_i;
        partial_q[2] <= partial_q[2] + addend_q;
      end
      if (step[2]) begin
        partial_i[1] <= partial_i[1] + addend_i;
        partial_q[1] <= partial_q[1] + addend_q;
      end
      if (final_tap) begin
        sum_i        <= total_i[31:15];
        sum_q        <= total_q[31:15];
        partial_i[0] <= partial_i[1];
        partial_q[0] <= partial_q[1];
        partial_i[1] <= partial_i[2];
        partial_q[1] <= partial_q[2];
        partial_i[2] <= 32'sd0;
        partial_q[2] <= 32'sd0;
      end else if (step[3]) begin
        partial_i[0] <= total_i;
        partial_q[0] <= total_q;
      end
    end
  end

  // ---- scale and saturate --------------------------------------------------

  reg        [15:0] result_i;
  reg        [15:0] result_q;
  reg               result_valid;

  wire signed [16:0] scaled_i = sum_i;
  wire signed [16:0] scaled_q = sum_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!active || start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  always @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= 16'd0;
      result_q <= 16'd0;
    end else if (active && !start && sum_valid) begin
      result_i <= (scaled_i[16] == scaled_i[15]) ? scaled_i[15:0] : {scaled_i[16], {15{~scaled_i[16]}}};
      result_q <= (scaled_q[16] == scaled_q[15]) ? scaled_q[15:0] : {scaled_q[16], {15{~scaled_q[16]}}};
    end
  end

  assign out_valid = result_valid;
  assign out_i     = result_i;
  assign out_q     = result_q;

endmodule
