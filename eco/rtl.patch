diff --git a/rtl/top/arakan_rbb.v b/rtl/top/arakan_rbb.v
index 2bdda7b..f98c360 100644
--- a/rtl/top/arakan_rbb.v
+++ b/rtl/top/arakan_rbb.v
@@ -134,6 +134,7 @@ module arakan_rbb (
   wire [5:0]  coll_limit;
   wire [7:0]  expect_bits;
   wire        expect_crc;
+  wire        expect_trext;
 
   // ---- combining path --------------------------------------------------------
   wire         set_valid;
@@ -476,6 +477,7 @@ module arakan_rbb (
     .coll_limit      (coll_limit),
     .expect_bits     (expect_bits),
     .expect_crc      (expect_crc),
+    .expect_trext    (expect_trext),
     .z_valid         (z_valid),
     .z_win           (z_win),
     .z_hyp           (z_hyp),
@@ -518,6 +520,7 @@ module arakan_rbb (
     .coll_limit      (coll_limit),
     .expect_bits     (expect_bits),
     .expect_crc      (expect_crc),
+    .expect_trext    (expect_trext),
     .det_valid       (det_valid),
     .det_win         (det_win),
     .slot_valid      (slot_valid),
diff --git a/rtl/top/collision_detect.v b/rtl/top/collision_detect.v
index e34b6d5..f09f24a 100644
--- a/rtl/top/collision_detect.v
+++ b/rtl/top/collision_detect.v
@@ -13,6 +13,7 @@ module collision_detect #(
   input             [5:0]   coll_limit,
   input             [7:0]   expect_bits,
   input                     expect_crc,
+  input                     expect_trext,
 
   input                     z_valid,
   input             [9:0]   z_win,
@@ -30,13 +31,18 @@ module collision_detect #(
   output reg                busy_cd
 );
 
-  localparam [5:0]  FINAL_HYP     = HYPOTHESES[5:0] - 6'd1;
-  localparam [1:0]  CLASS_EMPTY   = 2'd0;
-  localparam [1:0]  CLASS_SINGLE  = 2'd1;
-  localparam [1:0]  CLASS_COLLIDE = 2'd2;
-  localparam [15:0] CRC_PRESET    = 16'hFFFF;
-  localparam [15:0] CRC_POLY      = 16'h1021;
-  localparam [15:0] CRC_RESIDUE   = 16'h1D0F;
+  localparam [5:0]  FINAL_HYP           = HYPOTHESES[5:0] - 6'd1;
+  localparam [1:0]  CLASS_EMPTY         = 2'd0;
+  localparam [1:0]  CLASS_SINGLE        = 2'd1;
+  localparam [1:0]  CLASS_COLLIDE       = 2'd2;
+  localparam [1:0]  CLASS_NO_PREAMBLE   = 2'd3;
+  localparam [15:0] CRC_PRESET          = 16'hFFFF;
+  localparam [15:0] CRC_POLY            = 16'h1021;
+  localparam [15:0] CRC_RESIDUE         = 16'h1D0F;
+  localparam [7:0]  PREAMBLE            = 8'b0001_0111;
+  localparam [5:0]  SEARCH_FIRST        = 6'd15;
+  localparam [5:0]  SEARCH_BOUND        = 6'd23;
+  localparam [5:0]  SEARCH_BOUND_TREXT  = 6'd47;
 
   wire flush;
 
@@ -154,9 +160,11 @@ module collision_detect #(
   reg        half_sign;
   wire       item_better;
   wire       item_sign;
+  wire       best_sign;
 
   assign item_better = ~window_open | (item_energy > best_energy);
   assign item_sign   = reply_axis_i ? item_sign_i : item_sign_q;
+  assign best_sign   = best_axis_i ? best_sign_i : best_sign_q;
 
   always @(posedge combine_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
@@ -177,6 +185,11 @@ module collision_detect #(
     end else if (close_pending) begin
       window_open   <= 1'b0;
       close_pending <= 1'b0;
+      // Load the closing window's sign before detection, so that a window
+      // after r that lacks h* repeats the sign of r.
+      if (!detected) begin
+        half_sign <= best_sign;
+      end
     end else if (window_change) begin
       close_pending <= 1'b1;
       close_last    <= 1'b0;
@@ -210,10 +223,20 @@ module collision_detect #(
   reg  [6:0]  collide_count;
   reg  [15:0] crc;
   reg         slot_done;
+  reg         preamble_found;
+  reg  [15:0] sign_history;
+  reg  [5:0]  search_count;
+  reg         search_step;
 
   wire        detect_now;
+  wire        search_now;
   wire        decode_now;
   wire        bit_now;
+  wire        window_sign;
+  wire [7:0]  pair_bits;
+  wire        search_match;
+  wire        search_end;
+  wire        search_fail;
   wire        crc_feedback;
   wire [15:0] crc_next;
   wire [7:0]  bit_count_next;
@@ -224,58 +247,88 @@ module collision_detect #(
   wire        collided;
 
   assign detect_now     = close_pending & ~detected & ~slot_done & (best_energy > thr_detect);
-  assign decode_now     = close_pending & detected & ~slot_done;
+  assign search_now     = close_pending & detected & ~preamble_found & ~slot_done;
+  assign decode_now     = close_pending & preamble_found & ~slot_done;
   assign bit_now        = decode_now & pair_second;
+  assign window_sign    = detected ? half_sign : best_sign;
   assign crc_feedback   = crc[15] ^ (first_sign ^ half_sign);
   assign crc_next       = bit_now ? ({crc[14:0], 1'b0} ^ (crc_feedback ? CRC_POLY : 16'd0)) : crc;
   assign bit_count_next = bit_now ? bit_count + 8'd1 : bit_count;
   assign best_moved     = decode_now & (best_hyp != reply_hyp);
   assign collide_next   = (best_moved & (collide_count != 7'd127)) ? collide_count + 7'd1 : collide_count;
-  assign complete       = (detect_now | decode_now) & (bit_count_next >= expect_bits);
+  assign complete       = (decode_now | search_match) & (bit_count_next >= expect_bits);
   assign crc_good       = ~expect_crc | (crc_next == CRC_RESIDUE);
   assign collided       = collide_next > {1'b0, coll_limit};
 
+  // ---- stage 5: preamble compare -------------------------------------------
+  // Runs in the cycle after a search window closes. window_win and close_last
+  // still describe that window here, because the next item can load them only
+  // at the end of this cycle.
+  assign pair_bits    = {sign_history[15] ^ sign_history[14], sign_history[13] ^ sign_history[12],
+                         sign_history[11] ^ sign_history[10], sign_history[9]  ^ sign_history[8],
+                         sign_history[7]  ^ sign_history[6],  sign_history[5]  ^ sign_history[4],
+                         sign_history[3]  ^ sign_history[2],  sign_history[1]  ^ sign_history[0]};
+  assign search_match = search_step & (search_count >= SEARCH_FIRST) & (pair_bits == PREAMBLE);
+  assign search_end   = search_count == (expect_trext ? SEARCH_BOUND_TREXT : SEARCH_BOUND);
+  assign search_fail  = search_step & ~search_match & (search_end | close_last);
+
   always @(posedge combine_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
-      detected      <= 1'b0;
-      reply_hyp     <= 6'd0;
-      reply_axis_i  <= 1'b0;
-      pair_second   <= 1'b0;
-      first_sign    <= 1'b0;
-      bit_count     <= 8'd0;
-      collide_count <= 7'd0;
-      crc           <= CRC_PRESET;
-      slot_done     <= 1'b0;
-      det_valid     <= 1'b0;
-      det_win       <= 10'd0;
-      slot_valid    <= 1'b0;
-      slot_class    <= CLASS_EMPTY;
-      slot_bits     <= 128'd0;
+      detected       <= 1'b0;
+      reply_hyp      <= 6'd0;
+      reply_axis_i   <= 1'b0;
+      pair_second    <= 1'b0;
+      first_sign     <= 1'b0;
+      bit_count      <= 8'd0;
+      collide_count  <= 7'd0;
+      crc            <= CRC_PRESET;
+      slot_done      <= 1'b0;
+      preamble_found <= 1'b0;
+      sign_history   <= 16'd0;
+      search_count   <= 6'd0;
+      search_step    <= 1'b0;
+      det_valid      <= 1'b0;
+      det_win        <= 10'd0;
+      slot_valid     <= 1'b0;
+      slot_class     <= CLASS_EMPTY;
+      slot_bits      <= 128'd0;
     end else if (flush) begin
-      detected      <= 1'b0;
-      pair_second   <= 1'b0;
-      bit_count     <= 8'd0;
-      collide_count <= 7'd0;
-      crc           <= CRC_PRESET;
-      slot_done     <= 1'b0;
-      det_valid     <= 1'b0;
-      slot_valid    <= 1'b0;
+      detected       <= 1'b0;
+      pair_second    <= 1'b0;
+      bit_count      <= 8'd0;
+      collide_count  <= 7'd0;
+      crc            <= CRC_PRESET;
+      slot_done      <= 1'b0;
+      preamble_found <= 1'b0;
+      search_step    <= 1'b0;
+      det_valid      <= 1'b0;
+      slot_valid     <= 1'b0;
       if (cap_start) begin
         slot_class <= CLASS_EMPTY;
         slot_bits  <= 128'd0;
       end
     end else begin
-      det_valid  <= detect_now;
-      slot_valid <= 1'b0;
+      det_valid   <= search_match;
+      search_step <= detect_now | search_now;
+      slot_valid  <= 1'b0;
 
       // reply start
       if (detect_now) begin
         detected     <= 1'b1;
         reply_hyp    <= best_hyp;
         reply_axis_i <= best_axis_i;
-        det_win      <= window_win;
-        first_sign   <= best_axis_i ? best_sign_i : best_sign_q;
-        pair_second  <= 1'b1;
+      end
+
+      // sign history
+      if (detect_now | search_now) begin
+        sign_history <= {sign_history[14:0], window_sign};
+        search_count <= detect_now ? 6'd0 : search_count + 6'd1;
+      end
+
+      // preamble end
+      if (search_match) begin
+        preamble_found <= 1'b1;
+        det_win        <= window_win;
       end
 
       // half-bit pairs
@@ -297,10 +350,18 @@ module collision_detect #(
         slot_done  <= 1'b1;
         slot_valid <= 1'b1;
         slot_class <= (collided | ~crc_good) ? CLASS_COLLIDE : CLASS_SINGLE;
-      end else if (close_pending & close_last & ~slot_done) begin
+      end else if (search_match & close_last) begin
+        slot_done  <= 1'b1;
+        slot_valid <= 1'b1;
+        slot_class <= CLASS_COLLIDE;
+      end else if (search_fail) begin
+        slot_done  <= 1'b1;
+        slot_valid <= 1'b1;
+        slot_class <= CLASS_NO_PREAMBLE;
+      end else if (close_pending & close_last & ~slot_done & ~detect_now & ~search_now) begin
         slot_done  <= 1'b1;
         slot_valid <= 1'b1;
-        slot_class <= (detected | detect_now) ? CLASS_COLLIDE : CLASS_EMPTY;
+        slot_class <= preamble_found ? CLASS_COLLIDE : CLASS_EMPTY;
       end
     end
   end
diff --git a/rtl/top/inventory.v b/rtl/top/inventory.v
index 7c26f7a..115a5eb 100644
--- a/rtl/top/inventory.v
+++ b/rtl/top/inventory.v
@@ -71,6 +71,7 @@ module inventory (
   reg [1:0]   verify_count;
   reg         epc_equal;
   reg         report_new;
+  reg         report_full;
   reg [9:0]   report_index;
   reg         insert;
   reg [2:0]   word_count;
@@ -254,6 +255,7 @@ module inventory (
       verify_count  <= 2'd0;
       epc_equal     <= 1'b0;
       report_new    <= 1'b0;
+      report_full   <= 1'b0;
       report_index  <= 10'd0;
       insert        <= 1'b0;
       inv_count     <= 11'd0;
@@ -316,6 +318,7 @@ module inventory (
               state         <= I_VERIFY;
             end else begin
               report_new   <= 1'b1;
+              report_full  <= 1'b0;
               report_index <= inv_count[9:0];
               insert       <= 1'b1;
               state        <= I_WRITE;
@@ -323,6 +326,7 @@ module inventory (
           end else if (probe_miss & scan_end) begin
             hash_enable  <= 1'b0;
             report_new   <= 1'b0;
+            report_full  <= 1'b1;
             report_index <= FULL_INDEX;
             state        <= I_WRITE;
           end else begin
@@ -343,6 +347,7 @@ module inventory (
           if (verify_count == 2'd3) begin
             if (epc_equal) begin
               report_new   <= 1'b0;
+              report_full  <= 1'b0;
               report_index <= match_index;
               state        <= I_WRITE;
             end else if (!saved_slot) begin
@@ -351,6 +356,7 @@ module inventory (
               state       <= I_LAUNCH;
             end else if (scanned == 9'd511) begin
               report_new   <= 1'b0;
+              report_full  <= 1'b1;
               report_index <= FULL_INDEX;
               state        <= I_WRITE;
             end else begin
@@ -431,7 +437,7 @@ module inventory (
       if (state == I_REPORT) begin
         word_count <= word_count + 3'd1;
         case (word_count)
-          3'd0:    rq_wr_data <= {8'hA5, report_new, req_ports, 9'd0, report_index};
+          3'd0:    rq_wr_data <= {8'hA5, report_new, req_ports, 8'd0, report_full, report_index};
           3'd1:    rq_wr_data <= req_record[127:96];
           3'd2:    rq_wr_data <= req_record[95:64];
           3'd3:    rq_wr_data <= req_record[63:32];
diff --git a/rtl/top/q_scheduler.v b/rtl/top/q_scheduler.v
index cc1c693..5793f7e 100644
--- a/rtl/top/q_scheduler.v
+++ b/rtl/top/q_scheduler.v
@@ -28,6 +28,7 @@ module q_scheduler (
   output reg [5:0]   coll_limit,
   output reg [7:0]   expect_bits,
   output reg         expect_crc,
+  output reg         expect_trext,
   input              det_valid,
   input      [9:0]   det_win,
   input              slot_valid,
@@ -77,14 +78,15 @@ module q_scheduler (
   localparam [2:0] S_RESULT  = 3'd6;
 
   // ---- slot classes and commands ---------------------------------------------
-  localparam [1:0] CLASS_EMPTY    = 2'd0;
-  localparam [1:0] CLASS_SINGLE   = 2'd1;
-  localparam [3:0] OP_QUERY       = 4'd1;
-  localparam [3:0] OP_QUERYREP    = 4'd2;
-  localparam [3:0] OP_QUERYADJUST = 4'd3;
-  localparam [3:0] OP_ACK         = 4'd4;
-  localparam [3:0] OP_NAK         = 4'd5;
-  localparam [7:0] QFP_MAX        = 8'd240;
+  localparam [1:0] CLASS_EMPTY       = 2'd0;
+  localparam [1:0] CLASS_SINGLE      = 2'd1;
+  localparam [1:0] CLASS_NO_PREAMBLE = 2'd3;
+  localparam [3:0] OP_QUERY          = 4'd1;
+  localparam [3:0] OP_QUERYREP       = 4'd2;
+  localparam [3:0] OP_QUERYADJUST    = 4'd3;
+  localparam [3:0] OP_ACK            = 4'd4;
+  localparam [3:0] OP_NAK            = 4'd5;
+  localparam [7:0] QFP_MAX           = 8'd240;
 
   reg        ctrl_run;
   reg [3:0]  ctrl_zone;
@@ -99,6 +101,7 @@ module q_scheduler (
   reg        cfg_target;
   reg        cfg_dr;
   reg [1:0]  cfg_m;
+  reg        cfg_trext;
   reg [31:0] cfg_thr_detect;
   reg [31:0] cfg_thr_chan;
   reg [5:0]  cfg_coll_limit;
@@ -107,6 +110,7 @@ module q_scheduler (
   reg [7:0]  count_empty;
   reg [7:0]  count_single;
   reg [7:0]  count_collided;
+  reg [6:0]  count_no_preamble;
   reg [31:0] rounds;
 
   reg [2:0]  state;
@@ -145,16 +149,17 @@ module q_scheduler (
       ctrl_run         <= 1'b0;
       ctrl_zone        <= 4'hF;
       cfg_slen_log2    <= 4'd6;
-      cfg_wlen         <= 7'd8;
-      cfg_rn16_windows <= 10'd40;
-      cfg_epc_windows  <= 10'd264;
+      cfg_wlen         <= 7'd50;
+      cfg_rn16_windows <= 10'd80;
+      cfg_epc_windows  <= 10'd304;
       cfg_timeout      <= 10'd0;
       cfg_q            <= 4'd2;
       cfg_c            <= 4'd5;
       cfg_session      <= 2'd0;
       cfg_target       <= 1'b0;
       cfg_dr           <= 1'b0;
-      cfg_m            <= 2'd0;
+      cfg_m            <= 2'd2;
+      cfg_trext        <= 1'b0;
       cfg_thr_detect   <= 32'h0010_0000;
       cfg_thr_chan     <= 32'h0000_4000;
       cfg_coll_limit   <= 6'd4;
@@ -180,6 +185,7 @@ module q_scheduler (
           cfg_target  <= sched_wdata[18];
           cfg_dr      <= sched_wdata[19];
           cfg_m       <= sched_wdata[21:20];
+          cfg_trext   <= sched_wdata[22];
         end
         ADDR_THR_DETECT: begin
           cfg_thr_detect <= sched_wdata;
@@ -204,12 +210,12 @@ module q_scheduler (
       ADDR_CTRL:       read_word = {23'd0, inv_clearing, ctrl_zone, 3'd0, ctrl_run};
       ADDR_CAPCFG:     read_word = {6'd0, cfg_rn16_windows, 1'b0, cfg_wlen, 4'd0, cfg_slen_log2};
       ADDR_CAPCFG2:    read_word = {6'd0, cfg_timeout, 6'd0, cfg_epc_windows};
-      ADDR_QCFG:       read_word = {10'd0, cfg_m, cfg_dr, cfg_target, cfg_session, 4'd0, cfg_c, 4'd0, cfg_q};
+      ADDR_QCFG:       read_word = {9'd0, cfg_trext, cfg_m, cfg_dr, cfg_target, cfg_session, 4'd0, cfg_c, 4'd0, cfg_q};
       ADDR_THR_DETECT: read_word = cfg_thr_detect;
       ADDR_THR_CHAN:   read_word = cfg_thr_chan;
       ADDR_COLL_LIMIT: read_word = {26'd0, cfg_coll_limit};
       ADDR_INV_COUNT:  read_word = {21'd0, inv_count};
-      ADDR_SLOT_STATS: read_word = {7'd0, align_error, count_collided, count_single, count_empty};
+      ADDR_SLOT_STATS: read_word = {count_no_preamble, align_error, count_collided, count_single, count_empty};
       ADDR_ROUNDS:     read_word = rounds;
       ADDR_RQ_DROPS:   read_word = rq_drops;
       default:         read_word = 32'd0;
@@ -240,7 +246,7 @@ module q_scheduler (
   wire        round_done   = (slot_count == round_length);
   wire        new_round    = start_round | round_done;
 
-  wire [31:0] query_word  = {OP_QUERY, cfg_q, cfg_session, cfg_target, cfg_dr, cfg_m, 18'd0};
+  wire [31:0] query_word  = {OP_QUERY, cfg_q, cfg_session, cfg_target, cfg_dr, cfg_m, cfg_trext, 17'd0};
   wire [31:0] rep_word    = {OP_QUERYREP, 4'd0, round_session, 22'd0};
   wire [31:0] adjust_word = {OP_QUERYADJUST, 4'd0, round_session, 20'd0, (q_now > q_sent) ? 2'b01 : 2'b11};
   wire [31:0] ack_word    = {OP_ACK, 12'd0, result_rn16};
@@ -456,6 +462,7 @@ module q_scheduler (
       coll_limit      <= 6'd4;
       expect_bits     <= 8'd16;
       expect_crc      <= 1'b0;
+      expect_trext    <= 1'b0;
       cap_stop        <= 1'b0;
       det_seen        <= 1'b0;
       timeout_seen    <= 1'b0;
@@ -473,6 +480,7 @@ module q_scheduler (
         coll_limit      <= cfg_coll_limit;
         expect_bits     <= phase_epc ? 8'd128 : 8'd16;
         expect_crc      <= phase_epc;
+        expect_trext    <= cfg_trext;
         det_seen        <= 1'b0;
         timeout_seen    <= 1'b0;
         stop_step       <= 2'd0;
@@ -546,16 +554,20 @@ module q_scheduler (
   // ---- statistics ------------------------------------------------------------
   always @(posedge sched_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
-      count_empty    <= 8'd0;
-      count_single   <= 8'd0;
-      count_collided <= 8'd0;
+      count_empty       <= 8'd0;
+      count_single      <= 8'd0;
+      count_collided    <= 8'd0;
+      count_no_preamble <= 7'd0;
     end else if (reg_write & (sched_addr == ADDR_SLOT_STATS)) begin
-      count_empty    <= 8'd0;
-      count_single   <= 8'd0;
-      count_collided <= 8'd0;
+      count_empty       <= 8'd0;
+      count_single      <= 8'd0;
+      count_collided    <= 8'd0;
+      count_no_preamble <= 7'd0;
     end else if (slot_counted) begin
       if (result_single) begin
         count_single <= count_single + 8'd1;
+      end else if (result_class == CLASS_NO_PREAMBLE) begin
+        count_no_preamble <= count_no_preamble + 7'd1;
       end else if (result_collided) begin
         count_collided <= count_collided + 8'd1;
       end else begin
