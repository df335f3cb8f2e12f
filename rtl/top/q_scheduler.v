// ============================================================================
// q_scheduler.v : Gen2 slot scheduler and capture control
// ============================================================================
module q_scheduler (
  input              sched_clk,
  input              core_rst_sync_n,
  input              sched_req,
  input              sched_write,
  input      [5:0]   sched_addr,
  input      [31:0]  sched_wdata,
  output reg         sched_ack,
  output reg [31:0]  sched_rdata,
  output reg [3:0]   cap_run_p,
  output reg         cap_start,
  output reg         cap_stop,
  output reg [9:0]   cap_windows,
  output reg [3:0]   cap_slen_log2,
  output reg [6:0]   cap_wlen,
  input      [3:0]   stat_adc_stall,
  input      [9:0]   stat_windows_0,
  input      [9:0]   stat_windows_1,
  input      [9:0]   stat_windows_2,
  input      [9:0]   stat_windows_3,
  output reg [3:0]   comb_mask,
  output reg         cap_run_any,
  output reg [31:0]  thr_detect,
  output reg [31:0]  thr_chan,
  output reg [5:0]   coll_limit,
  output reg [7:0]   expect_bits,
  output reg         expect_crc,
  output reg         expect_trext,
  input              det_valid,
  input      [9:0]   det_win,
  input              slot_valid,
  input      [1:0]   slot_class,
  input      [127:0] slot_bits,
  input              align_error,
  output reg         cmd_valid,
  output reg [31:0]  cmd_data,
  input              cmd_ready,
  input              tx_busy,
  input              tx_done,
  output reg         inv_req,
  output reg [127:0] inv_record,
  output reg [3:0]   inv_ports,
  output reg         inv_clear,
  input              inv_clearing,
  input              inv_done,
  input              inv_busy,
  input      [10:0]  inv_count,
  input      [31:0]  rq_drops,
  output reg [3:0]   open_port,
  output reg         open_combine,
  output reg         open_sched,
  output reg         busy_sched
);

  // ---- register map ----------------------------------------------------------
  localparam [5:0] ADDR_CTRL       = 6'd0;
  localparam [5:0] ADDR_CAPCFG     = 6'd1;
  localparam [5:0] ADDR_CAPCFG2    = 6'd2;
  localparam [5:0] ADDR_QCFG       = 6'd3;
  localparam [5:0] ADDR_THR_DETECT = 6'd4;
  localparam [5:0] ADDR_THR_CHAN   = 6'd5;
  localparam [5:0] ADDR_COLL_LIMIT = 6'd6;
  localparam [5:0] ADDR_INV_COUNT  = 6'd7;
  localparam [5:0] ADDR_SLOT_STATS = 6'd8;
  localparam [5:0] ADDR_ROUNDS     = 6'd9;
  localparam [5:0] ADDR_RQ_DROPS   = 6'd11;

  // ---- slot states -----------------------------------------------------------
  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_NEXT    = 3'd1;
  localparam [2:0] S_CMD     = 3'd2;
  localparam [2:0] S_TX      = 3'd3;
  localparam [2:0] S_WAKE    = 3'd4;
  localparam [2:0] S_CAPTURE = 3'd5;
  localparam [2:0] S_RESULT  = 3'd6;

  // ---- slot classes and commands ---------------------------------------------
  localparam [1:0] CLASS_EMPTY       = 2'd0;
  localparam [1:0] CLASS_SINGLE      = 2'd1;
  localparam [1:0] CLASS_NO_PREAMBLE = 2'd3;
  localparam [3:0] OP_QUERY          = 4'd1;
  localparam [3:0] OP_QUERYREP       = 4'd2;
  localparam [3:0] OP_QUERYADJUST    = 4'd3;
  localparam [3:0] OP_ACK            = 4'd4;
  localparam [3:0] OP_NAK            = 4'd5;
  localparam [7:0] QFP_MAX           = 8'd240;

  reg        ctrl_run;
  reg [3:0]  ctrl_zone;
  reg [3:0]  cfg_slen_log2;
  reg [6:0]  cfg_wlen;
  reg [9:0]  cfg_rn16_windows;
  reg [9:0]  cfg_epc_windows;
  reg [9:0]  cfg_timeout;
  reg [3:0]  cfg_q;
  reg [3:0]  cfg_c;
  reg [1:0]  cfg_session;
  reg        cfg_target;
  reg        cfg_dr;
  reg [1:0]  cfg_m;
  reg        cfg_trext;
  reg [31:0] cfg_thr_detect;
  reg [31:0] cfg_thr_chan;
  reg [5:0]  cfg_coll_limit;
  reg [9:0]  capture_timeout;
  reg [3:0]  round_c;
  reg [7:0]  count_empty;
  reg [7:0]  count_single;
  reg [7:0]  count_collided;
  reg [6:0]  count_no_preamble;
  reg [31:0] rounds;

  reg [2:0]  state;
  reg        phase_epc;
  reg        nak_sent;
  reg        start_round;
  reg        q_load;
  reg [7:0]  qfp;
  reg [3:0]  q_sent;
  reg [1:0]  round_session;
  reg [15:0] slot_count;
  reg [1:0]  wake_count;
  reg [3:0]  capture_zone;
  reg [1:0]  result_class;
  reg [15:0] result_rn16;
  reg [2:0]  arm_count;
  reg        det_seen;
  reg        timeout_seen;
  reg [1:0]  stop_step;
  reg [10:0] stop_target;
  reg [9:0]  windows_max_01;
  reg [9:0]  windows_max_23;
  reg [9:0]  windows_max;
  reg        inv_pending;
  reg        inv_wait;

  // ---- register access -------------------------------------------------------
  wire reg_access = sched_req & ~sched_ack;
  wire reg_write  = reg_access & sched_write;

  wire [3:0] slen_write = (sched_wdata[3:0] < 4'd5) ? 4'd5 :
                          (sched_wdata[3:0] > 4'd9) ? 4'd9 : sched_wdata[3:0];
  wire [6:0] wlen_write = (sched_wdata[14:8] < 7'd4) ? 7'd4 : sched_wdata[14:8];

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ctrl_run         <= 1'b0;
      ctrl_zone        <= 4'hF;
      cfg_slen_log2    <= 4'd6;
      cfg_wlen         <= 7'd50;
      cfg_rn16_windows <= 10'd80;
      cfg_epc_windows  <= 10'd304;
      cfg_timeout      <= 10'd0;
      cfg_q            <= 4'd2;
      cfg_c            <= 4'd5;
      cfg_session      <= 2'd0;
      cfg_target       <= 1'b0;
      cfg_dr           <= 1'b0;
      cfg_m            <= 2'd2;
      cfg_trext        <= 1'b0;
      cfg_thr_detect   <= 32'h0010_0000;
      cfg_thr_chan     <= 32'h0000_4000;
      cfg_coll_limit   <= 6'd4;
    end else if (reg_write) begin
      case (sched_addr)
        ADDR_CTRL: begin
          ctrl_run  <= sched_wdata[0];
          ctrl_zone <= sched_wdata[7:4];
        end
        ADDR_CAPCFG: begin
          cfg_slen_log2    <= slen_write;
          cfg_wlen         <= wlen_write;
          cfg_rn16_windows <= sched_wdata[25:16];
        end
        ADDR_CAPCFG2: begin
          cfg_epc_windows <= sched_wdata[9:0];
          cfg_timeout     <= sched_wdata[25:16];
        end
        ADDR_QCFG: begin
          cfg_q       <= sched_wdata[3:0];
          cfg_c       <= sched_wdata[11:8];
          cfg_session <= sched_wdata[17:16];
          cfg_target  <= sched_wdata[18];
          cfg_dr      <= sched_wdata[19];
          cfg_m       <= sched_wdata[21:20];
          cfg_trext   <= sched_wdata[22];
        end
        ADDR_THR_DETECT: begin
          cfg_thr_detect <= sched_wdata;
        end
        ADDR_THR_CHAN: begin
          cfg_thr_chan <= sched_wdata;
        end
        ADDR_COLL_LIMIT: begin
          cfg_coll_limit <= sched_wdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---- read data and ack -----------------------------------------------------
  reg [31:0] read_word;

  always @(*) begin
    case (sched_addr)
      ADDR_CTRL:       read_word = {23'd0, inv_clearing, ctrl_zone, 3'd0, ctrl_run};
      ADDR_CAPCFG:     read_word = {6'd0, cfg_rn16_windows, 1'b0, cfg_wlen, 4'd0, cfg_slen_log2};
      ADDR_CAPCFG2:    read_word = {6'd0, cfg_timeout, 6'd0, cfg_epc_windows};
      ADDR_QCFG:       read_word = {9'd0, cfg_trext, cfg_m, cfg_dr, cfg_target, cfg_session, 4'd0, cfg_c, 4'd0, cfg_q};
      ADDR_THR_DETECT: read_word = cfg_thr_detect;
      ADDR_THR_CHAN:   read_word = cfg_thr_chan;
      ADDR_COLL_LIMIT: read_word = {26'd0, cfg_coll_limit};
      ADDR_INV_COUNT:  read_word = {21'd0, inv_count};
      ADDR_SLOT_STATS: read_word = {count_no_preamble, align_error, count_collided, count_single, count_empty};
      ADDR_ROUNDS:     read_word = rounds;
      ADDR_RQ_DROPS:   read_word = rq_drops;
      default:         read_word = 32'd0;
    endcase
  end

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sched_ack   <= 1'b0;
      sched_rdata <= 32'd0;
      inv_clear   <= 1'b0;
    end else begin
      sched_ack <= reg_access;
      inv_clear <= reg_write & (sched_addr == ADDR_CTRL) & sched_wdata[8];
      if (reg_access) begin
        sched_rdata <= read_word;
      end
    end
  end

  // ---- Q-algorithm terms -----------------------------------------------------
  wire [3:0]  q_now        = qfp[7:4] + {3'd0, qfp[3]};
  wire [8:0]  qfp_sum      = {1'b0, qfp} + {5'd0, round_c};
  wire [8:0]  qfp_diff     = {1'b0, qfp} - {5'd0, round_c};
  wire [7:0]  qfp_up       = (qfp_sum > {1'b0, QFP_MAX}) ? QFP_MAX : qfp_sum[7:0];
  wire [7:0]  qfp_down     = qfp_diff[8] ? 8'd0 : qfp_diff[7:0];
  wire [15:0] round_length = 16'd1 << q_sent;
  wire        round_done   = (slot_count == round_length);
  wire        new_round    = start_round | round_done;

  wire        q_from_cfg   = start_round | q_load;
  wire [3:0]  q_query      = q_from_cfg ? cfg_q : q_now;

  wire [31:0] query_word  = {OP_QUERY, q_query, cfg_session, cfg_target, cfg_dr, cfg_m, cfg_trext, 17'd0};
  wire [31:0] rep_word    = {OP_QUERYREP, 4'd0, round_session, 22'd0};
  wire [31:0] adjust_word = {OP_QUERYADJUST, 4'd0, round_session, 20'd0, (q_now > q_sent) ? 2'b01 : 2'b11};
  wire [31:0] ack_word    = {OP_ACK, 12'd0, result_rn16};
  wire [31:0] nak_word    = {OP_NAK, 28'd0};

  wire result_single   = (result_class == CLASS_SINGLE);
  wire result_collided = result_class[1];

  // ---- slot sequence ---------------------------------------------------------
  wire capture_begin  = (state == S_WAKE) & ctrl_run & (wake_count == 2'd1) & ~tx_busy;
  wire capture_sample = (state == S_WAKE) & ctrl_run & (wake_count == 2'd2);
  wire capturing      = (state == S_CAPTURE);
  wire slot_counted   = (state == S_RESULT) & ~phase_epc;
  wire epc_store      = (state == S_RESULT) & phase_epc & result_single;
  wire query_issue    = (state == S_NEXT) & ctrl_run & new_round;

  // Qfp carries over from round to round. QCFG.Q reloads it at the first
  // QUERY after CTRL.run is set and at the first QUERY after a QCFG write.
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      q_load <= 1'b1;
    end else if (reg_write && sched_addr == ADDR_QCFG) begin
      q_load <= 1'b1;
    end else if (query_issue) begin
      q_load <= 1'b0;
    end
  end

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state         <= S_IDLE;
      phase_epc     <= 1'b0;
      nak_sent      <= 1'b0;
      start_round   <= 1'b0;
      qfp           <= 8'd0;
      q_sent        <= 4'd0;
      round_c       <= 4'd0;
      round_session <= 2'd0;
      slot_count    <= 16'd0;
      wake_count    <= 2'd0;
      capture_zone  <= 4'd0;
      result_class  <= CLASS_EMPTY;
      result_rn16   <= 16'd0;
      cmd_valid     <= 1'b0;
      cmd_data      <= 32'd0;
      cap_run_p     <= 4'd0;
      cap_run_any   <= 1'b0;
      cap_start     <= 1'b0;
      open_port     <= 4'd0;
      open_combine  <= 1'b0;
      inv_record    <= 128'd0;
      inv_ports     <= 4'd0;
    end else begin
      cap_start <= 1'b0;
      case (state)
        S_IDLE: begin
          if (ctrl_run & ~inv_clearing) begin
            start_round <= 1'b1;
            state       <= S_NEXT;
          end
        end

        S_NEXT: begin
          if (!ctrl_run) begin
            state <= S_IDLE;
          end else begin
            phase_epc <= 1'b0;
            nak_sent  <= 1'b0;
            cmd_valid <= 1'b1;
            state     <= S_CMD;
            if (new_round) begin
              cmd_data      <= query_word;
              q_sent        <= q_query;
              if (q_from_cfg) begin
                qfp <= {cfg_q, 4'd0};
              end
              round_c       <= cfg_c;
              round_session <= cfg_session;
              slot_count    <= 16'd1;
              start_round   <= 1'b0;
            end else if (q_now != q_sent) begin
              cmd_data   <= adjust_word;
              q_sent     <= q_now;
              slot_count <= 16'd1;
            end else begin
              cmd_data   <= rep_word;
              slot_count <= slot_count + 16'd1;
            end
          end
        end

        S_CMD: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= S_TX;
          end
        end

        S_TX: begin
          if (tx_done) begin
            if (!ctrl_run) begin
              state <= S_IDLE;
            end else if (nak_sent) begin
              state <= S_NEXT;
            end else begin
              open_port    <= ctrl_zone;
              open_combine <= 1'b1;
              capture_zone <= ctrl_zone;
              wake_count   <= 2'd0;
              state        <= S_WAKE;
            end
          end
        end

        // The region enables load one edge after the open decision and the
        // gates pass the edge after that, so cap_run waits two edges and
        // cap_start one more, to be seen by a port that was closed.
        S_WAKE: begin
          if (!ctrl_run) begin
            open_port    <= 4'd0;
            open_combine <= 1'b0;
            cap_run_p    <= 4'd0;
            cap_run_any  <= 1'b0;
            state        <= S_IDLE;
          end else if (wake_count == 2'd2) begin
            cap_start <= 1'b1;
            state     <= S_CAPTURE;
          end else if (!tx_busy) begin
            wake_count <= wake_count + 2'd1;
            if (wake_count == 2'd1) begin
              cap_run_p   <= capture_zone;
              cap_run_any <= |capture_zone;
            end
          end
        end

        S_CAPTURE: begin
          if (slot_valid) begin
            result_class <= slot_class;
            result_rn16  <= slot_bits[15:0];
            inv_ports    <= comb_mask;
            if (phase_epc) begin
              inv_record <= slot_bits;
            end
            open_port    <= 4'd0;
            open_combine <= 1'b0;
            cap_run_p    <= 4'd0;
            cap_run_any  <= 1'b0;
            state        <= S_RESULT;
          end else if (!ctrl_run) begin
            open_port    <= 4'd0;
            open_combine <= 1'b0;
            cap_run_p    <= 4'd0;
            cap_run_any  <= 1'b0;
            state        <= S_IDLE;
          end else if (comb_mask == 4'd0) begin
            result_class <= CLASS_EMPTY;
            open_port    <= 4'd0;
            open_combine <= 1'b0;
            cap_run_p    <= 4'd0;
            cap_run_any  <= 1'b0;
            state        <= S_RESULT;
          end
        end

        S_RESULT: begin
          if (!phase_epc) begin
            if (result_single) begin
              cmd_data  <= ack_word;
              cmd_valid <= 1'b1;
              phase_epc <= 1'b1;
              state     <= S_CMD;
            end else if (result_collided) begin
              qfp   <= qfp_up;
              state <= S_NEXT;
            end else begin
              qfp   <= qfp_down;
              state <= S_NEXT;
            end
          end else if (result_single) begin
            state <= S_NEXT;
          end else begin
            // An ACK that drew no clean EPC had in effect more than one
            // reply, or a broken one, so Qfp rises by C as after a
            // collided slot.
            qfp       <= qfp_up;
            cmd_data  <= nak_word;
            cmd_valid <= 1'b1;
            nak_sent  <= 1'b1;
            state     <= S_CMD;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ---- capture parameters and early stop -------------------------------------
  wire [9:0]  windows_0   = stat_windows_0 & {10{cap_run_p[0]}};
  wire [9:0]  windows_1   = stat_windows_1 & {10{cap_run_p[1]}};
  wire [9:0]  windows_2   = stat_windows_2 & {10{cap_run_p[2]}};
  wire [9:0]  windows_3   = stat_windows_3 & {10{cap_run_p[3]}};
  wire [10:0] windows_end = {1'b0, windows_max} + 11'd2;
  wire [10:0] reply_end   = {1'b0, det_win} + {2'd0, expect_bits, 1'b1};
  wire        armed       = (arm_count == 3'd7);
  wire        timeout_hit = armed & (capture_timeout != 10'd0) & (windows_max >= capture_timeout);

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      windows_max_01 <= 10'd0;
      windows_max_23 <= 10'd0;
      windows_max    <= 10'd0;
    end else begin
      windows_max_01 <= (windows_0 > windows_1) ? windows_0 : windows_1;
      windows_max_23 <= (windows_2 > windows_3) ? windows_2 : windows_3;
      windows_max    <= (windows_max_01 > windows_max_23) ? windows_max_01 : windows_max_23;
    end
  end

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cap_windows     <= 10'd40;
      cap_slen_log2   <= 4'd6;
      cap_wlen        <= 7'd8;
      capture_timeout <= 10'd0;
      thr_detect      <= 32'h0010_0000;
      thr_chan        <= 32'h0000_4000;
      coll_limit      <= 6'd4;
      expect_bits     <= 8'd16;
      expect_crc      <= 1'b0;
      expect_trext    <= 1'b0;
      cap_stop        <= 1'b0;
      det_seen        <= 1'b0;
      timeout_seen    <= 1'b0;
      stop_step       <= 2'd0;
      stop_target     <= 11'd0;
    end else begin
      cap_stop <= 1'b0;
      if (capture_sample) begin
        cap_windows     <= phase_epc ? cfg_epc_windows : cfg_rn16_windows;
        cap_slen_log2   <= cfg_slen_log2;
        cap_wlen        <= cfg_wlen;
        capture_timeout <= cfg_timeout;
        thr_detect      <= cfg_thr_detect;
        thr_chan        <= cfg_thr_chan;
        coll_limit      <= cfg_coll_limit;
        expect_bits     <= phase_epc ? 8'd128 : 8'd16;
        expect_crc      <= phase_epc;
        expect_trext    <= cfg_trext;
        det_seen        <= 1'b0;
        timeout_seen    <= 1'b0;
        stop_step       <= 2'd0;
      end else if (capturing) begin
        if (det_valid & ~det_seen) begin
          det_seen    <= 1'b1;
          stop_target <= reply_end;
          stop_step   <= 2'd1;
        end else if (timeout_hit & ~det_seen & ~timeout_seen) begin
          timeout_seen <= 1'b1;
          stop_target  <= 11'd0;
          stop_step    <= 2'd1;
        end else if (stop_step == 2'd1) begin
          if (windows_end > stop_target) begin
            stop_target <= windows_end;
          end
          stop_step <= 2'd2;
        end else if (stop_step == 2'd2) begin
          stop_step <= 2'd0;
          if (stop_target < {1'b0, cap_windows}) begin
            cap_windows <= stop_target[9:0];
            cap_stop    <= 1'b1;
          end
        end
      end
    end
  end

  // ---- combining mask --------------------------------------------------------
  // The stall flags and the window counts are ignored for the first cycles of a
  // capture, so that values left over from the previous capture, still in the
  // ports' registers and the maximum pipeline, cannot drop a port or end the
  // capture.
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      comb_mask <= 4'd0;
      arm_count <= 3'd0;
    end else if (capture_begin) begin
      comb_mask <= capture_zone;
      arm_count <= 3'd0;
    end else if (capturing) begin
      if (!armed) begin
        arm_count <= arm_count + 3'd1;
      end else begin
        comb_mask <= comb_mask & ~stat_adc_stall;
      end
    end
  end

  // ---- inventory hand-off ----------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      inv_pending <= 1'b0;
      inv_wait    <= 1'b0;
      inv_req     <= 1'b0;
    end else begin
      inv_req <= inv_pending & ~inv_wait & ~inv_busy & ~inv_req;
      if (epc_store) begin
        inv_pending <= 1'b1;
      end else if (inv_req) begin
        inv_pending <= 1'b0;
      end
      if (inv_req) begin
        inv_wait <= 1'b1;
      end else if (inv_done) begin
        inv_wait <= 1'b0;
      end
    end
  end

  // ---- statistics ------------------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      count_empty       <= 8'd0;
      count_single      <= 8'd0;
      count_collided    <= 8'd0;
      count_no_preamble <= 7'd0;
    end else if (reg_write & (sched_addr == ADDR_SLOT_STATS)) begin
      count_empty       <= 8'd0;
      count_single      <= 8'd0;
      count_collided    <= 8'd0;
      count_no_preamble <= 7'd0;
    end else if (slot_counted) begin
      if (result_single) begin
        count_single <= count_single + 8'd1;
      end else if (result_class == CLASS_NO_PREAMBLE) begin
        count_no_preamble <= count_no_preamble + 7'd1;
      end else if (result_collided) begin
        count_collided <= count_collided + 8'd1;
      end else begin
        count_empty <= count_empty + 8'd1;
      end
    end
  end

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      rounds <= 32'd0;
    end else if (query_issue) begin
      rounds <= rounds + 32'd1;
    end
  end

  // ---- region decisions ------------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      open_sched <= 1'b0;
      busy_sched <= 1'b0;
    end else begin
      open_sched <= ctrl_run;
      busy_sched <= (state != S_IDLE) | inv_busy | inv_pending | inv_wait | inv_req | inv_clear;
    end
  end

endmodule
