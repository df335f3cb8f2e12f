// ============================================================================
// collision_detect.v : reply detection, bit decisions and slot class
// ============================================================================

module collision_detect #(
  parameter HYPOTHESES = 17
) (
  input                     combine_clk,
  input                     core_rst_sync_n,
  input                     cap_run_any,
  input                     cap_start,
  input             [31:0]  thr_detect,
  input             [5:0]   coll_limit,
  input             [7:0]   expect_bits,
  input                     expect_crc,
  input                     expect_trext,

  input                     z_valid,
  input             [9:0]   z_win,
  input             [5:0]   z_hyp,
  input                     z_last,
  input      signed [35:0]  z_i,
  input      signed [35:0]  z_q,

  output reg                det_valid,
  output reg        [9:0]   det_win,
  output reg                slot_valid,
  output reg        [1:0]   slot_class,
  output reg        [127:0] slot_bits,

  output reg                busy_cd
);

  localparam [5:0]  FINAL_HYP           = HYPOTHESES[5:0] - 6'd1;
  localparam [1:0]  CLASS_EMPTY         = 2'd0;
  localparam [1:0]  CLASS_SINGLE        = 2'd1;
  localparam [1:0]  CLASS_COLLIDE       = 2'd2;
  localparam [1:0]  CLASS_NO_PREAMBLE   = 2'd3;
  localparam [15:0] CRC_PRESET          = 16'hFFFF;
  localparam [15:0] CRC_POLY            = 16'h1021;
  localparam [15:0] CRC_RESIDUE         = 16'h1D0F;
  localparam [7:0]  PREAMBLE            = 8'b0001_0111;
  localparam [5:0]  SEARCH_FIRST        = 6'd15;
  localparam [5:0]  SEARCH_BOUND        = 6'd23;
  localparam [5:0]  SEARCH_BOUND_TREXT  = 6'd47;

  wire flush;

  assign flush = ~cap_run_any | cap_start;

  // ---- stage 1: magnitudes -------------------------------------------------
  wire [35:0] abs_i;
  wire [35:0] abs_q;

  assign abs_i = z_i[35] ? (~z_i + 36'd1) : z_i;
  assign abs_q = z_q[35] ? (~z_q + 36'd1) : z_q;

  reg        s1_valid;
  reg [35:0] s1_abs_i;
  reg [35:0] s1_abs_q;
  reg        s1_sign_i;
  reg        s1_sign_q;
  reg [9:0]  s1_win;
  reg [5:0]  s1_hyp;
  reg        s1_last;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      s1_valid  <= 1'b0;
      s1_abs_i  <= 36'd0;
      s1_abs_q  <= 36'd0;
      s1_sign_i <= 1'b0;
      s1_sign_q <= 1'b0;
      s1_win    <= 10'd0;
      s1_hyp    <= 6'd0;
      s1_last   <= 1'b0;
    end else begin
      s1_valid  <= z_valid & ~flush;
      s1_abs_i  <= abs_i;
      s1_abs_q  <= abs_q;
      s1_sign_i <= z_i[35];
      s1_sign_q <= z_q[35];
      s1_win    <= z_win;
      s1_hyp    <= z_hyp;
      s1_last   <= z_last;
    end
  end

  // ---- stage 2: energy and axis --------------------------------------------
  wire [36:0] energy_sum;
  wire [31:0] energy;

  assign energy_sum = {1'b0, s1_abs_i} + {1'b0, s1_abs_q};
  assign energy     = (energy_sum[36:32] != 5'd0) ? 32'hFFFF_FFFF : energy_sum[31:0];

  // The item register may hold one entry for up to three cycles while a
  // window closes. Items arrive at least four cycles apart, so none is lost.
  reg        item_valid;
  reg [31:0] item_energy;
  reg        item_axis_i;
  reg        item_sign_i;
  reg        item_sign_q;
  reg [9:0]  item_win;
  reg [5:0]  item_hyp;
  reg        item_last;

  reg        close_pending;
  reg        window_open;
  reg [9:0]  window_win;
  wire       window_change;
  wire       consume;

  assign window_change = item_valid & window_open & (item_win != window_win);
  assign consume       = item_valid & ~close_pending & ~window_change;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      item_valid  <= 1'b0;
      item_energy <= 32'd0;
      item_axis_i <= 1'b0;
      item_sign_i <= 1'b0;
      item_sign_q <= 1'b0;
      item_win    <= 10'd0;
      item_hyp    <= 6'd0;
      item_last   <= 1'b0;
    end else begin
      if (flush) begin
        item_valid <= 1'b0;
      end else if (s1_valid) begin
        item_valid <= 1'b1;
      end else if (consume) begin
        item_valid <= 1'b0;
      end

      if (s1_valid) begin
        item_energy <= energy;
        item_axis_i <= s1_abs_i >= s1_abs_q;
        item_sign_i <= s1_sign_i;
        item_sign_q <= s1_sign_q;
        item_win    <= s1_win;
        item_hyp    <= s1_hyp;
        item_last   <= s1_last;
      end
    end
  end

  // ---- stage 3: window best ------------------------------------------------
  // The best hypothesis keeps its axis and signs, so the detection window
  // needs no second pass over its results.
  reg [31:0] best_energy;
  reg [5:0]  best_hyp;
  reg        best_axis_i;
  reg        best_sign_i;
  reg        best_sign_q;
  reg        close_last;

  reg        detected;
  reg [5:0]  reply_hyp;
  reg        reply_axis_i;
  reg        half_sign;
  wire       item_better;
  wire       item_sign;
  wire       best_sign;

  assign item_better = ~window_open | (item_energy > best_energy);
  assign item_sign   = reply_axis_i ? item_sign_i : item_sign_q;
  assign best_sign   = best_axis_i ? best_sign_i : best_sign_q;

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      best_energy   <= 32'd0;
      best_hyp      <= 6'd0;
      best_axis_i   <= 1'b0;
      best_sign_i   <= 1'b0;
      best_sign_q   <= 1'b0;
      window_open   <= 1'b0;
      window_win    <= 10'd0;
      close_pending <= 1'b0;
      close_last    <= 1'b0;
      half_sign     <= 1'b0;
    end else if (flush) begin
      window_open   <= 1'b0;
      close_pending <= 1'b0;
      close_last    <= 1'b0;
    end else if (close_pending) begin
      window_open   <= 1'b0;
      close_pending <= 1'b0;
      // Load the closing window's sign before detection, so that a window
      // after r that lacks h* repeats the sign of r.
      if (!detected) begin
        half_sign <= best_sign;
      end
    end else if (window_change) begin
      close_pending <= 1'b1;
      close_last    <= 1'b0;
    end else if (consume) begin
      window_open <= 1'b1;
      window_win  <= item_win;

      if (item_better) begin
        best_energy <= item_energy;
        best_hyp    <= item_hyp;
        best_axis_i <= item_axis_i;
        best_sign_i <= item_sign_i;
        best_sign_q <= item_sign_q;
      end

      if (detected & (item_hyp == reply_hyp)) begin
        half_sign <= item_sign;
      end

      if ((item_hyp == FINAL_HYP) | item_last) begin
        close_pending <= 1'b1;
        close_last    <= item_last;
      end
    end
  end

  // ---- stage 4: window close -----------------------------------------------
  reg         pair_second;
  reg         first_sign;
  reg  [7:0]  bit_count;
  reg  [6:0]  collide_count;
  reg  [15:0] crc;
  reg         slot_done;
  reg         preamble_found;
  reg  [15:0] sign_history;
  reg  [5:0]  search_count;
  reg         search_step;

  wire        detect_now;
  wire        search_now;
  wire        decode_now;
  wire        bit_now;
  wire        window_sign;
  wire [7:0]  pair_bits;
  wire        search_match;
  wire        search_end;
  wire        search_fail;
  wire        crc_feedback;
  wire [15:0] crc_next;
  wire [7:0]  bit_count_next;
  wire        best_moved;
  wire [6:0]  collide_next;
  wire        complete;
  wire        crc_good;
  wire        collided;

  assign detect_now     = close_pending & ~detected & ~slot_done & (best_energy > thr_detect);
  assign search_now     = close_pending & detected & ~preamble_found & ~slot_done;
  assign decode_now     = close_pending & preamble_found & ~slot_done;
  assign bit_now        = decode_now & pair_second;
  assign window_sign    = detected ? half_sign : best_sign;
  assign crc_feedback   = crc[15] ^ (first_sign ^ half_sign);
  assign crc_next       = bit_now ? ({crc[14:0], 1'b0} ^ (crc_feedback ? CRC_POLY : 16'd0)) : crc;
  assign bit_count_next = bit_now ? bit_count + 8'd1 : bit_count;
  assign best_moved     = decode_now & (best_hyp != reply_hyp);
  assign collide_next   = (best_moved & (collide_count != 7'd127)) ? collide_count + 7'd1 : collide_count;
  assign complete       = (decode_now | search_match) & (bit_count_next >= expect_bits);
  assign crc_good       = ~expect_crc | (crc_next == CRC_RESIDUE);
  assign collided       = collide_next > {1'b0, coll_limit};

  // ---- stage 5: preamble compare -------------------------------------------
  // Runs in the cycle after a search window closes. window_win and close_last
  // still describe that window here, because the next item can load them only
  // at the end of this cycle.
  assign pair_bits    = {sign_history[15] ^ sign_history[14], sign_history[13] ^ sign_history[12],
                         sign_history[11] ^ sign_history[10], sign_history[9]  ^ sign_history[8],
                         sign_history[7]  ^ sign_history[6],  sign_history[5]  ^ sign_history[4],
                         sign_history[3]  ^ sign_history[2],  sign_history[1]  ^ sign_history[0]};
  assign search_match = search_step & (search_count >= SEARCH_FIRST) & (pair_bits == PREAMBLE);
  assign search_end   = search_count == (expect_trext ? SEARCH_BOUND_TREXT : SEARCH_BOUND);
  assign search_fail  = search_step & ~search_match & (search_end | close_last);

  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      detected       <= 1'b0;
      reply_hyp      <= 6'd0;
      reply_axis_i   <= 1'b0;
      pair_second    <= 1'b0;
      first_sign     <= 1'b0;
      bit_count      <= 8'd0;
      collide_count  <= 7'd0;
      crc            <= CRC_PRESET;
      slot_done      <= 1'b0;
      preamble_found <= 1'b0;
      sign_history   <= 16'd0;
      search_count   <= 6'd0;
      search_step    <= 1'b0;
      det_valid      <= 1'b0;
      det_win        <= 10'd0;
      slot_valid     <= 1'b0;
      slot_class     <= CLASS_EMPTY;
      slot_bits      <= 128'd0;
    end else if (flush) begin
      detected       <= 1'b0;
      pair_second    <= 1'b0;
      bit_count      <= 8'd0;
      collide_count  <= 7'd0;
      crc            <= CRC_PRESET;
      slot_done      <= 1'b0;
      preamble_found <= 1'b0;
      search_step    <= 1'b0;
      det_valid      <= 1'b0;
      slot_valid     <= 1'b0;
      if (cap_start) begin
        slot_class <= CLASS_EMPTY;
        slot_bits  <= 128'd0;
      end
    end else begin
      det_valid   <= search_match;
      search_step <= detect_now | search_now;
      slot_valid  <= 1'b0;

      // reply start
      if (detect_now) begin
        detected     <= 1'b1;
        reply_hyp    <= best_hyp;
        reply_axis_i <= best_axis_i;
      end

      // sign history
      if (detect_now | search_now) begin
        sign_history <= {sign_history[14:0], window_sign};
        search_count <= detect_now ? 6'd0 : search_count + 6'd1;
      end

      // preamble end
      if (search_match) begin
        preamble_found <= 1'b1;
        det_win        <= window_win;
      end

      // half-bit pairs
      if (decode_now) begin
        pair_second   <= ~pair_second;
        collide_count <= collide_next;
        crc           <= crc_next;
        bit_count     <= bit_count_next;
        if (~pair_second) begin
          first_sign <= half_sign;
        end
        if (bit_now) begin
          slot_bits <= {slot_bits[126:0], first_sign ^ half_sign};
        end
      end

      // slot result
      if (complete) begin
        slot_done  <= 1'b1;
        slot_valid <= 1'b1;
        slot_class <= (collided | ~crc_good) ? CLASS_COLLIDE : CLASS_SINGLE;
      end else if (search_match & close_last) begin
        slot_done  <= 1'b1;
        slot_valid <= 1'b1;
        slot_class <= CLASS_COLLIDE;
      end else if (search_fail) begin
        slot_done  <= 1'b1;
        slot_valid <= 1'b1;
        slot_class <= CLASS_NO_PREAMBLE;
      end else if (close_pending & close_last & ~slot_done & ~detect_now & ~search_now) begin
        slot_done  <= 1'b1;
        slot_valid <= 1'b1;
        slot_class <= preamble_found ? CLASS_COLLIDE : CLASS_EMPTY;
      end
    end
  end

  // ---- status --------------------------------------------------------------
  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      busy_cd <= 1'b0;
    end else begin
      busy_cd <= z_valid | s1_valid | item_valid | close_pending | window_open | (detected & ~slot_done) | det_valid | slot_valid;
    end
  end

endmodule
