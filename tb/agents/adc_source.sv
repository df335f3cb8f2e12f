// ============================================================================
// adc_source.sv : forwarded-clock ADC stream of one antenna port
// ============================================================================

`timescale 1ns/1ps

module adc_source (
  input  logic [1:0]  port_index,
  output logic        adc_clk,
  output logic        adc_valid,
  output logic [23:0] adc_data
);

  import rbb_model_pkg::*;

  // ---- stream controls (set by the testbench) ----------------------------------

  localparam int PATTERN_AIR    = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_SQUARE = 2;

  bit        clock_enable = 1;
  bit        gated        = 0;
  bit        streaming    = 0;
  bit        mark_request = 0;
  bit        stop_request = 0;
  int        pattern      = PATTERN_AIR;
  int        noise_level  = 0;
  longint    index        = 0;
  longint    sent         = 0;
  int        lfsr         = 1;
  bit [23:0] history [$];
  real       half_period  = 15.625;
  int        burst_on     = 0;
  int        burst_off    = 0;
  int        burst_count  = 0;
  real       stretch_ns   = 0.0;

  // ---- clock ---------------------------------------------------------------------

  real phase_ns;

  initial begin
    case (port_index)
      2'd0:    phase_ns = 3.1;
      2'd1:    phase_ns = 11.7;
      2'd2:    phase_ns = 19.4;
      default: phase_ns = 26.9;
    endcase
    adc_clk   = 0;
    adc_valid = 0;
    adc_data  = 0;
    lfsr      = 32'h1234_5678 + port_index;
    #(phase_ns);
    forever begin
      #(half_period);
      if (!adc_clk && stretch_ns > 0.0) begin
        #(stretch_ns);
        stretch_ns = 0.0;
      end
      adc_clk = clock_enable ? !adc_clk : 1'b0;
    end
  end

  // ---- sample generation -----------------------------------------------------------

  function automatic int next_noise();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >>> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

  function automatic bit [23:0] make_sample(longint at);
    int sample_i;
    int sample_q;
    int draw;
    case (pattern)
      PATTERN_RANDOM: begin
        draw     = next_noise();
        sample_i = (draw & 12'hFFF) - 2048;
        sample_q = ((draw >>> 12) & 12'hFFF) - 2048;
        sample_i = sample_i / 2 + port_dc_i[port_index] * 4;
        sample_q = sample_q / 2 + port_dc_q[port_index] * 4;
      end
      PATTERN_SQUARE: begin
        sample_i = at[4] ? -2048 : 2047;
        sample_q = at[3] ? 2047 : -2048;
      end
      default: begin
        air_sample(port_index, at, sample_i, sample_q);
        if (noise_level != 0) begin
          draw     = next_noise();
          sample_i = sample_i + (draw % noise_level);
          sample_q = sample_q + ((draw >>> 16) % noise_level);
        end
      end
    endcase
    sample_i = clamp12(sample_i);
    sample_q = clamp12(sample_q);
    return {sample_i[11:0], sample_q[11:0]};
  endfunction

  // A burst pattern sends burst_on samples, then leaves burst_off edges
  // without a sample.
  function automatic bit burst_gap();
    if (burst_on == 0) return 0;
    burst_count = (burst_count + 1) % (burst_on + burst_off);
    return burst_count >= burst_on;
  endfunction

  // Data changes 5 ns after the forwarded clock edge, inside the ADC's
  // clock-to-out window.
  always @(posedge adc_clk) begin
    #5;
    if (mark_request) begin
      // a stop left over from before the mark is stale
      mark_request = 0;
      stop_request = 0;
      index        = 0;
      history.delete();
      if (gated) streaming = 1;
    end
    if (stop_request) begin
      stop_request = 0;
      streaming    = 0;
    end
    if ((!gated || streaming) && !burst_gap()) begin
      adc_data  = make_sample(index);
      adc_valid = 1;
      history.push_back(adc_data);
      index = index + 1;
      sent  = sent + 1;
    end else begin
      adc_valid = 0;
      adc_data  = 24'h0;
    end
  end

endmodule
