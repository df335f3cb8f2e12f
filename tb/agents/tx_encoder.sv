// ============================================================================
// tx_encoder.sv : transmit encoder model on the command handshake
// ============================================================================

`timescale 1ns/1ps

module tx_encoder (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] tx_cmd_data,
  input  logic        tx_cmd_valid,
  output logic        tx_cmd_ready
);

  import rbb_model_pkg::*;

  // ---- controls and record ----------------------------------------------------------

  bit         hold        = 0;
  bit         block       = 0;
  bit         check_valid = 1;
  int         duration [8] = '{400, 1200, 400, 500, 900, 400, 400, 400};
  bit [31:0]  commands [$];
  realtime    transfer_time [$];
  realtime    valid_rise_time = 0;
  realtime    end_time = 0;
  bit [31:0]  current = 0;
  bit         busy = 0;
  bit         previous_valid = 0;
  bit [31:0]  previous_data = 0;
  bit         previous_ready = 0;
  event       transferred;
  event       finished;

  initial tx_cmd_ready = 1;

  // ---- handshake ---------------------------------------------------------------------

  // Inputs are sampled at the edge and the ready pin moves 1 ns later, so the
  // design's registers never see a change in the edge's own time step.
  // The design learns of a transfer from its registered copy of ready, so
  // tx_cmd_valid may stay high in the one cycle after the transfer, where the
  // encoder rule keeps ready low. That cycle is not taken as a new offer.
  bit linger = 0;

  // Nothing is taken while the design is in reset, where its outputs may
  // still hold their power-up values at the first edge.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      linger         = 0;
      previous_valid = 0;
    end else if (linger) begin
      linger = 0;
      if (tx_cmd_ready) fail("tx_cmd_ready high in the cycle after a transfer");
      previous_valid = 0;
      #1;
    end else begin
      if (check_valid && previous_valid && !previous_ready) begin
        if (!tx_cmd_valid)
          fail("tx_cmd_valid fell without a transfer");
        else if (tx_cmd_data != previous_data)
          fail($sformatf("tx_cmd_data changed while waiting: %08h to %08h", previous_data, tx_cmd_data));
      end else if (check_valid && busy && tx_cmd_valid) begin
        fail($sformatf("command %08h offered during a transmission", tx_cmd_data));
      end
      if (tx_cmd_valid && !previous_valid) valid_rise_time = $realtime;
      previous_valid = tx_cmd_valid;
      previous_data  = tx_cmd_data;
      previous_ready = tx_cmd_ready;
      if (tx_cmd_valid && tx_cmd_ready) begin
        current = tx_cmd_data;
        commands.push_back(tx_cmd_data);
        transfer_time.push_back($realtime);
        busy   = 1;
        linger = 1;
        -> transferred;
        #1;
        tx_cmd_ready = 0;
      end else begin
        #1;
        if (!busy) tx_cmd_ready = !block;
      end
    end
  end

  // Transmission of one command, then ready again once the bench lets go.
  always begin
    @(transferred);
    repeat (duration[current[30:28]]) @(posedge core_clk);
    while (hold) @(posedge core_clk);
    #1;
    busy         = 0;
    tx_cmd_ready = !block;
    end_time     = $realtime;
    -> finished;
  end

endmodule
