// ============================================================================
// mrc_combiner.v : channel estimates and maximal-ratio combining
// ============================================================================

module mrc_combiner #(
  parameter HYPOTHESES = 17
) (
  input                    combine_clk,
  input                    core_rst_sync_n,
  input                    cap_run_any,
  input                    cap_start,
  input             [31:0] thr_chan,

  input                    set_valid,
  input             [9:0]  set_win,
  input             [5:0]  set_hyp,
  input                    set_last,
  input             [3:0]  set_mask,
  input             [47:0] set_data_0,
  input             [47:0] set_data_1,
  input             [47:0] set_data_2,
  input             [47:0] set_data_3,

  output reg               z_valid,
  output reg        [9:0]  z_win,
  output reg        [5:0]  z_hyp,
  output reg               z_last,
  output reg signed [35:0] z_i,
  output reg signed [35:0] z_q,

  output reg               busy_mrc
);

  localparam ENTRIES    = 4 * HYPOTHESES;
  localparam INDEX_BITS = (ENTRIES > 128) ? 8 :
                          (ENTRIES > 64)  ? 7 :
                          (ENTRIES > 32)  ? 6 :
                          (ENTRIES > 16)  ? 5 : 4;
  localparam [5:0] HYPOTHESIS_LIMIT = HYPOTHESES[5:0];

  wire flush;

  assign flush = ~cap_run_any | cap_start;

  // ---- port sequencer ------------------------------------------------------
  // A set is taken one port a cycle, port 0 in the set_valid cycle. The set
  // fields hold until the next set_valid, at least four cycles later.
  reg        sequence_active;
  reg  [1:0] sequence_port;
  wire       issue_valid;
  wire [1:0] issue_port;

  assign issue_valid = set_valid | sequence_active;
  assign issue_port  = set_valid ? 2'd0 : sequence_port;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sequence_active <= 1'b0;
      sequence_port   <= 2'd0;
    end else if (flush) begin
      sequence_active <= 1'b0;
      sequence_port   <= 2'd0;
    end else if (set_valid) begin
      sequence_active <= 1'b1;
      sequence_port   <= 2'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_port != 2'd3;
      sequence_port   <= sequence_port + 2'd1;
    end
  end

  // ---- port select and estimate read ---------------------------------------
  reg  [47:0] issue_data;
  wire [INDEX_BITS-1:0] issue_index;
  wire        issue_in_range;

  always @* begin
    case (issue_port)
      2'd0:    issue_data = set_data_0;
      2'd1:    issue_data = set_data_1;
      2'd2:    issue_data = set_data_2;
      default: issue_data = set_data_3;
    endcase
  end

  // Estimates are indexed hyp * 4 + port, so no multiplier is needed.
  assign issue_index    = {set_hyp[INDEX_BITS-3:0], issue_port};
  assign issue_in_range = set_hyp < HYPOTHESIS_LIMIT;

  reg [ENTRIES*8-1:0] estimate_i;
  reg [ENTRIES*8-1:0] estimate_q;
  reg [ENTRIES-1:0]   estimate_set;

  // ---- stage 1: operands ---------------------------------------------------
  reg               s1_valid;
  reg               s1_first;
  reg               s1_final;
  reg               s1_use;
  reg [INDEX_BITS-1:0] s1_index;
  reg        [9:0]  s1_win;
  reg        [5:0]  s1_hyp;
  reg               s1_last;
  reg signed [23:0] s1_r_i;
  reg signed [23:0] s1_r_q;
  reg        [7:0]  s1_est_i;
  reg        [7:0]  s1_est_q;
  reg               s1_est_set;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s1_valid   <= 1'b0;
      s1_first   <= 1'b0;
      s1_final   <= 1'b0;
      s1_use     <= 1'b0;
      s1_index   <= {INDEX_BITS{1'b0}};
      s1_win     <= 10'd0;
      s1_hyp     <= 6'd0;
      s1_last    <= 1'b0;
      s1_r_i     <= 24'd0;
      s1_r_q     <= 24'd0;
      s1_est_i   <= 8'd0;
      s1_est_q   <= 8'd0;
      s1_est_set <= 1'b0;
    end else begin
      s1_valid   <= issue_valid & ~flush;
      s1_first   <= issue_port == 2'd0;
      s1_final   <= issue_port == 2'd3;
      s1_use     <= set_mask[issue_port] & issue_in_range;
      s1_index   <= issue_index;
      s1_win     <= set_win;
      s1_hyp     <= set_hyp;
      s1_last    <= set_last;
      s1_r_i     <= issue_data[47:24];
      s1_r_q     <= issue_data[23:0];
      s1_est_i   <= issue_in_range ? estimate_i[issue_index*8 +: 8] : 8'd0;
      s1_est_q   <= issue_in_range ? estimate_q[issue_index*8 +: 8] : 8'd0;
      s1_est_set <= issue_in_range & estimate_set[issue_index];
    end
  end

  // ---- stage 2: magnitude --------------------------------------------------
  wire [23:0] abs_i;
  wire [23:0] abs_q;

  assign abs_i = s1_r_i[23] ? (~s1_r_i + 24'd1) : s1_r_i;
  assign abs_q = s1_r_q[23] ? (~s1_r_q + 24'd1) : s1_r_q;

  reg               s2_valid;
  reg               s2_first;
  reg               s2_final;
  reg               s2_use;
  reg [INDEX_BITS-1:0] s2_index;
  reg        [9:0]  s2_win;
  reg        [5:0]  s2_hyp;
  reg               s2_last;
  reg signed [23:0] s2_r_i;
  reg signed [23:0] s2_r_q;
  reg        [7:0]  s2_est_i;
  reg        [7:0]  s2_est_q;
  reg               s2_est_set;
  reg        [24:0] s2_magnitude;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s2_valid     <= 1'b0;
      s2_first     <= 1'b0;
      s2_final     <= 1'b0;
      s2_use       <= 1'b0;
      s2_index     <= {INDEX_BITS{1'b0}};
      s2_win       <= 10'd0;
      s2_hyp       <= 6'd0;
      s2_last      <= 1'b0;
      s2_r_i       <= 24'd0;
      s2_r_q       <= 24'd0;
      s2_est_i     <= 8'd0;
      s2_est_q     <= 8'd0;
      s2_est_set   <= 1'b0;
      s2_magnitude <= 25'd0;
    end else begin
      s2_valid     <= s1_valid & ~flush;
      s2_first     <= s1_first;
      s2_final     <= s1_final;
      s2_use       <= s1_use;
      s2_index     <= s1_index;
      s2_win       <= s1_win;
      s2_hyp       <= s1_hyp;
      s2_last      <= s1_last;
      s2_r_i       <= s1_r_i;
      s2_r_q       <= s1_r_q;
      s2_est_i     <= s1_est_i;
      s2_est_q     <= s1_est_q;
      s2_est_set   <= s1_est_set;
      s2_magnitude <= {1'b0, abs_i} + {1'b0, abs_q};
    end
  end

  // ---- stage 3: estimate choice --------------------------------------------
  // A window that first passes the threshold sets the estimate and is
  // combined with it in the same set.
  wire       exceed;
  wire       take;
  wire [7:0] weight_i;
  wire [7:0] weight_q;

  assign exceed   = {7'd0, s2_magnitude} > thr_chan;
  assign take     = s2_valid & s2_use & ~s2_est_set & exceed;
  assign weight_i = ~s2_use ? 8'd0 : s2_est_set ? s2_est_i : take ? s2_r_i[23:16] : 8'd0;
  assign weight_q = ~s2_use ? 8'd0 : s2_est_set ? s2_est_q : take ? s2_r_q[23:16] : 8'd0;

  // The estimate write is decoded per entry with constant selects. A variable
  // part-select on the left is lowered by synthesis to a shift with a negative
  // offset, and Verilator mis-reads that shift in the written-back netlist.
  integer entry;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      estimate_i   <= {ENTRIES*8{1'b0}};
      estimate_q   <= {ENTRIES*8{1'b0}};
      estimate_set <= {ENTRIES{1'b0}};
    end else if (flush) begin
      estimate_set <= {ENTRIES{1'b0}};
    end else if (take) begin
      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
        if (s2_index == entry[INDEX_BITS-1:0]) begin
          estimate_i[entry*8 +: 8] <= s2_r_i[23:16];
          estimate_q[entry*8 +: 8] <= s2_r_q[23:16];
          estimate_set[entry]      <= 1'b1;
        end
      end
    end
  end

  reg               s3_valid;
  reg               s3_first;
  reg               s3_final;
  reg        [9:0]  s3_win;
  reg        [5:0]  s3_hyp;
  reg               s3_last;
  reg signed [23:0] s3_r_i;
  reg signed [23:0] s3_r_q;
  reg signed [7:0]  s3_w_i;
  reg signed [7:0]  s3_w_q;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s3_valid <= 1'b0;
      s3_first <= 1'b0;
      s3_final <= 1'b0;
      s3_win   <= 10'd0;
      s3_hyp   <= 6'd0;
      s3_last  <= 1'b0;
      s3_r_i   <= 24'd0;
      s3_r_q   <= 24'd0;
      s3_w_i   <= 8'd0;
      s3_w_q   <= 8'd0;
    end else begin
      s3_valid <= s2_valid & ~flush;
      s3_first <= s2_first;
      s3_final <= s2_final;
      s3_win   <= s2_win;
      s3_hyp   <= s2_hyp;
      s3_last  <= s2_last;
      s3_r_i   <= s2_r_i;
      s3_r_q   <= s2_r_q;
      s3_w_i   <= weight_i;
      s3_w_q   <= weight_q;
    end
  end

  // ---- stage 4: complex multiply -------------------------------------------
  reg               s4_valid;
  reg               s4_first;
  reg               s4_final;
  reg        [9:0]  s4_win;
  reg        [5:0]  s4_hyp;
  reg               s4_last;
  reg signed [31:0] s4_ii;
  reg signed [31:0] s4_qq;
  reg signed [31:0] s4_iq;
  reg signed [31:0] s4_qi;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s4_valid <= 1'b0;
      s4_first <= 1'b0;
      s4_final <= 1'b0;
      s4_win   <= 10'd0;
      s4_hyp   <= 6'd0;
      s4_last  <= 1'b0;
      s4_ii    <= 32'd0;
      s4_qq    <= 32'd0;
      s4_iq    <= 32'd0;
      s4_qi    <= 32'd0;
    end else begin
      s4_valid <= s3_valid & ~flush;
      s4_first <= s3_first;
      s4_final <= s3_final;
      s4_win   <= s3_win;
      s4_hyp   <= s3_hyp;
      s4_last  <= s3_last;
      s4_ii    <= s3_w_i * s3_r_i;
      s4_qq    <= s3_w_q * s3_r_q;
      s4_iq    <= s3_w_i * s3_r_q;
      s4_qi    <= s3_w_q * s3_r_i;
    end
  end

  // ---- stage 5: port terms -------------------------------------------------
  reg               s5_valid;
  reg               s5_first;
  reg               s5_final;
  reg        [9:0]  s5_win;
  reg        [5:0]  s5_hyp;
  reg               s5_last;
  reg signed [32:0] s5_t_i;
  reg signed [32:0] s5_t_q;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_final <= 1'b0;
      s5_win   <= 10'd0;
      s5_hyp   <= 6'd0;
      s5_last  <= 1'b0;
      s5_t_i   <= 33'd0;
      s5_t_q   <= 33'd0;
    end else begin
      s5_valid <= s4_valid & ~flush;
      s5_first <= s4_first;
      s5_final <= s4_final;
      s5_win   <= s4_win;
      s5_hyp   <= s4_hyp;
      s5_last  <= s4_last;
      s5_t_i   <= {s4_ii[31], s4_ii} + {s4_qq[31], s4_qq};
      s5_t_q   <= {s4_iq[31], s4_iq} - {s4_qi[31], s4_qi};
    end
  end

  // ---- stage 6: port sum ---------------------------------------------------
  reg  signed [35:0] sum_i;
  reg  signed [35:0] sum_q;
  wire signed [35:0] term_i;
  wire signed [35:0] term_q;
  wire signed [35:0] sum_i_next;
  wire signed [35:0] sum_q_next;

  assign term_i     = {{3{s5_t_i[32]}}, s5_t_i};
  assign term_q     = {{3{s5_t_q[32]}}, s5_t_q};
  assign sum_i_next = s5_first ? term_i : sum_i + term_i;
  assign sum_q_next = s5_first ? term_q : sum_q + term_q;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sum_i   <= 36'd0;
      sum_q   <= 36'd0;
      z_valid <= 1'b0;
      z_win   <= 10'd0;
      z_hyp   <= 6'd0;
      z_last  <= 1'b0;
      z_i     <= 36'd0;
      z_q     <= 36'd0;
    end else begin
      if (s5_valid) begin
        sum_i <= sum_i_next;
        sum_q <= sum_q_next;
      end

      z_valid <= s5_valid & s5_final & ~flush;

      if (s5_valid & s5_final) begin
        z_win  <= s5_win;
        z_hyp  <= s5_hyp;
        z_last <= s5_last;
        z_i    <= sum_i_next;
        z_q    <= sum_q_next;
      end
    end
  end

  // ---- status --------------------------------------------------------------
  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      busy_mrc <= 1'b0;
    end else begin
      busy_mrc <= set_valid | sequence_active | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | z_valid;
    end
  end

endmodule
