// ============================================================================
// port_control.v : port registers, capture control and result serializer
// ============================================================================

module port_control #(
  parameter HYPOTHESES = 17
) (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         reset_active,
  // register slave
  input         reg_req,
  input         reg_write,
  input  [3:0]  reg_addr,
  // Bits 30:20 hold no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output        reg_ack,
  output [31:0] reg_rdata,
  // capture control
  input         cap_run,
  input         cap_start,
  input         cap_stop,
  input  [9:0]  cap_windows,
  input  [3:0]  cap_slen_log2,
  input  [6:0]  cap_wlen,
  output        run,
  output        capture_start,
  output        capture_stop,
  output [9:0]  capture_windows,
  output [3:0]  capture_slen_log2,
  output [6:0]  capture_wlen,
  // unit settings
  output [3:0]  dc_shift,
  output [3:0]  mu_shift,
  output [15:0] loop_gain,
  output [15:0] freq_base,
  output [15:0] freq_step,
  output        force_load,
  output [19:0] force_code,
  // unit status
  input  [19:0] canc_code,
  input         sample_valid,
  input         sample_busy,
  input         flushing,
  input         adc_stall,
  input  [31:0] dropped_gray,
  input         fill_busy,
  input         pass_busy,
  input  [9:0]  windows_filled,
  input  [9:0]  target_windows,
  input         overrun_event,
  input         overrun_flag,
  // serializer
  input         dump_load,
  input  [9:0]  dump_window,
  input  [47:0] result,
  output [5:0]  select,
  output        store_busy,
  output        corr_valid,
  output [47:0] corr_data,
  output [5:0]  corr_hyp,
  output [9:0]  corr_win,
  output        corr_last,
  input         corr_ready,
  // status
  output        stat_busy,
  output        stat_adc_stall,
  output [9:0]  stat_windows
);

  localparam [31:0] LANES           = HYPOTHESES;
  localparam [5:0]  LAST_HYPOTHESIS = LANES[5:0] - 6'd1;
  localparam [31:0] PORT_ID         = 32'h5250_0000 + LANES;

  // ---- input registers -----------------------------------------------------

  reg       run_q;
  reg       start_q;
  reg       stop_q;
  reg [9:0] windows_q;
  reg [3:0] slen_q;
  reg [6:0] wlen_q;
  reg       ready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      start_q   <= 1'b0;
      stop_q    <= 1'b0;
      windows_q <= 10'd0;
      slen_q    <= 4'd6;
      wlen_q    <= 7'd8;
      ready_q   <= 1'b0;
    end else begin
      run_q     <= cap_run;
      start_q   <= cap_start;
      stop_q    <= cap_stop;
      windows_q <= cap_windows;
      slen_q    <= cap_slen_log2;
      wlen_q    <= cap_wlen;
      ready_q   <= corr_ready;
    end
  end

  assign run               = run_q;
  assign capture_start     = run_q & start_q;
  assign capture_stop      = run_q & stop_q;
  assign capture_windows   = windows_q;
  assign capture_slen_log2 = slen_q;
  assign capture_wlen      = wlen_q;

  // ---- register slave ------------------------------------------------------

  reg        req_q;
  reg        write_q;
  reg [3:0]  addr_q;
  reg [19:0] wdata_q;
  reg        wdata_load;
  reg        ack;
  reg        acked;
  reg [31:0] rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= 4'd0;
      wdata_q    <= 20'd0;
      wdata_load <= 1'b0;
    end else begin
      req_q   <= reg_req;
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q    <= reg_wdata[19:0];
      wdata_load <= reg_wdata[31];
    end
  end

  // A request is answered once, then the slave waits for reg_req to drop
  wire accept = req_q & ~ack & ~acked;
  wire store  = accept & write_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      acked <= 1'b0;
    end else begin
      ack <= accept;
      if (accept) begin
        acked <= 1'b1;
      end else if (!req_q) begin
        acked <= 1'b0;
      end
    end
  end

  // ---- settings ------------------------------------------------------------

  reg [3:0]  dc_shift_q;
  reg [3:0]  mu_shift_q;
  reg [15:0] loop_gain_q;
  reg [15:0] freq_base_q;
  reg [15:0] freq_step_q;
  reg [19:0] force_code_q;
  reg        force_load_q;
  wire       settings_clk;

  // Local gates are held open in reset, so that a simulation whose reset is
  // low from time zero still clocks the reset values in.
  clock_gate u_cg_settings (
    .clk     (clk),
    .enable  (reset_active | store),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_load_q <= 1'b0;
    end else begin
      force_load_q <= store & (addr_q == 4'd7) & wdata_load;
    end
  end

  always @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_shift_q   <= 4'hA;
      mu_shift_q   <= 4'hC;
      loop_gain_q  <= 16'h007F;
      freq_base_q  <= 16'h0A3D;
      freq_step_q  <= 16'h0042;
      force_code_q <= 20'd0;
    end else begin
      if (store) begin
        case (addr_q)
          4'd1:    dc_shift_q   <= wdata_q[3:0];
          4'd2:    mu_shift_q   <= wdata_q[3:0];
          4'd3:    loop_gain_q  <= wdata_q[15:0];
          4'd4:    freq_base_q  <= wdata_q[15:0];
          4'd5:    freq_step_q  <= wdata_q[15:0];
          4'd7:    force_code_q <= wdata_q;
          default: begin
          end
        endcase
      end
    end
  end

  assign dc_shift   = dc_shift_q;
  assign mu_shift   = mu_shift_q;
  assign loop_gain  = loop_gain_q;
  assign freq_base  = freq_base_q;
  assign freq_step  = freq_step_q;
  assign force_load = force_load_q;
  assign force_code = force_code_q;

  // ---- serializer ----------------------------------------------------------

  // corr_ready is seen one cycle late, so an offer is held for one cycle and
  // followed by one idle cycle in which its outcome is known. An offer that
  // was not taken is repeated unchanged after one or, on every second miss,
  // two idle cycles, so that a ready toggling in step with the offers cannot
  // starve the serializer.
  reg        store_valid;
  reg [5:0]  index;
  reg        offer;
  reg        offered;
  reg        retry_skew;
  reg [47:0] offer_data;
  reg [5:0]  offer_hyp;
  reg [9:0]  offer_win;
  reg        offer_last;
  reg [31:0] results;
  reg [31:0] last_result;

  wire       abort          = ~run_q | capture_start | overrun_event;
  wire       taken          = offered & ready_q;
  wire       missed         = offered & ~ready_q;
  wire       retry_wait     = missed & retry_skew;
  wire       final_taken    = taken & (index == LAST_HYPOTHESIS);
  wire [5:0] index_next     = final_taken ? 6'd0 : index + {5'd0, taken};
  wire       store_next     = (store_valid & ~final_taken) | dump_load;
  wire       final_window   = (dump_window + 10'd1 == target_windows);
  wire       offer_load     = ~abort & ~offer & store_next & ~dump_load & ~retry_wait;
  wire       offer_clk;
  wire       counts_clk;

  // The offer's fields load with a new offer. The result count, the last
  // result and the sample count load on a take, a sample or their clears.
  clock_gate u_cg_offer (
    .clk     (clk),
    .enable  (reset_active | offer_load),
    .scan_en (scan_en),
    .gclk    (offer_clk)
  );

  clock_gate u_cg_counts (
    .clk     (clk),
    .enable  (reset_active | (store & ((addr_q == 4'd13) | (addr_q == 4'd8))) | (taken & ~abort) | sample_valid),
    .scan_en (scan_en),
    .gclk    (counts_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      index       <= 6'd0;
      offer       <= 1'b0;
      offered     <= 1'b0;
      retry_skew  <= 1'b0;
    end else if (abort) begin
      store_valid <= 1'b0;
      index       <= 6'd0;
      offer       <= 1'b0;
      offered     <= 1'b0;
      retry_skew  <= 1'b0;
    end else begin
      store_valid <= store_next;
      index       <= dump_load ? 6'd0 : index_next;
      offered     <= offer;
      retry_skew  <= retry_skew ^ missed;
      offer       <= ~offer & store_next & ~dump_load & ~retry_wait;
    end
  end

  always @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_data  <= 48'd0;
      offer_hyp   <= 6'd0;
      offer_win   <= 10'd0;
      offer_last  <= 1'b0;
    end else if (offer_load) begin
      offer_data <= result;
      offer_hyp  <= index_next;
      offer_win  <= dump_window;
      offer_last <= final_window & (index_next == LAST_HYPOTHESIS);
    end
  end

  always @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      results <= 32'd0;
    end else if (store && addr_q == 4'd13) begin
      results <= 32'd0;
    end else if (taken && !abort) begin
      results <= results + 32'd1;
    end
  end

  always @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= 32'd0;
    end else if (taken && !abort) begin
      last_result <= offer_data[47:16];
    end
  end

  assign select     = index_next;
  assign store_busy = store_valid;
  assign corr_valid = offer;
  assign corr_data  = offer_data;
  assign corr_hyp   = offer_hyp;
  assign corr_win   = offer_win;
  assign corr_last  = offer_last;

  // ---- run counters --------------------------------------------------------

  reg [31:0] samples_run;
  reg [31:0] cycles_run;

  always @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_run <= 32'd0;
    end else if (store && addr_q == 4'd8) begin
      samples_run <= 32'd0;
    end else if (sample_valid) begin
      samples_run <= samples_run + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_run  <= 32'd0;
    end else begin
      if (store && addr_q == 4'd9) begin
        cycles_run <= 32'd0;
      end else if (run_q) begin
        cycles_run <= cycles_run + 32'd1;
      end
    end
  end

  // ---- dropped samples -----------------------------------------------------

  wire [31:0] dropped_sync;
  wire [31:0] dropped_decoded;
  reg  [31:0] dropped_binary;
  reg  [31:0] dropped_base;
  reg  [31:0] dropped;

  sync_bit #(
    .WIDTH       (32),
    .RESET_VALUE (0)
  ) u_dropped_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (dropped_gray),
    .q     (dropped_sync)
  );

  genvar g;
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_gray
      assign dropped_decoded[g] = ^dropped_sync[31:g];
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_binary <= 32'd0;
      dropped_base   <= 32'd0;
      dropped        <= 32'd0;
    end else begin
      dropped_binary <= dropped_decoded;
      if (store && addr_q == 4'd10) begin
        dropped_base <= dropped_binary;
        dropped      <= 32'd0;
      end else begin
        dropped      <= dropped_binary - dropped_base;
      end
    end
  end

  // ---- capture state -------------------------------------------------------

  reg capture_active;
  reg busy;

  wire capture_pending = fill_busy | pass_busy | store_valid | offer | offered;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
    end else if (!run_q || overrun_event) begin
      capture_active <= 1'b0;
    end else if (capture_start) begin
      capture_active <= 1'b1;
    end else if (!capture_pending) begin
      capture_active <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= (req_q & ~acked) | offer | offered | store_valid | pass_busy | flushing | sample_busy | run_q;
    end
  end

  assign stat_busy      = busy;
  assign stat_adc_stall = adc_stall;
  assign stat_windows   = windows_filled;

  // ---- read data -----------------------------------------------------------

  wire [31:0] status = {17'd0, overrun_flag, windows_filled, adc_stall, pass_busy, capture_active, run_q};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else if (accept) begin
      if (write_q) begin
        rdata <= 32'd0;
      end else begin
        case (addr_q)
          4'd0:    rdata <= PORT_ID;
          4'd1:    rdata <= {28'd0, dc_shift_q};
          4'd2:    rdata <= {28'd0, mu_shift_q};
          4'd3:    rdata <= {16'd0, loop_gain_q};
          4'd4:    rdata <= {16'd0, freq_base_q};
          4'd5:    rdata <= {16'd0, freq_step_q};
          4'd6:    rdata <= {12'd0, canc_code};
          4'd7:    rdata <= {12'd0, force_code_q};
          4'd8:    rdata <= samples_run;
          4'd9:    rdata <= cycles_run;
          4'd10:   rdata <= dropped;
          4'd11:   rdata <= status;
          4'd12:   rdata <= last_result;
          4'd13:   rdata <= results;
          default: rdata <= 32'd0;
        endcase
      end
    end
  end

  assign reg_ack   = ack;
  assign reg_rdata = rdata;

endmodule
