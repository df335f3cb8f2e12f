// ============================================================================
// arakan_rbb_tb.sv : self-checking top-level testbench of arakan_rbb
// ============================================================================

`timescale 1ns/1ps

module arakan_rbb_tb;

  import rbb_model_pkg::*;

  // ---- clocks ----------------------------------------------------------------------

  real   period_ns = 7.8125;
  logic  core_clk  = 0;
  logic  hclk      = 0;
  logic  core_rst_n = 1;
  logic  hresetn    = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial forever #10.0 hclk = !hclk;

  // ---- design ----------------------------------------------------------------------

  wire        adc_clk [4];
  wire        adc_valid [4];
  wire [23:0] adc_data [4];
  wire [19:0] canc_code [4];
  wire [31:0] tx_cmd_data;
  wire        tx_cmd_valid;
  wire        tx_cmd_ready;
  wire        hsel;
  wire [31:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [2:0]  hburst;
  wire [3:0]  hprot;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire [24:0] scan_out;

  arakan_rbb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .adc_clk0     (adc_clk[0]),
    .adc_valid0   (adc_valid[0]),
    .adc_data0    (adc_data[0]),
    .canc_code0   (canc_code[0]),
    .adc_clk1     (adc_clk[1]),
    .adc_valid1   (adc_valid[1]),
    .adc_data1    (adc_data[1]),
    .canc_code1   (canc_code[1]),
    .adc_clk2     (adc_clk[2]),
    .adc_valid2   (adc_valid[2]),
    .adc_data2    (adc_data[2]),
    .canc_code2   (canc_code[2]),
    .adc_clk3     (adc_clk[3]),
    .adc_valid3   (adc_valid[3]),
    .adc_data3    (adc_data[3]),
    .canc_code3   (canc_code[3]),
    .tx_cmd_data  (tx_cmd_data),
    .tx_cmd_valid (tx_cmd_valid),
    .tx_cmd_ready (tx_cmd_ready),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (25'h0),
    .scan_out     (scan_out)
  );

  // ---- agents ----------------------------------------------------------------------

  adc_source u_adc0 (.port_index(2'd0), .adc_clk(adc_clk[0]), .adc_valid(adc_valid[0]), .adc_data(adc_data[0]));
  adc_source u_adc1 (.port_index(2'd1), .adc_clk(adc_clk[1]), .adc_valid(adc_valid[1]), .adc_data(adc_data[1]));
  adc_source u_adc2 (.port_index(2'd2), .adc_clk(adc_clk[2]), .adc_valid(adc_valid[2]), .adc_data(adc_data[2]));
  adc_source u_adc3 (.port_index(2'd3), .adc_clk(adc_clk[3]), .adc_valid(adc_valid[3]), .adc_data(adc_data[3]));

  tx_encoder u_tx (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tx_cmd_data  (tx_cmd_data),
    .tx_cmd_valid (tx_cmd_valid),
    .tx_cmd_ready (tx_cmd_ready)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // ---- register map ------------------------------------------------------------------

  localparam logic [31:0] A_ID         = 32'h000;
  localparam logic [31:0] A_STATUS     = 32'h004;
  localparam logic [31:0] A_RQ_DATA    = 32'h008;
  localparam logic [31:0] A_RQ_LEVEL   = 32'h00C;
  localparam logic [31:0] A_SCRATCH    = 32'h010;
  localparam logic [31:0] A_CTRL       = 32'h100;
  localparam logic [31:0] A_CAPCFG     = 32'h104;
  localparam logic [31:0] A_CAPCFG2    = 32'h108;
  localparam logic [31:0] A_QCFG       = 32'h10C;
  localparam logic [31:0] A_THR_DETECT = 32'h110;
  localparam logic [31:0] A_THR_CHAN   = 32'h114;
  localparam logic [31:0] A_COLL_LIMIT = 32'h118;
  localparam logic [31:0] A_INV_COUNT  = 32'h11C;
  localparam logic [31:0] A_SLOT_STATS = 32'h120;
  localparam logic [31:0] A_ROUNDS     = 32'h124;
  localparam logic [31:0] A_CYCLES     = 32'h128;
  localparam logic [31:0] A_RQ_DROPS   = 32'h12C;

  localparam int P_PORT_ID     = 0;
  localparam int P_DC_CFG      = 1;
  localparam int P_LMS_CFG     = 2;
  localparam int P_LOOP_GAIN   = 3;
  localparam int P_FREQ_BASE   = 4;
  localparam int P_FREQ_STEP   = 5;
  localparam int P_CANC_READ   = 6;
  localparam int P_CANC_FORCE  = 7;
  localparam int P_SAMPLES_RUN = 8;
  localparam int P_CYCLES_RUN  = 9;
  localparam int P_DROPPED     = 10;
  localparam int P_STATUS      = 11;
  localparam int P_LAST_RESULT = 12;
  localparam int P_RESULTS     = 13;

  function automatic logic [31:0] port_address(int port, int index);
    return 32'h200 + 32'h40 * port + 4 * index;
  endfunction

  // ---- bench state -----------------------------------------------------------------

  string         test_name;
  realtime       watchdog_ns = 2_000_000.0;
  int            hyp_count = 32;
  int            wlen = 16;
  int            freq_word = 4096;
  int            amp = 1900;
  int            live_ports = 4;
  bit            verbose = 0;
  int            mark_delay = 8;
  bit            tags_on = 1;
  bit            gated_mode = 0;
  bit            clocks_at_mark = 0;
  int            history_skip [4] = '{0, 0, 0, 0};
  tag_population tags;
  port_model     models [4];
  combine_model  combiner;
  longint        reply_end_index = -1;
  realtime       reply_end_time = 0;
  bit            reply_pending = 0;
  int            reply_kind [$];
  int            interferer_freq = 0;
  bit            tags_forget = 0;
  bit            epc_corrupt = 0;
  int            reply_phase = 0;
  int            tag_amp [int];
  int            tag_phase [int];
  bit [3:0]      zone_mask = 4'hF;
  bit            round_known = 0;
  bit            ref_q_load = 1;
  bit            qcfg_writing = 0;

  // ---- ADC source access -----------------------------------------------------------

  function automatic void adc_set_gated(bit value);
    u_adc0.gated = value;
    u_adc1.gated = value;
    u_adc2.gated = value;
    u_adc3.gated = value;
  endfunction

  function automatic void adc_set_pattern(int value);
    u_adc0.pattern = value;
    u_adc1.pattern = value;
    u_adc2.pattern = value;
    u_adc3.pattern = value;
  endfunction

  function automatic void adc_set_noise(int level);
    u_adc0.noise_level = level;
    u_adc1.noise_level = level;
    u_adc2.noise_level = level;
    u_adc3.noise_level = level;
  endfunction

  function automatic void adc_mark();
    u_adc0.mark_request = 1;
    u_adc1.mark_request = 1;
    u_adc2.mark_request = 1;
    u_adc3.mark_request = 1;
  endfunction

  function automatic void adc_stop();
    u_adc0.stop_request = 1;
    u_adc1.stop_request = 1;
    u_adc2.stop_request = 1;
    u_adc3.stop_request = 1;
  endfunction

  function automatic void adc_clock(int port, bit enable);
    case (port)
      0:       u_adc0.clock_enable = enable;
      1:       u_adc1.clock_enable = enable;
      2:       u_adc2.clock_enable = enable;
      default: u_adc3.clock_enable = enable;
    endcase
  endfunction

  function automatic void adc_timing(real half_period, int burst_on, int burst_off);
    u_adc0.half_period = half_period;
    u_adc1.half_period = half_period;
    u_adc2.half_period = half_period;
    u_adc3.half_period = half_period;
    u_adc0.burst_on    = burst_on;
    u_adc1.burst_on    = burst_on;
    u_adc2.burst_on    = burst_on;
    u_adc3.burst_on    = burst_on;
    u_adc0.burst_off   = burst_off;
    u_adc1.burst_off   = burst_off;
    u_adc2.burst_off   = burst_off;
    u_adc3.burst_off   = burst_off;
  endfunction

  function automatic int history_size(int port);
    case (port)
      0:       return u_adc0.history.size();
      1:       return u_adc1.history.size();
      2:       return u_adc2.history.size();
      default: return u_adc3.history.size();
    endcase
  endfunction

  function automatic bit [23:0] history_sample(int port, int index);
    case (port)
      0:       return u_adc0.history[index];
      1:       return u_adc1.history[index];
      2:       return u_adc2.history[index];
      default: return u_adc3.history[index];
    endcase
  endfunction

  // One longer low phase puts ports 0 to 2 on the edges of port 3's clock.
  bit adc_aligned = 0;

  task automatic adc_align();
    u_adc0.stretch_ns = u_adc3.phase_ns - u_adc0.phase_ns;
    u_adc1.stretch_ns = u_adc3.phase_ns - u_adc1.phase_ns;
    u_adc2.stretch_ns = u_adc3.phase_ns - u_adc2.phase_ns;
    #100.0;
    adc_aligned = 1;
  endtask

  function automatic longint adc_index(int port);
    case (port)
      0:       return u_adc0.index;
      1:       return u_adc1.index;
      2:       return u_adc2.index;
      default: return u_adc3.index;
    endcase
  endfunction

  // ---- AHB tasks ---------------------------------------------------------------------

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    u_ahb.access(0, address, 32'h0, data, error);
    if (error) fail($sformatf("AHB read of %03h answered ERROR", address[11:0]));
  endtask

  // A QCFG write makes the next QUERY load Qfp from QCFG.Q.
  task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    if (address == A_QCFG) qcfg_writing = 1;
    u_ahb.access(1, address, data, unused, error);
    if (error) fail($sformatf("AHB write of %03h answered ERROR", address[11:0]));
    if (address == A_QCFG) begin
      qcfg_writing = 0;
      if (!error) ref_q_load = 1;
    end
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %03h expected %08h seen %08h", what, address[11:0], expected, data));
  endtask

  task automatic port_read(input int port, input int index, output logic [31:0] data);
    ahb_read(port_address(port, index), data);
  endtask

  task automatic port_write(input int port, input int index, input logic [31:0] data);
    ahb_write(port_address(port, index), data);
  endtask

  task automatic wait_core_ready(input int limit_cycles);
    logic [31:0] status;
    int          tries;
    tries = 0;
    forever begin
      ahb_read(A_STATUS, status);
      if (status[0]) break;
      tries++;
      if (tries > limit_cycles) begin
        fail("STATUS[0] never showed the core side ready");
        break;
      end
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] ctrl;
    int          tries;
    tries = 0;
    forever begin
      ahb_read(A_CTRL, ctrl);
      if (!ctrl[8]) break;
      tries++;
      if (tries > 200) begin
        fail("inventory clear walk never finished (CTRL[8] stuck)");
        break;
      end
    end
  endtask

  // ---- reset ---------------------------------------------------------------------------

  // Both resets fall after time 0 and every clock runs while they are low, as
  // at power-up. A register behind a reset synchronizer that powers up at 0
  // sees no falling reset edge, so it clears only at an edge of its own clock.
  // stop_adc_clocks stops the ADC clocks before core_rst_n rises.
  task automatic reset_both(input bit stop_adc_clocks = 0);
    #1;
    core_rst_n = 0;
    hresetn    = 0;
    repeat (8) @(posedge hclk);
    if (stop_adc_clocks)
      for (int p = 0; p < 4; p++) adc_clock(p, 0);
    #3;
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    wait_core_ready(100);
    wait_clear_done();
  endtask

  task automatic read_hypotheses();
    logic [31:0] id;
    int          value;
    expect_read(A_ID, 32'h4152_4B42, "ID");
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_PORT_ID, id);
      if (id[31:16] != 16'h5250)
        fail($sformatf("port %0d PORT_ID %08h", p, id));
      value = id[15:0];
      if (p == 0) hyp_count = value;
      else if (value != hyp_count)
        fail($sformatf("port %0d HYPOTHESES %0d differs from port 0 (%0d)", p, value, hyp_count));
    end
    if (hyp_count < 4 || hyp_count > 64) begin
      fail($sformatf("HYPOTHESES %0d outside the model's range", hyp_count));
      hyp_count = 32;
    end
    note($sformatf("HYPOTHESES = %0d", hyp_count));
    for (int p = 0; p < 4; p++) models[p] = new(hyp_count);
    combiner = new(hyp_count);
    monitor_setup();
  endtask

  // ---- configuration -------------------------------------------------------------------

  // A capture length or timeout of -1 is derived from the reply timing below.
  int cfg_slen      = 6;
  int cfg_rn16      = -1;
  int cfg_epc       = -1;
  int cfg_timeout   = -1;
  int cfg_q         = 2;
  int cfg_c         = 5;
  int cfg_mcode     = 1;
  bit cfg_trext     = 0;
  int cfg_session   = 0;
  bit cfg_target    = 0;
  bit cfg_dr        = 0;
  longint cfg_thr_detect = 0;
  longint cfg_thr_chan   = 70000;
  bit cfg_chan_fixed = 0;
  int cfg_coll      = 4;
  int cfg_dc_shift  = 10;
  int cfg_mu_shift  = 12;
  int cfg_gain_i    = 127;
  int cfg_gain_q    = 0;
  int cfg_freq_step = -1;

  // Lanes step down by a quarter cycle a window from the reply's frequency.
  // Closer lanes correlate almost as well as the matched one, and their
  // near-ties move b(w) often enough to make clean replies look collided.
  function automatic int lane_step();
    return (cfg_freq_step >= 0) ? cfg_freq_step : (65536 - 16384 / wlen) & 16'hFFFF;
  endfunction

  // The reply sits on the lanes of frequency index base_index.
  int base_index = 0;

  function automatic int lane_base();
    return (freq_word - base_index * lane_step()) & 16'hFFFF;
  endfunction

  // ---- reply timing --------------------------------------------------------------------

  // Replies start t1_windows after the mark plus a spread over one symbol,
  // taken in turn from a list in quarter windows. A start half a window off
  // is left out, because each window then holds equal parts of two half
  // symbols. Where a start makes a clean reply collide at the lanes chosen,
  // the runs that must read the tag leave it out of their list. Starts are
  // placed start_lead samples early, which centres the half symbols on the
  // windows behind the decimator's delay, and a start must decode within
  // start_margin samples either side, since sample 0 of a capture lies that
  // close to the mark only in the gated runs.
  int t1_windows = 1;
  int start_lead = 4;
  int start_margin = 3;
  int spread_all [6] = '{0, 5, 3, 1, 7, 4};
  int spread_quarters [$] = '{0, 5, 3, 1, 7, 4};
  bit spread_on = 1;
  int spread_next = 0;
  int start_eighths = -1;

  function automatic int pilot_symbols();
    return cfg_trext ? 16 : 4;
  endfunction

  // Windows from the mark to the end of the latest reply of count bits
  function automatic int reply_windows(int count);
    return t1_windows + 2 + 2 * (pilot_symbols() + 6 + count + 1);
  endfunction

  // Capture lengths cover the latest reply and the search bound's 4 windows.
  function automatic int rn16_windows();
    return (cfg_rn16 >= 0) ? cfg_rn16 : reply_windows(16) + 4;
  endfunction

  function automatic int epc_windows();
    return (cfg_epc >= 0) ? cfg_epc : reply_windows(128) + 4;
  endfunction

  // The timeout counts filled windows, and the preamble's end is known only
  // after the pass of the snapshot that holds it, so two snapshots are added.
  function automatic int timeout_windows();
    if (cfg_timeout >= 0) return cfg_timeout;
    return reply_windows(0) + 2 + 2 * (((1 << cfg_slen) + wlen - 1) / wlen);
  endfunction

  function automatic logic [31:0] capcfg_value();
    return cfg_slen | (wlen << 8) | (rn16_windows() << 16);
  endfunction

  function automatic logic [31:0] capcfg2_value();
    return epc_windows() | (timeout_windows() << 16);
  endfunction

  function automatic logic [31:0] qcfg_value();
    return cfg_q | (cfg_c << 8) | (cfg_session << 16) | (cfg_target << 18) | (cfg_dr << 19) | (cfg_mcode << 20) |
           (cfg_trext << 22);
  endfunction

  task automatic configure();
    if (tags_on && half_symbol(1 << cfg_mcode, freq_word) != 8 * wlen)
      fail($sformatf("settings: M %0d at frequency word %0d does not give W = %0d", 1 << cfg_mcode, freq_word, wlen));
    ahb_write(A_CAPCFG, capcfg_value());
    ahb_write(A_CAPCFG2, capcfg2_value());
    ahb_write(A_QCFG, qcfg_value());
    ahb_write(A_THR_DETECT, cfg_thr_detect[31:0]);
    ahb_write(A_THR_CHAN, cfg_thr_chan[31:0]);
    ahb_write(A_COLL_LIMIT, cfg_coll);
    for (int p = 0; p < 4; p++) begin
      port_write(p, P_FREQ_BASE, lane_base());
      port_write(p, P_FREQ_STEP, lane_step());
      port_write(p, P_DC_CFG, cfg_dc_shift);
      port_write(p, P_LMS_CFG, cfg_mu_shift);
      port_write(p, P_LOOP_GAIN, (cfg_gain_i & 8'hFF) | ((cfg_gain_q & 8'hFF) << 8));
      models[p].freq_base = lane_base();
      models[p].freq_step = lane_step();
      models[p].dc_shift  = cfg_dc_shift;
      models[p].mu_shift  = cfg_mu_shift;
      models[p].gain_i    = cfg_gain_i;
      models[p].gain_q    = cfg_gain_q;
    end
    expect_read(A_CAPCFG, capcfg_value(), "CAPCFG read back");
    expect_read(A_CAPCFG2, capcfg2_value(), "CAPCFG2 read back");
    expect_read(A_QCFG, qcfg_value(), "QCFG read back");
    expect_read(A_THR_DETECT, cfg_thr_detect[31:0], "THR_DETECT read back");
  endtask

  // ---- trial captures --------------------------------------------------------------------

  // The model over one reply alone, in a capture from sample 0 with fresh
  // port state. Whatever is on the air stays there.
  port_model trial_ports [4];

  function automatic combine_model trial(longint start, bit [127:0] data, int count, bit [3:0] mask, int windows,
                                         reply_shape_t shape, longint thr_detect);
    combine_model result;
    reply_t       saved [$];
    int           sample_i;
    int           sample_q;
    saved = air;
    air_clear();
    air_reply(start, 8 * wlen, freq_word, amp, data, count, shape, reply_phase);
    for (int p = 0; p < 4; p++) begin
      trial_ports[p] = new(hyp_count);
      trial_ports[p].freq_base = lane_base();
      trial_ports[p].freq_step = lane_step();
      trial_ports[p].start_capture(windows, wlen);
      if (!mask[p]) continue;
      for (int n = 0; n < windows * wlen * 8 + 8; n++) begin
        air_sample(p, n, sample_i, sample_q);
        trial_ports[p].push(clamp12(sample_i), clamp12(sample_q));
      end
    end
    air = saved;
    result = new(hyp_count);
    result.thr_chan   = cfg_thr_chan;
    result.thr_detect = thr_detect;
    result.coll_limit = cfg_coll;
    result.pilot      = shape.pilot;
    result.run(trial_ports, mask, windows, count, count == 128);
    return result;
  endfunction

  function automatic longint spread_start(int quarters);
    return longint'(8 * wlen * t1_windows + 2 * wlen * quarters - start_lead);
  endfunction

  // Places THR_CHAN at half the weakest port's full window, so an estimate
  // comes from a window that the reply fills at least half, and THR_DETECT
  // at a quarter of the weakest reply window's energy.
  function automatic void calibrate();
    combine_model result;
    reply_shape_t shape;
    longint       full_chan;
    longint       reply_energy;
    longint       quiet_energy;
    longint       lane;
    int           windows;
    int           last;
    shape   = clean_shape(cfg_trext);
    last    = t1_windows + 2 * (shape.pilot + 6 + 16);
    windows = last + 4;
    result  = trial(spread_start(0), 128'h96C3, 16, zone_mask, windows, shape, 64'hFFFF_FFFF);
    full_chan = 64'hFFFF_FFFF;
    for (int p = 0; p < 4; p++) begin
      longint best;
      if (!zone_mask[p]) continue;
      best = 0;
      for (int h = 0; h < hyp_count; h++) begin
        lane = magnitude(trial_ports[p].results[(t1_windows + 2) * hyp_count + h].acc_i) +
               magnitude(trial_ports[p].results[(t1_windows + 2) * hyp_count + h].acc_q);
        if (lane > best) best = lane;
      end
      if (best < full_chan) full_chan = best;
    end
    if (!cfg_chan_fixed) cfg_thr_chan = full_chan / 2;

    // with a port that may drop out, every three-port mask must still detect
    reply_energy = 64'hFFFF_FFFF;
    quiet_energy = 0;
    for (int drop = -1; drop < 4; drop++) begin
      bit [3:0] mask;
      if (drop >= 0 && live_ports == 4) break;
      mask = zone_mask;
      if (drop >= 0) mask[drop] = 0;
      result.thr_chan   = cfg_thr_chan;
      result.thr_detect = 64'hFFFF_FFFF;
      result.run(trial_ports, mask, windows, 16, 0);
      for (int w = 0; w < windows; w++) begin
        if (w < t1_windows && result.energy[w] > quiet_energy) quiet_energy = result.energy[w];
        if (w > t1_windows && w < last && result.energy[w] < reply_energy) reply_energy = result.energy[w];
      end
    end
    cfg_thr_detect = reply_energy / 4;
    note($sformatf("calibration W=%0d f=%0d: full lane %0d, THR_CHAN %0d, reply e %0d, quiet e %0d, THR_DETECT %0d",
                   wlen, freq_word, full_chan, cfg_thr_chan, reply_energy, quiet_energy, cfg_thr_detect));
    if (quiet_energy * 2 >= cfg_thr_detect) fail("calibration: quiet windows too close to the reply for a threshold");
  endfunction

  // Keeps the starts of the spread at which a clean RN16 reply decodes, and
  // returns their number.
  function automatic int spread_decodes();
    combine_model result;
    bit usable;
    spread_quarters.delete();
    foreach (spread_all[k]) begin
      usable = 1;
      for (int shift = -start_margin; shift <= start_margin && usable; shift += (start_margin > 0) ? start_margin : 1) begin
        result = trial(spread_start(spread_all[k]) + shift, 128'h5A3C, 16, zone_mask, rn16_windows(),
                       clean_shape(cfg_trext), cfg_thr_detect);
        if (result.slot_class != CLASS_SINGLE || result.bits[15:0] != 16'h5A3C) begin
          note($sformatf("start %0d quarters late, %0d samples off: class %0d, bits %04h, %0d windows off h*",
                         spread_all[k], shift, result.slot_class, result.bits[15:0], result.off_count));
          usable = 0;
        end
      end
      if (usable) spread_quarters.push_back(spread_all[k]);
    end
    spread_next = 0;
    return spread_quarters.size();
  endfunction

  // Decodes an ideal EPC reply with the model and tells whether it comes out
  // SINGLE with the right bits.
  function automatic bit ideal_reply_decodes();
    combine_model result;
    bit [127:0]   record;
    record = 128'h3000_E200_3412_0123_4567_89AB_0055_48FD;
    result = trial(spread_start(0), record, 128, zone_mask, reply_windows(128) + 4, clean_shape(cfg_trext), cfg_thr_detect);
    return result.slot_class == CLASS_SINGLE && result.bits == record;
  endfunction

  // h* of an ideal RN16 reply over the read zone, or -1 if it does not
  // decode, and whether every masked port set its estimate in the window
  // where the reply was detected.
  bit estimates_at_detection = 0;

  function automatic int ideal_best_hyp();
    combine_model result;
    result = trial(spread_start(0), 128'h5A3C, 16, zone_mask, rn16_windows(), clean_shape(cfg_trext), cfg_thr_detect);
    estimates_at_detection = 1;
    for (int p = 0; p < 4; p++)
      if (zone_mask[p] && result.chan_win[p] != result.det_win) estimates_at_detection = 0;
    if (result.slot_class != CLASS_SINGLE || result.bits[15:0] != 16'h5A3C) return -1;
    return result.best_hyp;
  endfunction

  // Chooses the first lane step with which an ideal reply decodes cleanly at
  // every start of the spread, else the one that keeps the most starts.
  function automatic void pick_step();
    int candidates [5];
    int best_step;
    int best_count;
    int count;
    candidates = '{(65536 - 16384 / wlen) & 16'hFFFF, 16384 / wlen, 12288, 32768 / wlen,
                   (65536 - 32768 / wlen) & 16'hFFFF};
    best_step  = -1;
    best_count = 0;
    foreach (candidates[k]) begin
      cfg_freq_step = candidates[k];
      calibrate();
      if (!ideal_reply_decodes()) continue;
      count = spread_decodes();
      if (count == $size(spread_all)) begin
        note($sformatf("lane step %0d", cfg_freq_step));
        return;
      end
      if (count > best_count) begin
        best_step  = cfg_freq_step;
        best_count = count;
      end
    end
    if (best_step < 0) begin
      fail($sformatf("no lane step decodes an ideal reply at W=%0d, f=%0d", wlen, freq_word));
      return;
    end
    cfg_freq_step = best_step;
    calibrate();
    void'(spread_decodes());
    note($sformatf("lane step %0d, %0d of %0d starts of the spread decode", cfg_freq_step, best_count,
                   $size(spread_all)));
  endfunction

  task automatic start_reader(input bit [3:0] zone);
    round_known = 0;
    ref_q_load  = 1;
    ahb_write(A_CTRL, 1 | (zone << 4));
  endtask

  task automatic stop_reader();
    ahb_write(A_CTRL, 0);
    round_known = 0;
  endtask

  // ---- tag model and reference marks ----------------------------------------------------

  // The next RN16 reply may take a shape of the preamble cases, and the bench
  // then says whether its slot must end NO_PREAMBLE. An EPC reply can be
  // lost, so that the EPC capture ends at its timeout.
  reply_shape_t next_shape;
  bit           shape_set = 0;
  bit           shape_no_preamble = 0;
  bit           slot_no_preamble = 0;
  bit           epc_lost = 0;
  longint       reply_start = 0;
  longint       reply_data_index = 0;
  int           reply_half = 0;

  // At the end of every transmission the tags react to the command, and the
  // ADC sources restart their sample index at the expected capture start.
  always begin
    int           repliers [$];
    bit           epc_reply [$];
    bit [127:0]   data;
    int           transfers;
    bit           slot_command;
    reply_shape_t shape;
    @(u_tx.finished);
    reply_kind.delete();
    reply_pending = 0;
    slot_command = u_tx.current[31:28] inside {OP_QUERY, OP_QUERYREP, OP_QUERYADJUST};
    if (tags_on && tags != null) begin
      air_clear();
      // applied at a slot command, whatever order the processes woke in
      if (tags_forget && slot_command) begin
        foreach (tags.tags[i]) begin
          tags.tags[i].done         = 0;
          tags.tags[i].acknowledged = 0;
        end
        tags_forget = 0;
      end
      tags.command(u_tx.current, repliers, epc_reply);
      if (repliers.size() > 0 && tags.miller < 2)
        fail($sformatf("tags asked for FM0 by %08h, which the ports cannot receive", u_tx.current));

      // start of this command's replies, T1 and the spread in the tag's own half symbols
      reply_half  = half_symbol(tags.miller, freq_word);
      reply_start = longint'(reply_half) * t1_windows - start_lead;
      if (start_eighths >= 0) begin
        reply_start = reply_start + longint'(reply_half) * start_eighths / 8;
      end else if (spread_on) begin
        reply_start = reply_start + longint'(reply_half / 4) * spread_quarters[spread_next];
        spread_next = (spread_next + 1) % spread_quarters.size();
      end
      if (slot_command) slot_no_preamble = 0;

      for (int k = 0; k < repliers.size(); k++) begin
        data = epc_reply[k] ? tags.record(repliers[k]) : {112'h0, tags.tags[repliers[k]].rn16};
        if (epc_reply[k] && epc_corrupt) begin
          data[40]    = !data[40];
          epc_corrupt = 0;
        end
        if (epc_reply[k] && epc_lost) continue;
        shape = clean_shape(tags.trext);
        if (!epc_reply[k] && shape_set) begin
          shape            = next_shape;
          slot_no_preamble = shape_no_preamble;
        end
        air_reply(reply_start, reply_half, freq_word, tag_amp.exists(repliers[k]) ? tag_amp[repliers[k]] : amp,
                  data, epc_reply[k] ? 128 : 16, shape,
                  tag_phase.exists(repliers[k]) ? tag_phase[repliers[k]] : reply_phase);
        reply_data_index = reply_start + longint'(reply_half) * (shape.lead + 2 * shape.pilot + 12);
        reply_kind.push_back(epc_reply[k] ? 128 : 16);
        if (verbose)
          note($sformatf("tag %0d answers %08h with %s %h, start %0d", repliers[k], u_tx.current,
                         epc_reply[k] ? "EPC" : "RN16", epc_reply[k] ? data : data[15:0], reply_start));
      end
      if (slot_command) shape_set = 0;
      if (interferer_freq != 0 && slot_command) begin
        air_reply(reply_start, reply_half, interferer_freq, amp, 128'h5C3A, 16, clean_shape(tags.trext));
        reply_kind.push_back(16);
        interferer_freq = 0;
      end
      if (slot_command) slot_repliers = air.size();
      if (air.size() > 0) begin
        reply_end_index = reply_end(0) - 2 * reply_half;
        reply_pending = 1;
      end
    end
    // A command taken before the mark (the slot command after a NAK) has no
    // capture in between, so its own end places the mark.
    transfers = u_tx.commands.size();
    repeat (mark_delay) @(posedge core_clk);
    #1;
    if (u_tx.commands.size() == transfers) begin
      adc_mark();
      if (clocks_at_mark) begin
        for (int p = 0; p < 4; p++) adc_clock(p, 1);
        clocks_at_mark = 0;
      end
    end
  end

  always @(u_tx.transferred) begin
    if (gated_mode) adc_stop();
  end

  // ---- command fields and Q-algorithm reference --------------------------------------------

  // The class of each RN16 slot is taken from the air: an ACK means SINGLE,
  // no reply means EMPTY, and replies that drew no ACK mean COLLIDED. An ACK
  // followed by NAK raises Qfp by C, as a collided slot does.
  bit slot_open      = 0;
  bit slot_acked     = 0;
  bit slot_nak     = 0;
  int slot_repliers  = 0;
  int ref_qfp        = 0;
  int ref_q_sent     = 0;
  int ref_c          = 0;
  int ref_session    = 0;
  int ref_slot_count = 0;
  int ref_empty      = 0;
  int ref_single     = 0;
  int ref_collided   = 0;
  int ref_no_preamble = 0;
  int slot_commands  = 0;
  int ended_repliers = 0;
  bit ended_no_preamble = 0;

  function automatic int rounded_q(int qfp);
    return (qfp >> 4) + ((qfp >> 3) & 1);
  endfunction

  function automatic void check_command_fields(bit [31:0] command);
    case (int'(command[31:28]))
      OP_QUERY:
        if (command[23:22] != cfg_session[1:0] || command[21] != cfg_target || command[20] != cfg_dr ||
            command[19:18] != cfg_mcode[1:0] || command[17] != cfg_trext || command[16:0] != 0)
          fail($sformatf("QUERY %08h, QCFG holds session %0d target %0d dr %0d M %0d TRext %0d", command,
                         cfg_session, cfg_target, cfg_dr, cfg_mcode, cfg_trext));
      OP_QUERYREP:
        if (command[27:24] != 0 || command[21:0] != 0 || (round_known && command[23:22] != ref_session[1:0]))
          fail($sformatf("QUERYREP %08h, round session %0d", command, ref_session));
      OP_QUERYADJUST:
        if (command[27:24] != 0 || command[21:2] != 0 || !(command[1:0] inside {2'b01, 2'b11}) ||
            (round_known && command[23:22] != ref_session[1:0]))
          fail($sformatf("QUERYADJUST %08h, round session %0d", command, ref_session));
      OP_ACK:
        if (command[27:16] != 0) fail($sformatf("ACK %08h has bits set outside the RN16", command));
      OP_NAK:
        if (command[27:0] != 0) fail($sformatf("NAK %08h has bits set", command));
      default:
        fail($sformatf("command %08h has no known opcode", command));
    endcase
  endfunction

  always @(u_tx.transferred) begin
    bit [31:0] command;
    int        opcode;
    int        expected;
    int        q_expected;
    int        q_now;
    command = u_tx.current;
    opcode  = command[31:28];
    check_command_fields(command);
    if (opcode == OP_ACK) begin
      if (round_known && slot_open && !slot_acked) ref_single++;
      slot_acked = 1;
    end
    if (opcode == OP_NAK && slot_acked) slot_nak = 1;
    if (opcode inside {OP_QUERY, OP_QUERYREP, OP_QUERYADJUST}) begin
      slot_commands++;

      // result of the slot that just ended
      if (round_known && slot_open) begin
        if (!slot_acked && slot_repliers == 0) begin
          ref_empty++;
          ref_qfp = (ref_qfp > ref_c) ? ref_qfp - ref_c : 0;
        end else if (!slot_acked) begin
          if (slot_no_preamble) ref_no_preamble++;
          else ref_collided++;
          ref_qfp = (ref_qfp + ref_c > 240) ? 240 : ref_qfp + ref_c;
        end else if (slot_nak) begin
          ref_qfp = (ref_qfp + ref_c > 240) ? 240 : ref_qfp + ref_c;
        end
        q_now = rounded_q(ref_qfp);
        if (ref_slot_count == (1 << ref_q_sent)) expected = OP_QUERY;
        else if (q_now != ref_q_sent) expected = OP_QUERYADJUST;
        else expected = OP_QUERYREP;
        if (opcode != expected)
          fail($sformatf("Q-algorithm: %08h after slot %0d of %0d (Q %0d, Qfp %0d/16), expected opcode %0d", command,
                         ref_slot_count, 1 << ref_q_sent, ref_q_sent, ref_qfp, expected));
        else if (opcode == OP_QUERYADJUST && command[1:0] != ((q_now > ref_q_sent) ? 2'b01 : 2'b11))
          fail($sformatf("QUERYADJUST %08h, Q goes from %0d to %0d", command, ref_q_sent, q_now));
      end

      // round state after this command
      case (opcode)
        OP_QUERY: begin
          if (qcfg_writing)
            fail($sformatf("QUERY %08h sent during a QCFG write, so its Q is not known; stimulus unusable", command));
          // Qfp carries over from round to round unless QCFG.Q reloads it
          if (ref_q_load) begin
            ref_qfp    = cfg_q << 4;
            q_expected = cfg_q;
          end else begin
            q_expected = round_known ? rounded_q(ref_qfp) : -1;
          end
          if (q_expected >= 0 && command[27:24] != q_expected)
            fail($sformatf("QUERY %08h carries Q %0d, expected %0d (%s)", command, command[27:24], q_expected,
                           ref_q_load ? "QCFG.Q" : $sformatf("round(Qfp) of Qfp %0d/16", ref_qfp)));
          ref_q_load     = 0;
          ref_q_sent     = command[27:24];
          ref_c          = cfg_c;
          ref_session    = cfg_session;
          ref_slot_count = 1;
          round_known    = q_expected >= 0;
        end
        OP_QUERYADJUST: begin
          ref_q_sent     = rounded_q(ref_qfp);
          ref_slot_count = 1;
        end
        default: ref_slot_count++;
      endcase
      slot_open         = round_known;
      slot_acked        = 0;
      slot_nak        = 0;
      ended_repliers    = slot_repliers;
      ended_no_preamble = slot_no_preamble;
      slot_repliers     = 0;
    end
  end

  always @(negedge core_rst_n) begin
    round_known     = 0;
    ref_q_load      = 1;
    ref_empty       = 0;
    ref_single      = 0;
    ref_collided    = 0;
    ref_no_preamble = 0;
  end

  task automatic clear_slot_stats();
    ahb_write(A_SLOT_STATS, 0);
    ref_empty       = 0;
    ref_single      = 0;
    ref_collided    = 0;
    ref_no_preamble = 0;
  endtask

  // Read while a command is held or just taken, so every finished slot is counted.
  task automatic check_slot_stats(input string where);
    logic [31:0] stats;
    ahb_read(A_SLOT_STATS, stats);
    if (stats[7:0] != ref_empty[7:0] || stats[15:8] != ref_single[7:0] || stats[23:16] != ref_collided[7:0] ||
        stats[31:25] != ref_no_preamble[6:0])
      fail($sformatf("%s: SLOT_STATS %08h, expected empty %0d single %0d collided %0d no preamble %0d", where, stats,
                     ref_empty, ref_single, ref_collided, ref_no_preamble));
  endtask

  // Time at which port 0 sent the last sample of the current reply's data,
  // ahead of its dummy 1.
  always @(posedge adc_clk[0]) begin
    if (reply_pending && adc_index(0) == reply_end_index - 1) begin
      reply_end_time = $realtime + 5.0;
      reply_pending  = 0;
    end
  end

  // ---- canceller pin trace ------------------------------------------------------------

  bit [19:0] canc_trace [4][$];
  realtime   canc_change_time [4];

  always @(canc_code[0]) begin canc_trace[0].push_back(canc_code[0]); canc_change_time[0] = $realtime; end
  always @(canc_code[1]) begin canc_trace[1].push_back(canc_code[1]); canc_change_time[1] = $realtime; end
  always @(canc_code[2]) begin canc_trace[2].push_back(canc_code[2]); canc_change_time[2] = $realtime; end
  always @(canc_code[3]) begin canc_trace[3].push_back(canc_code[3]); canc_change_time[3] = $realtime; end

  // ---- watchdog and end ------------------------------------------------------------------

  task automatic finish_bench();
    if (u_ahb.timed_out) fail("AHB access timed out");
    monitor_summary();
    $display("checks done: %0d errors", error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running", test_name));
        finish_bench();
      end
    end
  end

  // ---- report queue --------------------------------------------------------------------

  typedef struct {
    bit         is_new;
    bit         full;
    bit [3:0]   mask;
    int         index;
    bit [127:0] record;
  } report_t;

  report_t reports [$];

  task automatic drain_reports();
    logic [31:0] level;
    logic [31:0] word;
    report_t     report;
    ahb_read(A_RQ_LEVEL, level);
    while (level[9:0] >= 5) begin
      ahb_read(A_RQ_DATA, word);
      if (word[31:24] != 8'hA5 || word[18:11] != 0)
        fail($sformatf("report header %08h malformed", word));
      report.is_new = word[23];
      report.full   = word[10];
      report.mask   = word[22:19];
      report.index  = word[9:0];
      for (int k = 0; k < 4; k++) begin
        ahb_read(A_RQ_DATA, word);
        report.record = {report.record[95:0], word};
      end
      reports.push_back(report);
      note($sformatf("report: new=%0d full=%0d mask=%h index=%0d record=%032h", report.is_new, report.full,
                     report.mask, report.index, report.record));
      level = level - 5;
    end
  endtask

  // Pops the queue one word at a time while the reader is stopped, with
  // RQ_LEVEL and STATUS[1] read after every pop.
  task automatic drain_reports_by_word();
    logic [31:0] level;
    logic [31:0] status;
    logic [31:0] words [$];
    report_t     report;
    int          total;
    ahb_read(A_RQ_LEVEL, level);
    total = level[9:0];
    if (total % 5 != 0) fail($sformatf("RQ_LEVEL %0d with the reader stopped is not whole reports", total));
    for (int k = 1; k <= total; k++) begin
      ahb_read(A_RQ_DATA, level);
      words.push_back(level);
      expect_read(A_RQ_LEVEL, total - k, "RQ_LEVEL after a pop");
      ahb_read(A_STATUS, status);
      if (status[1] != (k < total)) fail($sformatf("STATUS %08h with %0d words left", status, total - k));
    end
    expect_read(A_RQ_DATA, 0, "RQ_DATA of an empty queue");
    expect_read(A_RQ_LEVEL, 0, "RQ_LEVEL after a pop of an empty queue");
    while (words.size() >= 5) begin
      level = words.pop_front();
      if (level[31:24] != 8'hA5 || level[18:11] != 0) fail($sformatf("report header %08h malformed", level));
      report.is_new = level[23];
      report.full   = level[10];
      report.mask   = level[22:19];
      report.index  = level[9:0];
      for (int k = 0; k < 4; k++) report.record = {report.record[95:0], words.pop_front()};
      reports.push_back(report);
      note($sformatf("report: new=%0d full=%0d mask=%h index=%0d record=%032h", report.is_new, report.full,
                     report.mask, report.index, report.record));
    end
  endtask

  function automatic int find_tag(bit [127:0] record);
    for (int i = 0; i < tags.tags.size(); i++)
      if (tags.record(i) == record) return i;
    return -1;
  endfunction

  function automatic int find_rn16(bit [15:0] rn16);
    for (int i = 0; i < tags.tags.size(); i++)
      if (tags.tags[i].rn16 == rn16) return i;
    return -1;
  endfunction

  // ---- counters ----------------------------------------------------------------------------

  logic [31:0] samples_mark [4];
  logic [31:0] cycles_mark [4];
  logic [31:0] dropped_mark [4];
  logic [31:0] results_mark [4];

  task automatic read_counters(output logic [31:0] samples [4], output logic [31:0] cycles [4]);
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_CYCLES_RUN, cycles[p]);
      port_read(p, P_SAMPLES_RUN, samples[p]);
    end
  endtask

  // ============================================================================
  // ---- gated captures: bit-accurate model comparison -------------------------------
  // ============================================================================

  // In these runs every ADC stream stops at each transfer and starts again 40
  // core cycles after the transmission ends, after cap_run has risen and
  // before the stall counter can fire, so the first valid sample after the
  // mark is the capture's sample 0.

  logic [31:0] prev_samples [4];
  logic [31:0] prev_results [4];
  int          captures_checked = 0;
  int          expect_bits_now = 16;
  int          last_class = -1;
  bit [127:0]  last_bits;
  int          last_det_win = -1;
  int          last_result_count [4];
  bit          capture_cut = 0;

  task automatic check_canc_trace(input int port, input longint first, input longint count, ref bit [19:0] codes [$]);
    int position;
    position = 0;
    foreach (canc_trace[port][k]) begin
      while (position < codes.size() && codes[position] != canc_trace[port][k]) position++;
      if (position >= codes.size()) begin
        fail($sformatf("port %0d canc_code %05h at the pins is not a model code after samples %0d..%0d",
                       port, canc_trace[port][k], first, first + count));
        return;
      end
    end
  endtask

  // Compares one finished capture of every port with the model.
  task automatic check_capture(input bit [3:0] mask, input bit expect_crc);
    logic [31:0] samples;
    logic [31:0] results;
    logic [31:0] last;
    logic [31:0] canc;
    logic [31:0] dropped;
    logic [31:0] status;
    longint      consumed;
    longint      sent_results;
    int          windows;
    int          min_windows;
    bit [19:0]   codes [$];
    bit [23:0]   sample;

    min_windows = 1 << 20;
    for (int p = 0; p < 4; p++) begin
      if (gated_lean && !mask[p]) continue;
      port_read(p, P_SAMPLES_RUN, samples);
      port_read(p, P_RESULTS, results);
      port_read(p, P_LAST_RESULT, last);
      port_read(p, P_CANC_READ, canc);
      port_read(p, P_DROPPED, dropped);
      port_read(p, P_STATUS, status);
      consumed     = longint'(samples - prev_samples[p]);
      sent_results = longint'(results - prev_results[p]);
      prev_samples[p] = samples;
      prev_results[p] = results;
      last_result_count[p] = int'(sent_results);
      if (status[0]) fail($sformatf("port %0d cap_run still high during transmit", p));
      if (dropped != 0) fail($sformatf("port %0d DROPPED = %0d in a gated run", p, dropped));
      if (consumed + history_skip[p] > history_size(p)) begin
        fail($sformatf("port %0d consumed %0d samples but only %0d were sent after the mark, %0d of them lost",
                       p, consumed, history_size(p), history_skip[p]));
        consumed = history_size(p) - history_skip[p];
      end
      windows = int'((sent_results + hyp_count - 1) / hyp_count);
      if (mask[p] && sent_results / hyp_count < min_windows) min_windows = int'(sent_results / hyp_count);

      // model over exactly the consumed samples
      codes.delete();
      codes.push_back(models[p].code());
      models[p].start_capture(windows, wlen);
      for (longint n = 0; n < consumed; n++) begin
        sample = history_sample(p, int'(n) + history_skip[p]);
        models[p].push($signed(sample[23:12]), $signed(sample[11:0]));
        codes.push_back(models[p].code());
      end
      check_canc_trace(p, models[p].consumed - consumed, consumed, codes);
      canc_trace[p].delete();
      if (canc[19:0] != models[p].code())
        fail($sformatf("port %0d CANC_READ %05h, model %05h after %0d samples", p, canc[19:0],
                       models[p].code(), consumed));
      if (canc_code[p] != models[p].code())
        fail($sformatf("port %0d canc_code pins %05h, model %05h after %0d samples", p, canc_code[p],
                       models[p].code(), consumed));
      check_boundary_results(p, sent_results);
      if (sent_results > 0) begin
        if (models[p].results.size() < sent_results)
          fail($sformatf("port %0d sent %0d results, model has %0d from %0d samples", p, sent_results,
                         models[p].results.size(), consumed));
        else if (last != {models[p].results[sent_results - 1].acc_i[23:0],
                          models[p].results[sent_results - 1].acc_q[23:16]})
          fail($sformatf("port %0d LAST_RESULT %08h, model %06h_%06h (result %0d, window %0d hyp %0d)", p,
                         last, models[p].results[sent_results - 1].acc_i[23:0],
                         models[p].results[sent_results - 1].acc_q[23:0], sent_results - 1,
                         models[p].results[sent_results - 1].window, models[p].results[sent_results - 1].hyp));
      end
      note($sformatf("port %0d capture: %0d samples, %0d results, canc %05h, last %08h", p, consumed,
                     sent_results, canc[19:0], last));
    end

    // Ports whose samples arrive on the same edges run in step, and the
    // crossbar drives each corr_ready from its own skid, so every masked port
    // has sent the same number of results when cap_run falls.
    if (adc_aligned)
      for (int p = 0; p < 4; p++)
        for (int other = p + 1; other < 4; other++)
          if (mask[p] && mask[other] && last_result_count[p] != last_result_count[other])
            fail($sformatf("ports %0d and %0d on the same ADC edges sent %0d and %0d results", p, other,
                           last_result_count[p], last_result_count[other]));

    if (min_windows == (1 << 20)) min_windows = 0;
    combiner.thr_detect = cfg_thr_detect;
    combiner.thr_chan   = cfg_thr_chan;
    combiner.coll_limit = cfg_coll;
    combiner.pilot      = pilot_symbols();
    combiner.run(models, mask, min_windows, expect_bits_now, expect_crc);
    check_combining(min_windows, expect_bits_now);
    last_class   = combiner.slot_class;
    last_bits    = combiner.bits;
    last_det_win = combiner.preamble_end;
    note($sformatf("model slot: class %0d, detection window %0d, preamble end %0d, h* %0d, %0d bits %h, %0d off-h* windows",
                   combiner.slot_class, combiner.det_win, combiner.preamble_end, combiner.best_hyp,
                   combiner.bit_count, combiner.bits, combiner.off_count));

    // The SLOT_STATS and Q-algorithm references take an RN16 slot's class
    // from the air, a reply without an ACK counting as COLLIDED unless the
    // bench shaped it to fail the preamble search. The model must agree on
    // EMPTY, and its choice between COLLIDED and NO_PREAMBLE, which the
    // Q-algorithm treats alike, moves the count. A slot command after a NAK
    // follows no capture, and a capture cut by CTRL.run ends no slot.
    if (expect_bits_now == 16 && min_windows > 0 && !capture_cut && last_class != CLASS_SINGLE) begin
      if (ended_repliers == 0 && last_class != CLASS_EMPTY)
        fail($sformatf("model class %0d for a slot without a reply", last_class));
      else if (ended_repliers > 0 && last_class == CLASS_EMPTY)
        fail($sformatf("model class EMPTY for a slot with %0d replies", ended_repliers));
      else if (ended_repliers > 0 && (last_class == CLASS_NO_PREAMBLE) != ended_no_preamble && round_known) begin
        note($sformatf("model class %0d for a reply counted as %s", last_class,
                       ended_no_preamble ? "NO_PREAMBLE" : "COLLIDED"));
        if (ended_no_preamble) begin
          ref_no_preamble--;
          ref_collided++;
        end else begin
          ref_collided--;
          ref_no_preamble++;
        end
      end
    end
    captures_checked++;
  endtask

  // Checks the command that followed a capture against the model's class.
  function automatic void check_next_command(bit [31:0] command, bit after_epc);
    int opcode;
    opcode = command[31:28];
    if (!after_epc && last_class == CLASS_SINGLE) begin
      if (opcode != OP_ACK)
        fail($sformatf("model decoded RN16 %04h (SINGLE), design sent %08h", last_bits[15:0], command));
      else if (command[15:0] != last_bits[15:0])
        fail($sformatf("ACK carries RN16 %04h, model decoded %04h", command[15:0], last_bits[15:0]));
    end else if (after_epc && last_class != CLASS_SINGLE) begin
      if (opcode != OP_NAK)
        fail($sformatf("after an EPC capture of class %0d the design sent %08h, expected NAK", last_class, command));
    end else begin
      if (opcode != OP_QUERY && opcode != OP_QUERYREP && opcode != OP_QUERYADJUST)
        fail($sformatf("after class %0d the design sent %08h, expected a slot command", last_class, command));
    end
  endfunction

  // Polls every port during a transmission and checks that no DSP state moves.
  task automatic poll_during_transmit(input int rounds);
    logic [31:0] first [4][6];
    logic [31:0] again;
    bit [19:0]   pins [4];
    int          index [6] = '{P_CANC_READ, P_SAMPLES_RUN, P_CYCLES_RUN, P_STATUS, P_LAST_RESULT, P_RESULTS};
    for (int p = 0; p < 4; p++) begin
      pins[p] = canc_code[p];
      for (int k = 0; k < 6; k++) port_read(p, index[k], first[p][k]);
    end
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 6; k++) begin
          port_read(p, index[k], again);
          if (again != first[p][k])
            fail($sformatf("port %0d register %0d moved during transmit: %08h to %08h", p, index[k],
                           first[p][k], again));
        end
    for (int p = 0; p < 4; p++)
      if (canc_code[p] != pins[p])
        fail($sformatf("port %0d canc_code moved during transmit: %05h to %05h", p, pins[p], canc_code[p]));
  endtask

  int next_command = 0;

  // Takes the next command from the encoder's record, in order.
  task automatic wait_transfer(input int limit_cycles, output bit [31:0] command);
    for (int c = 0; c < limit_cycles && u_tx.commands.size() <= next_command; c++)
      @(posedge core_clk);
    if (u_tx.commands.size() <= next_command) begin
      fail($sformatf("no transmit command within %0d core cycles", limit_cycles));
      command = 0;
    end else begin
      command = u_tx.commands[next_command];
      next_command++;
    end
  endtask

  // A lean run compares the ports of the read zone only and leaves out the
  // register polls during each transmission, to save simulated time.
  bit gated_lean = 0;

  task automatic gated_setup();
    gated_mode = 1;
    mark_delay = 40;
    adc_set_gated(1);
    u_tx.hold = 1;
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_SAMPLES_RUN, prev_samples[p]);
      port_read(p, P_RESULTS, prev_results[p]);
      canc_trace[p].delete();
    end
  endtask

  // One slot of a gated run: waits for the next command, compares the capture
  // that ended with it, then lets the transmission finish.
  task automatic gated_step(input bit first, input bit expect_crc, input bit after_epc, output bit [31:0] command);
    gated_hold(first, expect_crc, after_epc, command);
    gated_release();
  endtask

  // The first half of a step, which leaves the transmission held so that the
  // bench can change settings before the next capture.
  task automatic gated_hold(input bit first, input bit expect_crc, input bit after_epc, output bit [31:0] command);
    wait_transfer(400000, command);
    repeat (40) @(posedge core_clk);
    if (!first) begin
      check_capture(zone_mask, expect_crc);
      check_next_command(command, after_epc);
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (gated_lean && !zone_mask[p]) continue;
        port_read(p, P_SAMPLES_RUN, prev_samples[p]);
        port_read(p, P_RESULTS, prev_results[p]);
        canc_trace[p].delete();
      end
    end
    check_slot_stats("held command");
    if (!gated_lean) poll_during_transmit(1);
    expect_bits_now = (command[31:28] == OP_ACK) ? 128 : 16;
  endtask

  task automatic gated_release();
    u_tx.hold = 0;
    @(u_tx.finished);
    u_tx.hold = 1;
  endtask

  // ============================================================================
  // ---- tests -------------------------------------------------------------------------
  // ============================================================================

  // ---- sustained workload -----------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] samples_a [4];
    logic [31:0] cycles_a [4];
    logic [31:0] samples_b [4];
    logic [31:0] cycles_b [4];
    logic [31:0] value;
    logic [31:0] status;
    longint      delta_samples;
    longint      delta_cycles;
    longint      worst_num;
    longint      worst_den;
    longint      dropped_sum;
    int          figure_hundredths;
    bit          measured;
    int          read_count;
    int          seen [$];
    int          rounds_after;
    int          command_count;

    watchdog_ns = 30_000_000.0;
    tag_setup(3, 7);
    pick_step();
    configure();
    for (int p = 0; p < 4; p++) port_read(p, P_DROPPED, dropped_mark[p]);
    start_reader(4'hF);

    measured = 0;
    rounds_after = -1;
    command_count = 0;
    forever begin
      // measurement window inside the first EPC capture
      if (!measured && u_tx.commands.size() > 0 && u_tx.commands[u_tx.commands.size() - 1][31:28] == OP_ACK
          && !u_tx.busy) begin
        repeat (600) @(posedge core_clk);
        read_counters(samples_a, cycles_a);
        port_read(0, P_STATUS, status);
        repeat (12000) @(posedge core_clk);
        read_counters(samples_b, cycles_b);
        port_read(0, P_STATUS, value);
        if (!status[0] || !value[0] || u_tx.busy) begin
          note("measurement window left the capture, trying the next EPC capture");
        end else begin
          worst_num = 0;
          worst_den = 1;
          measured = 1;
          for (int p = 0; p < 4; p++) begin
            delta_samples = longint'(samples_b[p] - samples_a[p]);
            delta_cycles  = longint'(cycles_b[p] - cycles_a[p]);
            note($sformatf("port %0d window: %0d cycles, %0d samples", p, delta_cycles, delta_samples));
            if (delta_samples < 2048) begin
              fail($sformatf("port %0d measured only %0d samples with cap_run high", p, delta_samples));
              delta_samples = 1;
            end
            if (delta_cycles * worst_den > worst_num * delta_samples) begin
              worst_num = delta_cycles;
              worst_den = delta_samples;
            end
          end
          figure_hundredths = int'((worst_num * 100 + worst_den / 2) / worst_den);
          $display("FIGURE cycles_per_sample %0d.%02d", figure_hundredths / 100, figure_hundredths % 100);
        end
      end

      drain_reports();
      seen.delete();
      foreach (tags.tags[i]) if (tags.tags[i].reads > 0) seen.push_back(i);
      if (seen.size() == tags.tags.size() && rounds_after < 0) begin
        ahb_read(A_ROUNDS, value);
        rounds_after = value;
      end
      if (rounds_after >= 0) begin
        ahb_read(A_ROUNDS, value);
        if (value > rounds_after && measured) break;
      end
      if ($realtime > 25_000_000.0) begin
        fail("workload: not every tag read within 25 ms of simulated time");
        break;
      end
      repeat (2000) @(posedge core_clk);
    end

    stop_reader();
    repeat (4000) @(posedge core_clk);
    drain_reports();

    // figures
    if (!measured) fail("workload: no measurement window with cap_run high");
    dropped_sum = 0;
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_DROPPED, value);
      dropped_sum = dropped_sum + longint'(value - dropped_mark[p]);
    end
    $display("FIGURE dropped_samples %0d", dropped_sum);

    // tags read against tags placed
    foreach (tags.tags[i])
      if (tags.tags[i].reads == 0) fail($sformatf("tag %0d was never acknowledged", i));
    seen.delete();
    foreach (reports[k]) begin
      int tag;
      tag = find_tag(reports[k].record);
      if (tag < 0) begin
        fail($sformatf("report %0d holds a record no tag sent: %032h", k, reports[k].record));
        continue;
      end
      if (reports[k].mask != 4'hF) fail($sformatf("report %0d port mask %h, expected f", k, reports[k].mask));
      if (reports[k].is_new != !(tag inside {seen}))
        fail($sformatf("report %0d new=%0d for tag %0d", k, reports[k].is_new, tag));
      if (!(tag inside {seen})) seen.push_back(tag);
    end
    if (seen.size() != tags.tags.size())
      fail($sformatf("report queue named %0d of %0d tags", seen.size(), tags.tags.size()));
    expect_read(A_INV_COUNT, tags.tags.size(), "INV_COUNT after the workload");
    expect_read(A_RQ_DROPS, 0, "RQ_DROPS after the workload");
    ahb_read(A_SLOT_STATS, value);
    note($sformatf("SLOT_STATS empty %0d single %0d collided %0d, %0d commands", value[7:0], value[15:8],
                   value[23:16], u_tx.commands.size()));
    if (value[15:8] < tags.tags.size()) fail("SLOT_STATS counts fewer single slots than tags read");
  endtask


  // ---- canceller and correlator, bit-accurate (R5, R9) --------------------------------------

  // Reads one port's STATUS until the next transmit command and returns the
  // OR of every value seen.
  task automatic watch_status(input int port, input int limit_cycles, output logic [31:0] seen);
    logic [31:0] status;
    realtime     deadline;
    seen  = 0;
    deadline = $realtime + limit_cycles * period_ns;
    while ($realtime < deadline && u_tx.commands.size() <= next_command) begin
      port_read(port, P_STATUS, status);
      seen = seen | status;
    end
  endtask

  task automatic test_canc();
    bit [31:0]   command;
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] samples [4];
    logic [31:0] dropped [4];
    bit [19:0]   start_code [4] = '{20'h0F0C3, 20'h81F07, 20'h3FE01, 20'hC0040};

    watchdog_ns = 3_000_000.0;
    tags_on = 0;
    adc_set_pattern(1);
    wlen           = 40;
    freq_word      = 4321;
    cfg_freq_step  = 1237;
    cfg_slen       = 5;
    cfg_rn16       = 6;
    cfg_timeout    = 30;
    cfg_dc_shift   = 4;
    cfg_mu_shift   = 6;
    cfg_gain_i     = 90;
    cfg_gain_q     = -37;
    cfg_thr_detect = 64'hFFFF_FFFF;
    configure();

    // forced start codes
    for (int p = 0; p < 4; p++) begin
      port_write(p, P_CANC_FORCE, 32'h8000_0000 | start_code[p]);
      models[p].force_code(start_code[p]);
    end
    repeat (20) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_CANC_READ, value);
      if (value[19:0] != start_code[p] || canc_code[p] != start_code[p])
        fail($sformatf("port %0d CANC_FORCE %05h: CANC_READ %05h, pins %05h", p, start_code[p], value[19:0],
                       canc_code[p]));
      port_read(p, P_CANC_FORCE, value);
      if (value[31]) fail($sformatf("port %0d CANC_FORCE bit 31 did not clear", p));
    end

    // The ADC clocks stopped before the reset was released, so each adc_clk
    // domain leaves reset at its second edge and cap_run needs two more. The
    // first two samples after the clocks start are therefore lost.
    gated_setup();
    mark_delay     = 16;
    clocks_at_mark = 1;
    history_skip   = '{2, 2, 2, 2};
    start_reader(4'hF);
    gated_step(1, 0, 0, command);
    watch_status(0, 5000, seen);
    if (seen[2:0] != 3'b111)
      fail($sformatf("port 0 STATUS during a capture never showed cap_run, capture and pass active (%08h)", seen));
    gated_step(0, 0, 0, command);
    history_skip = '{0, 0, 0, 0};

    // samples in bursts faster than the read side, which the FIFO absorbs
    adc_timing(10.0, 12, 8);
    gated_step(0, 0, 0, command);
    adc_timing(15.625, 0, 0);

    // A capture cut by CTRL.run, then a clean one. Windows are longer than
    // snapshots, so the cut leaves the pass and every lane in mid-window.
    repeat (4321) @(posedge core_clk);
    stop_reader();
    repeat (2000) @(posedge core_clk);
    check_capture(4'hF, 0);
    ahb_read(port_address(0, P_STATUS), value);
    if (value[2:0] != 0) fail($sformatf("port 0 STATUS %08h after the capture was aborted", value));
    start_reader(4'hF);
    gated_step(1, 0, 0, command);
    gated_step(0, 0, 0, command);
    if (captures_checked != 4) fail($sformatf("%0d captures compared, expected 4", captures_checked));

    // full-scale square wave, which saturates dc_remove both ways
    gated_hold(0, 0, 0, command);
    adc_set_pattern(2);
    gated_release();

    // loop gain 0 and mu 0: every estimate holds its forced code
    gated_hold(0, 0, 0, command);
    adc_set_pattern(1);
    for (int p = 0; p < 4; p++) begin
      port_write(p, P_LOOP_GAIN, 0);
      port_write(p, P_LMS_CFG, 0);
      port_write(p, P_CANC_FORCE, 32'h8000_0000 | start_code[p]);
      models[p].gain_i   = 0;
      models[p].gain_q   = 0;
      models[p].mu_shift = 0;
      models[p].force_code(start_code[p]);
    end
    gated_release();
    gated_hold(0, 0, 0, command);
    for (int p = 0; p < 4; p++) begin
      if (canc_code[p] != start_code[p])
        fail($sformatf("port %0d canc_code %05h moved from %05h with loop gain 0", p, canc_code[p], start_code[p]));
      port_write(p, P_LOOP_GAIN, (cfg_gain_i & 8'hFF) | ((cfg_gain_q & 8'hFF) << 8));
      port_write(p, P_LMS_CFG, cfg_mu_shift);
      models[p].gain_i   = cfg_gain_i;
      models[p].gain_q   = cfg_gain_q;
      models[p].mu_shift = cfg_mu_shift;
    end
    gated_release();
    if (captures_checked != 7) fail($sformatf("%0d captures compared, expected 7", captures_checked));

    // ADC 25% fast: every sample while running is consumed or counted as
    // dropped. The last comparison read the counters before this capture.
    adc_timing(12.0, 0, 0);
    repeat (3000) @(posedge core_clk);
    adc_stop();
    repeat (300) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_SAMPLES_RUN, value);
      samples[p] = value - prev_samples[p];
      port_read(p, P_DROPPED, dropped[p]);
      note($sformatf("port %0d fast ADC: %0d sent, %0d consumed, %0d dropped", p, history_size(p), samples[p],
                     dropped[p]));
      if (dropped[p] == 0) fail($sformatf("port %0d dropped nothing from a fast ADC", p));
      if (samples[p] + dropped[p] != history_size(p))
        fail($sformatf("port %0d: %0d consumed and %0d dropped of %0d sent", p, samples[p], dropped[p],
                       history_size(p)));
    end

    // counter clears
    for (int p = 0; p < 4; p++) begin
      port_write(p, P_DROPPED, 0);
      port_write(p, P_SAMPLES_RUN, 32'hFFFF_FFFF);
      expect_read(port_address(p, P_DROPPED), 0, "DROPPED after its clear");
      expect_read(port_address(p, P_SAMPLES_RUN), 0, "SAMPLES_RUN after its clear");
    end
    stop_reader();
    u_tx.hold = 0;
    adc_timing(15.625, 0, 0);
  endtask

  // ---- back-pressure at the shortest window (R10) --------------------------------------------

  task automatic test_backpressure();
    bit [31:0]   command;
    logic [31:0] value;
    int          needed;
    realtime     ack_end;
    realtime     epc_span;
    longint      epc_start;
    int          cut_delay [16] = '{0, 19, 41, 61, 83, 101, 127, 157, 173, 199, 229, 251, 283, 311, 337, 367};

    watchdog_ns = 6_000_000.0;
    wlen      = (hyp_count + 7) / 8;
    if (wlen < 4) wlen = 4;
    freq_word = 65536 / wlen;
    amp       = 2000;
    cfg_slen  = 5;
    cfg_q     = 0;
    start_margin = 0;
    cfg_mcode = 1;
    tags = new(11);
    tags.add(96'hE200_3412_0123_4567_89AB_0055);
    pick_step();
    configure();
    adc_align();
    gated_setup();
    start_reader(4'hF);

    // first slot: a second reply two frequency indexes higher collides
    interferer_freq = (freq_word + 2 * lane_step()) & 16'hFFFF;
    gated_step(1, 0, 0, command);
    if (command[31:28] != OP_QUERY) fail($sformatf("first command %08h is not QUERY", command));
    gated_step(0, 0, 0, command);
    if (last_class != CLASS_COLLIDED || combiner.off_count > 32)
      fail($sformatf("model class %0d with %0d windows off h* for two replies; stimulus unusable", last_class,
                     combiner.off_count));

    // QUERY again, then the RN16 capture
    gated_step(0, 0, 0, command);
    if (last_class != CLASS_SINGLE) fail("model does not decode the RN16 reply; stimulus unusable");
    if (last_bits[15:0] != tags.tags[0].rn16)
      fail($sformatf("model decoded RN16 %04h, tag sent %04h", last_bits[15:0], tags.tags[0].rn16));
    needed = hyp_count * (last_det_win + 2 * 16 + 1);
    for (int p = 0; p < 4; p++)
      if (last_result_count[p] < needed)
        fail($sformatf("port %0d sent %0d results, the decision needs %0d", p, last_result_count[p], needed));

    // EPC capture; the tag forgets its read and answers the next QUERY
    tags_forget = 1;
    ack_end = u_tx.end_time;
    #1;
    epc_start = reply_start;
    gated_step(0, 1, 1, command);
    epc_span = u_tx.transfer_time[next_command - 1] - ack_end;
    if (last_class != CLASS_SINGLE) fail("model does not decode the EPC reply");
    if (last_bits != tags.record(0))
      fail($sformatf("model decoded %032h, tag sent %032h", last_bits, tags.record(0)));
    needed = hyp_count * (last_det_win + 2 * 128 + 1);
    for (int p = 0; p < 4; p++)
      if (last_result_count[p] < needed)
        fail($sformatf("port %0d sent %0d results, the decision needs %0d", p, last_result_count[p], needed));

    // a corrupted EPC reply draws a NAK, and the next slot has no capture
    epc_corrupt = 1;
    gated_step(0, 0, 0, command);
    if (command[31:28] != OP_ACK) fail($sformatf("second read of the tag: %08h, expected ACK", command));
    gated_step(0, 1, 1, command);
    if (last_class == CLASS_SINGLE) fail("model decoded the corrupted EPC reply; stimulus unusable");
    gated_step(0, 0, 0, command);

    // the same EPC read again
    gated_step(0, 0, 0, command);
    if (command[31:28] != OP_ACK) fail($sformatf("third read of the tag: %08h, expected ACK", command));
    tags_forget = 1;
    gated_step(0, 1, 1, command);

    // RN16 captures cut by CTRL.run during a pass, at 16 points of it,
    // while results are in flight. Each port must have sent the same number
    // of results, and the next round starts afresh.
    foreach (cut_delay[k]) begin
      repeat (1200) @(posedge core_clk);
      do port_read(0, P_STATUS, value); while (!value[2]);
      repeat (cut_delay[k]) @(posedge core_clk);
      stop_reader();
      repeat (2000) @(posedge core_clk);
      capture_cut = 1;
      check_capture(4'hF, 0);
      capture_cut = 0;
      start_reader(4'hF);
      gated_step(1, 0, 0, command);
      if (command[31:28] != OP_QUERY) fail($sformatf("first command after a cut %08h is not QUERY", command));
    end

    // A fourth read, with a clear requested late in its EPC capture. The
    // insert waits for the walk, past the start of the next capture on ports
    // 0 and 1, and its report must still name the EPC capture's ports.
    // The clear is written 250 cycles before the slot ends, timed from the
    // first EPC capture of the tag and moved by the change of reply start,
    // and a short QUERY lets the next capture start while the 512-cycle walk
    // still runs.
    gated_step(0, 0, 0, command);
    if (command[31:28] != OP_ACK) fail($sformatf("fourth read of the tag: %08h, expected ACK", command));
    ack_end = u_tx.end_time;
    #1;
    epc_span = epc_span + (reply_start - epc_start) * 4 * period_ns;
    u_tx.hold = 0;
    u_tx.duration[OP_QUERY] = 60;
    #(ack_end + epc_span - 250 * period_ns - $realtime);
    ahb_write(A_CTRL, 1 | (4'b0011 << 4) | (1 << 8));
    wait_transfer(400000, command);
    if (command[31:28] != OP_QUERY) fail($sformatf("after the fourth read: %08h, expected QUERY", command));
    @(u_tx.finished);
    ahb_read(A_CTRL, value);
    if (!value[8]) fail("clear walk ended before the next capture began; stimulus unusable");
    stop_reader();
    u_tx.duration[OP_QUERY] = 1200;
    repeat (3000) @(posedge core_clk);
    drain_reports_by_word();
    if (reports.size() != 3) fail($sformatf("%0d reports after four reads of one tag, one of them NAKed", reports.size()));
    for (int k = 0; k < reports.size(); k++)
      if (reports[k].record != tags.record(0) || reports[k].is_new != (k != 1) ||
          reports[k].mask != 4'hF || reports[k].index != 0)
        fail($sformatf("report %0d new=%0d mask=%h index=%0d record %032h", k, reports[k].is_new, reports[k].mask,
                       reports[k].index, reports[k].record));

    // a read of CTRL, with hwdata[8] high in its data phase, clears nothing
    expect_read(A_CTRL, 0, "CTRL after the reader stopped");
    expect_read(A_INV_COUNT, 1, "INV_COUNT after a clear and the fourth read");
  endtask

  // ---- full-scale correlation over the longest window (R12) -----------------------------------

  task automatic test_saturate();
    bit [31:0] command;
    longint    largest;

    watchdog_ns = 3_000_000.0;
    tags_on = 0;
    wlen           = 127;
    freq_word      = 258;
    cfg_freq_step  = 0;
    cfg_slen       = 9;
    cfg_rn16       = 3;
    cfg_timeout    = 20;
    cfg_dc_shift   = 15;
    cfg_thr_detect = 64'hFFFF_FFFF;
    for (int p = 0; p < 4; p++) begin
      port_gain[p]  = 16;
      port_angle[p] = (p == 3) ? 3 : 2;
      port_dc_i[p]  = 0;
      port_dc_q[p]  = 0;
    end
    configure();

    // the tone lines up with lane H-1, whose result is the last one sent
    air_clear();
    air_add_tone(16, wlen, freq_word, 2047, ((hyp_count - 1) & 3) << 14);
    gated_setup();
    start_reader(4'hF);
    gated_step(1, 0, 0, command);
    gated_step(0, 0, 0, command);
    largest = 0;
    for (int p = 0; p < 4; p++) begin
      if (models[p].results.size() == 0) continue;
      if (magnitude(models[p].results[models[p].results.size() - 1].acc_i) > largest)
        largest = magnitude(models[p].results[models[p].results.size() - 1].acc_i);
    end
    note($sformatf("largest last-result magnitude %0d", largest));
    if (largest < 4_000_000) fail("full-scale stimulus did not reach the top of the 24-bit range");
    stop_reader();
  endtask


  // ---- common continuous-traffic setup ------------------------------------------------------

  task automatic tag_setup(input int count, input int seed);
    bit [95:0] epc [4] = '{96'h3008_33B2_DDD9_0140_0000_0001, 96'hE280_1160_6000_0204_A1B2_C3D4,
                           96'h0123_4567_89AB_CDEF_0F1E_2D3C, 96'hAD00_1234_5678_9ABC_DEF0_7731};
    tags = new(seed);
    for (int i = 0; i < count; i++) tags.add(epc[i]);
  endtask

  task automatic wait_command(input int opcode, input int limit_cycles, output bit [31:0] command);
    command = 0;
    for (int k = 0; k < 64; k++) begin
      wait_transfer(limit_cycles, command);
      if (command == 0 || command[31:28] == opcode) break;
    end
    if (command[31:28] != opcode) fail($sformatf("no command with opcode %0d arrived", opcode));
  endtask

  task automatic wait_reports(input int words, input int limit_us);
    logic [31:0] level;
    for (int k = 0; k < limit_us / 20; k++) begin
      ahb_read(A_RQ_LEVEL, level);
      if (level[9:0] >= words) return;
      #20000.0;
    end
    fail($sformatf("report queue did not reach %0d words", words));
  endtask

  function automatic void check_reports(int first, bit [3:0] mask);
    for (int k = first; k < reports.size(); k++) begin
      if (find_tag(reports[k].record) < 0)
        fail($sformatf("report %0d holds a record no tag sent: %032h", k, reports[k].record));
      if (reports[k].mask != mask)
        fail($sformatf("report %0d port mask %h, expected %h", k, reports[k].mask, mask));
    end
  endfunction

  // ---- reply end to next command at 320 kHz (R11) -------------------------------------------

  task automatic test_latency();
    bit [31:0] command;
    realtime   gap;
    int        cycles;
    int        count;

    watchdog_ns = 3_000_000.0;
    wlen      = 25;
    freq_word = 5243;
    cfg_mcode = 2;
    cfg_q     = 0;
    cfg_slen  = 6;
    tag_setup(1, 5);
    pick_step();
    configure();
    start_reader(4'hF);
    wait_command(OP_ACK, 200000, command);
    gap    = u_tx.valid_rise_time - reply_end_time;
    cycles = int'(gap / period_ns);
    note($sformatf("T2 at BLF 320 kHz: data end %0.1f ns, ACK valid %0.1f ns, %0d core cycles (limit 8000), %0d after the dummy 1",
                   reply_end_time, u_tx.valid_rise_time, cycles, cycles - 8 * reply_half));
    if (reply_end_time <= 0 || gap <= 0) fail("end of the reply's data not seen before the ACK");
    else if (cycles > 8000) fail($sformatf("T2 of %0d core cycles exceeds 20 Tpri (8000)", cycles));
    if (command[15:0] != tags.tags[0].rn16)
      fail($sformatf("ACK RN16 %04h, tag sent %04h", command[15:0], tags.tags[0].rn16));

    // stopping the reader aborts the EPC capture and starts nothing new
    repeat (3000) @(posedge core_clk);
    stop_reader();
    count = u_tx.commands.size();
    repeat (20000) @(posedge core_clk);
    if (u_tx.commands.size() != count) fail("a command was sent after the reader stopped");
    if (tx_cmd_valid) fail("tx_cmd_valid high after the reader stopped");
    check_align_error();
    check_zone_reads();
  endtask

  // ---- reads by part of the zone on a quarter-turn lane ------------------------------------

  // Ports 0 and 2 each read the tag alone, with the reply a quarter turn
  // later, so that a lane of phase index 1 or 3 and the port's own estimates
  // decide the read. Port 2's reply sits on the lanes of frequency index 1.
  // Ports 0 and 1 then read together on the lanes of frequency index 2, and
  // each of their estimates must be set in the detection window, so the
  // windows after it use the stored values.
  task automatic check_zone_reads();
    check_zone_read(4'b0001, 0, 0);
    check_zone_read(4'b0100, 1, 0);
    check_zone_read(4'b0011, 2, 1);
  endtask

  task automatic check_zone_read(input bit [3:0] zone, input int index, input bit at_detection);
    bit [31:0] command;
    longint    default_chan;
    longint    default_detect;
    int        best;
    default_chan   = cfg_thr_chan;
    default_detect = cfg_thr_detect;
    zone_mask    = zone;
    base_index   = index;
    reply_phase  = 49152;
    for (int p = 0; p < 4; p++)
      if (zone[p]) port_write(p, P_FREQ_BASE, lane_base());
    calibrate();
    best = ideal_best_hyp();
    note($sformatf("zone %b: THR_CHAN %0d, THR_DETECT %0d, h* %0d", zone, cfg_thr_chan, cfg_thr_detect, best));
    if (best < 4 * index || best > 4 * index + 3 || best % 2 != 1)
      fail($sformatf("zone %b: ideal reply gives h* %0d; stimulus unusable", zone, best));
    if (at_detection && !estimates_at_detection)
      fail($sformatf("zone %b: an estimate is not set in the detection window; stimulus unusable", zone));
    if (spread_decodes() == 0) fail($sformatf("zone %b: no start of the spread decodes; stimulus unusable", zone));
    ahb_write(A_THR_DETECT, cfg_thr_detect[31:0]);
    ahb_write(A_THR_CHAN, cfg_thr_chan[31:0]);
    tags_on     = 1;
    tags_forget = 1;
    start_reader(zone_mask);

    // the tag answers the first QUERY, and that slot must draw the ACK
    wait_transfer(200000, command);
    if (command[31:28] != OP_QUERY) fail($sformatf("zone %b: first command %08h is not QUERY", zone, command));
    wait_transfer(200000, command);
    if (command[31:28] != OP_ACK)
      fail($sformatf("zone %b: the reply to the first QUERY drew %08h, not an ACK", zone, command));
    else if (command[15:0] != tags.tags[0].rn16)
      fail($sformatf("zone %b: ACK RN16 %04h, tag sent %04h", zone, command[15:0], tags.tags[0].rn16));
    stop_reader();

    // the ACK runs to tx_done, after which the scheduler stays idle
    if (u_tx.busy) @(u_tx.finished);
    repeat (100) @(posedge core_clk);
    cfg_thr_chan   = default_chan;
    cfg_thr_detect = default_detect;
    zone_mask      = 4'hF;
    reply_phase    = 0;
    base_index     = 0;
    ahb_write(A_THR_CHAN, cfg_thr_chan[31:0]);
    ahb_write(A_THR_DETECT, cfg_thr_detect[31:0]);
    for (int p = 0; p < 4; p++)
      if (zone[p]) port_write(p, P_FREQ_BASE, lane_base());
  endtask

  // ---- stopped ADC clock (R8) -----------------------------------------------------------------

  task automatic test_stall();
    bit [31:0]   command;
    logic [31:0] status;
    logic [31:0] consumed_before;
    logic [31:0] consumed_after;

    watchdog_ns = 4_000_000.0;
    wlen       = 16;
    freq_word  = 4096;
    cfg_q      = 0;
    live_ports = 3;
    tag_setup(1, 9);
    pick_step();
    configure();
    start_reader(4'hF);
    wait_command(OP_QUERY, 20000, command);
    @(u_tx.finished);

    // port 2 loses its clock in the middle of the RN16 reply
    repeat (mark_delay + 2) @(posedge core_clk);
    while (adc_index(0) < reply_data_index + 8 * wlen * 16) @(posedge core_clk);
    adc_clock(2, 0);
    wait_transfer(200000, command);
    if (command[31:28] != OP_ACK || command[15:0] != tags.tags[0].rn16)
      fail($sformatf("with port 2 stalled the design sent %08h, expected ACK %04h", command, tags.tags[0].rn16));
    @(u_tx.finished);
    repeat (2000) @(posedge core_clk);
    port_read(2, P_STATUS, status);
    if (!status[0] || !status[3])
      fail($sformatf("port 2 STATUS %08h during the EPC capture, expected cap_run and stat_adc_stall", status));
    port_read(0, P_STATUS, status);
    if (status[3]) fail("port 0 shows stat_adc_stall");

    // the EPC is decoded from the three live ports
    wait_transfer(400000, command);
    repeat (3000) @(posedge core_clk);
    drain_reports();
    if (reports.size() != 1) fail($sformatf("%0d reports with port 2 stalled, expected 1", reports.size()));
    else begin
      check_reports(0, 4'b1011);
      if (!reports[0].is_new) fail("first report not marked new");
    end

    // clock back: the port delivers again in the next capture
    adc_clock(2, 1);
    port_read(2, P_SAMPLES_RUN, consumed_before);
    wait_transfer(400000, command);
    @(u_tx.finished);
    repeat (1500) @(posedge core_clk);
    port_read(2, P_STATUS, status);
    port_read(2, P_SAMPLES_RUN, consumed_after);
    if (status[3]) fail("port 2 still stalled after its clock returned");
    if (consumed_after == consumed_before) fail("port 2 consumed no sample after its clock returned");
    for (int p = 0; p < 4; p++) begin
      port_read(p, P_DROPPED, consumed_after);
      if (consumed_after != 0) fail($sformatf("port %0d DROPPED %0d", p, consumed_after));
    end

    // port 0 stalls in an empty slot
    adc_clock(0, 0);
    wait_transfer(400000, command);
    @(u_tx.finished);
    repeat (1500) @(posedge core_clk);
    port_read(0, P_STATUS, status);
    if (!status[0] || !status[3])
      fail($sformatf("port 0 STATUS %08h with its clock stopped, expected cap_run and stat_adc_stall", status));
    port_read(1, P_STATUS, status);
    if (status[3]) fail("port 1 shows stat_adc_stall while port 0 is stalled");
    adc_clock(0, 1);
    stop_reader();
  endtask

  // ---- region gating with work in flight (R4) ---------------------------------------------------

  task automatic test_gating();
    bit [31:0]   command;
    logic [31:0] value;
    logic [31:0] results [2];
    int          count;
    logic [31:0] samples [2];

    watchdog_ns = 4_000_000.0;
    wlen        = 16;
    freq_word   = 4096;
    cfg_slen    = 9;
    cfg_timeout = 12;
    tag_setup(0, 3);
    pick_step();
    configure();
    clear_slot_stats();
    start_reader(4'b0011);

    // A: ports 2 and 3 stay closed; their registers answer at any time
    for (int k = 0; k < 6; k++) begin
      repeat (1500 + 2300 * k) @(posedge core_clk);
      for (int p = 2; p < 4; p++) begin
        expect_read(port_address(p, P_PORT_ID), 32'h5250_0000 + hyp_count, "closed port PORT_ID");
        port_write(p, P_LOOP_GAIN, 32'h0000_3A00 + k);
        expect_read(port_address(p, P_LOOP_GAIN), 32'h0000_3A00 + k, "closed port LOOP_GAIN");
        expect_read(port_address(p, P_SAMPLES_RUN), 0, "closed port SAMPLES_RUN");
        expect_read(port_address(p, P_RESULTS), 0, "closed port RESULTS");
      end
    end

    // C: every capture ends with a class although its last pass runs after the fill
    wait_command(OP_QUERYREP, 200000, command);
    count = next_command;
    for (int k = 0; k < 3; k++) wait_transfer(200000, command);
    check_slot_stats("gating");
    if (ref_empty < 3 || ref_single != 0 || ref_collided != 0)
      fail($sformatf("gating: %0d empty, %0d single, %0d collided slots without a tag", ref_empty, ref_single,
                     ref_collided));
    for (int p = 0; p < 2; p++) begin
      port_read(p, P_RESULTS, results[p]);
      if (results[p] == 0 || results[p] % hyp_count != 0)
        fail($sformatf("port %0d RESULTS %0d not whole windows", p, results[p]));
    end
    if (results[0] != results[1]) fail($sformatf("RESULTS differ: %0d and %0d", results[0], results[1]));

    // B: a command waits in the skid while the reader stops
    @(u_tx.finished);
    u_tx.block = 1;
    for (int c = 0; c < 200000 && !tx_cmd_valid; c++) @(posedge core_clk);
    if (!tx_cmd_valid) fail("no command offered while the encoder was blocked");
    stop_reader();
    repeat (3000) @(posedge core_clk);
    if (!tx_cmd_valid) fail("the held command was withdrawn when the reader stopped");
    count = u_tx.commands.size();
    for (int p = 0; p < 2; p++) port_read(p, P_SAMPLES_RUN, samples[p]);
    u_tx.block = 0;
    repeat (100) @(posedge core_clk);
    if (u_tx.commands.size() != count + 1)
      fail($sformatf("%0d transfers of the held command, expected 1", u_tx.commands.size() - count));
    repeat (20000) @(posedge core_clk);
    if (u_tx.commands.size() != count + 1) fail("a command was sent after the reader stopped");
    if (tx_cmd_valid) fail("tx_cmd_valid high after the held command left");
    for (int p = 0; p < 2; p++) begin
      port_read(p, P_SAMPLES_RUN, value);
      if (value != samples[p]) fail($sformatf("port %0d ran a capture after the reader stopped", p));
    end
    expect_read(port_address(3, P_PORT_ID), 32'h5250_0000 + hyp_count, "PORT_ID with every region idle");
    closed_port_sweep();
    check_unmapped();

    // D: canceller codes hold through each transmission
    check_canc_hold(3);
  endtask

  // mu 0, both loop gains at 127 and ADC noise make nearly every sample move
  // each port's canc_code, and the ADC streams run on, so samples are in
  // every canceller when cap_run falls. Each port is read about 40 cycles
  // into a transmission, which opens its gate. A command can go out 2 cycles
  // after a port registers the fall of cap_run and the canceller may finish
  // 6 cycles after that, so the codes must hold from 8 cycles after the
  // transfer to the end of the transmission.
  task automatic check_canc_hold(input int count);
    bit [31:0] command;
    bit [19:0] held [4];
    realtime   start;
    realtime   settled;
    realtime   previous_end;

    for (int p = 0; p < 4; p++) begin
      port_write(p, P_LMS_CFG, 0);
      port_write(p, P_LOOP_GAIN, 32'h0000_7F7F);
    end
    adc_set_noise(400);
    next_command = u_tx.commands.size();
    start_reader(4'hF);
    wait_transfer(20000, command);
    @(u_tx.finished);
    previous_end = u_tx.end_time;

    for (int k = 0; k < count; k++) begin
      wait_transfer(200000, command);
      start = u_tx.transfer_time[next_command - 1];
      while ($realtime < start + 8 * period_ns) @(posedge core_clk);
      #1;
      settled = $realtime;
      for (int p = 0; p < 4; p++) begin
        held[p] = canc_code[p];
        if (canc_change_time[p] <= previous_end)
          fail($sformatf("port %0d canc_code did not move in the capture before %08h; stimulus unusable", p, command));
      end
      while ($realtime < start + 40 * period_ns) @(posedge core_clk);
      for (int p = 0; p < 4; p++)
        expect_read(port_address(p, P_PORT_ID), 32'h5250_0000 + hyp_count, "PORT_ID during a transmission");
      if (!u_tx.busy) fail($sformatf("reads outlasted the transmission of %08h; stimulus unusable", command));
      while (u_tx.busy) @(posedge core_clk);
      previous_end = u_tx.end_time;
      for (int p = 0; p < 4; p++)
        if (canc_change_time[p] > settled)
          fail($sformatf("port %0d canc_code changed to %05h %0d cycles into the transmission of %08h, expected %05h",
                         p, canc_code[p], int'((canc_change_time[p] - start) / period_ns), command, held[p]));
    end
    stop_reader();
    adc_set_noise(0);
    repeat (2000) @(posedge core_clk);
  endtask

  // Unmapped core addresses answer ERROR from the core side, after the
  // handshake's wait states, and leave the next access unharmed: first a
  // port register, which the bridge answers from its target, then CYCLES.
  task automatic check_unmapped();
    logic [31:0] unmapped [4] = '{32'h130, 32'h1FC, 32'h300, 32'h3FC};
    logic [31:0] data;
    bit          error;
    foreach (unmapped[k]) begin
      u_ahb.access(k % 2, unmapped[k], 32'h0000_0111, data, error);
      if (!error || u_ahb.last_wait < 5)
        fail($sformatf("unmapped core address %03h: error %0d after %0d wait states", unmapped[k], error,
                       u_ahb.last_wait));
      expect_read(port_address(k, P_PORT_ID), 32'h5250_0000 + hyp_count, "PORT_ID after an unmapped access");
      ahb_read(A_CYCLES, data);
      expect_read(A_COLL_LIMIT, cfg_coll, "COLL_LIMIT after an unmapped access");
    end
  endtask

  int hclk_count = 0;

  always @(posedge hclk) hclk_count++;

  // 25 hclk periods are exactly 64 core_clk periods, so a read placed at the
  // same hclk count modulo 25 meets the same clock phases. With every region
  // idle each port opens its gate for the read and adds the same core cycle,
  // so all four must answer with equal wait states at every phase.
  task automatic closed_port_sweep();
    int waits [4][25];
    int spread;
    spread = 0;
    for (int phase = 0; phase < 25; phase++)
      for (int p = 0; p < 4; p++) begin
        @(posedge hclk);
        while (hclk_count % 25 != phase) @(posedge hclk);
        expect_read(port_address(p, P_PORT_ID), 32'h5250_0000 + hyp_count, "PORT_ID of a closed port");
        waits[p][phase] = u_ahb.last_wait;
      end
    for (int phase = 0; phase < 25; phase++) begin
      if (waits[0][phase] != waits[0][0]) spread = 1;
      for (int p = 1; p < 4; p++)
        if (waits[p][phase] != waits[0][phase])
          fail($sformatf("closed port %0d answered with %0d wait states, port 0 with %0d, at phase %0d", p,
                         waits[p][phase], waits[0][phase], phase));
    end
    if (!spread) fail("closed-port reads: every phase gave the same wait states, so the sweep shows nothing");
  endtask

  // ---- core_rst_n alone in mid-traffic (R6) ---------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit [31:0]   command;

    watchdog_ns = 8_000_000.0;
    wlen      = 16;
    freq_word = 4096;
    cfg_q     = 1;
    tag_setup(2, 21);
    pick_step();
    configure();
    ahb_write(A_SCRATCH, 32'hC0FF_EE11);
    start_reader(4'hF);
    wait_reports(5, 4000);

    // a core-side read waits on the handshake when the reset arrives
    fork
      u_ahb.access(0, port_address(0, P_PORT_ID), 0, data, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        @(posedge hclk);
        #7.3;
        core_rst_n = 0;
      end
    join
    if (!error) fail($sformatf("core-side read cut by core_rst_n ended OKAY with %08h", data));

    // while the core is in reset
    for (int k = 0; k < 200; k++) begin
      @(posedge core_clk);
      if (tx_cmd_valid) fail("tx_cmd_valid high during core_rst_n");
    end
    for (int p = 0; p < 4; p++)
      if (canc_code[p] != 0) fail($sformatf("canc_code%0d %05h during core_rst_n", p, canc_code[p]));
    expect_read(A_ID, 32'h4152_4B42, "ID during core reset");
    ahb_read(A_STATUS, value);
    if (value[0] || value[1]) fail($sformatf("STATUS %08h during core reset", value));
    expect_read(A_RQ_LEVEL, 0, "RQ_LEVEL during core reset");
    expect_read(A_RQ_DATA, 0, "RQ_DATA during core reset");
    expect_read(A_SCRATCH, 32'hC0FF_EE11, "SCRATCH kept through core reset");
    u_ahb.access(0, A_CTRL, 0, data, error);
    if (!error) fail("core-side read during core_rst_n ended OKAY");
    u_ahb.access(1, port_address(1, P_LOOP_GAIN), 32'h55, data, error);
    if (!error) fail("core-side write during core_rst_n ended OKAY");

    // release, with a core-side read in the first hclk cycle after it
    @(posedge hclk);
    #1;
    core_rst_n = 1;
    u_ahb.drive_address(0, port_address(0, P_PORT_ID), 3'b010);
    u_ahb.finish(0, 0, data, error);
    if (!error && data != 32'h5250_0000 + hyp_count)
      fail($sformatf("first read after core reset returned %08h", data));
    expect_read(A_SCRATCH, 32'hC0FF_EE11, "SCRATCH right after core reset");
    wait_core_ready(200);
    wait_clear_done();

    // state after the reset
    expect_read(A_INV_COUNT, 0, "INV_COUNT after core reset");
    expect_read(A_RQ_LEVEL, 0, "RQ_LEVEL after core reset");
    ahb_read(A_CTRL, value);
    if (value[0]) fail("CTRL.run survived core reset");
    expect_read(A_CAPCFG, 32'h0050_3206, "CAPCFG reset value");
    expect_read(A_CAPCFG2, 32'h0000_0130, "CAPCFG2 reset value");
    expect_read(A_QCFG, 32'h0020_0502, "QCFG reset value");
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_SAMPLES_RUN), 0, "SAMPLES_RUN after core reset");
      expect_read(port_address(p, P_LOOP_GAIN), 32'h7F, "LOOP_GAIN reset value");
    end

    // The reader works again from a clean inventory, at Q = 0 and C = 15.
    // Both tags answer the first QUERY, in opposite phases at amplitudes 1
    // and 0.8, and the collided slot raises Qfp to 15/16, so the next QUERY
    // carries Q = 1 and both tags are then read.
    for (int p = 0; p < 4; p++) models[p] = new(hyp_count);
    foreach (tags.tags[i]) begin
      tags.tags[i].done = 0;
      tags.tags[i].acknowledged = 0;
      tags.tags[i].replying = 0;
    end
    reports.delete();
    cfg_q        = 0;
    cfg_c        = 15;
    tag_amp[1]   = amp * 4 / 5;
    tag_phase[1] = 32768;
    configure();
    next_command = u_tx.commands.size();
    start_reader(4'hF);
    wait_transfer(20000, command);
    if (command[31:28] != OP_QUERY || command[27:24] != 0)
      fail($sformatf("first command after core reset %08h, expected QUERY with Q 0", command));
    wait_transfer(200000, command);
    #1;
    if (ended_repliers != 2)
      fail($sformatf("%0d tags answered the first QUERY, expected 2; stimulus unusable", ended_repliers));
    if (command[31:28] != OP_QUERY || command[27:24] != 1) begin
      fail($sformatf("after the collided slot 0 the design sent %08h, expected QUERY with Q 1", command));
    end else begin
      wait_reports(10, 6000);
      drain_reports();
    end
    stop_reader();
    tag_amp.delete();
    tag_phase.delete();
    if (reports.size() != 2) fail($sformatf("%0d reports after core reset, expected one of each tag", reports.size()));
    else begin
      check_reports(0, 4'hF);
      if (!reports[0].is_new || reports[0].index != 0 || !reports[1].is_new || reports[1].index != 1 ||
          reports[0].record == reports[1].record)
        fail($sformatf("reports after core reset: new=%0d index=%0d, new=%0d index=%0d", reports[0].is_new,
                       reports[0].index, reports[1].is_new, reports[1].index));
    end
    nak_collision();
  endtask

  // Three tags answer a QUERY with Q = 0 at amplitudes 1, 0.9 and 0.8, at
  // phases of 69, 35 and 61 degrees, with FREQ_BASE = FREQ_STEP = one
  // subcarrier cycle a window. Their sum stays in one phase lane, so the
  // RN16 slot is classed SINGLE, and the ACK carries an RN16 of none of
  // them. The EPC capture then ends in NAK, which raises Qfp by C = 8/16, so
  // the next QUERY carries Q = 1, and every tag is read. The tags' seed and
  // phases can be set by +nak_seed and +nak_p0 to +nak_p2. At other draws
  // the sum may be classed COLLIDED, which this case refuses as unusable
  // stimulus, or a later slot with one reply of amplitude 0.8 may end EMPTY,
  // which the bench's slot classes from the air count as COLLIDED.
  task automatic nak_collision();
    bit [31:0] command;
    int        phase_deg [3] = '{69, 35, 61};
    int        seed = 60;
    void'($value$plusargs("nak_seed=%d", seed));
    void'($value$plusargs("nak_p0=%d", phase_deg[0]));
    void'($value$plusargs("nak_p1=%d", phase_deg[1]));
    void'($value$plusargs("nak_p2=%d", phase_deg[2]));
    watchdog_ns = $realtime + 20_000_000.0;
    tag_setup(3, seed);
    for (int i = 0; i < 3; i++) begin
      tag_amp[i]   = amp * (10 - i) / 10;
      tag_phase[i] = phase_deg[i] * 65536 / 360;
    end
    reports.delete();
    cfg_freq_step = 4096;
    calibrate();
    void'(spread_decodes());
    // Set for the weakest tag alone: at 0.8 of the calibrated amplitude and
    // 45 degrees off a lane, a reply window has about a third of the
    // calibrated energy, so THR_DETECT is an eighth of it, not a quarter.
    cfg_thr_detect = cfg_thr_detect / 2;
    cfg_q = 0;
    cfg_c = 8;
    configure();
    next_command = u_tx.commands.size();
    start_reader(4'hF);
    wait_transfer(20000, command);
    if (command[31:28] != OP_QUERY || command[27:24] != 0)
      fail($sformatf("first command of the NAK case %08h, expected QUERY with Q 0", command));
    wait_transfer(200000, command);
    #1;
    if (command[31:28] != OP_ACK) begin
      fail($sformatf("%0d tags answered the QUERY and the design sent %08h, expected an ACK of their sum; stimulus unusable",
                     ended_repliers, command));
    end else if (slot_repliers != 3) begin
      fail($sformatf("%0d tags answered the QUERY, expected 3; stimulus unusable", slot_repliers));
    end else if (find_rn16(command[15:0]) >= 0) begin
      fail($sformatf("ACK %08h carries the RN16 of tag %0d, expected one of none; stimulus unusable", command,
                     find_rn16(command[15:0])));
    end else begin
      wait_transfer(200000, command);
      if (command[31:28] != OP_NAK) fail($sformatf("after the ACK of no tag the design sent %08h, expected NAK", command));
      wait_transfer(200000, command);
      if (command[31:28] != OP_QUERY || command[27:24] != 1)
        fail($sformatf("after the NAK of slot 0 the design sent %08h, expected QUERY with Q 1", command));
      else wait_reports(15, 15000);
      drain_reports();
    end
    stop_reader();
    tag_amp.delete();
    tag_phase.delete();
    if (reports.size() != 3) fail($sformatf("%0d reports in the NAK case, expected one of each of 3 tags", reports.size()));
    else begin
      check_reports(0, 4'hF);
      if (reports[0].record == reports[1].record || reports[0].record == reports[2].record ||
          reports[1].record == reports[2].record)
        fail("the NAK case reported one tag twice");
    end
  endtask

  // ---- hresetn alone in mid-traffic (R6, R7) ----------------------------------------------------

  task automatic test_host_reset();
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    int          count;
    int          tries;

    watchdog_ns = 8_000_000.0;
    wlen      = 16;
    freq_word = 4096;
    cfg_q     = 1;
    tag_setup(2, 33);
    pick_step();
    configure();
    ahb_write(A_SCRATCH, 32'h5A5A_1234);
    ahb_write(A_CAPCFG2, capcfg2_value());
    start_reader(4'hF);
    wait_reports(5, 4000);

    // abandon a core-side read of CAPCFG2 in its data phase
    @(posedge hclk);
    #1;
    u_ahb.drive_address(0, A_CAPCFG2, 3'b010);
    @(posedge hclk);
    #1;
    u_ahb.release_bus();
    @(posedge hclk);
    @(posedge hclk);
    #3.7;
    hresetn = 0;
    count = u_tx.commands.size();
    #60000.0;
    for (int k = 0; k < 20 && u_tx.commands.size() == count; k++) #20000.0;
    if (u_tx.commands.size() == count) fail("no transmit command while hresetn was low");

    // release, with a write in the first hclk cycle after it
    @(posedge hclk);
    #1;
    hresetn = 1;
    u_ahb.drive_address(1, A_SCRATCH, 3'b010);
    u_ahb.finish(1, 32'h1357_9BDF, data, error);
    if (error) fail("write in the first cycle after hresetn answered ERROR");
    expect_read(A_SCRATCH, 32'h1357_9BDF, "SCRATCH written in the first cycle after hresetn");

    // the next core read returns its own data, after ERROR while not ready
    tries = 0;
    forever begin
      u_ahb.access(0, A_CAPCFG, 0, data, error);
      if (!error) break;
      tries++;
      if (tries > 200) begin
        fail("core-side reads still ERROR long after hresetn");
        break;
      end
    end
    if (!error && data != capcfg_value())
      fail($sformatf("CAPCFG read after hresetn returned %08h (abandoned CAPCFG2 is %08h)", data, capcfg2_value()));
    ahb_read(A_RQ_LEVEL, value);
    if (value[9:0] % 5 != 0) fail($sformatf("RQ_LEVEL %0d after hresetn is not whole reports", value[9:0]));

    // a read in the first cycle after a second hresetn pulse
    #1000.0;
    @(posedge hclk);
    #2.1;
    hresetn = 0;
    #1000.0;
    @(posedge hclk);
    #1;
    hresetn = 1;
    u_ahb.drive_address(0, A_ID, 3'b010);
    u_ahb.finish(0, 0, data, error);
    if (error || data != 32'h4152_4B42)
      fail($sformatf("ID read in the first cycle after hresetn: error %0d data %08h", error, data));
    expect_read(A_SCRATCH, 0, "SCRATCH after hresetn");
    wait_core_ready(200);

    // traffic goes on: the second tag's report arrives whole
    reports.delete();
    wait_reports(5, 3000);
    drain_reports();
    stop_reader();
    check_reports(0, 4'hF);
    if (reports.size() == 0) fail("no report after hresetn");
    else if (!reports[0].is_new) fail("report after hresetn not marked new");
    expect_read(A_INV_COUNT, 2, "INV_COUNT after both tags");
  endtask

  // ---- preamble search -----------------------------------------------------------------------

  // RN16 replies at port 2 alone, W = 4, each shaped so that its preamble
  // ends a chosen number of windows after detection. A pilot whose first
  // halves stay below THR_CHAN and THR_DETECT moves detection late, and noise
  // windows on the reply's own lane ahead of the pilot move it early. Every
  // end from r+15 to the bound r+2P+15 must be found and decoded, and one
  // window beyond the bound, like a flipped preamble bit, must end
  // NO_PREAMBLE. Clean replies also start at every eighth of a window over a
  // whole symbol. Each capture is compared with the model. The tag's EPC
  // reply is lost, so each ACK is followed by a short EMPTY capture and a NAK.

  int preamble_cases = 0;

  task automatic preamble_case(input string what, input reply_shape_t shape, input int eighths, input int offset,
                               input int expected_class);
    bit [31:0] command;
    next_shape        = shape;
    shape_set         = 1;
    shape_no_preamble = expected_class == CLASS_NO_PREAMBLE;
    start_eighths     = eighths;
    gated_release();
    gated_hold(0, 0, 0, command);
    preamble_cases++;
    note($sformatf("%s: class %0d, detection %0d, preamble end %0d, %0d windows off h*, command %08h", what,
                   last_class, combiner.det_win, combiner.preamble_end, combiner.off_count, command));
    if (expected_class >= 0 && last_class != expected_class)
      fail($sformatf("%s: model class %0d, expected %0d; stimulus unusable", what, last_class, expected_class));
    else if (offset > 0 && combiner.preamble_end - combiner.det_win != offset)
      fail($sformatf("%s: model finds the preamble end %0d windows after detection, expected %0d; stimulus unusable",
                     what, combiner.preamble_end - combiner.det_win, offset));
    if (command[31:28] == OP_ACK) begin
      gated_release();
      gated_hold(0, 1, 1, command);
      gated_release();
      gated_hold(0, 0, 0, command);
    end
  endtask

  task automatic preamble_offsets(input bit trext);
    reply_shape_t shape;
    int           pilot;
    pilot = trext ? 16 : 4;

    // late detection on a faint pilot start, down to the earliest end r+15
    for (int faint = 2 * pilot - 4; faint >= 1; faint--) begin
      shape = clean_shape(trext);
      shape.faint     = faint;
      shape.faint_amp = amp / 8;
      preamble_case($sformatf("P=%0d, %0d faint pilot windows", pilot, faint), shape, 0, 2 * pilot + 11 - faint,
                    CLASS_SINGLE);
    end

    // clean replies on both pairings of the windows
    preamble_case($sformatf("P=%0d, clean", pilot), clean_shape(trext), 0, 2 * pilot + 11, CLASS_SINGLE);
    preamble_case($sformatf("P=%0d, clean one window later", pilot), clean_shape(trext), 8, 2 * pilot + 11,
                  CLASS_SINGLE);

    // noise windows above THR_DETECT ahead of the pilot, up to the bound and one beyond
    for (int lead = 1; lead <= 5; lead++) begin
      shape = clean_shape(trext);
      shape.lead     = lead;
      shape.lead_amp = amp;
      preamble_case($sformatf("P=%0d, %0d noise windows ahead", pilot, lead), shape, 0,
                    (lead <= 4) ? 2 * pilot + 11 + lead : -1, (lead <= 4) ? CLASS_SINGLE : CLASS_NO_PREAMBLE);
    end

    // one preamble bit flipped
    shape = clean_shape(trext);
    shape.flip = trext ? 1 : 3;
    preamble_case($sformatf("P=%0d, preamble bit %0d flipped", pilot, shape.flip), shape, 0, -1, CLASS_NO_PREAMBLE);
  endtask

  task automatic test_preamble();
    bit [31:0]    command;
    int           saved_rn16;
    reply_shape_t shape;

    watchdog_ns = 40_000_000.0;
    wlen         = 4;
    freq_word    = 16384;
    amp          = 2000;
    cfg_mcode    = 1;
    cfg_slen     = 5;

    // C = 0 holds Q at 0 through the collided and NO_PREAMBLE cases, so the
    // tag answers in every slot.
    cfg_q        = 0;
    cfg_c        = 0;
    cfg_epc      = 8;
    cfg_timeout  = 0;
    zone_mask    = 4'b0100;
    start_margin = 0;
    gated_lean   = 1;
    epc_lost     = 1;

    // capture lengths cover a pilot of 16 symbols and 5 noise windows ahead
    cfg_trext = 1;
    cfg_rn16  = reply_windows(16) + 4 + 5;
    cfg_trext = 0;
    tags = new(31);
    tags.add(96'h3008_33B2_DDD9_0140_0000_0001);
    pick_step();
    configure();
    for (int k = 0; k < 8; k++) u_tx.duration[k] = 40;
    for (int p = 0; p < 4; p++) adc_clock(p, zone_mask[p]);
    clear_slot_stats();
    gated_setup();
    start_reader(zone_mask);
    gated_hold(1, 0, 0, command);
    if (command[31:28] != OP_QUERY || command[17]) fail($sformatf("first command %08h, expected QUERY with TRext 0", command));

    preamble_offsets(0);

    // clean replies starting at each eighth of a window over a whole symbol
    for (int eighths = 1; eighths < 16; eighths++)
      if (eighths != 8)
        preamble_case($sformatf("P=4, clean, start %0d/8 window late", eighths), clean_shape(0), eighths, -1, -1);

    // captures that end at the preamble's end, in the data, and at a reply
    // timeout before the preamble's end
    saved_rn16 = cfg_rn16;
    cfg_rn16 = 2 * 4 + 13;
    ahb_write(A_CAPCFG, capcfg_value());
    preamble_case("P=4, capture ends in the window of the preamble's end", clean_shape(0), 0, -1, CLASS_COLLIDED);
    cfg_rn16 = 2 * 4 + 22;
    ahb_write(A_CAPCFG, capcfg_value());
    preamble_case("P=4, capture ends in the data", clean_shape(0), 0, -1, CLASS_COLLIDED);
    cfg_rn16 = saved_rn16;
    cfg_timeout = 10;
    ahb_write(A_CAPCFG, capcfg_value());
    ahb_write(A_CAPCFG2, capcfg2_value());
    preamble_case("P=4, reply timeout ahead of the preamble's end", clean_shape(0), 0, -1, CLASS_NO_PREAMBLE);
    cfg_timeout = 0;
    ahb_write(A_CAPCFG2, capcfg2_value());

    // A QUERY with TRext 0 is held while QCFG.TRext is set, so its capture
    // searches with the bound of 16 pilot symbols while the tag sends 4.
    cfg_trext = 1;
    ahb_write(A_QCFG, qcfg_value());
    preamble_case("P=4 reply in a capture with TRext 1", clean_shape(0), 0, 19, CLASS_SINGLE);
    preamble_offsets(1);
    stop_reader();
    u_tx.hold = 0;
    if (u_tx.busy) @(u_tx.finished);
    repeat (2000) @(posedge core_clk);

    // M = 8 at W = 16, four subcarrier cycles a window, with both pilots
    wlen      = 16;
    cfg_mcode = 3;
    cfg_trext = 1;
    cfg_rn16  = reply_windows(16) + 4 + 5;
    cfg_trext = 0;
    pick_step();
    configure();
    gated_setup();
    start_reader(zone_mask);
    gated_hold(1, 0, 0, command);
    if (command[31:28] != OP_QUERY || command[19:18] != 2'd3)
      fail($sformatf("first command %08h, expected QUERY with M = 8", command));
    preamble_case("M=8, P=4, clean", clean_shape(0), 0, 2 * 4 + 11, CLASS_SINGLE);
    shape = clean_shape(0);
    shape.lead     = 3;
    shape.lead_amp = amp;
    preamble_case("M=8, P=4, 3 noise windows ahead", shape, 0, 2 * 4 + 14, CLASS_SINGLE);
    cfg_trext = 1;
    ahb_write(A_QCFG, qcfg_value());
    preamble_case("M=8, P=4 reply in a capture with TRext 1", clean_shape(0), 8, 2 * 4 + 11, CLASS_SINGLE);
    preamble_case("M=8, P=16, clean", clean_shape(1), 0, 2 * 16 + 11, CLASS_SINGLE);
    start_eighths = -1;
    stop_reader();
    u_tx.hold = 0;
    if (u_tx.busy) @(u_tx.finished);
    repeat (2000) @(posedge core_clk);
    note($sformatf("%0d preamble cases, %0d NO_PREAMBLE slots", preamble_cases, ref_no_preamble));
    check_slot_stats("after the preamble cases");
    if (ref_no_preamble < 4) fail($sformatf("%0d NO_PREAMBLE slots, expected at least 4", ref_no_preamble));
    ahb_write(A_SLOT_STATS, 0);
    expect_read(A_SLOT_STATS, 0, "SLOT_STATS after its clear");
    for (int p = 0; p < 4; p++) adc_clock(p, 1);
  endtask

  // ---- reset settings ----------------------------------------------------------------------

  // After reset the host writes only CTRL.run. The ports' templates stay at
  // 160 kHz with the reset FREQ_STEP, and QCFG.M, CAPCFG.W and the capture
  // lengths at their reset values (M = 4, W = 50, 80 and 304 windows), as do
  // THR_DETECT, THR_CHAN and COLL_LIMIT. A tag that takes M and TRext from
  // the QUERY is read in the first slot of the first round.
  task automatic test_reset_settings();
    bit [31:0]     command;
    combine_model  result;
    tag_population probe;
    int            seed;

    watchdog_ns = 12_000_000.0;
    wlen           = 50;
    freq_word      = 16'h0A3D;
    cfg_mcode      = 2;
    cfg_trext      = 0;
    cfg_slen       = 6;
    cfg_rn16       = 80;
    cfg_epc        = 304;
    cfg_timeout    = 0;
    cfg_q          = 2;
    cfg_c          = 5;
    cfg_freq_step  = 16'h0042;
    cfg_thr_detect = 32'h0010_0000;
    cfg_thr_chan   = 32'h0000_4000;
    cfg_chan_fixed = 1;
    start_margin   = 0;

    // the register values the reader will use
    expect_read(A_CAPCFG, capcfg_value(), "CAPCFG reset value");
    expect_read(A_CAPCFG2, capcfg2_value(), "CAPCFG2 reset value");
    expect_read(A_QCFG, qcfg_value(), "QCFG reset value");
    expect_read(A_THR_DETECT, cfg_thr_detect[31:0], "THR_DETECT reset value");
    expect_read(A_THR_CHAN, cfg_thr_chan[31:0], "THR_CHAN reset value");
    expect_read(A_COLL_LIMIT, cfg_coll, "COLL_LIMIT reset value");
    for (int p = 0; p < 4; p++) begin
      expect_read(port_address(p, P_FREQ_BASE), lane_base(), "FREQ_BASE reset value");
      expect_read(port_address(p, P_FREQ_STEP), lane_step(), "FREQ_STEP reset value");
    end

    // the model at the reset settings, over the starts of the spread
    if (spread_decodes() == 0) fail("no start of the spread decodes at the reset settings");
    result = trial(spread_start(spread_quarters[0]), 128'h3000_E200_3412_0123_4567_89AB_0055_48FD, 128, zone_mask,
                   reply_windows(128) + 4, clean_shape(0), cfg_thr_detect);
    note($sformatf("reset settings, EPC trial: class %0d, detection %0d, preamble end %0d, h* %0d, %0d windows off h*",
                   result.slot_class, result.det_win, result.preamble_end, result.best_hyp, result.off_count));
    if (result.slot_class != CLASS_SINGLE) fail("the model does not read an EPC at the reset settings");

    // a tag that draws slot 0 of the first round
    for (seed = 1; seed < 100; seed++) begin
      probe = new(seed);
      if (probe.next_random() % 4 == 0) break;
    end
    tags = new(seed);
    tags.add(96'hE280_6894_0000_4012_3456_7890);
    ahb_write(A_CTRL, 32'h0000_00F1);
    wait_transfer(20000, command);
    if (command[31:28] != OP_QUERY || command[19:18] != 2'd2 || command[17])
      fail($sformatf("first command %08h, expected QUERY with M = 4 and TRext 0", command));
    wait_transfer(200000, command);
    if (command[31:28] != OP_ACK || command[15:0] != tags.tags[0].rn16)
      fail($sformatf("first slot at the reset settings drew %08h, expected ACK %04h", command, tags.tags[0].rn16));
    wait_reports(5, 6000);
    stop_reader();
    if (u_tx.busy) @(u_tx.finished);
    drain_reports();
    if (reports.size() != 1) fail($sformatf("%0d reports at the reset settings, expected 1", reports.size()));
    else if (reports[0].record != tags.record(0) || !reports[0].is_new || reports[0].full || reports[0].index != 0 ||
             reports[0].mask != 4'hF)
      fail($sformatf("report new=%0d full=%0d mask=%h index=%0d record %032h", reports[0].is_new, reports[0].full,
                     reports[0].mask, reports[0].index, reports[0].record));
    expect_read(A_INV_COUNT, 1, "INV_COUNT after a read at the reset settings");
    check_slot_stats("reset settings");
  endtask

  // ---- full inventory ----------------------------------------------------------------------

  // A stream of 1,025 distinct tags passes port 2 one at a time, each read
  // once: 1,024 records fill both SRAM pairs, the 1,025th tag finds the
  // inventory full, and records on both sides of index 512 are read again.
  // Tags 1020 to 1023 differ from records 200, 700, 100 and 600 by the CRC
  // polynomial in the low or the high half of the record, so each has the
  // same hash, tag bits and CRC as its partner. Its lookup must read the
  // partner's record and tell the two apart by that half alone.
  // The settings are the fastest that still read every tag: one port at
  // W = 4 and S = 32, commands held 40 cycles, T1 of one window, Q = 0, and
  // capture lengths derived from the reply. Port 2 is the one whose 8-bit
  // estimates are fine enough at W = 4 to keep EPC replies on one lane. The
  // ADC streams stop at each transfer, as in the gated runs, so every reply
  // starts where the model placed it.
  task automatic test_full();
    bit [31:0]   command;
    logic [31:0] value;
    logic [31:0] level;
    logic [31:0] word;
    report_t     report;
    int          expected [$];
    int          recalled [7] = '{0, 1, 511, 512, 513, 1023, 1024};
    int          tag;
    int          received;
    int          count_checked;
    int          full_tags;
    bit [95:0]   epcs [$];
    int          partner [int];
    bit [95:0]   change [int];
    index_model  index;

    if (!$value$plusargs("tags=%d", full_tags)) full_tags = 1025;
    watchdog_ns = 600_000_000.0;
    wlen         = 4;
    freq_word    = 16384;
    amp          = 2000;
    cfg_mcode    = 1;
    cfg_slen     = 5;
    cfg_q        = 0;
    zone_mask    = 4'b0100;
    start_margin = 0;
    tags = new(29);
    partner[1020] = 200;
    partner[1021] = 700;
    partner[1022] = 100;
    partner[1023] = 600;
    change[1020]  = 96'h11021 << 8;
    change[1021]  = 96'h11021 << 8;
    change[1022]  = 96'h11021 << 60;
    change[1023]  = 96'h11021 << 60;
    index = new();
    for (int k = 0; k < full_tags; k++) begin
      epcs.push_back(96'hE280_1190_2000_0000_0000_0000 + k);
      if (partner.exists(k)) begin
        epcs[k] = epcs[partner[k]] ^ change[k];
        if (crc16_bits({16'h0, 16'h3000, epcs[k]}, 112) != crc16_bits({16'h0, 16'h3000, epcs[partner[k]]}, 112))
          fail($sformatf("tag %0d: its CRC differs from record %0d's; stimulus unusable", k, partner[k]));
        if (index.lookup(epcs[k]) != k || !(partner[k] inside {index.confirmed}))
          fail($sformatf("tag %0d: its lookup does not read record %0d; stimulus unusable", k, partner[k]));
      end else if (index.lookup(epcs[k]) != ((k < 1024) ? k : -1)) begin
        fail($sformatf("tag %0d: hash index model gives another record; stimulus unusable", k));
      end
    end
    tags.stream(epcs);
    foreach (recalled[k]) begin
      if (recalled[k] >= full_tags) continue;
      tags.recalls.push_back(recalled[k]);
    end
    for (int k = 0; k < full_tags; k++) expected.push_back(k);
    foreach (tags.recalls[k]) expected.push_back(tags.recalls[k]);
    pick_step();
    configure();
    for (int k = 0; k < 8; k++) u_tx.duration[k] = 40;
    gated_mode = 1;
    mark_delay = 40;
    adc_set_gated(1);
    for (int p = 0; p < 4; p++) adc_clock(p, zone_mask[p]);
    clear_slot_stats();
    start_reader(zone_mask);

    // reports in read order
    received      = 0;
    count_checked = 0;
    while (received < expected.size()) begin
      repeat (20000) @(posedge core_clk);
      ahb_read(A_RQ_LEVEL, level);
      for (int n = 0; n < level[9:0] / 5; n++) begin
        ahb_read(A_RQ_DATA, word);
        report.is_new = word[23];
        report.full   = word[10];
        report.mask   = word[22:19];
        report.index  = word[9:0];
        if (word[31:24] != 8'hA5 || word[18:11] != 0) fail($sformatf("report header %08h malformed", word));
        for (int k = 0; k < 4; k++) begin
          ahb_read(A_RQ_DATA, word);
          report.record = {report.record[95:0], word};
        end
        tag = expected[received];
        if (report.record != tags.record(tag))
          fail($sformatf("report %0d holds %032h, tag %0d sent %032h", received, report.record, tag, tags.record(tag)));
        else if (tag == full_tags - 1) begin
          if (!report.full || report.is_new || report.index != 10'h3FF)
            fail($sformatf("tag %0d in a full inventory: new=%0d full=%0d index=%0d, expected 0, 1 and 1023", tag,
                           report.is_new, report.full, report.index));
        end else if (report.full || report.is_new != (received == tag) || report.index != tag)
          fail($sformatf("report %0d of tag %0d: new=%0d full=%0d index=%0d", received, tag, report.is_new,
                         report.full, report.index));
        if (report.mask != zone_mask) fail($sformatf("report %0d port mask %h", received, report.mask));
        if (received < 3 || received % 128 == 0 || received >= full_tags - 1)
          note($sformatf("report %0d: tag %0d new=%0d full=%0d index=%0d", received, tag, report.is_new,
                         report.full, report.index));
        received++;
      end

      // the record count follows the new reports while the stream runs
      if (received >= 600 && count_checked == 0) begin
        ahb_read(A_INV_COUNT, value);
        if (value < 600 || value > 601) fail($sformatf("INV_COUNT %0d after 600 reports", value));
        count_checked = 1;
      end
      if ($realtime > watchdog_ns - 1_000_000.0) break;
    end
    stop_reader();
    if (u_tx.busy) @(u_tx.finished);
    repeat (3000) @(posedge core_clk);
    note($sformatf("%0d reports of %0d, %0d commands", received, expected.size(), u_tx.commands.size()));
    if (received != expected.size()) fail($sformatf("%0d reports of %0d", received, expected.size()));
    expect_read(A_INV_COUNT, 1024, "INV_COUNT of a full inventory");
    expect_read(A_RQ_DROPS, 0, "RQ_DROPS after the full inventory");
    expect_read(A_RQ_LEVEL, 0, "RQ_LEVEL after the last report");
    check_slot_stats("full inventory");
    for (int p = 0; p < 4; p++) adc_clock(p, 1);
  endtask

  // ---- model self-test on an ideal reply -----------------------------------------------------

  task automatic test_model_selftest();
    combine_model result;
    reply_shape_t shape;
    bit [127:0]   record;
    int           delta;
    int           delta_cycles;
    int           count;
    bit [3:0]     delta_mask;
    bit [95:0]    epc;
    tags = new(7);
    if (!$value$plusargs("epc=%h", epc)) epc = 96'h3008_33B2_DDD9_0140_0000_0001;
    tags.add(epc);
    if (!$value$plusargs("delta=%d", delta)) delta = 0;
    if (!$value$plusargs("step=%d", cfg_freq_step)) cfg_freq_step = -1;
    if (!$value$plusargs("wlen=%d", wlen)) wlen = 16;
    if (!$value$plusargs("cycles=%d", delta_cycles)) delta_cycles = 1;
    if (!$value$plusargs("bits=%d", count)) count = 128;
    if (!$value$plusargs("live=%d", live_ports)) live_ports = 4;
    if (!$value$plusargs("mask=%h", delta_mask)) delta_mask = 4'hF;
    zone_mask = delta_mask;
    cfg_trext = $test$plusargs("trext");
    freq_word = delta_cycles * 65536 / wlen;
    record = (count == 128) ? tags.record(0) : 128'h5A3C;
    shape = clean_shape(cfg_trext);
    if (!$value$plusargs("lead=%d", shape.lead)) shape.lead = 0;
    if (!$value$plusargs("faint=%d", shape.faint)) shape.faint = 0;
    if (!$value$plusargs("flip=%d", shape.flip)) shape.flip = -1;
    shape.lead_amp = amp;
    shape.faint_amp = amp / 8;
    calibrate();
    result = trial(spread_start(0) + delta, record, count, delta_mask, (count == 128) ? epc_windows() : rn16_windows(),
                   shape, cfg_thr_detect);
    note($sformatf("selftest: class %0d det %0d end %0d h* %0d bits %032h off %0d crc residue %04h",
                   result.slot_class, result.det_win, result.preamble_end, result.best_hyp, result.bits,
                   result.off_count, crc16_bits(result.bits, 128)));
    note($sformatf("selftest: record   %032h", record));
    if (!$value$plusargs("show=%d", count)) count = 40;
    for (int w = 0; w < result.energy.size() && w < count; w++)
      note($sformatf("window %0d best %0d e %0d", w, result.window_best[w], result.energy[w]));
  endtask

  // ============================================================================
  // ---- partition boundary checks ---------------------------------------------------
  // ============================================================================

  // These checks name signals inside the design, which the sign-off bench
  // must not do (the top's flattened mutant builds hold no such scopes), so
  // they are compiled only with PORT_BOUNDARY_CHECKS defined.

`ifdef PORT_BOUNDARY_CHECKS

  // ---- partition boundaries and combining outputs ------------------------------------

  port_monitor u_mon0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_index   (2'd0),
    .cap_run      (dut.u_port0.cap_run),
    .cap_start    (dut.u_port0.cap_start),
    .corr_valid   (dut.u_port0.corr_valid),
    .corr_data    (dut.u_port0.corr_data),
    .corr_hyp     (dut.u_port0.corr_hyp),
    .corr_win     (dut.u_port0.corr_win),
    .corr_last    (dut.u_port0.corr_last),
    .corr_ready   (dut.u_port0.corr_ready),
    .stat_windows (dut.u_port0.stat_windows),
    .reg_req      (dut.u_port0.reg_req),
    .reg_write    (dut.u_port0.reg_write),
    .reg_addr     (dut.u_port0.reg_addr),
    .reg_ack      (dut.u_port0.reg_ack),
    .reg_rdata    (dut.u_port0.reg_rdata)
  );

  port_monitor u_mon1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_index   (2'd1),
    .cap_run      (dut.u_port1.cap_run),
    .cap_start    (dut.u_port1.cap_start),
    .corr_valid   (dut.u_port1.corr_valid),
    .corr_data    (dut.u_port1.corr_data),
    .corr_hyp     (dut.u_port1.corr_hyp),
    .corr_win     (dut.u_port1.corr_win),
    .corr_last    (dut.u_port1.corr_last),
    .corr_ready   (dut.u_port1.corr_ready),
    .stat_windows (dut.u_port1.stat_windows),
    .reg_req      (dut.u_port1.reg_req),
    .reg_write    (dut.u_port1.reg_write),
    .reg_addr     (dut.u_port1.reg_addr),
    .reg_ack      (dut.u_port1.reg_ack),
    .reg_rdata    (dut.u_port1.reg_rdata)
  );

  port_monitor u_mon2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_index   (2'd2),
    .cap_run      (dut.u_port2.cap_run),
    .cap_start    (dut.u_port2.cap_start),
    .corr_valid   (dut.u_port2.corr_valid),
    .corr_data    (dut.u_port2.corr_data),
    .corr_hyp     (dut.u_port2.corr_hyp),
    .corr_win     (dut.u_port2.corr_win),
    .corr_last    (dut.u_port2.corr_last),
    .corr_ready   (dut.u_port2.corr_ready),
    .stat_windows (dut.u_port2.stat_windows),
    .reg_req      (dut.u_port2.reg_req),
    .reg_write    (dut.u_port2.reg_write),
    .reg_addr     (dut.u_port2.reg_addr),
    .reg_ack      (dut.u_port2.reg_ack),
    .reg_rdata    (dut.u_port2.reg_rdata)
  );

  port_monitor u_mon3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .port_index   (2'd3),
    .cap_run      (dut.u_port3.cap_run),
    .cap_start    (dut.u_port3.cap_start),
    .corr_valid   (dut.u_port3.corr_valid),
    .corr_data    (dut.u_port3.corr_data),
    .corr_hyp     (dut.u_port3.corr_hyp),
    .corr_win     (dut.u_port3.corr_win),
    .corr_last    (dut.u_port3.corr_last),
    .corr_ready   (dut.u_port3.corr_ready),
    .stat_windows (dut.u_port3.stat_windows),
    .reg_req      (dut.u_port3.reg_req),
    .reg_write    (dut.u_port3.reg_write),
    .reg_addr     (dut.u_port3.reg_addr),
    .reg_ack      (dut.u_port3.reg_ack),
    .reg_rdata    (dut.u_port3.reg_rdata)
  );

  combine_monitor u_combine_mon (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cap_start  (dut.cap_start),
    .z_valid    (dut.z_valid),
    .z_win      (dut.z_win),
    .z_hyp      (dut.z_hyp),
    .z_i        (dut.z_i),
    .z_q        (dut.z_q),
    .det_valid  (dut.det_valid),
    .det_win    (dut.det_win),
    .slot_valid (dut.slot_valid),
    .slot_class (dut.slot_class),
    .slot_bits  (dut.slot_bits)
  );

  function automatic void monitor_setup();
    u_mon0.hyp_count = hyp_count;
    u_mon1.hyp_count = hyp_count;
    u_mon2.hyp_count = hyp_count;
    u_mon3.hyp_count = hyp_count;
  endfunction

  function automatic void monitor_summary();
    note($sformatf("boundary offers %0d %0d %0d %0d, missed %0d %0d %0d %0d", u_mon0.offers, u_mon1.offers,
                   u_mon2.offers, u_mon3.offers, u_mon0.misses, u_mon1.misses, u_mon2.misses, u_mon3.misses));
  endfunction

  // Hands over a port's record, so that a step without a capture finds none.
  function automatic void monitor_results(int port, ref corr_result_t results [$]);
    case (port)
      0: begin
        results = u_mon0.taken;
        u_mon0.taken.delete();
      end
      1: begin
        results = u_mon1.taken;
        u_mon1.taken.delete();
      end
      2: begin
        results = u_mon2.taken;
        u_mon2.taken.delete();
      end
      default: begin
        results = u_mon3.taken;
        u_mon3.taken.delete();
      end
    endcase
  endfunction

  // Every result that crossed a partition boundary, all lanes, against the model.
  function automatic void check_boundary_results(int port, longint sent_results);
    corr_result_t seen [$];
    monitor_results(port, seen);
    if (seen.size() != sent_results)
      fail($sformatf("port %0d: %0d results crossed the boundary, RESULTS counted %0d", port, seen.size(),
                     sent_results));
    foreach (seen[k]) begin
      if (k >= models[port].results.size()) break;
      if (seen[k] != models[port].results[k]) begin
        fail($sformatf("port %0d result %0d: window %0d hyp %0d %06h_%06h, model window %0d hyp %0d %06h_%06h", port,
                       k, seen[k].window, seen[k].hyp, seen[k].acc_i[23:0], seen[k].acc_q[23:0],
                       models[port].results[k].window, models[port].results[k].hyp,
                       models[port].results[k].acc_i[23:0], models[port].results[k].acc_q[23:0]));
        break;
      end
    end
  endfunction

  // The combined sums and the slot decision of a capture against the model.
  function automatic void check_combining(int windows, int expect_bits);
    int index;
    int compared;
    compared = 0;
    foreach (u_combine_mon.sums[k]) begin
      if (u_combine_mon.sums[k].window >= windows) continue;
      index = u_combine_mon.sums[k].window * hyp_count + u_combine_mon.sums[k].hyp;
      if (index >= combiner.sum_i.size()) continue;
      compared++;
      if (u_combine_mon.sums[k].z_i != combiner.sum_i[index] || u_combine_mon.sums[k].z_q != combiner.sum_q[index]) begin
        fail($sformatf("combined window %0d hyp %0d: z %0d %0d, model %0d %0d", u_combine_mon.sums[k].window,
                       u_combine_mon.sums[k].hyp, u_combine_mon.sums[k].z_i, u_combine_mon.sums[k].z_q,
                       combiner.sum_i[index], combiner.sum_q[index]));
        break;
      end
    end
    // A capture that the reader cuts flushes the combiner with its results
    // still in flight (Arakan-RBB Specification, section 5.1), so only the
    // sums that came out are compared then.
    if (compared != windows * hyp_count && !capture_cut)
      fail($sformatf("%0d combined sums for %0d whole windows of %0d hypotheses", compared, windows, hyp_count));
    if (u_combine_mon.slots > 1) fail($sformatf("%0d slot results in one capture", u_combine_mon.slots));
    if (u_combine_mon.detections != (combiner.found ? 1 : 0))
      fail($sformatf("%0d preambles found in one capture, model %0d", u_combine_mon.detections, combiner.found));
    if (u_combine_mon.detections == 1 && u_combine_mon.detected_win != combiner.preamble_end)
      fail($sformatf("preamble end in window %0d, model %0d", u_combine_mon.detected_win, combiner.preamble_end));
    if (u_combine_mon.slots == 1) begin
      if (u_combine_mon.slot_result != combiner.slot_class)
        fail($sformatf("slot class %0d, model %0d", u_combine_mon.slot_result, combiner.slot_class));
      else if (combiner.detected && combiner.bit_count == expect_bits &&
               u_combine_mon.slot_word != combiner.bits)
        fail($sformatf("slot bits %032h, model %032h", u_combine_mon.slot_word, combiner.bits));
    end
    u_combine_mon.sums.delete();
    u_combine_mon.detections = 0;
    u_combine_mon.slots      = 0;
  endfunction

  // ---- mismatching keys at the crossbar (S2) --------------------------------------------

  // Port 1 offers window w-1 in place of window w, hypothesis 0, once the
  // crossbar will take it. The crossbar must drop that older key, then the
  // other ports' key w/0 that port 1 has passed, and set align_error.
  bit [9:0] forced_window;

  task automatic force_older_key(input int window);
    forever begin
      @(posedge dut.u_port1.corr_valid);
      #1;
      if (dut.u_port1.corr_win == window && dut.u_port1.corr_hyp == 0 && dut.u_port1.corr_ready) break;
    end
    u_mon1.key_forced = 1;
    forced_window = 10'(window - 1);
    force dut.u_port1.corr_win = forced_window;
    @(posedge core_clk);
    #1;
    release dut.u_port1.corr_win;
    u_mon1.key_forced = 0;
  endtask

  task automatic check_align_error();
    bit [31:0]   command;
    logic [31:0] stats;
    int          older;
    int          passed;
    int          next;

    // an empty slot with the forced key
    check_slot_stats("before the forced key");
    ahb_read(A_SLOT_STATS, stats);
    if (stats[24]) fail($sformatf("SLOT_STATS %08h: align_error set before any forced key", stats));
    tags_on = 0;
    air_clear();
    start_reader(4'hF);
    wait_command(OP_QUERY, 20000, command);
    force_older_key(2);
    wait_transfer(200000, command);
    older  = 0;
    passed = 0;
    next   = 0;
    foreach (u_combine_mon.sums[k]) begin
      if (u_combine_mon.sums[k].window == 1 && u_combine_mon.sums[k].hyp == 0) older++;
      if (u_combine_mon.sums[k].window == 2 && u_combine_mon.sums[k].hyp == 0) passed++;
      if (u_combine_mon.sums[k].window == 2 && u_combine_mon.sums[k].hyp == 1) next++;
    end
    if (older != 1 || passed != 0 || next != 1)
      fail($sformatf("sets after the forced key: window 1/0 %0d times, 2/0 %0d, 2/1 %0d; expected 1, 0, 1", older,
                     passed, next));
    ahb_read(A_SLOT_STATS, stats);
    if (!stats[24]) fail($sformatf("SLOT_STATS %08h: align_error not set by the forced key", stats));
    check_slot_stats("slot with the forced key");
    if (ref_empty != 1) fail($sformatf("%0d empty slots counted, expected the one with the forced key", ref_empty));

    // the next slot reads the tag cleanly
    tags_on     = 1;
    tags_forget = 1;
    wait_transfer(200000, command);
    if (command[31:28] != OP_ACK || command[15:0] != tags.tags[0].rn16)
      fail($sformatf("slot after the forced key sent %08h, expected ACK %04h", command, tags.tags[0].rn16));
    stop_reader();
    repeat (2000) @(posedge core_clk);

    // align_error is sticky through a clear of the counts
    ahb_write(A_SLOT_STATS, 0);
    expect_read(A_SLOT_STATS, 32'h0100_0000, "SLOT_STATS after its clear with align_error set");
  endtask

`else

  function automatic void monitor_setup();
  endfunction

  function automatic void monitor_summary();
  endfunction

  function automatic void check_boundary_results(int port, longint sent_results);
  endfunction

  function automatic void check_combining(int windows, int expect_bits);
  endfunction

  task automatic check_align_error();
  endtask

`endif

  // ---- main ------------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);
    reset_both(test_name == "canc");
    read_hypotheses();
    case (test_name)
      "workload": test_workload();
      "model_selftest": test_model_selftest();
      "canc":           test_canc();
      "backpressure":   test_backpressure();
      "saturate":       test_saturate();
      "latency":        test_latency();
      "stall":          test_stall();
      "gating":         test_gating();
      "core_reset":     test_core_reset();
      "host_reset":     test_host_reset();
      "full":           test_full();
      "preamble":       test_preamble();
      "reset_settings": test_reset_settings();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
