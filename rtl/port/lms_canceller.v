// ============================================================================
// lms_canceller.v : complex LMS carrier leakage estimate
// ============================================================================

module lms_canceller (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reset_active,
  input  [3:0]  mu_shift,
  input  [15:0] loop_gain,
  input         force_load,
  input  [19:0] force_code,
  input         in_valid,
  input  [15:0] in_i,
  input  [15:0] in_q,
  output [19:0] canc_code,
  output        busy
);

  wire signed [15:0] y_i = in_i;
  wire signed [15:0] y_q = in_q;
  wire signed [7:0]  h_i = loop_gain[7:0];
  wire signed [7:0]  h_q = loop_gain[15:8];

  // ---- products ------------------------------------------------------------

  reg signed [23:0] product_ii;
  reg signed [23:0] product_qq;
  reg signed [23:0] product_qi;
  reg signed [23:0] product_iq;
  reg [2:0]         stage;
  wire              product_clk;
  wire              estimate_clk;
  reg               estimate_loaded;

  // The products load with a sample, and the estimate in the third cycle
  // after it or on a forced load; the code follows the estimate one cycle
  // later.
  // Local gates are held open in reset, so that a simulation whose reset is
  // low from time zero still clocks the reset values in.
  clock_gate u_cg_product (
    .clk     (clk),
    .enable  (reset_active | in_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= 24'sd0;
      product_qq <= 24'sd0;
      product_qi <= 24'sd0;
      product_iq <= 24'sd0;
    end else if (in_valid) begin
      product_ii <= y_i * h_i;
      product_qq <= y_q * h_q;
      product_qi <= y_q * h_i;
      product_iq <= y_i * h_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 3'd0;
    end else begin
      stage <= {stage[1:0], in_valid};
    end
  end

  // ---- correlation sums ----------------------------------------------------

  reg signed [24:0] p_i;
  reg signed [24:0] p_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_i <= 25'sd0;
      p_q <= 25'sd0;
    end else if (stage[0]) begin
      p_i <= {product_ii[23], product_ii} + {product_qq[23], product_qq};
      p_q <= {product_qi[23], product_qi} - {product_iq[23], product_iq};
    end
  end

  // ---- step size -----------------------------------------------------------

  reg signed [24:0] step_i;
  reg signed [24:0] step_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= 25'sd0;
      step_q <= 25'sd0;
    end else if (stage[1]) begin
      step_i <= p_i >>> mu_shift;
      step_q <= p_q >>> mu_shift;
    end
  end

  // ---- estimate update -----------------------------------------------------

  reg signed [27:0] w_i;
  reg signed [27:0] w_q;

  wire signed [28:0] next_i = {w_i[27], w_i} - {{4{step_i[24]}}, step_i};
  wire signed [28:0] next_q = {w_q[27], w_q} - {{4{step_q[24]}}, step_q};

  clock_gate u_cg_estimate (
    .clk     (clk),
    .enable  (reset_active | force_load | stage[2] | estimate_loaded),
    .scan_en (scan_en),
    .gclk    (estimate_clk)
  );

  always @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_i <= 28'sd0;
      w_q <= 28'sd0;
    end else if (force_load) begin
      w_i <= {force_code[19:10], 18'd0};
      w_q <= {force_code[9:0], 18'd0};
    end else if (stage[2]) begin
      w_i <= (next_i[28] == next_i[27]) ? next_i[27:0] : {next_i[28], {27{~next_i[28]}}};
      w_q <= (next_q[28] == next_q[27]) ? next_q[27:0] : {next_q[28], {27{~next_q[28]}}};
    end
  end

  // ---- code output ---------------------------------------------------------

  reg [19:0] code;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_loaded <= 1'b0;
    end else begin
      estimate_loaded <= force_load | stage[2];
    end
  end

  always @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 20'd0;
    end else begin
      code <= {w_i[27:18], w_q[27:18]};
    end
  end

  assign canc_code = code;
  assign busy      = (|stage) | estimate_loaded;

endmodule
