// ============================================================================
// rbb_model_pkg.sv : reference model of the port and combining paths
// ============================================================================

`timescale 1ns/1ps

package rbb_model_pkg;

  // ---- bench log ------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count = error_count + 1;
    $display("BENCH ERROR %t: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %t: %s", $realtime, message);
  endfunction

  // ---- arithmetic -----------------------------------------------------------

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int fir_coefficient(int tap);
    case (tap)
      0, 23:   return -73;
      1, 22:   return -83;
      2, 21:   return -92;
      3, 20:   return -56;
      4, 19:   return 92;
      5, 18:   return 410;
      6, 17:   return 928;
      7, 16:   return 1625;
      8, 15:   return 2425;
      9, 14:   return 3205;
      10, 13:  return 3828;
      default: return 4175;
    endcase
  endfunction

  // ---- CRC-16 (Gen2) --------------------------------------------------------

  function automatic bit [15:0] crc16_bits(bit [127:0] data, int count);
    bit [15:0] crc;
    bit        feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // ---- port pipeline --------------------------------------------------------

  typedef struct {
    int     window;
    int     hyp;
    longint acc_i;
    longint acc_q;
  } corr_result_t;

  class port_model;
    int     hypotheses;
    int     dc_shift;
    int     mu_shift;
    int     gain_i;
    int     gain_q;
    int     freq_base;
    int     freq_step;
    longint dc_i;
    longint dc_q;
    longint est_i;
    longint est_q;
    longint hist_i [24];
    longint hist_q [24];
    longint acc_i [64];
    longint acc_q [64];
    int     inputs;
    int     filled;
    int     windows;
    int     wlen;
    bit     capturing;
    longint consumed;
    corr_result_t results [$];

    function new(int hyp_count);
      hypotheses = hyp_count;
      reset();
    endfunction

    function void reset();
      dc_shift  = 10;
      mu_shift  = 12;
      gain_i    = 127;
      gain_q    = 0;
      freq_base = 16'h0A3D;
      freq_step = 16'h0042;
      dc_i      = 0;
      dc_q      = 0;
      est_i     = 0;
      est_q     = 0;
      capturing = 0;
      consumed  = 0;
      results.delete();
    endfunction

    function void force_code(bit [19:0] code);
      est_i = longint'($signed(code[19:10])) <<< 18;
      est_q = longint'($signed(code[9:0])) <<< 18;
    endfunction

    function bit [19:0] code();
      bit [27:0] wi;
      bit [27:0] wq;
      wi = est_i[27:0];
      wq = est_q[27:0];
      return {wi[27:18], wq[27:18]};
    endfunction

    function void start_capture(int window_count, int window_length);
      capturing = 1;
      inputs    = 0;
      filled    = 0;
      windows   = window_count;
      wlen      = window_length;
      for (int k = 0; k < 24; k++) begin
        hist_i[k] = 0;
        hist_q[k] = 0;
      end
      for (int h = 0; h < 64; h++) begin
        acc_i[h] = 0;
        acc_q[h] = 0;
      end
      results.delete();
    endfunction

    function void correlate(longint d_i, longint d_q);
      longint n;
      int     freq;
      int     phase;
      for (int h = 0; h < hypotheses; h++) begin
        n     = filled;
        freq  = (freq_base + (h >> 2) * freq_step) & 16'hFFFF;
        phase = int'((longint'((h & 3) << 14) + n * freq) & 16'hFFFF);
        if (phase[15]) begin
          acc_i[h] = acc_i[h] - d_i;
          acc_q[h] = acc_q[h] - d_q;
        end else begin
          acc_i[h] = acc_i[h] + d_i;
          acc_q[h] = acc_q[h] + d_q;
        end
      end
      filled = filled + 1;
      if (filled % wlen == 0) begin
        for (int h = 0; h < hypotheses; h++) begin
          corr_result_t result;
          result.window = (filled / wlen) - 1;
          result.hyp    = h;
          result.acc_i  = sat(acc_i[h], 24);
          result.acc_q  = sat(acc_q[h], 24);
          results.push_back(result);
          acc_i[h] = 0;
          acc_q[h] = 0;
        end
      end
    endfunction

    function void push(int sample_i, int sample_q);
      longint x_i;
      longint x_q;
      longint y_i;
      longint y_q;
      longint p_i;
      longint p_q;
      longint sum_i;
      longint sum_q;

      // dc removal
      x_i  = longint'(sample_i) * 16;
      x_q  = longint'(sample_q) * 16;
      y_i  = sat(x_i - (dc_i >>> 8), 16);
      y_q  = sat(x_q - (dc_q >>> 8), 16);
      dc_i = wrap(dc_i + (wrap(x_i * 256 - dc_i, 26) >>> dc_shift), 24);
      dc_q = wrap(dc_q + (wrap(x_q * 256 - dc_q, 26) >>> dc_shift), 24);

      // canceller
      p_i   = wrap(y_i * gain_i + y_q * gain_q, 25);
      p_q   = wrap(y_q * gain_i - y_i * gain_q, 25);
      est_i = sat(est_i - (p_i >>> mu_shift), 28);
      est_q = sat(est_q - (p_q >>> mu_shift), 28);
      consumed = consumed + 1;

      // decimator and correlator
      if (!capturing) return;
      for (int k = 23; k > 0; k--) begin
        hist_i[k] = hist_i[k - 1];
        hist_q[k] = hist_q[k - 1];
      end
      hist_i[0] = y_i;
      hist_q[0] = y_q;
      inputs = inputs + 1;
      if (inputs % 8 != 0) return;
      if (filled >= windows * wlen) return;
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < 24; k++) begin
        sum_i = sum_i + fir_coefficient(k) * hist_i[k];
        sum_q = sum_q + fir_coefficient(k) * hist_q[k];
      end
      correlate(sat(sum_i >>> 15, 16), sat(sum_q >>> 15, 16));
    endfunction

    function bit [31:0] last_result();
      corr_result_t result;
      bit [23:0] field_i;
      bit [23:0] field_q;
      if (results.size() == 0) return 0;
      result  = results[results.size() - 1];
      field_i = result.acc_i[23:0];
      field_q = result.acc_q[23:0];
      return {field_i, field_q[23:16]};
    endfunction
  endclass

  // ---- combining and slot decision -----------------------------------------

  localparam int CLASS_EMPTY       = 0;
  localparam int CLASS_SINGLE      = 1;
  localparam int CLASS_COLLIDED    = 2;
  localparam int CLASS_NO_PREAMBLE = 3;

  // Last two pilot symbols and the preamble 010111, oldest bit first
  localparam bit [7:0] PREAMBLE_PAIRS = 8'b0001_0111;

  class combine_model;
    int         hypotheses;
    longint     thr_detect;
    longint     thr_chan;
    int         coll_limit;
    int         pilot;
    bit         detected;
    bit         found;
    bit         decided;
    int         det_win;
    int         preamble_end;
    int         result_win;
    int         best_hyp;
    bit         axis_q;
    int         slot_class;
    bit [127:0] bits;
    int         bit_count;
    int         off_count;
    int         chan_win [4];
    longint     energy [$];
    int         window_best [$];
    bit         window_sign [$];
    longint     sum_i [$];
    longint     sum_q [$];

    function new(int hyp_count);
      hypotheses = hyp_count;
      coll_limit = 4;
      pilot      = 4;
    endfunction

    // Last window in which the preamble may end
    function int search_bound();
      return det_win + 2 * pilot + 15;
    endfunction

    function void run(port_model ports [4], bit [3:0] mask, int windows, int expect_bits, bit expect_crc);
      bit       est_set [4][64];
      int       est_win [4][64];
      longint   est_i [4][64];
      longint   est_q [4][64];
      longint   z_i [64];
      longint   z_q [64];
      longint   e [64];
      longint   r_i;
      longint   r_q;
      longint   axis_value;
      bit       first_sign;
      bit       this_sign;
      bit [7:0] pairs;
      int       best;
      int       index;
      int       signs;

      detected     = 0;
      found        = 0;
      decided      = 0;
      det_win      = -1;
      preamble_end = -1;
      result_win   = -1;
      best_hyp     = -1;
      axis_q       = 0;
      bits         = 0;
      bit_count    = 0;
      off_count    = 0;
      first_sign   = 0;
      slot_class   = CLASS_EMPTY;
      energy.delete();
      window_best.delete();
      window_sign.delete();
      sum_i.delete();
      sum_q.delete();
      for (int p = 0; p < 4; p++) begin
        chan_win[p] = -1;
        for (int h = 0; h < 64; h++)
          est_set[p][h] = 0;
      end

      for (int w = 0; w < windows && !decided; w++) begin
        for (int h = 0; h < hypotheses; h++) begin
          z_i[h] = 0;
          z_q[h] = 0;
          for (int p = 0; p < 4; p++) begin
            if (!mask[p]) continue;
            index = w * hypotheses + h;
            if (index >= ports[p].results.size()) begin
              fail($sformatf("model: port %0d has no result for window %0d", p, w));
              return;
            end
            r_i = ports[p].results[index].acc_i;
            r_q = ports[p].results[index].acc_q;
            if (!est_set[p][h] && (magnitude(r_i) + magnitude(r_q) > thr_chan)) begin
              est_set[p][h] = 1;
              est_win[p][h] = w;
              est_i[p][h]   = r_i >>> 16;
              est_q[p][h]   = r_q >>> 16;
            end
            if (est_set[p][h]) begin
              z_i[h] = z_i[h] + est_i[p][h] * r_i + est_q[p][h] * r_q;
              z_q[h] = z_q[h] + est_i[p][h] * r_q - est_q[p][h] * r_i;
            end
          end
          z_i[h] = wrap(z_i[h], 36);
          z_q[h] = wrap(z_q[h], 36);
          sum_i.push_back(z_i[h]);
          sum_q.push_back(z_q[h]);
          e[h]   = magnitude(z_i[h]) + magnitude(z_q[h]);
          if (e[h] > 64'hFFFF_FFFF) e[h] = 64'hFFFF_FFFF;
        end

        best = 0;
        for (int h = 1; h < hypotheses; h++)
          if (e[h] > e[best]) best = h;
        energy.push_back(e[best]);
        window_best.push_back(best);

        // detection
        if (!detected && e[best] > thr_detect) begin
          detected = 1;
          det_win  = w;
          best_hyp = best;
          axis_q   = !(magnitude(z_i[best]) >= magnitude(z_q[best]));
        end
        if (!detected) continue;

        axis_value = axis_q ? z_q[best_hyp] : z_i[best_hyp];
        this_sign  = axis_value < 0;
        window_sign.push_back(this_sign);

        // preamble search over the signs kept since detection
        if (!found) begin
          signs = window_sign.size();
          if (signs >= 16) begin
            for (int k = 0; k < 8; k++)
              pairs[7 - k] = window_sign[signs - 16 + 2 * k] ^ window_sign[signs - 15 + 2 * k];
            if (pairs == PREAMBLE_PAIRS) begin
              found        = 1;
              preamble_end = w;
              if (expect_bits == 0) begin
                decided    = 1;
                result_win = w;
                slot_class = CLASS_SINGLE;
              end
            end
          end
          if (!found && w == search_bound()) begin
            decided    = 1;
            result_win = w;
            slot_class = CLASS_NO_PREAMBLE;
          end
          continue;
        end

        // data windows
        if (best != best_hyp) off_count = off_count + 1;
        if ((w - preamble_end) % 2 == 1) begin
          first_sign = this_sign;
        end else begin
          bits      = {bits[126:0], first_sign ^ this_sign};
          bit_count = bit_count + 1;
        end
        if (bit_count == expect_bits) begin
          decided    = 1;
          result_win = w;
          if (off_count > coll_limit)
            slot_class = CLASS_COLLIDED;
          else if (expect_crc && crc16_bits(bits, 128) != 16'h1D0F)
            slot_class = CLASS_COLLIDED;
          else
            slot_class = CLASS_SINGLE;
        end
      end

      for (int p = 0; p < 4; p++)
        if (detected && mask[p] && est_set[p][best_hyp]) chan_win[p] = est_win[p][best_hyp];

      // capture ended first
      if (!decided) begin
        if (!detected) slot_class = CLASS_EMPTY;
        else if (!found) slot_class = CLASS_NO_PREAMBLE;
        else slot_class = CLASS_COLLIDED;
      end
    endfunction
  endclass

  // ---- tag replies on the air -------------------------------------------------

  // A reply is a Miller subcarrier in half symbols: its noise lead, the
  // pilot, the preamble, the data and the dummy 1. Indexes count each port's
  // own ADC samples from the bench's reference mark, which the bench places
  // at capture sample 0. The subcarrier starts with the reply.
  typedef struct {
    longint start;
    int     half_len;
    int     freq;
    int     phase0;
    int     level [$];
    bit     signs [$];
  } reply_t;

  // Departures from a clean reply, for the preamble cases
  typedef struct {
    int pilot;
    int lead;
    int lead_amp;
    int faint;
    int faint_amp;
    int flip;
  } reply_shape_t;

  reply_t air [$];
  int     port_gain [4] = '{16, 15, 14, 13};
  int     port_angle [4] = '{0, 1, 2, 3};
  int     port_dc_i [4] = '{120, -80, 40, 0};
  int     port_dc_q [4] = '{-60, 100, 0, -30};

  function automatic reply_shape_t clean_shape(bit trext);
    reply_shape_t shape;
    shape.pilot    = trext ? 16 : 4;
    shape.lead     = 0;
    shape.lead_amp = 0;
    shape.faint     = 0;
    shape.faint_amp = 0;
    shape.flip     = -1;
    return shape;
  endfunction

  // Baseband Miller: a data-1 inverts the level in mid-symbol, and two
  // data-0 symbols in a row invert it at their boundary.
  function automatic void miller_signs(bit symbols [$], ref bit signs [$]);
    bit level;
    bit previous;
    level    = 0;
    previous = 1;
    foreach (symbols[i]) begin
      if (!previous && !symbols[i]) level = !level;
      signs.push_back(level);
      if (symbols[i]) level = !level;
      signs.push_back(level);
      previous = symbols[i];
    end
  endfunction

  // Half-symbol length in ADC samples for Miller M at a subcarrier frequency word
  function automatic int half_symbol(int miller, int freq);
    if (freq <= 0) return 0;
    return int'((longint'(miller) * 262144 + freq / 2) / freq);
  endfunction

  function automatic void air_reply(longint start, int half_len, int freq, int amp, bit [127:0] data, int count,
                                    reply_shape_t shape, int phase0 = 0);
    reply_t reply;
    bit     symbols [$];
    bit     preamble [6] = '{0, 1, 0, 1, 1, 1};
    int     draw;
    reply.start    = start;
    reply.half_len = half_len;
    reply.freq     = freq;
    reply.phase0   = phase0;

    // noise lead on the reply's own lane
    draw = 16'hACE1 + shape.lead;
    for (int k = 0; k < shape.lead; k++) begin
      draw = (draw >> 1) ^ ((draw & 1) ? 16'hB400 : 0);
      reply.signs.push_back(draw[0]);
      reply.level.push_back(shape.lead_amp);
    end

    for (int k = 0; k < shape.pilot; k++) symbols.push_back(0);
    foreach (preamble[k]) symbols.push_back(preamble[k] ^ (shape.flip == k));
    for (int i = count - 1; i >= 0; i--) symbols.push_back(data[i]);
    symbols.push_back(1);
    miller_signs(symbols, reply.signs);
    for (int k = 0; k < 2 * symbols.size(); k++)
      reply.level.push_back((k < shape.faint) ? shape.faint_amp : amp);
    air.push_back(reply);
  endfunction

  // Unmodulated subcarrier at a template phase (16-bit phase units).
  function automatic void air_add_tone(int halves, int wlen, int freq, int amp, int phase0);
    reply_t reply;
    reply.start    = 0;
    reply.half_len = 8 * wlen;
    reply.freq     = freq;
    reply.phase0   = phase0;
    for (int k = 0; k < halves; k++) begin
      reply.signs.push_back(0);
      reply.level.push_back(amp);
    end
    air.push_back(reply);
  endfunction

  function automatic longint reply_end(int slot);
    return air[slot].start + longint'(air[slot].half_len) * air[slot].signs.size();
  endfunction

  // First sample of the pilot
  function automatic longint pilot_start(int slot, int lead);
    return air[slot].start + longint'(air[slot].half_len) * lead;
  endfunction

  function automatic void air_clear();
    air.delete();
  endfunction

  // Sample of one port at index, 12-bit I and Q before the noise and clamp.
  function automatic void air_sample(int port, longint index, output int sample_i, output int sample_q);
    longint offset;
    longint phase;
    int     half;
    int     value;
    bit     negative;
    value = 0;
    for (int slot = 0; slot < air.size(); slot++) begin
      offset = index - air[slot].start;
      if (offset < 0 || index >= reply_end(slot)) continue;
      half     = int'(offset / air[slot].half_len);
      negative = air[slot].signs[half];
      // the 4.5-sample offset lines the subcarrier up with the FIR centre
      phase = (2 * offset + 9) * air[slot].freq + 16 * longint'(air[slot].phase0);
      if (phase[19]) negative = !negative;
      value = value + (negative ? -air[slot].level[half] : air[slot].level[half]);
    end
    value = value * port_gain[port] / 16;
    case (port_angle[port])
      0:       begin sample_i = value;  sample_q = 0;      end
      1:       begin sample_i = 0;      sample_q = value;  end
      2:       begin sample_i = value;  sample_q = value;  end
      default: begin sample_i = value;  sample_q = -value; end
    endcase
    sample_i = sample_i + port_dc_i[port];
    sample_q = sample_q + port_dc_q[port];
  endfunction

  function automatic int clamp12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // ---- Gen2 tag population ---------------------------------------------------

  localparam int OP_QUERY       = 1;
  localparam int OP_QUERYREP    = 2;
  localparam int OP_QUERYADJUST = 3;
  localparam int OP_ACK         = 4;
  localparam int OP_NAK         = 5;

  typedef struct {
    bit [15:0] pc;
    bit [95:0] epc;
    bit [15:0] rn16;
    int        slot;
    bit        replying;
    bit        acknowledged;
    bit        done;
    int        reads;
  } tag_t;

  class tag_population;
    tag_t      tags [$];
    int        q;
    int        seed;
    int        miller;
    bit        trext;
    bit [95:0] stream_epcs [$];
    int        recalls [$];

    function new(int random_seed);
      seed        = random_seed;
      q           = 0;
      miller      = 0;
      trext       = 0;
    endfunction

    function int next_random();
      seed = seed * 1103515245 + 12345;
      return (seed >>> 8) & 32'h7FFF_FFFF;
    endfunction

    function void add(bit [95:0] epc);
      tag_t tag;
      tag.pc           = 16'h3000;
      tag.epc          = epc;
      tag.rn16         = 0;
      tag.slot         = 0;
      tag.replying     = 0;
      tag.acknowledged = 0;
      tag.done         = 0;
      tag.reads        = 0;
      tags.push_back(tag);
    endfunction

    function bit [127:0] record(int index);
      bit [111:0] body;
      bit [15:0]  crc;
      body = {tags[index].pc, tags[index].epc};
      crc  = ~crc16_bits({16'h0, body}, 112);
      return {body, crc};
    endfunction

    function void pick(int index);
      tags[index].slot = next_random() % (1 << q);
    endfunction

    // A tag still to be read, not counting one that leaves at this command
    function bit waiting();
      foreach (tags[i])
        if (!tags[i].done && !tags[i].acknowledged) return 1;
      return 0;
    endfunction

    // Tags of a stream enter one at a time, at a QUERY once no tag waits.
    function void stream(bit [95:0] epcs [$]);
      stream_epcs = epcs;
    endfunction

    // Brings a tag that was read back into the field, at once or, from the
    // queue of recalls, at a QUERY once no tag waits.
    function void recall(int index);
      tags[index].done         = 0;
      tags[index].acknowledged = 0;
      tags[index].replying     = 0;
    endfunction

    // Returns the tags that reply, each with its reply bits.
    function void command(bit [31:0] word, ref int repliers [$], ref bit epc_reply [$]);
      int opcode;
      opcode = word[31:28];
      repliers.delete();
      epc_reply.delete();
      if (opcode == OP_QUERY) begin
        miller = 1 << word[19:18];
        trext  = word[17];
        if (stream_epcs.size() > 0 && !waiting()) begin
          add(stream_epcs.pop_front());
        end else if (recalls.size() > 0 && !waiting()) begin
          recall(recalls.pop_front());
        end
      end
      for (int i = 0; i < tags.size(); i++) begin
        bit was_replying;
        if (tags[i].done) continue;
        was_replying = tags[i].replying;
        tags[i].replying = 0;
        if (tags[i].acknowledged && opcode != OP_ACK) begin
          tags[i].acknowledged = 0;
          if (opcode != OP_NAK) begin
            tags[i].done = 1;
            continue;
          end
        end
        case (opcode)
          OP_QUERY: begin
            q = word[27:24];
            pick(i);
          end
          OP_QUERYADJUST: begin
            if (word[1:0] == 2'b01 && q < 15) q = q + 1;
            if (word[1:0] == 2'b11 && q > 0) q = q - 1;
            pick(i);
          end
          OP_QUERYREP: begin
            if (was_replying) tags[i].slot = 32'h7FFF;
            else if (tags[i].slot > 0) tags[i].slot = tags[i].slot - 1;
          end
          OP_ACK: begin
            if (was_replying && word[15:0] == tags[i].rn16) begin
              tags[i].acknowledged = 1;
              tags[i].reads = tags[i].reads + 1;
              repliers.push_back(i);
              epc_reply.push_back(1);
            end else begin
              tags[i].slot = 32'h7FFF;
            end
            continue;
          end
          default: begin
            tags[i].slot = 32'h7FFF;
            continue;
          end
        endcase
        if (tags[i].slot == 0) begin
          tags[i].replying = 1;
          tags[i].rn16 = next_random() & 16'hFFFF;
          repliers.push_back(i);
          epc_reply.push_back(0);
        end
      end
    endfunction
  endclass

  // ---- inventory hash index --------------------------------------------------

  // The hash index of the inventory, to tell which records a lookup reads to
  // confirm a tag match. A lookup of an unknown EPC stores it while records
  // are free.
  class index_model;
    bit        used [512][2];
    bit [4:0]  tag [512][2];
    int        record [512][2];
    bit [95:0] epcs [$];
    int        confirmed [$];

    function void hash(bit [95:0] epc, output int word, output bit [4:0] tag_value);
      bit [15:0] crc;
      crc       = crc16_bits({32'h0, epc}, 96);
      word      = crc[8:0];
      tag_value = crc[13:9] ^ {3'b000, crc[15:14]};
    endfunction

    // Record index of an EPC, or -1 when it is unknown and the inventory full
    function int lookup(bit [95:0] epc);
      int       word;
      bit [4:0] tag_value;
      confirmed.delete();
      hash(epc, word, tag_value);
      for (int step = 0; step < 512; step++) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (!used[word][slot]) begin
            used[word][slot]   = 1;
            tag[word][slot]    = tag_value;
            record[word][slot] = epcs.size();
            epcs.push_back(epc);
            return epcs.size() - 1;
          end
          if (tag[word][slot] == tag_value) begin
            confirmed.push_back(record[word][slot]);
            if (epcs[record[word][slot]] == epc) return record[word][slot];
          end
        end
        word = (word + 1) % 512;
      end
      return -1;
    endfunction
  endclass

endpackage
