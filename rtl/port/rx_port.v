// ============================================================================
// rx_port.v : receive port partition
// ============================================================================

module rx_port #(
  parameter HYPOTHESES = 17
) (
  input         core_clk,
  input         core_rst_n,
  input         core_clk_en,
  input         adc_clk,
  input         adc_valid,
  input  [23:0] adc_data,
  output [19:0] canc_code,
  input         reg_req,
  input         reg_write,
  input  [3:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         cap_run,
  input         cap_start,
  input         cap_stop,
  input  [9:0]  cap_windows,
  input  [3:0]  cap_slen_log2,
  input  [6:0]  cap_wlen,
  output        corr_valid,
  output [47:0] corr_data,
  output [5:0]  corr_hyp,
  output [9:0]  corr_win,
  output        corr_last,
  input         corr_ready,
  output        stat_busy,
  output        stat_adc_stall,
  output [9:0]  stat_windows,
  input         scan_en,
  input         test_mode,
  // Chains are stitched in layout, so scan_in has no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [4:0]  scan_out
);

  assign scan_out = 5'd0;

  // ---- clocks and resets ---------------------------------------------------

  wire gclk;
  wire core_reset_n;
  wire adc_reset_n;
  wire core_reset_active;
  wire adc_reset_active;

  clock_gate u_gate (
    .clk     (core_clk),
    .enable  (core_clk_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  reset_sync u_core_reset (
    .clk       (gclk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n),
    .active    (core_reset_active)
  );

  reset_sync u_adc_reset (
    .clk       (adc_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (adc_reset_n),
    .active    (adc_reset_active)
  );

  // ---- control -------------------------------------------------------------

  wire        run;
  wire        capture_start;
  wire        capture_stop;
  wire [9:0]  capture_windows;
  wire [3:0]  capture_slen_log2;
  wire [6:0]  capture_wlen;
  wire [3:0]  dc_shift;
  wire [3:0]  mu_shift;
  wire [15:0] loop_gain;
  wire [15:0] freq_base;
  wire [15:0] freq_step;
  wire        force_load;
  wire [19:0] force_code;
  wire        fifo_valid;
  wire [23:0] fifo_sample;
  wire        fifo_flushing;
  wire        fifo_stall;
  wire [31:0] dropped_gray;
  wire        fill_busy;
  wire        pass_busy;
  wire [9:0]  windows_filled;
  wire [9:0]  target_windows;
  wire        overrun_event;
  wire        overrun_flag;
  wire        dump_load;
  wire [9:0]  dump_window;
  wire [47:0] result;
  wire [5:0]  select;
  wire        store_busy;
  wire        dc_busy;
  wire        canc_busy;

  port_control #(
    .HYPOTHESES (HYPOTHESES)
  ) u_control (
    .clk               (gclk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .reset_active      (core_reset_active),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .cap_run           (cap_run),
    .cap_start         (cap_start),
    .cap_stop          (cap_stop),
    .cap_windows       (cap_windows),
    .cap_slen_log2     (cap_slen_log2),
    .cap_wlen          (cap_wlen),
    .run               (run),
    .capture_start     (capture_start),
    .capture_stop      (capture_stop),
    .capture_windows   (capture_windows),
    .capture_slen_log2 (capture_slen_log2),
    .capture_wlen      (capture_wlen),
    .dc_shift          (dc_shift),
    .mu_shift          (mu_shift),
    .loop_gain         (loop_gain),
    .freq_base         (freq_base),
    .freq_step         (freq_step),
    .force_load        (force_load),
    .force_code        (force_code),
    .canc_code         (canc_code),
    .sample_valid      (fifo_valid),
    .sample_busy       (fifo_valid | dc_busy | canc_busy),
    .flushing          (fifo_flushing),
    .adc_stall         (fifo_stall),
    .dropped_gray      (dropped_gray),
    .fill_busy         (fill_busy),
    .pass_busy         (pass_busy),
    .windows_filled    (windows_filled),
    .target_windows    (target_windows),
    .overrun_event     (overrun_event),
    .overrun_flag      (overrun_flag),
    .dump_load         (dump_load),
    .dump_window       (dump_window),
    .result            (result),
    .select            (select),
    .store_busy        (store_busy),
    .corr_valid        (corr_valid),
    .corr_data         (corr_data),
    .corr_hyp          (corr_hyp),
    .corr_win          (corr_win),
    .corr_last         (corr_last),
    .corr_ready        (corr_ready),
    .stat_busy         (stat_busy),
    .stat_adc_stall    (stat_adc_stall),
    .stat_windows      (stat_windows)
  );

  // ---- ADC capture and FIFO ------------------------------------------------

  wire        adc_write;
  wire [23:0] adc_write_data;
  wire        fifo_full;

  adc_capture u_capture (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_reset_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .run          (run),
    .full         (fifo_full),
    .write        (adc_write),
    .write_data   (adc_write_data),
    .dropped_gray (dropped_gray)
  );

  adc_fifo u_fifo (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_reset_n),
    .adc_reset_active (adc_reset_active),
    .scan_en      (scan_en),
    .write        (adc_write),
    .write_data   (adc_write_data),
    .full         (fifo_full),
    .clk          (gclk),
    .rst_n        (core_reset_n),
    .run          (run),
    .sample_valid (fifo_valid),
    .sample       (fifo_sample),
    .flushing     (fifo_flushing),
    .stall        (fifo_stall)
  );

  // ---- DC removal and leakage canceller ------------------------------------

  wire        dc_valid;
  wire [15:0] dc_i;
  wire [15:0] dc_q;

  dc_remove u_dc_remove (
    .clk       (gclk),
    .rst_n     (core_reset_n),
    .scan_en      (scan_en),
    .reset_active (core_reset_active),
    .shift     (dc_shift),
    .in_valid  (fifo_valid),
    .in_data   (fifo_sample),
    .out_valid (dc_valid),
    .out_i     (dc_i),
    .out_q     (dc_q),
    .busy      (dc_busy)
  );

  lms_canceller u_canceller (
    .clk        (gclk),
    .rst_n      (core_reset_n),
    .scan_en      (scan_en),
    .reset_active (core_reset_active),
    .mu_shift   (mu_shift),
    .loop_gain  (loop_gain),
    .force_load (force_load),
    .force_code (force_code),
    .in_valid   (dc_valid),
    .in_i       (dc_i),
    .in_q       (dc_q),
    .canc_code  (canc_code),
    .busy       (canc_busy)
  );

  // ---- decimator -----------------------------------------------------------

  wire        decimated_valid;
  wire [15:0] decimated_i;
  wire [15:0] decimated_q;

  decimator u_decimator (
    .clk       (gclk),
    .rst_n     (core_reset_n),
    .scan_en      (scan_en),
    .reset_active (core_reset_active),
    .active    (run & fill_busy),
    .start     (capture_start),
    .in_valid  (dc_valid),
    .in_i      (dc_i),
    .in_q      (dc_q),
    .out_valid (decimated_valid),
    .out_i     (decimated_i),
    .out_q     (decimated_q)
  );

  // ---- snapshot buffer -----------------------------------------------------

  wire        pass_valid;
  wire [31:0] pass_sample;
  wire        pass_window_end;
  wire [9:0]  pass_window;

  snapshot_buffer u_snapshot (
    .clk            (gclk),
    .rst_n          (core_reset_n),
    .run            (run),
    .start          (capture_start),
    .start_windows  (capture_windows),
    .stop           (capture_stop),
    .stop_windows   (capture_windows),
    .slen_log2      (capture_slen_log2),
    .wlen           (capture_wlen),
    .fill_valid     (decimated_valid),
    .fill_data      ({decimated_i, decimated_q}),
    .store_busy     (store_busy),
    .dump_load      (dump_load),
    .fill_busy      (fill_busy),
    .windows_filled (windows_filled),
    .target_windows (target_windows),
    .pass_busy      (pass_busy),
    .overrun_event  (overrun_event),
    .overrun_flag   (overrun_flag),
    .sample_valid   (pass_valid),
    .sample         (pass_sample),
    .window_end     (pass_window_end),
    .window         (pass_window)
  );

  // ---- correlator ----------------------------------------------------------

  correlator #(
    .HYPOTHESES (HYPOTHESES)
  ) u_correlator (
    .clk          (gclk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .reset_active (core_reset_active),
    .run          (run),
    .start        (capture_start),
    .freq_base    (freq_base),
    .freq_step    (freq_step),
    .sample_valid (pass_valid),
    .sample       (pass_sample),
    .window_end   (pass_window_end),
    .window       (pass_window),
    .select       (select),
    .dump_load    (dump_load),
    .dump_window  (dump_window),
    .result       (result)
  );

endmodule
