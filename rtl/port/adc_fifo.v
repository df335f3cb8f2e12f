// ============================================================================
// adc_fifo.v : 8-entry ADC to core clock FIFO with flush
// ============================================================================

module adc_fifo (
  input         adc_clk,
  input         adc_rst_n,
  input         adc_reset_active,
  input         scan_en,
  input         write,
  input  [23:0] write_data,
  output        full,
  input         clk,
  input         rst_n,
  input         run,
  output        sample_valid,
  output [23:0] sample,
  output        flushing,
  output        stall
);

  // ---- write side (adc_clk) ------------------------------------------------

  wire [23:0] entry [0:7];
  reg  [3:0]  write_pointer;
  reg  [3:0]  write_gray;
  wire [3:0]  read_gray_sync;
  reg  [3:0]  read_gray;
  wire [3:0]  write_next = write_pointer + 4'd1;

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  // The words are clocked only on a write. Local gates are held open in
  // reset, so that a simulation whose reset is low from time zero still
  // clocks the reset values in.
  wire word_clk;

  clock_gate u_cg_words (
    .clk     (adc_clk),
    .enable  (adc_reset_active | write),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      reg [23:0] word;

      assign entry[e] = word;

      always @(posedge word_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
          word <= 24'd0;
        end else if (write && write_pointer[2:0] == e) begin
          word <= write_data;
        end
      end
    end
  endgenerate

  sync_bit #(
    .WIDTH       (4),
    .RESET_VALUE (0)
  ) u_read_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

  // ---- read side (core clock) ----------------------------------------------

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] WAIT    = 2'd1;
  localparam [1:0] FLUSH   = 2'd2;
  localparam [1:0] DELIVER = 2'd3;

  reg  [1:0]  state;
  reg  [1:0]  wait_count;
  reg  [3:0]  flush_gray;
  reg  [3:0]  read_pointer;
  reg  [1:0]  spacing;
  reg  [6:0]  idle_cycles;
  reg         stall_flag;
  reg         delivered;
  reg  [23:0] delivered_data;
  wire [3:0]  write_gray_sync;
  wire [3:0]  read_next = read_pointer + 4'd1;

  sync_bit #(
    .WIDTH       (4),
    .RESET_VALUE (0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  wire empty   = (read_gray == write_gray_sync);
  wire discard = (state == FLUSH) & (read_gray != flush_gray);
  wire deliver = (state == DELIVER) & run & ~empty & (spacing == 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      flush_gray <= 4'd0;
    end else if (!run) begin
      state      <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          state      <= WAIT;
          wait_count <= 2'd0;
        end
        WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state      <= FLUSH;
            flush_gray <= write_gray_sync;
          end
        end
        FLUSH: begin
          if (!discard) begin
            state <= DELIVER;
          end
        end
        default: begin
          state <= DELIVER;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if ((run && discard) || deliver) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ {1'b0, read_next[3:1]};
    end
  end

  // Deliveries are at least four cycles apart for the DSP pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end else if (deliver) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= deliver;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered_data <= 24'd0;
    end else if (deliver) begin
      delivered_data <= entry[read_pointer[2:0]];
    end
  end

  // ---- stall detect --------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= 7'd0;
      stall_flag  <= 1'b0;
    end else if (!run || state != DELIVER || deliver) begin
      idle_cycles <= 7'd0;
      stall_flag  <= 1'b0;
    end else if (idle_cycles != 7'd64) begin
      idle_cycles <= idle_cycles + 7'd1;
      stall_flag  <= (idle_cycles == 7'd63);
    end
  end

  assign sample_valid = delivered;
  assign sample       = delivered_data;
  assign flushing     = (state == WAIT) | (state == FLUSH);
  assign stall        = stall_flag;

endmodule
