// ============================================================================
// report_queue.v : report queue from scheduler clock to host clock
// ============================================================================

module report_queue (
  input             sched_clk,
  input             core_rst_sync_n,
  input             host_clear,
  input             core_ready,
  input             rq_wr_en,
  input      [31:0] rq_wr_data,
  input             rq_wr_drop,
  output reg [9:0]  rq_wr_free,
  input             hclk,
  input             hresetn,
  input             core_clear_h,
  input             rq_rd_en,
  output     [31:0] rq_rd_data,
  output reg [9:0]  rq_rd_level,
  output reg        rq_overflow
);

  localparam [9:0] DEPTH = 10'd512;

  function [9:0] gray_to_binary;
    input [9:0] gray;
    integer index;
    begin
      gray_to_binary[9] = gray[9];
      for (index = 8; index >= 0; index = index - 1) begin
        gray_to_binary[index] = gray_to_binary[index + 1] ^ gray[index];
      end
    end
  endfunction

  reg  [9:0] read_pointer;
  reg  [9:0] read_pointer_gray;
  wire       read_accept;

  // ==== write side (sched_clk) ==============================================

  // The write side stays empty until the core side is ready again, which
  // covers the time the host side needs to clear its read pointer.
  wire       write_clear;
  reg  [9:0] write_pointer;
  reg  [9:0] write_pointer_gray;
  reg  [9:0] read_pointer_seen;
  reg        drop_toggle;
  wire [9:0] read_pointer_gray_sync;
  wire       full;
  wire       write_accept;
  wire [9:0] write_pointer_next;
  wire [9:0] free_idle;
  wire [9:0] free_after_write;

  assign write_clear        = host_clear | ~core_ready;
  assign full               = (write_pointer[9] != read_pointer_seen[9]) & (write_pointer[8:0] == read_pointer_seen[8:0]);
  assign write_accept       = rq_wr_en & ~full & ~write_clear;
  assign write_pointer_next = write_pointer + 10'd1;
  assign free_idle          = DEPTH + read_pointer_seen - write_pointer;
  assign free_after_write   = free_idle - 10'd1;

  // ---- read pointer crossing -----------------------------------------------
  sync_bit #(
    .WIDTH       (10),
    .RESET_VALUE (0)
  ) u_sync_read_pointer (
    .clk   (sched_clk),
    .rst_n (core_rst_sync_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_sync)
  );

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_pointer_seen <= 10'd0;
    end else begin
      read_pointer_seen <= gray_to_binary(read_pointer_gray_sync);
    end
  end

  // ---- write pointer and free count ----------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      write_pointer      <= 10'd0;
      write_pointer_gray <= 10'd0;
      rq_wr_free         <= 10'd0;
    end else if (write_clear) begin
      write_pointer      <= 10'd0;
      write_pointer_gray <= 10'd0;
      rq_wr_free         <= 10'd0;
    end else if (write_accept) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      rq_wr_free         <= free_after_write;
    end else begin
      rq_wr_free <= free_idle;
    end
  end

  // ---- drop events ---------------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      drop_toggle <= 1'b0;
    end else if (write_clear) begin
      drop_toggle <= 1'b0;
    end else if (rq_wr_drop | (rq_wr_en & full)) begin
      drop_toggle <= ~drop_toggle;
    end
  end

  // ==== memory ==============================================================
  wire [31:0] unused_a_rdata;

  sram_dp_512x32 u_sram (
    .a_clk   (sched_clk),
    .a_enable(write_accept),
    .a_write (1'b1),
    .a_addr  (write_pointer[8:0]),
    .a_wdata (rq_wr_data),
    .a_rdata (unused_a_rdata),
    .b_clk   (hclk),
    .b_enable(read_accept),
    .b_write (1'b0),
    .b_addr  (read_pointer[8:0]),
    .b_wdata (32'd0),
    .b_rdata (rq_rd_data)
  );

  // ==== read side (hclk) ====================================================
  reg  [9:0] write_pointer_seen;
  wire [9:0] write_pointer_gray_sync;
  wire       empty;
  wire [9:0] read_pointer_next;
  wire [9:0] level_idle;
  wire [9:0] level_after_read;

  assign empty             = (write_pointer_seen == read_pointer);
  assign read_accept       = rq_rd_en & ~empty & ~core_clear_h;
  assign read_pointer_next = read_pointer + 10'd1;
  assign level_idle        = write_pointer_seen - read_pointer;
  assign level_after_read  = level_idle - 10'd1;

  // ---- write pointer crossing ----------------------------------------------
  // The registered binary copy adds the stage that keeps a pointer moved by a
  // core reset behind core_clear_h.
  sync_bit #(
    .WIDTH       (10),
    .RESET_VALUE (0)
  ) u_sync_write_pointer (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_sync)
  );

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_pointer_seen <= 10'd0;
    end else begin
      write_pointer_seen <= gray_to_binary(write_pointer_gray_sync);
    end
  end

  // ---- read pointer and level ----------------------------------------------
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_pointer      <= 10'd0;
      read_pointer_gray <= 10'd0;
      rq_rd_level       <= 10'd0;
    end else if (core_clear_h) begin
      read_pointer      <= 10'd0;
      read_pointer_gray <= 10'd0;
      rq_rd_level       <= 10'd0;
    end else if (read_accept) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      rq_rd_level       <= level_after_read;
    end else begin
      rq_rd_level <= level_idle;
    end
  end

  // ---- overflow events -----------------------------------------------------
  wire drop_sync;
  reg  drop_seen;
  reg  drop_last;

  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_drop (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      drop_seen   <= 1'b0;
      drop_last   <= 1'b0;
      rq_overflow <= 1'b0;
    end else begin
      drop_seen   <= drop_sync;
      drop_last   <= drop_seen;
      rq_overflow <= (drop_seen ^ drop_last) & ~core_clear_h;
    end
  end

endmodule
