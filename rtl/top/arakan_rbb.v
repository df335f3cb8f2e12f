// ============================================================================
// arakan_rbb.v : four-port RFID reader baseband top
// ============================================================================
module arakan_rbb (
  input         core_clk,
  input         core_rst_n,
  input         adc_clk0,
  input         adc_valid0,
  input  [23:0] adc_data0,
  output [19:0] canc_code0,
  input         adc_clk1,
  input         adc_valid1,
  input  [23:0] adc_data1,
  output [19:0] canc_code1,
  input         adc_clk2,
  input         adc_valid2,
  input  [23:0] adc_data2,
  output [19:0] canc_code2,
  input         adc_clk3,
  input         adc_valid3,
  input  [23:0] adc_data3,
  output [19:0] canc_code3,
  output [31:0] tx_cmd_data,
  output        tx_cmd_valid,
  input         tx_cmd_ready,
  input         hclk,
  // hresetn is also the data input of clock_control's core_clk synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input         hsel,
  // haddr[31:12] is decoded by the fabric into hsel, and a single-beat
  // AHB-Lite slave needs neither hburst nor hprot.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [2:0]  hburst,
  input  [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [31:0] hwdata,
  input         hready,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  input         scan_en,
  input         test_mode,
  // The top's own chains (scan_in[24:20]) are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  [24:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [24:0] scan_out
);

  // Must equal the rx_port default, because the ports take no override.
  localparam COMBINE_HYPOTHESES = 17;

  // ---- clocks and resets -----------------------------------------------------
  wire       combine_clk;
  wire       sched_clk;
  wire       core_rst_sync_n;
  wire       host_clear;
  wire       core_clear_h;
  wire       host_active;
  wire [3:0] en_port;
  wire       en_combine;
  wire       en_sched;

  // ---- region decisions and busy terms ---------------------------------------
  wire [3:0] open_port;
  wire       open_combine;
  wire       open_sched;
  wire [5:0] req_pending;
  wire [3:0] busy_port;
  wire       busy_xbar;
  wire       busy_mrc;
  wire       busy_cd;
  wire       busy_combine;
  wire       busy_sched;

  // ---- port results and status -----------------------------------------------
  wire        corr_valid_0;
  wire [47:0] corr_data_0;
  wire [5:0]  corr_hyp_0;
  wire [9:0]  corr_win_0;
  wire        corr_last_0;
  wire        corr_ready_0;
  wire [9:0]  stat_windows_0;
  wire [31:0] port_reg_rdata_0;

  wire        corr_valid_1;
  wire [47:0] corr_data_1;
  wire [5:0]  corr_hyp_1;
  wire [9:0]  corr_win_1;
  wire        corr_last_1;
  wire        corr_ready_1;
  wire [9:0]  stat_windows_1;
  wire [31:0] port_reg_rdata_1;

  wire        corr_valid_2;
  wire [47:0] corr_data_2;
  wire [5:0]  corr_hyp_2;
  wire [9:0]  corr_win_2;
  wire        corr_last_2;
  wire        corr_ready_2;
  wire [9:0]  stat_windows_2;
  wire [31:0] port_reg_rdata_2;

  wire        corr_valid_3;
  wire [47:0] corr_data_3;
  wire [5:0]  corr_hyp_3;
  wire [9:0]  corr_win_3;
  wire        corr_last_3;
  wire        corr_ready_3;
  wire [9:0]  stat_windows_3;
  wire [31:0] port_reg_rdata_3;

  wire [3:0]  stat_adc_stall;

  // ---- capture control -------------------------------------------------------
  wire [3:0]  cap_run_p;
  wire        cap_start;
  wire        cap_stop;
  wire [9:0]  cap_windows;
  wire [3:0]  cap_slen_log2;
  wire [6:0]  cap_wlen;
  wire [3:0]  comb_mask;
  wire        cap_run_any;
  wire [31:0] thr_detect;
  wire [31:0] thr_chan;
  wire [5:0]  coll_limit;
  wire [7:0]  expect_bits;
  wire        expect_crc;
  wire        expect_trext;

  // ---- combining path --------------------------------------------------------
  wire         set_valid;
  wire [9:0]   set_win;
  wire [5:0]   set_hyp;
  wire         set_last;
  wire [3:0]   set_mask;
  wire [47:0]  set_data_0;
  wire [47:0]  set_data_1;
  wire [47:0]  set_data_2;
  wire [47:0]  set_data_3;
  wire         z_valid;
  wire [9:0]   z_win;
  wire [5:0]   z_hyp;
  wire         z_last;
  wire [35:0]  z_i;
  wire [35:0]  z_q;
  wire         det_valid;
  wire [9:0]   det_win;
  wire         slot_valid;
  wire [1:0]   slot_class;
  wire [127:0] slot_bits;
  // The crossbar's sticky alignment fault has no register in the map.
  /* verilator lint_off UNUSEDSIGNAL */
  wire         align_error;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- transmit --------------------------------------------------------------
  wire        cmd_valid;
  wire [31:0] cmd_data;
  wire        cmd_ready;
  wire        tx_busy;
  wire        tx_done;

  // ---- inventory and report queue --------------------------------------------
  wire         inv_req;
  wire [127:0] inv_record;
  wire [3:0]   inv_ports;
  wire         inv_clear;
  wire         inv_clearing;
  wire         inv_done;
  wire         inv_busy;
  wire [10:0]  inv_count;
  wire [31:0]  rq_drops;
  wire         rq_wr_en;
  wire [31:0]  rq_wr_data;
  wire         rq_wr_drop;
  wire [9:0]   rq_wr_free;
  wire         rq_rd_en;
  wire [31:0]  rq_rd_data;
  wire [9:0]   rq_rd_level;
  wire         rq_overflow;

  // ---- host bridge -----------------------------------------------------------
  wire        reg_read;
  wire        reg_write;
  wire [2:0]  reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_ready;
  wire        hreq_toggle;
  wire        hreq_write;
  wire [11:0] hreq_addr;
  wire [31:0] hreq_wdata;
  wire        cack_toggle;
  wire [31:0] cack_rdata;
  wire        cack_error;
  wire        core_ready;
  wire        clear_done_h;
  wire        sched_req;
  wire        sched_write;
  wire [5:0]  sched_addr;
  wire [31:0] sched_wdata;
  wire        sched_ack;
  wire [31:0] sched_rdata;
  wire [3:0]  port_reg_req;
  wire        port_reg_write;
  wire [3:0]  port_reg_addr;
  wire [31:0] port_reg_wdata;
  wire [3:0]  port_reg_ack;

  assign busy_combine    = busy_xbar | busy_mrc | busy_cd;
  assign scan_out[24:20] = 5'd0;

  // ---- clock control and regional gates --------------------------------------
  clock_control u_clock_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .host_active     (host_active),
    .test_mode       (test_mode),
    .open_port       (open_port),
    .open_combine    (open_combine),
    .open_sched      (open_sched),
    .req_pending     (req_pending),
    .busy_port       (busy_port),
    .busy_combine    (busy_combine),
    .busy_sched      (busy_sched),
    .en_port         (en_port),
    .en_combine      (en_combine),
    .en_sched        (en_sched),
    .core_rst_sync_n (core_rst_sync_n),
    .host_clear      (host_clear)
  );

  clock_gate u_gate_combine (
    .clk     (core_clk),
    .enable  (en_combine),
    .scan_en (scan_en),
    .gclk    (combine_clk)
  );

  clock_gate u_gate_sched (
    .clk     (core_clk),
    .enable  (en_sched),
    .scan_en (scan_en),
    .gclk    (sched_clk)
  );

  // ---- port partitions -------------------------------------------------------
  rx_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_en    (en_port[0]),
    .adc_clk        (adc_clk0),
    .adc_valid      (adc_valid0),
    .adc_data       (adc_data0),
    .canc_code      (canc_code0),
    .reg_req        (port_reg_req[0]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[0]),
    .reg_rdata      (port_reg_rdata_0),
    .cap_run        (cap_run_p[0]),
    .cap_start      (cap_start),
    .cap_stop       (cap_stop),
    .cap_windows    (cap_windows),
    .cap_slen_log2  (cap_slen_log2),
    .cap_wlen       (cap_wlen),
    .corr_valid     (corr_valid_0),
    .corr_data      (corr_data_0),
    .corr_hyp       (corr_hyp_0),
    .corr_win       (corr_win_0),
    .corr_last      (corr_last_0),
    .corr_ready     (corr_ready_0),
    .stat_busy      (busy_port[0]),
    .stat_adc_stall (stat_adc_stall[0]),
    .stat_windows   (stat_windows_0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  rx_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_en    (en_port[1]),
    .adc_clk        (adc_clk1),
    .adc_valid      (adc_valid1),
    .adc_data       (adc_data1),
    .canc_code      (canc_code1),
    .reg_req        (port_reg_req[1]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[1]),
    .reg_rdata      (port_reg_rdata_1),
    .cap_run        (cap_run_p[1]),
    .cap_start      (cap_start),
    .cap_stop       (cap_stop),
    .cap_windows    (cap_windows),
    .cap_slen_log2  (cap_slen_log2),
    .cap_wlen       (cap_wlen),
    .corr_valid     (corr_valid_1),
    .corr_data      (corr_data_1),
    .corr_hyp       (corr_hyp_1),
    .corr_win       (corr_win_1),
    .corr_last      (corr_last_1),
    .corr_ready     (corr_ready_1),
    .stat_busy      (busy_port[1]),
    .stat_adc_stall (stat_adc_stall[1]),
    .stat_windows   (stat_windows_1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  rx_port u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_en    (en_port[2]),
    .adc_clk        (adc_clk2),
    .adc_valid      (adc_valid2),
    .adc_data       (adc_data2),
    .canc_code      (canc_code2),
    .reg_req        (port_reg_req[2]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[2]),
    .reg_rdata      (port_reg_rdata_2),
    .cap_run        (cap_run_p[2]),
    .cap_start      (cap_start),
    .cap_stop       (cap_stop),
    .cap_windows    (cap_windows),
    .cap_slen_log2  (cap_slen_log2),
    .cap_wlen       (cap_wlen),
    .corr_valid     (corr_valid_2),
    .corr_data      (corr_data_2),
    .corr_hyp       (corr_hyp_2),
    .corr_win       (corr_win_2),
    .corr_last      (corr_last_2),
    .corr_ready     (corr_ready_2),
    .stat_busy      (busy_port[2]),
    .stat_adc_stall (stat_adc_stall[2]),
    .stat_windows   (stat_windows_2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  rx_port u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_en    (en_port[3]),
    .adc_clk        (adc_clk3),
    .adc_valid      (adc_valid3),
    .adc_data       (adc_data3),
    .canc_code      (canc_code3),
    .reg_req        (port_reg_req[3]),
    .reg_write      (port_reg_write),
    .reg_addr       (port_reg_addr),
    .reg_wdata      (port_reg_wdata),
    .reg_ack        (port_reg_ack[3]),
    .reg_rdata      (port_reg_rdata_3),
    .cap_run        (cap_run_p[3]),
    .cap_start      (cap_start),
    .cap_stop       (cap_stop),
    .cap_windows    (cap_windows),
    .cap_slen_log2  (cap_slen_log2),
    .cap_wlen       (cap_wlen),
    .corr_valid     (corr_valid_3),
    .corr_data      (corr_data_3),
    .corr_hyp       (corr_hyp_3),
    .corr_win       (corr_win_3),
    .corr_last      (corr_last_3),
    .corr_ready     (corr_ready_3),
    .stat_busy      (busy_port[3]),
    .stat_adc_stall (stat_adc_stall[3]),
    .stat_windows   (stat_windows_3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );

  // ---- combine region --------------------------------------------------------
  combine_xbar #(
    .HYPOTHESES (COMBINE_HYPOTHESES)
  ) u_combine_xbar (
    .combine_clk       (combine_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .comb_mask         (comb_mask),
    .cap_run_any       (cap_run_any),
    .cap_start         (cap_start),
    .corr_valid_0    (corr_valid_0),
    .corr_data_0     (corr_data_0),
    .corr_hyp_0      (corr_hyp_0),
    .corr_win_0      (corr_win_0),
    .corr_last_0     (corr_last_0),
    .corr_ready_0    (corr_ready_0),
    .corr_valid_1    (corr_valid_1),
    .corr_data_1     (corr_data_1),
    .corr_hyp_1      (corr_hyp_1),
    .corr_win_1      (corr_win_1),
    .corr_last_1     (corr_last_1),
    .corr_ready_1    (corr_ready_1),
    .corr_valid_2    (corr_valid_2),
    .corr_data_2     (corr_data_2),
    .corr_hyp_2      (corr_hyp_2),
    .corr_win_2      (corr_win_2),
    .corr_last_2     (corr_last_2),
    .corr_ready_2    (corr_ready_2),
    .corr_valid_3    (corr_valid_3),
    .corr_data_3     (corr_data_3),
    .corr_hyp_3      (corr_hyp_3),
    .corr_win_3      (corr_win_3),
    .corr_last_3     (corr_last_3),
    .corr_ready_3    (corr_ready_3),
    .set_valid         (set_valid),
    .set_win           (set_win),
    .set_hyp           (set_hyp),
    .set_last          (set_last),
    .set_mask          (set_mask),
    .set_data_0        (set_data_0),
    .set_data_1        (set_data_1),
    .set_data_2        (set_data_2),
    .set_data_3        (set_data_3),
    .align_error       (align_error),
    .busy_xbar         (busy_xbar)
  );

  mrc_combiner #(
    .HYPOTHESES (COMBINE_HYPOTHESES)
  ) u_mrc_combiner (
    .combine_clk     (combine_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .cap_run_any     (cap_run_any),
    .cap_start       (cap_start),
    .thr_chan        (thr_chan),
    .set_valid       (set_valid),
    .set_win         (set_win),
    .set_hyp         (set_hyp),
    .set_last        (set_last),
    .set_mask        (set_mask),
    .set_data_0      (set_data_0),
    .set_data_1      (set_data_1),
    .set_data_2      (set_data_2),
    .set_data_3      (set_data_3),
    .z_valid         (z_valid),
    .z_win           (z_win),
    .z_hyp           (z_hyp),
    .z_last          (z_last),
    .z_i             (z_i),
    .z_q             (z_q),
    .busy_mrc        (busy_mrc)
  );

  collision_detect #(
    .HYPOTHESES (COMBINE_HYPOTHESES)
  ) u_collision_detect (
    .combine_clk     (combine_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .cap_run_any     (cap_run_any),
    .cap_start       (cap_start),
    .thr_detect      (thr_detect),
    .coll_limit      (coll_limit),
    .expect_bits     (expect_bits),
    .expect_crc      (expect_crc),
    .expect_trext    (expect_trext),
    .z_valid         (z_valid),
    .z_win           (z_win),
    .z_hyp           (z_hyp),
    .z_last          (z_last),
    .z_i             (z_i),
    .z_q             (z_q),
    .det_valid       (det_valid),
    .det_win         (det_win),
    .slot_valid      (slot_valid),
    .slot_class      (slot_class),
    .slot_bits       (slot_bits),
    .busy_cd         (busy_cd)
  );

  // ---- sched region ----------------------------------------------------------
  q_scheduler u_q_scheduler (
    .sched_clk       (sched_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .sched_req       (sched_req),
    .sched_write     (sched_write),
    .sched_addr      (sched_addr),
    .sched_wdata     (sched_wdata),
    .sched_ack       (sched_ack),
    .sched_rdata     (sched_rdata),
    .cap_run_p       (cap_run_p),
    .cap_start       (cap_start),
    .cap_stop        (cap_stop),
    .cap_windows     (cap_windows),
    .cap_slen_log2   (cap_slen_log2),
    .cap_wlen        (cap_wlen),
    .stat_adc_stall  (stat_adc_stall),
    .stat_windows_0  (stat_windows_0),
    .stat_windows_1  (stat_windows_1),
    .stat_windows_2  (stat_windows_2),
    .stat_windows_3  (stat_windows_3),
    .comb_mask       (comb_mask),
    .cap_run_any     (cap_run_any),
    .thr_detect      (thr_detect),
    .thr_chan        (thr_chan),
    .coll_limit      (coll_limit),
    .expect_bits     (expect_bits),
    .expect_crc      (expect_crc),
    .expect_trext    (expect_trext),
    .det_valid       (det_valid),
    .det_win         (det_win),
    .slot_valid      (slot_valid),
    .slot_class      (slot_class),
    .slot_bits       (slot_bits),
    .align_error     (align_error),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .tx_busy         (tx_busy),
    .tx_done         (tx_done),
    .inv_req         (inv_req),
    .inv_record      (inv_record),
    .inv_ports       (inv_ports),
    .inv_clear       (inv_clear),
    .inv_clearing    (inv_clearing),
    .inv_done        (inv_done),
    .inv_busy        (inv_busy),
    .inv_count       (inv_count),
    .rq_drops        (rq_drops),
    .open_port       (open_port),
    .open_combine    (open_combine),
    .open_sched      (open_sched),
    .busy_sched      (busy_sched)
  );

  inventory u_inventory (
    .sched_clk       (sched_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .inv_req         (inv_req),
    .inv_record      (inv_record),
    .inv_ports       (inv_ports),
    .inv_clear       (inv_clear),
    .inv_clearing    (inv_clearing),
    .inv_done        (inv_done),
    .inv_busy        (inv_busy),
    .inv_count       (inv_count),
    .rq_drops        (rq_drops),
    .rq_wr_en        (rq_wr_en),
    .rq_wr_data      (rq_wr_data),
    .rq_wr_drop      (rq_wr_drop),
    .rq_wr_free      (rq_wr_free)
  );

  report_queue u_report_queue (
    .sched_clk       (sched_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .host_clear      (host_clear),
    .core_ready      (core_ready),
    .rq_wr_en        (rq_wr_en),
    .rq_wr_data      (rq_wr_data),
    .rq_wr_drop      (rq_wr_drop),
    .rq_wr_free      (rq_wr_free),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_clear_h    (core_clear_h),
    .rq_rd_en        (rq_rd_en),
    .rq_rd_data      (rq_rd_data),
    .rq_rd_level     (rq_rd_level),
    .rq_overflow     (rq_overflow)
  );

  // ---- always-on units -------------------------------------------------------
  tx_interface u_tx_interface (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .tx_busy         (tx_busy),
    .tx_done         (tx_done),
    .tx_cmd_data     (tx_cmd_data),
    .tx_cmd_valid    (tx_cmd_valid),
    .tx_cmd_ready    (tx_cmd_ready)
  );

  core_bridge u_core_bridge (
    .core_clk         (core_clk),
    .core_rst_sync_n  (core_rst_sync_n),
    .host_clear       (host_clear),
    .hreq_toggle      (hreq_toggle),
    .hreq_write       (hreq_write),
    .hreq_addr        (hreq_addr),
    .hreq_wdata       (hreq_wdata),
    .clear_done_h     (clear_done_h),
    .cack_toggle      (cack_toggle),
    .cack_rdata       (cack_rdata),
    .cack_error       (cack_error),
    .core_ready       (core_ready),
    .sched_req        (sched_req),
    .sched_write      (sched_write),
    .sched_addr       (sched_addr),
    .sched_wdata      (sched_wdata),
    .sched_ack        (sched_ack),
    .sched_rdata      (sched_rdata),
    .port_reg_req     (port_reg_req),
    .port_reg_write   (port_reg_write),
    .port_reg_addr    (port_reg_addr),
    .port_reg_wdata   (port_reg_wdata),
    .port_reg_ack     (port_reg_ack),
    .port_reg_rdata_0 (port_reg_rdata_0),
    .port_reg_rdata_1 (port_reg_rdata_1),
    .port_reg_rdata_2 (port_reg_rdata_2),
    .port_reg_rdata_3 (port_reg_rdata_3),
    .req_pending      (req_pending)
  );

  // ---- host side -------------------------------------------------------------
  ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr[11:0]),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .reg_read     (reg_read),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ready    (reg_ready),
    .core_clear_h (core_clear_h),
    .hreq_toggle  (hreq_toggle),
    .hreq_write   (hreq_write),
    .hreq_addr    (hreq_addr),
    .hreq_wdata   (hreq_wdata),
    .cack_toggle  (cack_toggle),
    .cack_rdata   (cack_rdata),
    .cack_error   (cack_error)
  );

  csr u_csr (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .reg_read     (reg_read),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ready    (reg_ready),
    .core_ready   (core_ready),
    .core_clear_h (core_clear_h),
    .clear_done_h (clear_done_h),
    .rq_rd_en     (rq_rd_en),
    .rq_rd_data   (rq_rd_data),
    .rq_rd_level  (rq_rd_level),
    .rq_overflow  (rq_overflow),
    .host_active  (host_active)
  );

endmodule
