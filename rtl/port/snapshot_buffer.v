// ============================================================================
// snapshot_buffer.v : ping-pong snapshot fill and correlator pass
// ============================================================================

module snapshot_buffer (
  input         clk,
  input         rst_n,
  input         run,
  input         start,
  input  [9:0]  start_windows,
  input         stop,
  input  [9:0]  stop_windows,
  input  [3:0]  slen_log2,
  input  [6:0]  wlen,
  input         fill_valid,
  input  [31:0] fill_data,
  input         store_busy,
  input         dump_load,
  output        fill_busy,
  output [9:0]  windows_filled,
  output [9:0]  target_windows,
  output        pass_busy,
  output        overrun_event,
  output        overrun_flag,
  output        sample_valid,
  output [31:0] sample,
  output        window_end,
  output [9:0]  window
);

  // ---- capture settings ----------------------------------------------------

  reg [3:0] size_log2;
  reg [6:0] window_length;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_log2     <= 4'd6;
      window_length <= 7'd8;
    end else if (run && start) begin
      size_log2     <= slen_log2;
      window_length <= wlen;
    end
  end

  wire [9:0] snapshot_last = (10'd1 << size_log2) - 10'd1;
  wire [6:0] window_last   = window_length - 7'd1;

  // ---- fill ----------------------------------------------------------------

  reg       fill_active;
  reg       fill_bank;
  reg [9:0] fill_addr;
  reg [6:0] fill_pos;
  reg [9:0] fill_windows;
  reg [9:0] target;
  reg [1:0] closed;
  reg [9:0] closed_length [0:1];
  reg       overrun_pulse;
  reg       overrun_sticky;

  wire       fill_write        = fill_active & fill_valid;
  wire       fill_window_done  = fill_write & (fill_pos == window_last);
  wire [6:0] fill_pos_next     = fill_window_done ? 7'd0 : fill_pos + {6'd0, fill_write};
  wire [9:0] fill_windows_next = fill_windows + {9'd0, fill_window_done};
  wire [9:0] fill_count        = fill_addr + {9'd0, fill_write};
  wire       fill_full         = fill_write & (fill_addr == snapshot_last);
  wire       count_reached     = fill_window_done & (fill_windows_next == target);

  // A stop at or below the windows already filled ends the fill at once
  wire [9:0] stop_target = (stop_windows > fill_windows_next) ? stop_windows : fill_windows_next;
  wire       stop_end    = fill_active & stop & (stop_target == fill_windows_next);
  wire       fill_end    = count_reached | stop_end;
  wire       fill_close  = fill_full | (fill_end & (fill_count != 10'd0));

  // ---- pass ----------------------------------------------------------------

  reg       pass_bank;
  reg [9:0] pass_addr;
  reg [6:0] pass_pos;
  reg [9:0] pass_window;
  reg       dump_pending;

  wire       pass_ready      = closed[pass_bank];
  wire       pass_window_end = (pass_pos == window_last);
  wire       pass_stall      = pass_window_end & (store_busy | dump_pending);
  wire       pass_issue      = run & ~start & pass_ready & ~pass_stall;
  wire       pass_done       = pass_issue & (pass_addr + 10'd1 == closed_length[pass_bank]);
  wire       next_bank_free  = ~closed[~fill_bank] | (pass_done & (pass_bank == ~fill_bank));
  wire       overrun         = fill_active & fill_close & ~fill_end & ~next_bank_free;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active      <= 1'b0;
      fill_bank        <= 1'b0;
      fill_addr        <= 10'd0;
      fill_pos         <= 7'd0;
      fill_windows     <= 10'd0;
      target           <= 10'd0;
      closed           <= 2'b00;
      closed_length[0] <= 10'd0;
      closed_length[1] <= 10'd0;
      overrun_pulse    <= 1'b0;
      overrun_sticky   <= 1'b0;
      pass_bank        <= 1'b0;
      pass_addr        <= 10'd0;
      pass_pos         <= 7'd0;
      pass_window      <= 10'd0;
      dump_pending     <= 1'b0;
    end else if (!run) begin
      fill_active      <= 1'b0;
      closed           <= 2'b00;
      overrun_pulse    <= 1'b0;
      dump_pending     <= 1'b0;
    end else if (start) begin
      fill_active      <= (start_windows != 10'd0);
      fill_bank        <= 1'b0;
      fill_addr        <= 10'd0;
      fill_pos         <= 7'd0;
      fill_windows     <= 10'd0;
      target           <= start_windows;
      closed           <= 2'b00;
      overrun_pulse    <= 1'b0;
      overrun_sticky   <= 1'b0;
      pass_bank        <= 1'b0;
      pass_addr        <= 10'd0;
      pass_pos         <= 7'd0;
      pass_window      <= 10'd0;
      dump_pending     <= 1'b0;
    end else if (overrun) begin
      fill_active      <= 1'b0;
      closed           <= 2'b00;
      overrun_pulse    <= 1'b1;
      overrun_sticky   <= 1'b1;
      dump_pending     <= 1'b0;
    end else begin
      overrun_pulse    <= 1'b0;

      // fill counters
      if (fill_active) begin
        fill_pos     <= fill_pos_next;
        fill_windows <= fill_windows_next;
        if (stop && !count_reached) begin
          target <= stop_target;
        end
        if (fill_end) begin
          fill_active <= 1'b0;
        end
        if (fill_close) begin
          fill_addr                <= 10'd0;
          fill_bank                <= ~fill_bank;
          closed_length[fill_bank] <= fill_count;
        end else begin
          fill_addr <= fill_count;
        end
      end

      // pass counters
      if (pass_issue) begin
        if (pass_window_end) begin
          pass_pos     <= 7'd0;
          pass_window  <= pass_window + 10'd1;
        end else begin
          pass_pos <= pass_pos + 7'd1;
        end
        if (pass_done) begin
          pass_addr <= 10'd0;
          pass_bank <= ~pass_bank;
        end else begin
          pass_addr <= pass_addr + 10'd1;
        end
      end

      // window dump in flight
      dump_pending <= (dump_pending & ~dump_load) | (pass_issue & pass_window_end);

      // bank states
      closed[0] <= (closed[0] & ~(pass_done & ~pass_bank)) | (fill_active & fill_close & ~fill_bank);
      closed[1] <= (closed[1] & ~(pass_done & pass_bank)) | (fill_active & fill_close & fill_bank);
    end
  end

  // ---- memory inputs -------------------------------------------------------

  reg  [1:0]  mem_enable;
  reg  [1:0]  mem_write;
  reg  [8:0]  mem_addr [0:1];
  reg  [31:0] mem_wdata;
  wire [31:0] mem_rdata [0:1];

  wire run_update = run & ~start & ~overrun;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      wire fill_here = run_update & fill_write & (fill_bank == b);
      wire pass_here = pass_issue & ~overrun & (pass_bank == b);

      // The registers on the macro's pins stay on the region's clock, so
      // that the macro's early clock keeps its offset against them.
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          mem_enable[b] <= 1'b0;
          mem_write[b]  <= 1'b0;
          mem_addr[b]   <= 9'd0;
        end else begin
          mem_enable[b] <= fill_here | pass_here;
          mem_write[b]  <= fill_here;
          if (fill_here) begin
            mem_addr[b] <= fill_addr[8:0];
          end else if (pass_here) begin
            mem_addr[b] <= pass_addr[8:0];
          end
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= 32'd0;
    end else if (run_update && fill_write) begin
      mem_wdata <= fill_data;
    end
  end

  sram_sp_512x32 u_sram_bank0 (
    .clk    (clk),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .addr   (mem_addr[0]),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata[0])
  );

  sram_sp_512x32 u_sram_bank1 (
    .clk    (clk),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .addr   (mem_addr[1]),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata[1])
  );

  // ---- read pipeline -------------------------------------------------------

  // Stage 1 drives the macro inputs, stage 2 is the access, stage 3 holds the
  // macro outputs and stage 4 the selected sample.
  reg [3:0]  read_valid;
  reg [2:0]  read_bank;
  reg [3:0]  read_end;
  reg [9:0]  read_window [0:3];
  reg [31:0] rdata_bank0;
  reg [31:0] rdata_bank1;
  reg [31:0] sample_data;

  wire flush = ~run | start | overrun;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
      read_bank  <= 3'd0;
      read_end   <= 4'd0;
    end else if (flush) begin
      read_valid <= 4'd0;
      read_end   <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], pass_issue};
      read_bank  <= {read_bank[1:0], pass_bank};
      read_end   <= {read_end[2:0], pass_issue & pass_window_end};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_window[0] <= 10'd0;
      read_window[1] <= 10'd0;
      read_window[2] <= 10'd0;
      read_window[3] <= 10'd0;
    end else if (!flush) begin
      read_window[0] <= pass_window;
      read_window[1] <= read_window[0];
      read_window[2] <= read_window[1];
      read_window[3] <= read_window[2];
    end
  end

  // Macro outputs are registered with no logic in front
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_bank0 <= 32'd0;
      rdata_bank1 <= 32'd0;
    end else begin
      rdata_bank0 <= mem_rdata[0];
      rdata_bank1 <= mem_rdata[1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= 32'd0;
    end else if (read_valid[2]) begin
      sample_data <= read_bank[2] ? rdata_bank1 : rdata_bank0;
    end
  end

  // ---- outputs -------------------------------------------------------------

  assign fill_busy      = fill_active;
  assign windows_filled = fill_windows;
  assign target_windows = target;
  assign pass_busy      = (|closed) | (|read_valid) | dump_pending;
  assign overrun_event  = overrun_pulse;
  assign overrun_flag   = overrun_sticky;
  assign sample_valid   = read_valid[3];
  assign sample         = sample_data;
  assign window_end     = read_end[3];
  assign window         = read_window[3];

endmodule
