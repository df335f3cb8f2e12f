// ============================================================================
// tx_interface.v : transmit command skid buffer and status
// ============================================================================

module tx_interface (
  input             core_clk,
  input             core_rst_sync_n,
  input             cmd_valid,
  input      [31:0] cmd_data,
  output reg        cmd_ready,
  output reg        tx_busy,
  output reg        tx_done,
  output reg [31:0] tx_cmd_data,
  output reg        tx_cmd_valid,
  input             tx_cmd_ready
);

  reg        ready_pin;
  reg        valid_pin;
  reg        skid_valid;
  reg [31:0] skid_data;
  reg        settle;

  // ---- pin transfer detection ----------------------------------------------
  // A transfer is known one cycle after the edge that made it. The cycle after
  // a detected transfer is never counted again, so an encoder that keeps ready
  // high cannot pop the following entry before it was driven.
  wire sent;
  wire take;
  wire out_free;
  wire out_valid_next;
  wire skid_valid_next;

  assign sent            = ready_pin & valid_pin;
  assign take            = cmd_valid & cmd_ready;
  assign out_free        = ~tx_cmd_valid | sent;
  assign out_valid_next  = out_free ? (skid_valid | take) : 1'b1;
  assign skid_valid_next = out_free ? (skid_valid & take) : (skid_valid | take);

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      ready_pin <= 1'b0;
      valid_pin <= 1'b0;
    end else begin
      ready_pin <= tx_cmd_ready;
      valid_pin <= tx_cmd_valid & ~sent;
    end
  end

  // ---- two-entry buffer ----------------------------------------------------
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_cmd_valid <= 1'b0;
      tx_cmd_data  <= 32'd0;
      skid_valid   <= 1'b0;
      skid_data    <= 32'd0;
      cmd_ready    <= 1'b0;
    end else begin
      tx_cmd_valid <= out_valid_next;
      skid_valid   <= skid_valid_next;
      cmd_ready    <= ~(out_valid_next & skid_valid_next);
      if (out_free) begin
        if (skid_valid) begin
          tx_cmd_data <= skid_data;
          if (take) begin
            skid_data <= cmd_data;
          end
        end else if (take) begin
          tx_cmd_data <= cmd_data;
        end
      end else if (take) begin
        skid_data <= cmd_data;
      end
    end
  end

  // ---- transmission status -------------------------------------------------
  // The ready sample of the cycle right after a transfer is skipped, so done
  // needs ready high again at least two cycles after the transfer.
  wire done_now;

  assign done_now = tx_busy & ~settle & ready_pin;

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      tx_busy <= 1'b0;
      tx_done <= 1'b0;
      settle  <= 1'b0;
    end else begin
      tx_busy <= sent | (tx_busy & ~done_now);
      tx_done <= done_now;
      settle  <= sent;
    end
  end

endmodule
