// ============================================================================
// core_bridge.v : core side of host handshake and target decode
// ============================================================================

module core_bridge (
  input             core_clk,
  input             core_rst_sync_n,
  input             host_clear,
  input             hreq_toggle,
  input             hreq_write,
  input      [11:0] hreq_addr,
  input      [31:0] hreq_wdata,
  input             clear_done_h,
  output reg        cack_toggle,
  output reg [31:0] cack_rdata,
  output reg        cack_error,
  output reg        core_ready,
  output            sched_req,
  output            sched_write,
  output     [5:0]  sched_addr,
  output     [31:0] sched_wdata,
  input             sched_ack,
  input      [31:0] sched_rdata,
  output     [3:0]  port_reg_req,
  output            port_reg_write,
  output     [3:0]  port_reg_addr,
  output     [31:0] port_reg_wdata,
  input      [3:0]  port_reg_ack,
  input      [31:0] port_reg_rdata_0,
  input      [31:0] port_reg_rdata_1,
  input      [31:0] port_reg_rdata_2,
  input      [31:0] port_reg_rdata_3,
  output reg [5:0]  req_pending
);

  localparam [1:0] STATE_IDLE   = 2'd0;
  localparam [1:0] STATE_DECODE = 2'd1;
  localparam [1:0] STATE_WAIT   = 2'd2;

  localparam [5:0] WORD_CYCLES       = 6'd10;
  localparam [5:0] SCHED_LAST_WORD   = 6'd11;
  localparam [6:0] STALE_LIMIT       = 7'd127;

  reg  [1:0]  state;
  reg         access_write;
  reg  [11:0] access_addr;
  reg  [31:0] access_wdata;
  reg  [31:0] cycle_count;

  // Target vectors use the bit order of req_pending (ports in 3..0, combine in 4, sched in 5)
  reg  [5:0]  target_req;
  reg  [5:0]  target_req_next;
  reg  [5:0]  stale;
  reg  [5:0]  stale_next;
  reg  [6:0]  stale_timer;

  // ---- synchronizers -------------------------------------------------------
  wire request_sync;
  wire clear_done_sync;

  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (hreq_toggle),
    .q     (request_sync)
  );

  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_clear_done (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (clear_done_h),
    .q     (clear_done_sync)
  );

  // ---- core ready ----------------------------------------------------------
  // Ready rises only after the host side has reported its own clear and two
  // more cycles have passed, so the request toggle and the queue read pointer
  // seen here are already the cleared values.
  reg [1:0] clear_done_delay;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      clear_done_delay <= 2'd0;
      core_ready       <= 1'b0;
    end else begin
      clear_done_delay <= {clear_done_delay[0], clear_done_sync};
      if (host_clear) begin
        core_ready <= 1'b0;
      end else if (clear_done_delay[1]) begin
        core_ready <= 1'b1;
      end
    end
  end

  // ---- address decode ------------------------------------------------------
  wire       access_word;
  wire       page_sched;
  wire       page_port;
  wire       word_cycles;
  wire       sched_mapped;
  wire [5:0] target_select;

  assign access_word   = (access_addr[1:0] == 2'b00);
  assign page_sched    = access_word & (access_addr[11:8] == 4'h1);
  assign page_port     = access_word & (access_addr[11:8] == 4'h2);
  assign word_cycles   = page_sched & (access_addr[7:2] == WORD_CYCLES);
  assign sched_mapped  = page_sched & (access_addr[7:2] <= SCHED_LAST_WORD) & ~word_cycles;

  assign target_select[0] = page_port & (access_addr[7:6] == 2'd0);
  assign target_select[1] = page_port & (access_addr[7:6] == 2'd1);
  assign target_select[2] = page_port & (access_addr[7:6] == 2'd2);
  assign target_select[3] = page_port & (access_addr[7:6] == 2'd3);
  assign target_select[4] = 1'b0;
  assign target_select[5] = sched_mapped;

  // ---- target interface ----------------------------------------------------
  wire [5:0]  target_ack;
  wire        ack_seen;
  wire [31:0] target_rdata;
  wire        new_request;

  assign target_ack   = {sched_ack, 1'b0, port_reg_ack};
  assign ack_seen     = |(target_req & target_ack);
  assign target_rdata = ({32{target_req[0]}} & port_reg_rdata_0)
                      | ({32{target_req[1]}} & port_reg_rdata_1)
                      | ({32{target_req[2]}} & port_reg_rdata_2)
                      | ({32{target_req[3]}} & port_reg_rdata_3)
                      | ({32{target_req[5]}} & sched_rdata);

  // New requests also wait while an abandoned target may still answer, so its
  // late ack cannot be taken for the next access and its fields stay put.
  assign new_request  = core_ready & (request_sync != cack_toggle) & (stale == 6'd0);

  assign sched_req      = target_req[5];
  assign sched_write    = access_write;
  assign sched_addr     = access_addr[7:2];
  assign sched_wdata    = access_wdata;
  assign port_reg_req   = target_req[3:0];
  assign port_reg_write = access_write;
  assign port_reg_addr  = access_addr[5:2];
  assign port_reg_wdata = access_wdata;

  // ---- request and stale tracking ------------------------------------------
  always @(*) begin
    target_req_next = target_req;
    stale_next      = stale & ~target_ack;
    if (stale_timer == STALE_LIMIT) begin
      stale_next = 6'd0;
    end
    if (host_clear) begin
      stale_next      = stale_next | (target_req & ~target_ack);
      target_req_next = 6'd0;
    end else if (state == STATE_DECODE) begin
      target_req_next = target_select;
    end else if (ack_seen) begin
      target_req_next = 6'd0;
    end
  end

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      target_req  <= 6'd0;
      stale       <= 6'd0;
      stale_timer <= 7'd0;
      req_pending <= 6'd0;
    end else begin
      target_req  <= target_req_next;
      stale       <= stale_next;
      req_pending <= target_req_next | stale_next;
      if ((stale_next == 6'd0) | (host_clear & (target_req != 6'd0))) begin
        stale_timer <= 7'd0;
      end else begin
        stale_timer <= stale_timer + 7'd1;
      end
    end
  end

  // ---- access sequence -----------------------------------------------------
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state        <= STATE_IDLE;
      access_write <= 1'b0;
      access_addr  <= 12'd0;
      access_wdata <= 32'd0;
      cack_toggle  <= 1'b0;
      cack_rdata   <= 32'd0;
      cack_error   <= 1'b1;
    end else if (host_clear) begin
      state       <= STATE_IDLE;
      cack_toggle <= 1'b0;
      cack_rdata  <= 32'd0;
      cack_error  <= 1'b1;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (new_request) begin
            access_write <= hreq_write;
            access_addr  <= hreq_addr;
            access_wdata <= hreq_wdata;
            state        <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (word_cycles) begin
            cack_rdata  <= access_write ? 32'd0 : cycle_count;
            cack_error  <= 1'b0;
            cack_toggle <= ~cack_toggle;
            state       <= STATE_IDLE;
          end else if (target_select == 6'd0) begin
            cack_rdata  <= 32'd0;
            cack_error  <= 1'b1;
            cack_toggle <= ~cack_toggle;
            state       <= STATE_IDLE;
          end else begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (ack_seen) begin
            cack_rdata  <= target_rdata;
            cack_error  <= 1'b0;
            cack_toggle <= ~cack_toggle;
            state       <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---- cycle counter -------------------------------------------------------
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

endmodule
