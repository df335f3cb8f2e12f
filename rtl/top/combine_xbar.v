// ============================================================================
// combine_xbar.v : port result skids and (win, hyp) alignment
// ============================================================================

module combine_xbar #(
  parameter HYPOTHESES = 17
) (
  input             combine_clk,
  input             core_rst_sync_n,
  input      [3:0]  comb_mask,
  input             cap_run_any,
  input             cap_start,

  input             corr_valid_0,
  input      [47:0] corr_data_0,
  input      [5:0]  corr_hyp_0,
  input      [9:0]  corr_win_0,
  input             corr_last_0,
  output            corr_ready_0,

  input             corr_valid_1,
  input      [47:0] corr_data_1,
  input      [5:0]  corr_hyp_1,
  input      [9:0]  corr_win_1,
  input             corr_last_1,
  output            corr_ready_1,

  input             corr_valid_2,
  input      [47:0] corr_data_2,
  input      [5:0]  corr_hyp_2,
  input      [9:0]  corr_win_2,
  input             corr_last_2,
  output            corr_ready_2,

  input             corr_valid_3,
  input      [47:0] corr_data_3,
  input      [5:0]  corr_hyp_3,
  input      [9:0]  corr_win_3,
  input             corr_last_3,
  output            corr_ready_3,

  output reg        set_valid,
  output reg [9:0]  set_win,
  output reg [5:0]  set_hyp,
  output reg        set_last,
  output reg [3:0]  set_mask,
  output reg [47:0] set_data_0,
  output reg [47:0] set_data_1,
  output reg [47:0] set_data_2,
  output reg [47:0] set_data_3,

  output reg        align_error,
  output reg        busy_xbar
);

  // The alignment works on keys alone, so the hypothesis count is not needed
  // here. It is kept so that every combine unit takes the same parameter.
  localparam unused_hypotheses = HYPOTHESES;
  localparam ENTRY_BITS        = 65;

  // ---- input bundles -------------------------------------------------------
  // entry layout: {last, win[9:0], hyp[5:0], data[47:0]}
  wire [3:0]              in_valid;
  wire [4*ENTRY_BITS-1:0] in_entry;
  wire [4*ENTRY_BITS-1:0] head_entry;
  wire [3:0]              head_valid;
  wire [3:0]              head_last;
  wire [3:0]              fill_busy;
  wire [3:0]              ready;
  wire [3:0]              pop;
  wire                    flush;

  assign in_valid = {corr_valid_3, corr_valid_2, corr_valid_1, corr_valid_0};
  assign in_entry = {corr_last_3, corr_win_3, corr_hyp_3, corr_data_3,
                     corr_last_2, corr_win_2, corr_hyp_2, corr_data_2,
                     corr_last_1, corr_win_1, corr_hyp_1, corr_data_1,
                     corr_last_0, corr_win_0, corr_hyp_0, corr_data_0};

  assign corr_ready_0 = ready[0];
  assign corr_ready_1 = ready[1];
  assign corr_ready_2 = ready[2];
  assign corr_ready_3 = ready[3];

  // Skids empty themselves while no port runs and on a new capture. corr_ready
  // stays high meanwhile, so a late result is taken and dropped.
  assign flush = ~cap_run_any | cap_start;

  // ---- two-entry skids -----------------------------------------------------
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : g_skid
      reg  [ENTRY_BITS-1:0] entry_a;
      reg  [ENTRY_BITS-1:0] entry_b;
      reg                   write_select;
      reg                   read_select;
      reg  [1:0]            fill;
      reg                   ready_reg;
      wire                  push;
      wire [1:0]            fill_next;

      assign push      = in_valid[port] & ready_reg;
      assign fill_next = flush ? 2'd0 : fill + {1'b0, push} - {1'b0, pop[port]};

      always @(posedge combine_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
          entry_a      <= {ENTRY_BITS{1'b0}};
          entry_b      <= {ENTRY_BITS{1'b0}};
          write_select <= 1'b0;
          read_select  <= 1'b0;
          fill         <= 2'd0;
          ready_reg    <= 1'b0;
        end else begin
          if (push & ~write_select) begin
            entry_a <= in_entry[port*ENTRY_BITS +: ENTRY_BITS];
          end
          if (push & write_select) begin
            entry_b <= in_entry[port*ENTRY_BITS +: ENTRY_BITS];
          end

          if (flush) begin
            write_select <= 1'b0;
            read_select  <= 1'b0;
          end else begin
            write_select <= write_select ^ push;
            read_select  <= read_select ^ pop[port];
          end

          fill      <= fill_next;
          ready_reg <= fill_next != 2'd2;
        end
      end

      assign head_entry[port*ENTRY_BITS +: ENTRY_BITS] = read_select ? entry_b : entry_a;
      assign head_valid[port] = fill != 2'd0;
      assign head_last[port]  = head_entry[port*ENTRY_BITS + 64];
      assign fill_busy[port]  = fill_next != 2'd0;
      assign ready[port]      = ready_reg;
    end
  endgenerate

  // ---- key comparison ------------------------------------------------------
  wire [15:0] key [0:3];
  reg  [3:0]  is_oldest;
  reg         keys_equal;
  integer     p;
  integer     q;

  assign key[0] = head_entry[0*ENTRY_BITS+48 +: 16];
  assign key[1] = head_entry[1*ENTRY_BITS+48 +: 16];
  assign key[2] = head_entry[2*ENTRY_BITS+48 +: 16];
  assign key[3] = head_entry[3*ENTRY_BITS+48 +: 16];

  always @* begin
    keys_equal = 1'b1;
    is_oldest  = 4'b1111;
    for (p = 0; p < 4; p = p + 1) begin
      for (q = 0; q < 4; q = q + 1) begin
        if (comb_mask[p] & comb_mask[q] & (key[p] != key[q])) begin
          keys_equal = 1'b0;
        end
        if (comb_mask[q] & (key[q] < key[p])) begin
          is_oldest[p] = 1'b0;
        end
      end
    end
  end

  // ---- set decision --------------------------------------------------------
  reg  [1:0] gap;
  wire       all_present;
  wire       set_fire;
  wire       misaligned;
  wire [3:0] drop_oldest;

  assign all_present = (comb_mask != 4'd0) & ((head_valid | ~comb_mask) == 4'b1111);
  assign set_fire    = ~flush & all_present & keys_equal & (gap == 2'd0);
  assign misaligned  = ~flush & all_present & ~keys_equal;
  assign drop_oldest = {4{misaligned}} & is_oldest & comb_mask;

  // Ports outside the mask are drained, masked ports pop together.
  assign pop = ~{4{flush}} & ((comb_mask & ({4{set_fire}} | drop_oldest)) | (~comb_mask & head_valid));

  // ---- reference port ------------------------------------------------------
  reg [1:0] reference;

  always @* begin
    if (comb_mask[0]) begin
      reference = 2'd0;
    end else if (comb_mask[1]) begin
      reference = 2'd1;
    end else if (comb_mask[2]) begin
      reference = 2'd2;
    end else begin
      reference = 2'd3;
    end
  end

  // ---- set outputs ---------------------------------------------------------
  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      gap        <= 2'd0;
      set_valid  <= 1'b0;
      set_win    <= 10'd0;
      set_hyp    <= 6'd0;
      set_last   <= 1'b0;
      set_mask   <= 4'd0;
      set_data_0 <= 48'd0;
      set_data_1 <= 48'd0;
      set_data_2 <= 48'd0;
      set_data_3 <= 48'd0;
    end else begin
      set_valid <= set_fire;

      if (flush) begin
        gap <= 2'd0;
      end else if (set_fire) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end

      if (set_fire) begin
        set_win    <= key[reference][15:6];
        set_hyp    <= key[reference][5:0];
        set_last   <= |(head_last & comb_mask);
        set_mask   <= comb_mask;
        set_data_0 <= head_entry[0*ENTRY_BITS +: 48];
        set_data_1 <= head_entry[1*ENTRY_BITS +: 48];
        set_data_2 <= head_entry[2*ENTRY_BITS +: 48];
        set_data_3 <= head_entry[3*ENTRY_BITS +: 48];
      end
    end
  end

  // ---- status --------------------------------------------------------------
  always @(posedge combine_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      align_error <= 1'b0;
      busy_xbar   <= 1'b0;
    end else begin
      align_error <= align_error | misaligned;
      busy_xbar   <= (|in_valid) | (|fill_busy) | set_fire;
    end
  end

endmodule
