// ============================================================================
// rx_port_tb.sv : self-checking testbench of the port partition
// ============================================================================

`timescale 1ns/1ps

module rx_port_tb;

  import rbb_model_pkg::*;

  localparam int H = 17;

  localparam int R_PORT_ID     = 0;
  localparam int R_DC_CFG      = 1;
  localparam int R_LMS_CFG     = 2;
  localparam int R_LOOP_GAIN   = 3;
  localparam int R_FREQ_BASE   = 4;
  localparam int R_FREQ_STEP   = 5;
  localparam int R_CANC_READ   = 6;
  localparam int R_CANC_FORCE  = 7;
  localparam int R_SAMPLES_RUN = 8;
  localparam int R_CYCLES_RUN  = 9;
  localparam int R_DROPPED     = 10;
  localparam int R_STATUS      = 11;
  localparam int R_LAST_RESULT = 12;
  localparam int R_RESULTS     = 13;

  localparam int READY_HIGH   = 0;
  localparam int READY_SKID   = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_LOW    = 4;

  localparam int STREAM_RANDOM = 0;
  localparam int STREAM_SQUARE = 1;
  localparam int STREAM_ZERO   = 2;
  localparam int STREAM_FIR    = 3;

  // ---- clocks and reset ---------------------------------------------------------------

  real  period_ns   = 7.8125;
  real  adc_half_ns = 15.625;
  bit   adc_clock_on = 1'b1;
  logic core_clk    = 1'b0;
  logic adc_clk     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic core_clk_en = 1'b1;
  logic scan_en     = 1'b0;
  logic test_mode   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    #3.1;
    forever begin
      #(adc_half_ns);
      adc_clk = adc_clock_on ? !adc_clk : 1'b0;
    end
  end

  // ---- design -------------------------------------------------------------------------

  logic        adc_valid     = 1'b0;
  logic [23:0] adc_data      = 24'd0;
  logic        reg_req       = 1'b0;
  logic        reg_write     = 1'b0;
  logic [3:0]  reg_addr      = 4'd0;
  logic [31:0] reg_wdata     = 32'd0;
  logic        cap_run       = 1'b0;
  logic        cap_start     = 1'b0;
  logic        cap_stop      = 1'b0;
  logic [9:0]  cap_windows   = 10'd0;
  logic [3:0]  cap_slen_log2 = 4'd6;
  logic [6:0]  cap_wlen      = 7'd8;
  logic        corr_ready    = 1'b1;
  logic [4:0]  scan_in       = 5'd0;
  wire  [19:0] canc_code;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         corr_valid;
  wire  [47:0] corr_data;
  wire  [5:0]  corr_hyp;
  wire  [9:0]  corr_win;
  wire         corr_last;
  wire         stat_busy;
  wire         stat_adc_stall;
  wire  [9:0]  stat_windows;
  wire  [4:0]  scan_out;

  rx_port dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_clk_en    (core_clk_en),
    .adc_clk        (adc_clk),
    .adc_valid      (adc_valid),
    .adc_data       (adc_data),
    .canc_code      (canc_code),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cap_run        (cap_run),
    .cap_start      (cap_start),
    .cap_stop       (cap_stop),
    .cap_windows    (cap_windows),
    .cap_slen_log2  (cap_slen_log2),
    .cap_wlen       (cap_wlen),
    .corr_valid     (corr_valid),
    .corr_data      (corr_data),
    .corr_hyp       (corr_hyp),
    .corr_win       (corr_win),
    .corr_last      (corr_last),
    .corr_ready     (corr_ready),
    .stat_busy      (stat_busy),
    .stat_adc_stall (stat_adc_stall),
    .stat_windows   (stat_windows),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---- bench state --------------------------------------------------------------------

  string     test_name    = "workload";
  realtime   watchdog_ns  = 1_000_000.0;
  port_model model        = new(H);
  int        noise_state  = 32'h1357_9BDF;
  longint    cycle        = 0;
  bit        monitor_on   = 1'b0;

  function automatic int next_noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >>> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state & 32'h7FFF_FFFF;
  endfunction

  function automatic int noise_range(int low, int high);
    return low + (next_noise() % (high - low + 1));
  endfunction

  // ---- ADC stream ---------------------------------------------------------------------

  // Samples are sent 5 ns after the forwarded edge. A tracked sample enters
  // the model as it is sent, which is the order in which the port consumes
  // it. The tests stop the stream wherever the port could discard a sample.
  bit        stream_on       = 1'b0;
  bit        stream_tracked  = 1'b1;
  int        stream_mode     = STREAM_RANDOM;
  int        stream_amp      = 1200;
  int        stream_dc_i     = 300;
  int        stream_dc_q     = -200;
  int        gap_every       = 0;
  int        gap_length      = 0;
  int        gap_phase       = 0;
  longint    sent            = 0;
  longint    sent_tracked    = 0;
  longint    last_send_cycle = -1000;
  longint    resume_cycle    = -1000;
  int        square_phase    = 0;
  int        pattern_index   = 0;
  bit [19:0] code_queue [$];
  bit [19:0] code_tail       = 20'd0;
  bit        sample_moved    = 1'b0;

  function automatic int clamp_12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic bit [23:0] make_sample();
    int sample_i;
    int sample_q;
    bit negative;
    case (stream_mode)
      STREAM_SQUARE: begin
        square_phase = (square_phase + 1) % 16;
        sample_i = (square_phase < 8) ? 2047 : -2048;
        sample_q = (square_phase < 4 || square_phase >= 12) ? -2048 : 2047;
      end
      STREAM_ZERO: begin
        sample_i = 0;
        sample_q = 0;
      end
      STREAM_FIR: begin
        // full scale with the signs of the taps, which drives d past 16 bits
        negative = (pattern_index % 24 < 4 || pattern_index % 24 >= 20) ^ (pattern_index >= 480);
        sample_i = negative ? -2048 : 2047;
        sample_q = negative ? 2047 : -2048;
        pattern_index++;
      end
      default: begin
        sample_i = noise_range(-stream_amp, stream_amp) + stream_dc_i;
        sample_q = noise_range(-stream_amp, stream_amp) + stream_dc_q;
      end
    endcase
    sample_i = clamp_12(sample_i);
    sample_q = clamp_12(sample_q);
    return {sample_i[11:0], sample_q[11:0]};
  endfunction

  function automatic void model_push(bit [23:0] sample);
    model.push($signed(sample[23:12]), $signed(sample[11:0]));
    sample_moved = model.code() != code_tail;
    if (sample_moved) begin
      code_tail = model.code();
      code_queue.push_back(code_tail);
    end
  endfunction

  function automatic bit stream_gap();
    if (gap_every == 0) return 1'b0;
    gap_phase = (gap_phase + 1) % (gap_every + gap_length);
    return gap_phase >= gap_every;
  endfunction

  always @(posedge adc_clk) begin
    bit [23:0] sample;
    #5;
    if (stream_on && !stream_gap()) begin
      sample    = make_sample();
      adc_valid = 1'b1;
      adc_data  = sample;
      sent++;
      if (cycle - last_send_cycle >= 64) resume_cycle = cycle;
      last_send_cycle = cycle;
      if (stream_tracked) begin
        sent_tracked++;
        model_push(sample);
      end
    end else begin
      adc_valid = 1'b0;
      adc_data  = 24'(next_noise());
    end
  end

  // ---- sampled inputs -----------------------------------------------------------------

  // Inputs change at the falling edge. These copies hold what the port
  // sampled at the last rising edge, for the monitors at the falling edge.
  bit        s_live    = 1'b0;
  bit        s_run     = 1'b0;
  bit        s_start   = 1'b0;
  bit        s_stop    = 1'b0;
  bit        s_ready   = 1'b0;
  bit        s_valid   = 1'b0;
  bit        s_req     = 1'b0;
  bit        s_write   = 1'b0;
  bit [9:0]  s_windows = 10'd0;
  bit [3:0]  s_slen    = 4'd0;
  bit [6:0]  s_wlen    = 7'd0;

  always @(posedge core_clk) begin
    cycle++;
    s_live    = core_clk_en;
    s_run     = cap_run;
    s_start   = cap_start;
    s_stop    = cap_stop;
    s_ready   = corr_ready;
    s_valid   = corr_valid;
    s_req     = reg_req;
    s_write   = reg_write;
    s_windows = cap_windows;
    s_slen    = cap_slen_log2;
    s_wlen    = cap_wlen;
  end

  // ---- region gate --------------------------------------------------------------------

  // With gate_modelled set, core_clk_en follows the top's region enable. An
  // enable register loads the open decision, a pending register request and
  // stat_busy at every edge, and the gate passes the edge after it. The
  // register's output is applied at the falling edge, where the gate's latch
  // takes it.
  bit gate_modelled   = 1'b0;
  bit port_open       = 1'b0;
  bit enable_register = 1'b1;

  always @(posedge core_clk) enable_register = port_open | reg_req | stat_busy;

  always @(negedge core_clk) if (gate_modelled) core_clk_en = enable_register;

  // ---- result stream monitor ----------------------------------------------------------

  bit        capture_open    = 1'b0;
  int        capture_id      = 0;
  int        offer_id        = -1;
  int        result_index    = 0;
  int        count_now       = 0;
  int        size_now        = 64;
  int        wlen_now        = 8;
  longint    count_cycle     = 0;
  longint    start_edge      = -1000;
  longint    run_rise_edge   = -1000;
  bit        last_taken      = 1'b0;
  int        miss_count      = 0;
  bit        retry_due       = 1'b0;
  longint    retry_cycle     = 0;
  bit        repeat_optional = 1'b0;
  bit        busy_relaxed    = 1'b0;
  bit        stall_relaxed   = 1'b0;
  longint    results_sent    = 0;
  longint    results_unsure  = 0;
  logic [31:0] last_sent     = 32'd0;
  longint    offers_total    = 0;
  longint    misses_total    = 0;
  longint    run_cycles      = 0;
  bit        monitor_fresh   = 1'b1;
  bit        p_valid         = 1'b0;
  bit        p_last          = 1'b0;
  bit [47:0] p_data          = 48'd0;
  bit [5:0]  p_hyp           = 6'd0;
  bit [9:0]  p_win           = 10'd0;
  bit [19:0] p_canc          = 20'd0;
  bit [9:0]  p_windows       = 10'd0;
  bit        p_busy          = 1'b0;
  bit        p_stall         = 1'b0;
  bit        p_run           = 1'b0;
  bit        p_start         = 1'b0;
  bit        p_start2        = 1'b0;
  bit        p_req           = 1'b0;
  bit        p_ack           = 1'b0;
  longint    canc_edge       = -1000;
  longint    req_edge        = -1000;
  bit        req_answered    = 1'b0;
  int        complaints      = 0;

  // A broken stream would repeat one message every cycle.
  function automatic void complain(string message);
    complaints++;
    if (complaints <= 30) fail(message);
    else error_count++;
  endfunction

  function automatic void monitor_restart();
    capture_open   = 1'b0;
    retry_due      = 1'b0;
    last_taken     = 1'b0;
    result_index   = 0;
    count_now      = 0;
    results_sent   = 0;
    results_unsure = 0;
    last_sent      = 32'd0;
    run_cycles     = 0;
    run_rise_edge  = -1000;
    start_edge     = -1000;
    req_edge       = -1000;
    req_answered   = 1'b0;
    monitor_fresh  = 1'b1;
    code_queue.delete();
    code_tail      = 20'd0;
  endfunction

  function automatic bit [47:0] result_word(corr_result_t result);
    bit [23:0] field_i;
    bit [23:0] field_q;
    field_i = result.acc_i[23:0];
    field_q = result.acc_q[23:0];
    return {field_i, field_q};
  endfunction

  function automatic void snapshot_outputs();
    p_valid   = corr_valid;
    p_last    = corr_last;
    p_data    = corr_data;
    p_hyp     = corr_hyp;
    p_win     = corr_win;
    p_canc    = canc_code;
    p_windows = stat_windows;
    p_busy    = stat_busy;
    p_stall   = stat_adc_stall;
    p_ack     = reg_ack;
  endfunction

  // Transfers and misses of the offer shown before edge k.
  function automatic void watch_transfer(longint k);
    bit clean;
    if (!p_valid) return;
    clean = capture_open && offer_id == capture_id && s_run && !s_start;
    if (s_ready) begin
      if (clean) begin
        results_sent++;
        last_sent = p_data[47:16];
        result_index++;
        if (p_last) last_taken = 1'b1;
      end else begin
        results_unsure++;
      end
    end else if (clean) begin
      misses_total++;
      miss_count++;
      retry_due   = 1'b1;
      retry_cycle = k + ((miss_count % 2 == 1) ? 1 : 2);
    end
  endfunction

  // The pass reads a snapshot only once it has closed, at S samples or at
  // the capture's window count.
  function automatic int close_point(int window);
    int point;
    point = (((window + 1) * wlen_now - 1) / size_now + 1) * size_now;
    if (point > count_now * wlen_now) point = count_now * wlen_now;
    return point;
  endfunction

  function automatic void watch_offer(longint k);
    corr_result_t expected;
    bit           last_expected;
    if (!corr_valid) begin
      if (retry_due && k >= retry_cycle && !repeat_optional) begin
        complain($sformatf("missed offer %0d/%0d not repeated by cycle %0d", p_win, p_hyp, retry_cycle));
        retry_due = 1'b0;
      end
      return;
    end
    offers_total++;
    if (p_valid) complain("corr_valid high in two cycles running");
    if (!capture_open) begin
      complain($sformatf("offer %0d/%0d outside a capture", corr_win, corr_hyp));
      return;
    end
    if (retry_due && k != retry_cycle)
      complain($sformatf("missed offer repeated at cycle %0d, expected %0d (miss %0d)", k, retry_cycle, miss_count));
    retry_due = 1'b0;
    offer_id  = capture_id;
    if (last_taken) complain($sformatf("offer %0d/%0d after corr_last", corr_win, corr_hyp));
    if (result_index >= model.results.size()) begin
      complain($sformatf("offer %0d/%0d beyond the %0d results of the model", corr_win, corr_hyp,
                         model.results.size()));
      return;
    end
    expected = model.results[result_index];
    if (corr_win != expected.window || corr_hyp != expected.hyp || corr_data != result_word(expected))
      complain($sformatf("result %0d: %0d/%0d %012h, model %0d/%0d %012h", result_index, corr_win, corr_hyp,
                         corr_data, expected.window, expected.hyp, result_word(expected)));
    if (k - count_cycle >= 4) begin
      if (expected.window >= count_now)
        complain($sformatf("offer of window %0d with a window count of %0d", expected.window, count_now));
      last_expected = (expected.window + 1 == count_now) && (expected.hyp == H - 1);
      if (corr_last != last_expected)
        complain($sformatf("result %0d/%0d corr_last %0b with the window count %0d", corr_win, corr_hyp, corr_last,
                           count_now));
    end
    if (stat_windows <= corr_win)
      complain($sformatf("offer of window %0d with stat_windows %0d", corr_win, stat_windows));
    if (model.filled < close_point(expected.window))
      complain($sformatf("offer of window %0d after %0d decimated samples, before its snapshot of %0d closed",
                         expected.window, model.filled, size_now));
  endfunction

  function automatic void watch_inputs(longint k);
    int filled;
    int recount;
    if (s_run) run_cycles++;
    if (s_run && !p_run) run_rise_edge = k;
    if (!s_run) begin
      if (capture_open) begin
        capture_open    = 1'b0;
        retry_due       = 1'b0;
        model.capturing = 1'b0;
      end
    end else if (s_start) begin
      capture_id++;
      capture_open = 1'b1;
      result_index = 0;
      count_now    = s_windows;
      size_now     = 1 << s_slen;
      wlen_now     = s_wlen;
      count_cycle  = k;
      start_edge   = k;
      last_taken   = 1'b0;
      miss_count   = 0;
      retry_due    = 1'b0;
      model.start_capture(s_windows, s_wlen);
    end else if (s_stop && capture_open) begin
      filled = model.filled / model.wlen;
      if (model.filled < model.windows * model.wlen) begin
        recount       = (s_windows > filled) ? s_windows : filled;
        model.windows = recount;
        count_now     = recount;
        count_cycle   = k;
      end
    end
  endfunction

  function automatic void watch_status(longint k);
    // stat_windows
    if (!p_start && !p_start2) begin
      if (stat_windows < p_windows)
        complain($sformatf("stat_windows fell from %0d to %0d", p_windows, stat_windows));
      if (stat_windows > p_windows + 1)
        complain($sformatf("stat_windows jumped from %0d to %0d", p_windows, stat_windows));
    end
    if (k == start_edge + 2 && stat_windows != 0)
      complain($sformatf("stat_windows %0d two cycles after cap_start", stat_windows));
    if (capture_open && k > start_edge + 2 && stat_windows > model.filled / model.wlen)
      complain($sformatf("stat_windows %0d ahead of the %0d decimated samples sent", stat_windows, model.filled));
    if (!s_run && !p_run && stat_windows != p_windows)
      complain("stat_windows moved while cap_run was low");

    // stat_busy
    if (capture_open && !busy_relaxed && s_run && p_run && k >= start_edge + 2 && result_index < count_now * H
        && !stat_busy)
      complain($sformatf("stat_busy low with result %0d of %0d outstanding", result_index, count_now * H));
    if (k == req_edge + 1 && !stat_busy) complain("stat_busy low two cycles after reg_req rose");

    // stat_adc_stall
    if (stat_adc_stall) begin
      if (!p_run) complain("stat_adc_stall high a cycle after cap_run was seen low");
      else if (k - run_rise_edge < 68)
        complain($sformatf("stat_adc_stall high %0d cycles after cap_run rose", k - run_rise_edge));
      else if (!(k - last_send_cycle >= 64 || k - resume_cycle <= 16))
        complain($sformatf("stat_adc_stall high %0d cycles after a sample", k - last_send_cycle));
    end else if (!stall_relaxed && s_run && p_run && k - run_rise_edge >= 84 && k - last_send_cycle >= 84) begin
      complain($sformatf("stat_adc_stall low %0d cycles after the last sample", k - last_send_cycle));
    end
  endfunction

  // req_edge is the edge that first samples reg_req, one after the edge
  // that launches it in a registered requester.
  function automatic void watch_register(longint k);
    if (s_req && !p_req) begin
      req_edge     = k;
      req_answered = 1'b0;
    end
    if (reg_ack) begin
      if (p_ack) complain("reg_ack high for two cycles");
      if (req_answered) complain("one request answered twice");
      else if (k != req_edge + 1) complain($sformatf("reg_ack %0d cycles after reg_req rose", k - req_edge + 1));
      if (s_write && reg_rdata != 0) complain($sformatf("reg_rdata %08h with the ack of a write", reg_rdata));
      req_answered = 1'b1;
    end else if (k == req_edge + 1 && s_req) begin
      complain("no reg_ack two cycles after reg_req rose");
    end
    if (!s_req) req_answered = 1'b0;
  endfunction

  function automatic void watch_canc(longint k);
    bit [19:0] expected;
    if (canc_code == p_canc) return;
    canc_edge = k;
    if (code_queue.size() == 0) begin
      complain($sformatf("canc_code changed from %05h to %05h with no sample or load due", p_canc, canc_code));
      return;
    end
    expected = code_queue.pop_front();
    if (canc_code != expected) complain($sformatf("canc_code %05h, model %05h", canc_code, expected));
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on && core_rst_n) begin
      if (monitor_fresh) begin
        monitor_fresh = 1'b0;
        p_run         = s_run;
        p_req         = s_req;
        p_start       = 1'b0;
        p_start2      = 1'b0;
        if (s_run) run_rise_edge = cycle;
      end else if (!s_live) begin
        if (corr_valid != p_valid || corr_data != p_data || canc_code != p_canc || stat_windows != p_windows ||
            stat_busy != p_busy || stat_adc_stall != p_stall || reg_ack != p_ack)
          complain("an output moved while core_clk_en held the gate closed");
      end else begin
        watch_transfer(cycle);
        watch_offer(cycle);
        watch_status(cycle);
        watch_register(cycle);
        watch_canc(cycle);
        watch_inputs(cycle);
        p_start2 = p_start;
        p_start  = s_run && s_start;
        p_run    = s_run;
        p_req    = s_req;
      end
      snapshot_outputs();
    end
  end

  // ---- result taker -------------------------------------------------------------------

  // The skid mode stands for the top's crossbar, which pops one set every
  // 4 cycles into a two-entry skid per port.
  int ready_mode   = READY_HIGH;
  int ready_chance = 50;
  int skid         = 0;

  // The taker reads the transfer from the rising-edge copies, since the
  // monitor's block at the same falling edge renews p_valid.
  always @(negedge core_clk) begin
    if (s_live && s_valid && s_ready && ready_mode == READY_SKID) skid++;
    if (cycle % 4 == 0 && skid > 0) skid--;
    case (ready_mode)
      READY_SKID:   corr_ready = (skid < 2);
      READY_RANDOM: corr_ready = (next_noise() % 100) < ready_chance;
      READY_TOGGLE: corr_ready = !corr_ready;
      READY_LOW:    corr_ready = 1'b0;
      default:      corr_ready = 1'b1;
    endcase
  end

  // ---- drivers ------------------------------------------------------------------------

  task automatic tick(input int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_access(input bit write, input int index, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = 4'(index);
    reg_wdata = wdata;
    waited    = 0;
    do begin
      tick();
      waited++;
    end while (!reg_ack && waited < 12);
    if (!reg_ack) fail($sformatf("no reg_ack for register %0d", index));
    rdata = reg_rdata;
    tick();
    reg_req   = 1'b0;
    reg_write = 1'(next_noise());
    reg_addr  = 4'(next_noise());
    reg_wdata = next_noise();
    tick();
  endtask

  task automatic reg_read(input int index, output logic [31:0] rdata);
    reg_access(1'b0, index, next_noise(), rdata);
  endtask

  task automatic reg_write_word(input int index, input logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1'b1, index, wdata, ignored);
  endtask

  task automatic expect_reg(input int index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(index, value);
    if (value != expected) fail($sformatf("%s: register %0d reads %08h, expected %08h", what, index, value, expected));
  endtask

  task automatic clear_counter(input int index);
    reg_write_word(index, next_noise());
    if (index == R_SAMPLES_RUN) sent_tracked = 0;
    if (index == R_CYCLES_RUN) run_cycles = 0;
    if (index == R_RESULTS) begin
      results_sent   = 0;
      results_unsure = 0;
    end
  endtask

  // The settings also go to the model, which sees them at once, so they
  // change only while the stream is stopped and drained.
  task automatic set_dsp(input int dc_shift, input int mu_shift, input int gain_i, input int gain_q);
    reg_write_word(R_DC_CFG, 32'(dc_shift) | 32'hFFFF_FFF0 & 32'(next_noise()));
    reg_write_word(R_LMS_CFG, 32'(mu_shift) | 32'hFFFF_FFF0 & 32'(next_noise()));
    reg_write_word(R_LOOP_GAIN, {16'(next_noise()), gain_q[7:0], gain_i[7:0]});
    model.dc_shift = dc_shift;
    model.mu_shift = mu_shift;
    model.gain_i   = int'($signed(gain_i[7:0]));
    model.gain_q   = int'($signed(gain_q[7:0]));
  endtask

  task automatic set_frequency(input int base, input int step);
    reg_write_word(R_FREQ_BASE, {16'(next_noise()), base[15:0]});
    reg_write_word(R_FREQ_STEP, {16'(next_noise()), step[15:0]});
    model.freq_base = base & 16'hFFFF;
    model.freq_step = step & 16'hFFFF;
  endtask

  // Stops the stream and waits until the port has consumed and processed
  // every sample sent.
  task automatic stream_pause();
    stream_on = 1'b0;
    while (cycle - last_send_cycle < 24) tick();
  endtask

  task automatic wait_samples(input int count);
    longint target;
    target = sent + count;
    while (sent < target) tick();
  endtask

  task automatic run_on();
    cap_run = 1'b1;
    tick(24);
  endtask

  task automatic run_off();
    cap_run = 1'b0;
    tick(4);
  endtask

  task automatic start_capture(input int windows, input int slen, input int wlen);
    stream_pause();
    cap_windows   = 10'(windows);
    cap_slen_log2 = 4'(slen);
    cap_wlen      = 7'(wlen);
    cap_start     = 1'b1;
    pattern_index = 0;
    tick();
    cap_start   = 1'b0;
    cap_windows = 10'(next_noise());
    tick(2);
  endtask

  task automatic stop_capture(input int windows);
    cap_windows = 10'(windows);
    cap_stop    = 1'b1;
    tick();
    cap_stop    = 1'b0;
    cap_windows = 10'(next_noise());
  endtask

  task automatic wait_results(input int limit_cycles, input string what);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (cycle < deadline && capture_open && result_index < count_now * H) tick();
    if (capture_open && result_index < count_now * H)
      fail($sformatf("%s: %0d of %0d results within %0d cycles", what, result_index, count_now * H, limit_cycles));
    tick(8);
  endtask

  // A mid-window point, so that the model and the port agree on the
  // windows filled when cap_stop arrives.
  task automatic wait_mid_window(input int windows_filled);
    while (model.filled < windows_filled * model.wlen + model.wlen / 2) tick();
  endtask

  // With nothing in flight, stat_busy follows the registered cap_run.
  task automatic expect_idle(input string what);
    tick(12);
    if (stat_busy && !cap_run) fail($sformatf("%s: stat_busy still high", what));
    if (!stat_busy && cap_run) fail($sformatf("%s: stat_busy low with cap_run high", what));
    if (corr_valid) fail($sformatf("%s: corr_valid high", what));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(R_STATUS, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  // Counters and the canceller against the model, with the stream drained
  // and cap_run low.
  task automatic check_counters(input string what);
    logic [31:0] value;
    if (code_queue.size() != 0)
      fail($sformatf("%s: %0d canceller codes of the model never shown, next %05h", what, code_queue.size(),
                     code_queue[0]));
    code_queue.delete();
    if (canc_code != model.code()) fail($sformatf("%s: canc_code %05h, model %05h", what, canc_code, model.code()));
    expect_reg(R_CANC_READ, {12'd0, model.code()}, {what, " CANC_READ"});
    expect_reg(R_SAMPLES_RUN, 32'(sent_tracked), {what, " SAMPLES_RUN"});
    expect_reg(R_DROPPED, 0, {what, " DROPPED"});
    if (!cap_run) expect_reg(R_CYCLES_RUN, 32'(run_cycles), {what, " CYCLES_RUN"});
    reg_read(R_RESULTS, value);
    if (value != results_sent)
      fail($sformatf("%s: RESULTS %0d, %0d sent and %0d more at an abort", what, value, results_sent, results_unsure));
    if (results_sent > 0) expect_reg(R_LAST_RESULT, last_sent, {what, " LAST_RESULT"});
  endtask

  function automatic void check_reset_outputs(string what);
    if (canc_code != 0 || corr_valid != 0 || reg_ack != 0 || stat_busy != 1 || stat_adc_stall != 0 ||
        stat_windows != 0)
      fail($sformatf("%s: outputs canc %05h valid %0b ack %0b busy %0b stall %0b windows %0d", what, canc_code,
                     corr_valid, reg_ack, stat_busy, stat_adc_stall, stat_windows));
  endfunction

  // Asserts core_rst_n between clock edges and releases it after count
  // cycles.
  task automatic pulse_reset(input int count);
    monitor_on = 1'b0;
    #1.3;
    core_rst_n = 1'b0;
    #0.5;
    check_reset_outputs("asynchronous reset");
    repeat (count) begin
      tick();
      check_reset_outputs("during reset");
    end
    core_rst_n = 1'b1;
    model.reset();
    monitor_restart();
    sent_tracked = 0;
  endtask

  task automatic release_monitor();
    tick(4);
    monitor_on = 1'b1;
  endtask

  // ============================================================================
  // ---- tests --------------------------------------------------------------------------
  // ============================================================================

  // ---- sustained workload -------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] samples_a;
    logic [31:0] cycles_a;
    logic [31:0] samples_b;
    logic [31:0] cycles_b;
    logic [31:0] dropped;
    longint      first_cycle;
    longint      hundredths;

    first_cycle = cycle;
    ready_mode  = READY_SKID;
    set_frequency(16'h1000, 16'h0C00);
    run_on();

    // first capture, with the throughput window inside it
    start_capture(40, 6, 8);
    stream_on = 1'b1;
    wait_samples(160);
    reg_read(R_SAMPLES_RUN, samples_a);
    reg_read(R_CYCLES_RUN, cycles_a);
    wait_samples(2100);
    reg_read(R_SAMPLES_RUN, samples_b);
    reg_read(R_CYCLES_RUN, cycles_b);
    if (samples_b - samples_a < 2048)
      fail($sformatf("throughput window holds %0d samples", samples_b - samples_a));
    hundredths = (longint'(cycles_b - cycles_a) * 100 + (samples_b - samples_a) / 2) / (samples_b - samples_a);
    $display("FIGURE cycles_per_sample %0d.%02d", hundredths / 100, hundredths % 100);
    note($sformatf("throughput window: %0d cycles, %0d samples", cycles_b - cycles_a, samples_b - samples_a));
    wait_results(40000, "workload capture 1");

    // longer windows, then the shortest
    start_capture(20, 7, 16);
    stream_on = 1'b1;
    wait_results(120000, "workload capture 2");
    start_capture(60, 5, 4);
    stream_on = 1'b1;
    wait_results(120000, "workload capture 3");
    stream_pause();
    expect_status(32'h0000_7FFF, {17'd0, 1'b0, 10'd60, 4'b0001}, "after the workload");
    run_off();
    expect_idle("after the workload");
    check_counters("workload");
    reg_read(R_DROPPED, dropped);
    $display("FIGURE dropped_samples %0d", dropped);
    note($sformatf("workload: %0d samples, %0d results, %0d misses", sent, results_sent, misses_total));
    $display("FIGURE cycles %0d", cycle - first_cycle);
  endtask

  // ---- canceller ----------------------------------------------------------------------

  task automatic force_code(input bit [19:0] code);
    logic [19:0] previous_code;
    int          waited;
    previous_code = canc_code;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 4'(R_CANC_FORCE);
    reg_wdata = {1'b1, 11'(next_noise()), code};
    waited    = 0;
    do begin
      tick();
      waited++;
    end while (!reg_ack && waited < 12);
    model.force_code(code);
    if (model.code() != code_tail) begin
      code_tail = model.code();
      code_queue.push_back(code_tail);
    end
    tick();
    reg_req = 1'b0;
    if (canc_code != previous_code) fail($sformatf("canc_code %05h one cycle after the CANC_FORCE ack", canc_code));
    tick();
    if (canc_code != code) fail($sformatf("canc_code %05h two cycles after the CANC_FORCE ack, forced %05h",
                                          canc_code, code));
    tick();
  endtask

  task automatic canc_segment(input int mode, input int count, input int dc_shift, input int mu_shift,
                              input int gain_i, input int gain_q);
    stream_pause();
    set_dsp(dc_shift, mu_shift, gain_i, gain_q);
    stream_mode = mode;
    stream_on   = 1'b1;
    wait_samples(count);
    stream_pause();
    expect_reg(R_CANC_READ, {12'd0, canc_code}, "CANC_READ against the pins");
  endtask

  // ---- gate closing after cap_run falls -----------------------------------------------

  // Sends samples until one moves the model's code, then stops the stream.
  task automatic send_moving_samples(input int count);
    stream_on = 1'b1;
    wait_samples(count);
    while (!sample_moved) wait_samples(1);
    stream_on = 1'b0;
  endtask

  // cap_run and the open decision fall together, as q_scheduler drives
  // them, while the last sample is 1 to 6 cycles short of its canc_code
  // change. The gate then closes once stat_busy falls. The code must settle
  // within 6 cycles of the registered fall and hold through a register read,
  // which opens the gate again. With mu 0 and both loop gains at 127 nearly
  // every sample moves the code.
  task automatic canc_gate_close();
    logic [31:0] value;
    longint      fall_edge;
    longint      settled_edge;
    bit [19:0]   settled_code;
    int          latency;

    stream_pause();
    set_dsp(4, 0, 127, 127);
    stream_amp    = 400;
    stream_dc_i   = 0;
    stream_dc_q   = 0;
    gate_modelled = 1'b1;
    port_open     = 1'b1;
    tick(2);
    run_on();

    // DC estimate settled on the new stream, estimates centred
    stream_on = 1'b1;
    wait_samples(64);
    stream_pause();
    force_code(20'h0_0000);

    // send to canc_code, from the last sample of a burst
    send_moving_samples(4);
    tick(40);
    latency = int'(canc_edge - last_send_cycle);
    note($sformatf("canc_code changes %0d cycles after its sample is sent", latency));

    for (int remaining = 1; remaining <= 6; remaining++) begin
      send_moving_samples(3);
      fall_edge = last_send_cycle + latency - remaining;
      if (cycle >= fall_edge)
        fail($sformatf("cap_run fall at edge %0d already passed; stimulus unusable", fall_edge));
      while (cycle < fall_edge - 1) tick();
      cap_run   = 1'b0;
      port_open = 1'b0;
      tick(60);
      if (canc_edge > fall_edge + 6)
        fail($sformatf("canc_code moved %0d cycles after the registered cap_run fall, expected 6 at most",
                       canc_edge - fall_edge));
      if (canc_code != model.code())
        fail($sformatf("canc_code %05h 60 cycles after the registered cap_run fall, expected %05h", canc_code,
                       model.code()));

      // a register read opens the gate
      if (core_clk_en) fail("gate still open 60 cycles after the cap_run fall; stimulus unusable");
      settled_edge = canc_edge;
      settled_code = canc_code;
      reg_read(R_PORT_ID, value);
      tick(8);
      if (canc_edge != settled_edge)
        fail($sformatf("canc_code moved to %05h at a register read %0d cycles after the cap_run fall, expected %05h",
                       canc_code, canc_edge - fall_edge, settled_code));
      port_open = 1'b1;
      tick(2);
      run_on();
    end
    canc_lone_sample(latency, 6);
    canc_lone_sample(latency, 7);
    port_open     = 1'b0;
    run_off();
    gate_modelled = 1'b0;
    core_clk_en   = 1'b1;
    tick(2);
  endtask

  // A lone sample, with nothing else in flight. The registered cap_run fall
  // is placed lead cycles short of the burst latency, so at lead 7 the FIFO
  // delivers the sample on the fall edge itself.
  task automatic canc_lone_sample(input int latency, input int lead);
    logic [31:0] value;
    longint      fall_edge;
    longint      settled_edge;
    bit [19:0]   settled_code;
    string       what;

    what = $sformatf("lone sample, fall at latency - %0d", lead);

    // one sample that moves the code
    do begin
      stream_pause();
      stream_on = 1'b1;
      wait_samples(1);
      stream_on = 1'b0;
    end while (!sample_moved);

    fall_edge = last_send_cycle + latency - lead;
    if (cycle >= fall_edge)
      fail($sformatf("%s: cap_run fall at edge %0d already passed; stimulus unusable", what, fall_edge));
    while (cycle < fall_edge - 1) tick();
    cap_run   = 1'b0;
    port_open = 1'b0;
    tick(20);
    if (canc_code != model.code())
      fail($sformatf("%s: canc_code %05h 20 cycles after the registered cap_run fall, expected %05h", what,
                     canc_code, model.code()));
    else if (canc_edge > fall_edge + 6)
      fail($sformatf("%s: canc_code moved %0d cycles after the registered cap_run fall, expected 6 at most", what,
                     canc_edge - fall_edge));
    else
      note($sformatf("%s: canc_code moved %0d cycles after the registered cap_run fall", what,
                     canc_edge - fall_edge));

    // a register read opens the gate
    if (core_clk_en) fail($sformatf("%s: gate still open 20 cycles after the cap_run fall", what));
    settled_edge = canc_edge;
    settled_code = canc_code;
    reg_read(R_PORT_ID, value);
    tick(4);
    if (canc_edge != settled_edge)
      fail($sformatf("%s: canc_code moved to %05h at a register read %0d cycles after the cap_run fall, expected %05h",
                     what, canc_code, canc_edge - fall_edge, settled_code));
    port_open = 1'b1;
    tick(2);
    run_on();
  endtask

  task automatic test_canc();
    run_on();
    stream_amp  = 1500;
    stream_dc_i = 700;
    stream_dc_q = -900;
    canc_segment(STREAM_RANDOM, 300, 10, 12, 127, 0);
    canc_segment(STREAM_RANDOM, 200, 4, 6, -77, 53);
    canc_segment(STREAM_SQUARE, 200, 1, 9, 90, -128);
    canc_segment(STREAM_RANDOM, 150, 15, 0, 127, 127);
    canc_segment(STREAM_SQUARE, 120, 2, 0, -128, -128);
    force_code(20'h8_0201);
    force_code(20'h7_FDFF);
    canc_segment(STREAM_RANDOM, 150, 7, 3, 33, -99);
    force_code(20'h0_0000);
    force_code(20'hA_5A5A);
    canc_segment(STREAM_RANDOM, 150, 12, 15, 127, 1);

    // registers with cap_run low move nothing
    run_off();
    set_dsp(3, 1, -5, 100);
    set_frequency(16'h2222, 16'h0100);
    expect_reg(R_CANC_READ, {12'd0, canc_code}, "CANC_READ with cap_run low");
    stream_tracked = 1'b0;
    stream_on      = 1'b1;
    tick(200);
    stream_on      = 1'b0;
    tick(40);
    stream_tracked = 1'b1;
    run_on();
    canc_segment(STREAM_RANDOM, 200, 3, 1, -5, 100);
    run_off();
    canc_gate_close();
    check_counters("canceller");
  endtask

  // ---- back-pressure ------------------------------------------------------------------

  task automatic test_backpressure();
    run_on();
    set_frequency(16'h0A3D, 16'h0042);
    stream_amp = 1800;

    ready_mode   = READY_RANDOM;
    ready_chance = 40;
    start_capture(24, 5, 4);
    stream_on = 1'b1;
    wait_results(60000, "random ready");

    ready_mode = READY_TOGGLE;
    start_capture(12, 6, 8);
    stream_on = 1'b1;
    wait_results(60000, "ready toggling with the offers");

    ready_mode   = READY_RANDOM;
    ready_chance = 90;
    start_capture(10, 6, 16);
    stream_on = 1'b1;
    repeat (6) begin
      wait (corr_valid == 1'b1);
      tick(noise_range(0, 40));
      ready_mode = READY_LOW;
      tick(noise_range(50, 400));
      ready_mode = READY_RANDOM;
    end
    wait_results(80000, "ready low for stretches");
    stream_pause();
    run_off();
    expect_idle("after back-pressure");
    check_counters("back-pressure");
    note($sformatf("%0d offers, %0d misses", offers_total, misses_total));
  endtask

  // ---- capture start, stop and abort --------------------------------------------------

  task automatic test_flush();
    logic [31:0] value;

    // Zero samples leave the DC and canceller estimates at their reset
    // values, so the port may consume any of them around the fall.
    stream_mode    = STREAM_ZERO;
    stream_tracked = 1'b0;
    run_on();
    stream_on = 1'b1;
    tick(100);
    cap_run = 1'b0;
    tick(30);
    stream_on = 1'b0;
    tick(40);
    clear_counter(R_SAMPLES_RUN);
    cap_run = 1'b1;
    tick(30);
    stream_mode    = STREAM_RANDOM;
    stream_tracked = 1'b1;
    stream_on      = 1'b1;
    wait_samples(40);
    stream_pause();
    reg_read(R_SAMPLES_RUN, value);
    if (value != sent_tracked)
      fail($sformatf("flush: %0d samples consumed after cap_run rose, %0d sent after the flush", value, sent_tracked));
    run_off();
    check_counters("after the flush");
  endtask

  task automatic test_capture();
    logic [31:0] value;

    test_flush();
    set_frequency(16'h1C71, 16'h0555);
    stream_amp = 2000;
    run_on();

    // complete capture, then one with no window
    start_capture(6, 5, 8);
    stream_on = 1'b1;
    wait_results(30000, "short capture");
    if (!last_taken) fail("short capture ended without corr_last");
    stream_pause();
    expect_status(32'h0000_7FFF, {17'd0, 1'b0, 10'd6, 4'b0001}, "after the short capture");
    expect_idle("short capture done with cap_run high");
    start_capture(0, 5, 8);
    stream_on = 1'b1;
    tick(600);
    stream_pause();
    expect_status(32'h0000_7FFF, 32'h0000_0001, "empty capture");
    expect_idle("empty capture");

    // abort mid-window with results in flight, then a clean capture
    start_capture(20, 5, 4);
    stream_on = 1'b1;
    wait (corr_valid == 1'b1);
    tick(7);
    stream_pause();
    if (!stat_busy) fail("stat_busy low with a capture running");
    cap_run = 1'b0;
    tick(3);
    expect_status(32'h0000_0007, 32'h0, "after the abort");
    expect_idle("after the abort");
    cap_run = 1'b1;
    tick(24);
    start_capture(9, 5, 4);
    stream_on = 1'b1;
    wait_results(40000, "capture after the abort");

    // restart by cap_start mid-window
    start_capture(30, 6, 8);
    stream_on = 1'b1;
    wait_mid_window(3);
    start_capture(5, 5, 8);
    stream_on = 1'b1;
    wait_results(40000, "restarted capture");

    // cap_stop at the windows filled ends the fill mid-window
    start_capture(40, 6, 8);
    stream_on = 1'b1;
    wait_mid_window(5);
    stop_capture(2);
    wait_results(40000, "stopped capture");
    if (!last_taken) fail("stopped capture ended without corr_last");
    stream_pause();
    expect_status(32'h0000_7FF2, {17'd0, 1'b0, 10'd5, 4'b0000}, "after the stop");

    // cap_stop raises the count, and a later one after the fill is ignored
    start_capture(4, 5, 8);
    stream_on = 1'b1;
    wait_mid_window(1);
    stop_capture(7);
    wait_results(60000, "grown capture");
    stop_capture(2);
    tick(100);
    stream_pause();
    expect_status(32'h0000_7FF0, {17'd0, 1'b0, 10'd7, 4'b0000}, "after the grown capture");

    // a count lowered to windows already sent leaves no corr_last
    start_capture(8, 5, 32);
    stream_on = 1'b1;
    wait_mid_window(2);
    tick(200);
    if (result_index != 2 * H) fail($sformatf("%0d results sent before the stop, expected %0d", result_index, 2 * H));
    stop_capture(1);
    tick(600);
    if (last_taken) fail("corr_last sent after a stop at windows already sent");
    if (result_index != 2 * H) fail($sformatf("%0d results after the stop, expected %0d", result_index, 2 * H));
    stream_pause();
    expect_idle("after the stop at windows already sent");

    // cap_start in the cycle where cap_run falls starts nothing
    start_capture(5, 5, 8);
    stream_on = 1'b1;
    wait_mid_window(1);
    stream_pause();
    cap_windows = 10'd5;
    cap_start   = 1'b1;
    cap_run     = 1'b0;
    tick();
    cap_start = 1'b0;
    tick(30);
    cap_run = 1'b1;
    tick(24);
    stream_on = 1'b1;
    tick(3000);
    stream_pause();
    expect_status(32'h0000_7FF6, {17'd0, 1'b0, 10'd1, 4'b0000}, "cap_start lost to cap_run");
    expect_idle("cap_start lost to cap_run");
    run_off();
    check_counters("captures");
    reg_read(R_STATUS, value);
    if (value[0]) fail("STATUS[0] high with cap_run low");
  endtask

  // ---- restart sweep ------------------------------------------------------------------

  // Restarts land at every cycle of a window's dump period. The stream
  // stops once the first snapshot is filled, so no pause moves the restart.
  task automatic test_restart();
    run_on();
    set_frequency(16'h3000, 16'h0F00);
    start_capture(40, 5, 4);
    stream_on = 1'b1;
    for (int offset = 0; offset < 48; offset++) begin
      while (model.filled < 32) tick();
      stream_on = 1'b0;
      wait (corr_valid == 1'b1);
      tick(offset);
      start_capture((offset == 47) ? 10 : 40, 5, 4);
      stream_on = 1'b1;
    end
    wait_results(60000, "last restart");
    stream_pause();
    run_off();
    check_counters("restarts");
  endtask

  // ---- capture settings ---------------------------------------------------------------

  task automatic test_settings();
    run_on();
    ready_mode = READY_SKID;

    // windows across snapshots, the longest window and snapshot
    set_frequency(16'h0A3D, 16'h0042);
    start_capture(12, 5, 5);
    stream_on = 1'b1;
    wait_results(80000, "S 32, W 5");
    set_frequency(16'hF123, 16'h7777);
    start_capture(2, 9, 127);
    stream_on = 1'b1;
    wait_results(80000, "S 512, W 127");
    set_frequency(16'h0001, 16'hFFFF);
    start_capture(3, 5, 100);
    stream_on = 1'b1;
    wait_results(80000, "S 32, W 100");
    set_frequency(16'h4000, 16'h2000);
    start_capture(9, 8, 33);
    stream_on = 1'b1;
    wait_results(80000, "S 256, W 33");

    // settings at the pins move only at cap_start and cap_stop
    start_capture(60, 9, 4);
    cap_slen_log2 = 4'd5;
    cap_wlen      = 7'd9;
    stream_on     = 1'b1;
    wait_results(80000, "snapshot length moved at the pins");
    set_frequency(16'h0C4A, 16'h0133);
    start_capture(14, 6, 8);
    stream_on = 1'b1;
    wait_mid_window(1);
    cap_slen_log2 = 4'd9;
    cap_wlen      = 7'd5;
    cap_windows   = 10'd3;
    wait_mid_window(4);
    cap_slen_log2 = 4'd5;
    cap_wlen      = 7'd12;
    wait_results(80000, "settings moved at the pins mid-capture");
    start_capture(30, 7, 6);
    stream_on = 1'b1;
    wait_mid_window(2);
    cap_slen_log2 = 4'd5;
    cap_wlen      = 7'd4;
    stop_capture(9);
    wait_results(80000, "stop with other settings at the pins");
    stream_pause();
    set_dsp(6, 10, 64, -64);
    start_capture(6, 7, 16);
    stream_on = 1'b1;
    wait_results(80000, "after a DSP change");
    stream_pause();

    // decimator output at both clamps
    set_dsp(15, 12, 127, 0);
    stream_mode = STREAM_FIR;
    start_capture(10, 6, 8);
    stream_on = 1'b1;
    wait_results(80000, "decimator clamp");
    stream_pause();
    stream_mode = STREAM_RANDOM;
    run_off();
    check_counters("settings");
  endtask

  // ---- register slave -----------------------------------------------------------------

  task automatic check_register_file(input logic [31:0] values [7], input string what);
    logic [31:0] value;
    expect_reg(R_PORT_ID, 32'h5250_0000 + H, {what, " PORT_ID"});
    for (int index = 1; index <= 5; index++) expect_reg(index, values[index], what);
    expect_reg(R_CANC_FORCE, values[6], {what, " CANC_FORCE"});
    for (int index = 14; index <= 15; index++) expect_reg(index, 0, {what, " reserved"});
    reg_read(R_CANC_READ, value);
    if (value != {12'd0, canc_code}) fail($sformatf("%s: CANC_READ %08h, pins %05h", what, value, canc_code));
  endtask

  task automatic test_registers();
    logic [31:0] values [7];
    logic [31:0] value;
    logic [31:0] pattern;

    // reset values
    values = '{32'h0, 32'hA, 32'hC, 32'h7F, 32'h0A3D, 32'h42, 32'h0};
    check_register_file(values, "reset");
    for (int index = 8; index <= 13; index++) expect_reg(index, 0, "reset counter");

    // every field bit, both ways
    for (int pass_number = 0; pass_number < 3; pass_number++) begin
      pattern = (pass_number == 0) ? 32'h7FFF_FFFF : (pass_number == 1) ? 32'h2A5A_A5A5 : 32'h55A5_5A5A;
      for (int index = 1; index <= 5; index++) reg_write_word(index, pattern ^ 32'(index));
      reg_write_word(R_CANC_FORCE, pattern & 32'h7FFF_FFFF);
      values[1] = (pattern ^ 32'd1) & 32'hF;
      values[2] = (pattern ^ 32'd2) & 32'hF;
      values[3] = (pattern ^ 32'd3) & 32'hFFFF;
      values[4] = (pattern ^ 32'd4) & 32'hFFFF;
      values[5] = (pattern ^ 32'd5) & 32'hFFFF;
      values[6] = pattern & 32'h000F_FFFF;
      check_register_file(values, $sformatf("pattern %08h", pattern));
    end

    // read-only and reserved registers ignore writes
    for (int index = 0; index < 16; index++)
      if (index == R_PORT_ID || index == R_CANC_READ || index == R_STATUS || index == R_LAST_RESULT ||
          index >= 14)
        reg_write_word(index, 32'hFFFF_FFFF);
    check_register_file(values, "after writes to read-only registers");
    expect_reg(R_STATUS, 0, "STATUS after a write");

    // a request held after its ack is served once, then back to back
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 4'(R_FREQ_BASE);
    tick(20);
    reg_req = 1'b0;
    tick();
    for (int index = 0; index < 8; index++) begin
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = 4'(index);
      tick(4);
      reg_req = 1'b0;
      tick();
    end

    // DSP state holds while cap_run is low, with the gate open and closed
    set_dsp(10, 12, 127, 0);
    set_frequency(16'h0A3D, 16'h0042);
    run_on();
    stream_on = 1'b1;
    wait_samples(150);
    stream_pause();
    force_code(20'h1_2345);
    run_off();
    core_clk_en = 1'b0;
    tick(30);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 4'(R_CANC_FORCE);
    tick(5);
    if (reg_ack) fail("reg_ack with the gate closed");
    core_clk_en = 1'b1;
    tick(4);
    reg_req = 1'b0;
    tick(2);
    expect_reg(R_CANC_FORCE, 32'h0001_2345, "CANC_FORCE keeps its code and reads bit 31 as 0");
    for (int index = 0; index < 16; index++) reg_read(index, value);

    // counters clear on any data
    run_on();
    start_capture(3, 5, 8);
    stream_on = 1'b1;
    wait_results(20000, "counter capture");
    stream_pause();
    run_off();
    check_counters("counters");
    clear_counter(R_SAMPLES_RUN);
    clear_counter(R_CYCLES_RUN);
    clear_counter(R_DROPPED);
    clear_counter(R_RESULTS);
    for (int index = 8; index <= 13; index++)
      if (index != R_STATUS && index != R_LAST_RESULT) expect_reg(index, 0, "cleared counter");
    expect_reg(R_LAST_RESULT, last_sent, "LAST_RESULT after the clears");

    // a clear while counting restarts from 0
    cap_run = 1'b1;
    tick(40);
    clear_counter(R_CYCLES_RUN);
    reg_read(R_CYCLES_RUN, value);
    if (value > 8) fail($sformatf("CYCLES_RUN %0d just after its clear", value));
    cap_run = 1'b0;
    tick(10);
    run_cycles = 0;
    clear_counter(R_CYCLES_RUN);
    check_counters("registers");
  endtask

  // ---- overrun ------------------------------------------------------------------------

  task automatic test_overrun();
    logic [31:0] value;

    run_on();
    set_frequency(16'h2710, 16'h0321);

    // a pass held by corr_ready overruns when the next snapshot closes
    ready_mode      = READY_LOW;
    repeat_optional = 1'b1;
    busy_relaxed    = 1'b1;
    start_capture(40, 5, 4);
    stream_on = 1'b1;
    wait_samples(64 * 8 + 100);
    stream_pause();
    expect_status(32'h0000_7FF2, {17'd0, 1'b1, 10'd15, 4'b0000}, "overrun with W 4");
    if (stat_windows != 15) fail($sformatf("stat_windows %0d after the overrun", stat_windows));
    capture_open = 1'b0;
    retry_due    = 1'b0;
    ready_mode   = READY_HIGH;
    tick(40);
    expect_idle("after the overrun");

    // a new capture clears the flag, then one that took results first
    repeat_optional = 1'b0;
    busy_relaxed    = 1'b0;
    start_capture(3, 5, 8);
    expect_status(32'h0000_4000, 32'h0, "cap_start after the overrun");
    stream_on = 1'b1;
    wait_results(20000, "capture after the overrun");

    ready_mode = READY_HIGH;
    start_capture(40, 5, 8);
    stream_on = 1'b1;
    wait (result_index == H + 3);
    ready_mode      = READY_LOW;
    repeat_optional = 1'b1;
    busy_relaxed    = 1'b1;
    wait_samples(64 * 8 + 100);
    stream_pause();
    expect_status(32'h0000_7FF2, {17'd0, 1'b1, 10'd7, 4'b0000}, "overrun with W 8");
    capture_open = 1'b0;
    retry_due    = 1'b0;
    ready_mode   = READY_HIGH;
    tick(40);
    expect_idle("after the second overrun");

    // the snapshot that ends the capture waits without an overrun
    repeat_optional = 1'b0;
    busy_relaxed    = 1'b0;
    ready_mode      = READY_LOW;
    repeat_optional = 1'b1;
    start_capture(16, 5, 4);
    stream_on = 1'b1;
    wait_samples(64 * 8 + 100);
    stream_pause();
    reg_read(R_STATUS, value);
    if (value[14] || !value[1] || !value[2])
      fail($sformatf("STATUS %08h with the last snapshot waiting", value));
    repeat_optional = 1'b0;
    ready_mode      = READY_SKID;
    wait_results(20000, "capture ending at the second close");
    expect_status(32'h0000_7FF7, {17'd0, 1'b0, 10'd16, 4'b0001}, "end at the second close");
    run_off();
    check_counters("overrun");
  endtask

  // ---- FIFO stall and drops -----------------------------------------------------------

  task automatic test_stall();
    logic [31:0] dropped;
    logic [31:0] consumed;
    longint      sent_mark;

    // A faster ADC clock overfills the FIFO. Zero samples keep the model
    // valid whichever of them are dropped.
    stall_relaxed  = 1'b1;
    stream_mode    = STREAM_ZERO;
    stream_tracked = 1'b0;
    adc_half_ns    = 12.5;
    run_on();
    clear_counter(R_SAMPLES_RUN);
    for (int round = 0; round < 2; round++) begin
      sent_mark = sent;
      stream_on = 1'b1;
      tick(600 + 400 * round);
      stream_on = 1'b0;
      tick(60);
      reg_read(R_DROPPED, dropped);
      reg_read(R_SAMPLES_RUN, consumed);
      if (dropped == 0) fail("no sample dropped by a fast ADC clock");
      if (longint'(dropped) + longint'(consumed) != sent - sent_mark)
        fail($sformatf("round %0d: %0d dropped and %0d consumed of %0d sent", round, dropped, consumed,
                       sent - sent_mark));
      note($sformatf("round %0d: %0d dropped, %0d consumed", round, dropped, consumed));
      clear_counter(R_DROPPED);
      clear_counter(R_SAMPLES_RUN);
      expect_reg(R_DROPPED, 0, "DROPPED after its clear");
    end
    adc_half_ns = 15.625;
    tick(20);

    // samples while not running are neither consumed nor counted
    run_off();
    stream_mode = STREAM_RANDOM;
    stream_on   = 1'b1;
    tick(300);
    stream_on = 1'b0;
    tick(20);
    expect_reg(R_DROPPED, 0, "DROPPED after samples with cap_run low");
    expect_reg(R_SAMPLES_RUN, 0, "SAMPLES_RUN after samples with cap_run low");
    stream_tracked = 1'b1;
    sent_tracked   = 0;
    stall_relaxed  = 1'b0;

    // flag after the flush, cleared by a sample, set by a stop
    cap_run = 1'b1;
    tick(90);
    if (!stat_adc_stall) fail("stat_adc_stall low 90 cycles after cap_run rose with no sample");
    expect_status(32'h0000_0009, 32'h0000_0009, "STATUS with the stall flag");
    start_capture(20, 5, 8);
    stream_on = 1'b1;
    tick(30);
    if (stat_adc_stall) fail("stat_adc_stall high with samples arriving");

    // gaps below 64 cycles, then the ADC clock stops mid-capture
    gap_every  = 20;
    gap_length = 13;
    wait_samples(400);
    gap_every  = 0;
    gap_length = 0;
    wait_samples(100);
    stream_on    = 1'b0;
    adc_clock_on = 1'b0;
    tick(120);
    if (!stat_adc_stall) fail("stat_adc_stall low with the ADC clock stopped");
    adc_clock_on = 1'b1;
    stream_on    = 1'b1;
    wait_results(60000, "capture across the ADC clock stop");
    stream_pause();
    tick(100);
    if (!stat_adc_stall) fail("stat_adc_stall low after the stream stopped");
    cap_run = 1'b0;
    tick(3);
    if (stat_adc_stall) fail("stat_adc_stall high after cap_run fell");
    tick(10);
    check_counters("stall");
  endtask

  // ---- reset --------------------------------------------------------------------------

  task automatic test_reset();
    logic [31:0] value;
    longint      mark;
    logic [31:0] values [7];

    // core_rst_n in mid-capture with the ADC running
    set_dsp(8, 9, 100, -20);
    set_frequency(16'h1111, 16'h0222);
    force_code(20'h3_3333);
    run_on();
    start_capture(30, 5, 4);
    stream_on = 1'b1;
    wait (corr_valid == 1'b1);
    tick(5);
    stream_tracked = 1'b0;
    pulse_reset(10);
    stream_on      = 1'b0;
    stream_tracked = 1'b1;
    cap_run        = 1'b0;
    tick();
    if (stat_busy != 1'b1) fail("stat_busy low one edge after the release");
    release_monitor();
    values = '{32'h0, 32'hA, 32'hC, 32'h7F, 32'h0A3D, 32'h42, 32'h0};
    check_register_file(values, "after core_rst_n");
    for (int index = 8; index <= 13; index++) expect_reg(index, 0, "counter after core_rst_n");
    run_on();
    start_capture(5, 5, 8);
    stream_on = 1'b1;
    wait_results(30000, "capture after core_rst_n");
    stream_pause();
    run_off();
    check_counters("after core_rst_n");

    // The ADC registers leave reset two adc_clk edges after the release,
    // so the sample presented at the first edge is never captured. Zero
    // samples keep the model valid.
    stream_mode    = STREAM_ZERO;
    stream_tracked = 1'b0;
    cap_run        = 1'b1;
    @(posedge adc_clk);
    #1;
    monitor_on = 1'b0;
    core_rst_n = 1'b0;
    @(posedge adc_clk);
    @(posedge adc_clk);
    #1;
    mark       = sent;
    core_rst_n = 1'b1;
    stream_on  = 1'b1;
    model.reset();
    monitor_restart();
    repeat (40) @(posedge adc_clk);
    stream_on = 1'b0;
    tick(30);
    release_monitor();
    reg_read(R_SAMPLES_RUN, value);
    if (longint'(value) > sent - mark - 1)
      fail($sformatf("%0d samples consumed of %0d sent from the first adc_clk edge after the release", value,
                     sent - mark));
    note($sformatf("%0d of %0d samples consumed after the release", value, sent - mark));
    cap_run = 1'b0;
    tick(10);

    // core_rst_n with the ADC clock stopped
    adc_clock_on = 1'b0;
    tick(20);
    pulse_reset(6);
    release_monitor();
    tick(50);
    adc_clock_on   = 1'b1;
    stream_mode    = STREAM_RANDOM;
    stream_tracked = 1'b1;
    run_on();
    start_capture(4, 5, 8);
    stream_on = 1'b1;
    wait_results(30000, "capture after a reset with the ADC clock stopped");
    stream_pause();
    run_off();
    check_counters("after the stopped-clock reset");

    // test_mode bypasses the synchronizers, so registers leave reset at the
    // first edge and a short pulse clears every one of them
    for (int offset = 0; offset < 3; offset++) begin
      stream_mode    = STREAM_ZERO;
      stream_tracked = 1'b0;
      adc_half_ns    = 12.5;
      run_on();
      stream_on = 1'b1;
      tick(400);
      stream_on = 1'b0;
      tick(60);
      reg_read(R_DROPPED, value);
      if (value == 0) fail("no drop before the test-mode reset");
      cap_run     = 1'b0;
      adc_half_ns = 15.625;
      tick(10);
      test_mode  = 1'b1;
      monitor_on = 1'b0;
      #1.0;
      core_rst_n = 1'b0;
      #1.0;
      core_rst_n = 1'b1;
      model.reset();
      monitor_restart();
      sent_tracked = 0;
      tick(offset);
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = 4'(R_DROPPED);
      tick(2);
      if (!reg_ack) fail("no reg_ack two cycles after a request in test mode");
      else if (reg_rdata != 0) fail($sformatf("DROPPED %0d after a reset in test mode", reg_rdata));
      tick();
      reg_req = 1'b0;
      tick(2);
      test_mode = 1'b0;
      release_monitor();
    end
    test_mode = 1'b1;
    pulse_reset(3);
    tick();
    if (stat_busy != 1'b0) fail("stat_busy still at its reset value one edge after a release in test mode");
    test_mode = 1'b0;
    release_monitor();
    stream_mode    = STREAM_RANDOM;
    stream_tracked = 1'b1;
    check_counters("after the test-mode resets");
  endtask

  // ============================================================================
  // ---- main ---------------------------------------------------------------------------
  // ============================================================================

  task automatic finish_bench();
    note($sformatf("%0d results sent, %0d taken at an abort, %0d offers, %0d misses", results_sent, results_unsure,
                   offers_total, misses_total));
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

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);

    // reset from the first edge, checked once it has acted
    tick(2);
    repeat (6) begin
      check_reset_outputs("initial reset");
      tick();
    end
    core_rst_n = 1'b1;
    tick();
    if (stat_busy != 1'b1) fail("stat_busy low one edge after the first release");
    release_monitor();

    case (test_name)
      "workload":     test_workload();
      "canc":         test_canc();
      "backpressure": test_backpressure();
      "capture":      test_capture();
      "restart":      test_restart();
      "settings":     test_settings();
      "registers":    test_registers();
      "overrun":      test_overrun();
      "stall":        test_stall();
      "reset":        test_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    tick(20);
    finish_bench();
  end

endmodule
