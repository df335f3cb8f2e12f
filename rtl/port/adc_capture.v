// ============================================================================
// adc_capture.v : ADC pin registers and drop counter
// ============================================================================

module adc_capture (
  input         adc_clk,
  input         adc_rst_n,
  input         adc_valid,
  input  [23:0] adc_data,
  input         run,
  input         full,
  output        write,
  output [23:0] write_data,
  output [31:0] dropped_gray
);

  // ---- pin registers -------------------------------------------------------

  reg        pin_valid;
  reg [23:0] pin_data;

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      pin_valid <= 1'b0;
      pin_data  <= 24'd0;
    end else begin
      pin_valid <= adc_valid;
      pin_data  <= adc_data;
    end
  end

  // ---- run state -----------------------------------------------------------

  wire running;

  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_run_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (run),
    .q     (running)
  );

  assign write      = pin_valid & running & ~full;
  assign write_data = pin_data;

  // ---- drop counter --------------------------------------------------------

  reg  [31:0] dropped;
  reg  [31:0] dropped_code;
  wire [31:0] dropped_next = dropped + 32'd1;

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      dropped      <= 32'd0;
      dropped_code <= 32'd0;
    end else if (pin_valid && running && full) begin
      dropped      <= dropped_next;
      dropped_code <= dropped_next ^ {1'b0, dropped_next[31:1]};
    end
  end

  assign dropped_gray = dropped_code;

endmodule
