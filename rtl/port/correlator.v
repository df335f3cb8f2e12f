// ============================================================================
// correlator.v : parallel Miller template correlation lanes
// ============================================================================

module correlator #(
  parameter HYPOTHESES = 17
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reset_active,
  input         run,
  input         start,
  input  [15:0] freq_base,
  // Unused with a single frequency index (HYPOTHESES 4)
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0] freq_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input         sample_valid,
  input  [31:0] sample,
  input         window_end,
  input  [9:0]  window,
  input  [5:0]  select,
  output        dump_load,
  output [9:0]  dump_window,
  output [47:0] result
);

  localparam FREQUENCIES = (HYPOTHESES + 3) / 4;

  // ---- frequency words -----------------------------------------------------

  // Words are rebuilt one index per cycle after a register write, far ahead
  // of the first pass sample of any capture.
  reg [15:0] freq_word [0:FREQUENCIES-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word[0] <= 16'd0;
    end else begin
      freq_word[0] <= freq_base;
    end
  end

  genvar f;
  generate
    for (f = 1; f < FREQUENCIES; f = f + 1) begin : g_freq
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          freq_word[f] <= 16'd0;
        end else begin
          freq_word[f] <= freq_word[f-1] + freq_step;
        end
      end
    end
  endgenerate

  // ---- local gates -----------------------------------------------------------
  // The phases, the dump strobe and every lane's accumulators move only on a
  // capture start, a pass sample or a dump, and the lanes' results only in a
  // dump cycle. Local gates are held open in reset, so that a simulation
  // whose reset is low from time zero still clocks the reset values in.
  wire lanes_clk;
  wire results_clk;

  clock_gate u_cg_lanes (
    .clk     (clk),
    .enable  (reset_active | (run & start) | sample_valid | dump_due),
    .scan_en (scan_en),
    .gclk    (lanes_clk)
  );

  clock_gate u_cg_results (
    .clk     (clk),
    .enable  (reset_active | (run & ~start & dump_due)),
    .scan_en (scan_en),
    .gclk    (results_clk)
  );

  // ---- phase accumulators --------------------------------------------------

  reg  [15:0] phase     [0:FREQUENCIES-1];
  wire [1:0]  phase_top [0:FREQUENCIES-1];

  generate
    for (f = 0; f < FREQUENCIES; f = f + 1) begin : g_phase
      assign phase_top[f] = phase[f][15:14];

      always @(posedge lanes_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase[f] <= 16'd0;
        end else if (run) begin
          if (start) begin
            phase[f] <= 16'd0;
          end else if (sample_valid) begin
            phase[f] <= phase[f] + freq_word[f];
          end
        end
      end
    end
  endgenerate

  // ---- window dump strobe --------------------------------------------------

  reg       dump_due;
  reg [9:0] dump_index;

  always @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_due   <= 1'b0;
      dump_index <= 10'd0;
    end else if (!run || start) begin
      dump_due   <= 1'b0;
    end else begin
      dump_due   <= sample_valid & window_end;
      if (sample_valid & window_end) begin
        dump_index <= window;
      end
    end
  end

  assign dump_load   = dump_due;
  assign dump_window = dump_index;

  // ---- lane accumulators ---------------------------------------------------

  wire signed [15:0] sample_i = sample[31:16];
  wire signed [15:0] sample_q = sample[15:0];

  wire [47:0] store [0:HYPOTHESES-1];

  genvar h;
  generate
    for (h = 0; h < HYPOTHESES; h = h + 1) begin : g_lane
      localparam [31:0] LANE   = h;
      localparam [1:0]  OFFSET = LANE[1:0];
      wire [1:0]  quadrant = phase_top[h / 4];
      wire        negate   = quadrant[1] ^ OFFSET[1] ^ (quadrant[0] & OFFSET[0]);
      wire [25:0] term_i   = {{10{sample_i[15]}}, sample_i} ^ {26{negate}};
      wire [25:0] term_q   = {{10{sample_q[15]}}, sample_q} ^ {26{negate}};
      wire [25:0] base_i;
      wire [25:0] base_q;
      reg  [25:0] acc_i;
      reg  [25:0] acc_q;
      wire [23:0] sat_i;
      wire [23:0] sat_q;
      reg  [47:0] lane_result;

      assign store[h] = lane_result;

      // Accumulators restart in the dump cycle
      assign base_i = dump_due ? 26'd0 : acc_i;
      assign base_q = dump_due ? 26'd0 : acc_q;

      always @(posedge lanes_clk or negedge rst_n) begin
        if (!rst_n) begin
          acc_i <= 26'd0;
          acc_q <= 26'd0;
        end else if (run) begin
          if (start) begin
            acc_i <= 26'd0;
            acc_q <= 26'd0;
          end else if (sample_valid) begin
            acc_i <= base_i + term_i + {25'd0, negate};
            acc_q <= base_q + term_q + {25'd0, negate};
          end else if (dump_due) begin
            acc_i <= 26'd0;
            acc_q <= 26'd0;
          end
        end
      end

      // sat_24 of the 26-bit sums
      assign sat_i = (acc_i[25:23] == 3'b000 || acc_i[25:23] == 3'b111) ? acc_i[23:0] : {acc_i[25], {23{~acc_i[25]}}};
      assign sat_q = (acc_q[25:23] == 3'b000 || acc_q[25:23] == 3'b111) ? acc_q[23:0] : {acc_q[25], {23{~acc_q[25]}}};

      always @(posedge results_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_result <= 48'd0;
        end else if (run && !start && dump_due) begin
          lane_result <= {sat_i, sat_q};
        end
      end
    end
  endgenerate

  // ---- result select -------------------------------------------------------

  wire [47:0] choice [0:63];

  genvar c;
  generate
    for (c = 0; c < 64; c = c + 1) begin : g_choice
      if (c < HYPOTHESES) begin : g_used
        assign choice[c] = store[c];
      end else begin : g_unused
        assign choice[c] = 48'd0;
      end
    end
  endgenerate

  assign result = choice[select];

endmodule
