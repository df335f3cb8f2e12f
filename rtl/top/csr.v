// ============================================================================
// csr.v : host clock registers and core reset crossing
// ============================================================================

module csr (
  input             hclk,
  input             hresetn,
  input             reg_read,
  input             reg_write,
  input      [2:0]  reg_addr,
  input      [31:0] reg_wdata,
  output reg [31:0] reg_rdata,
  output            reg_ready,
  input             core_ready,
  output            core_clear_h,
  output reg        clear_done_h,
  output reg        rq_rd_en,
  input      [31:0] rq_rd_data,
  input      [9:0]  rq_rd_level,
  input             rq_overflow,
  output reg        host_active
);

  localparam [2:0]  WORD_ID       = 3'd0;
  localparam [2:0]  WORD_STATUS   = 3'd1;
  localparam [2:0]  WORD_RQ_DATA  = 3'd2;
  localparam [2:0]  WORD_RQ_LEVEL = 3'd3;
  localparam [2:0]  WORD_SCRATCH  = 3'd4;
  localparam [31:0] ID_VALUE      = 32'h4152_4B42;

  // ---- host reset for the core side ---------------------------------------
  // Cleared at once by hresetn and set on the first hclk edge after it, so
  // the crossing into core_clk starts at a register and not at the pin.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_active <= 1'b0;
    end else begin
      host_active <= 1'b1;
    end
  end

  // ---- core reset crossing -------------------------------------------------
  wire       ready_sync;
  reg  [3:0] ready_history;

  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_ready (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready),
    .q     (ready_sync)
  );

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ready_history <= 4'd0;
    end else if (!ready_sync) begin
      ready_history <= 4'd0;
    end else begin
      ready_history <= {ready_history[2:0], 1'b1};
    end
  end

  // The clear rises straight from the synchronizer so that it is never later
  // than a queue pointer crossing that the same core reset has moved. It
  // falls only after four more cycles, when those crossings have settled.
  assign core_clear_h = ~(ready_sync & ready_history[3]);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_done_h <= 1'b1;
    end else begin
      clear_done_h <= core_clear_h;
    end
  end

  // ---- register file -------------------------------------------------------
  reg  [31:0] scratch;
  reg         overflow;
  wire        level_write;

  assign level_write = reg_write & (reg_addr == WORD_RQ_LEVEL);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      scratch <= 32'd0;
    end else if (reg_write & (reg_addr == WORD_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      overflow <= 1'b0;
    end else if (rq_overflow) begin
      overflow <= 1'b1;
    end else if (level_write & reg_wdata[2]) begin
      overflow <= 1'b0;
    end
  end

  // ---- queue pop -----------------------------------------------------------
  wire        pop_request;
  reg         pop_stage1;
  reg         pop_stage2;
  reg         pop_hit;
  reg         pop_done;
  reg         pop_valid;
  reg  [31:0] rq_word;

  assign pop_request = reg_read & (reg_addr == WORD_RQ_DATA);

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rq_rd_en   <= 1'b0;
      pop_stage1 <= 1'b0;
      pop_stage2 <= 1'b0;
      pop_hit    <= 1'b0;
      pop_done   <= 1'b0;
      pop_valid  <= 1'b0;
    end else begin
      rq_rd_en   <= pop_request & (rq_rd_level != 10'd0) & ~core_clear_h;
      pop_stage1 <= pop_request;
      pop_stage2 <= pop_stage1;
      pop_hit    <= rq_rd_en & ~core_clear_h;
      pop_done   <= pop_stage2;
      pop_valid  <= pop_hit;
    end
  end

  // Queue read data is captured every cycle with nothing in front of the
  // register, and the pop pipeline picks the cycle to use.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      rq_word <= 32'd0;
    end else begin
      rq_word <= rq_rd_data;
    end
  end

  // ---- read data -----------------------------------------------------------
  assign reg_ready = pop_done | ((reg_read | reg_write) & ~pop_request);

  always @(*) begin
    case (reg_addr)
      WORD_ID:       reg_rdata = ID_VALUE;
      WORD_STATUS:   reg_rdata = {29'd0, overflow, (rq_rd_level != 10'd0), ~core_clear_h};
      WORD_RQ_DATA:  reg_rdata = pop_valid ? rq_word : 32'd0;
      WORD_RQ_LEVEL: reg_rdata = {22'd0, rq_rd_level};
      WORD_SCRATCH:  reg_rdata = scratch;
      default:       reg_rdata = 32'd0;
    endcase
  end

endmodule
