// ============================================================================
// combine_monitor.sv : record of the combiner and slot decision outputs
// ============================================================================

`timescale 1ns/1ps

module combine_monitor (
  input logic               core_clk,
  input logic               core_rst_n,
  input logic               cap_start,
  input logic               z_valid,
  input logic [9:0]         z_win,
  input logic [5:0]         z_hyp,
  input logic signed [35:0] z_i,
  input logic signed [35:0] z_q,
  input logic               det_valid,
  input logic [9:0]         det_win,
  input logic               slot_valid,
  input logic [1:0]         slot_class,
  input logic [127:0]       slot_bits
);

  import rbb_model_pkg::*;

  // ---- record of one capture ---------------------------------------------------------

  typedef struct {
    int     window;
    int     hyp;
    longint z_i;
    longint z_q;
  } combined_t;

  combined_t  sums [$];
  int         detections = 0;
  int         detected_win = -1;
  int         slots = 0;
  int         slot_result = -1;
  bit [127:0] slot_word = 0;

  always @(posedge core_clk) begin
    combined_t sum;
    if (!core_rst_n || cap_start) begin
      sums.delete();
      detections   = 0;
      detected_win = -1;
      slots        = 0;
      slot_result  = -1;
    end else begin
      if (z_valid) begin
        sum.window = z_win;
        sum.hyp    = z_hyp;
        sum.z_i    = z_i;
        sum.z_q    = z_q;
        sums.push_back(sum);
      end
      if (det_valid) begin
        detections++;
        detected_win = det_win;
      end
      if (slot_valid) begin
        slots++;
        slot_result = slot_class;
        slot_word   = slot_bits;
      end
    end
  end

endmodule
