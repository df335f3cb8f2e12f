// ============================================================================
// clock_control.v : reset synchronizers and region clock enables
// ============================================================================

module clock_control (
  input            core_clk,
  input            core_rst_n,
  input            host_active,
  input            test_mode,
  input      [3:0] open_port,
  input            open_combine,
  input            open_sched,
  input      [5:0] req_pending,
  input      [3:0] busy_port,
  input            busy_combine,
  input            busy_sched,
  output reg [3:0] en_port,
  output reg       en_combine,
  output reg       en_sched,
  output           core_rst_sync_n,
  output reg       host_clear
);

  // ---- reset synchronizers -------------------------------------------------
  wire hresetn_sync;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // The host's reset arrives as an hclk register that hresetn clears, and
  // both of its edges are sampled, so no core_clk flop is reset by the pin.
  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_hresetn (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (host_active),
    .q     (hresetn_sync)
  );

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      host_clear <= 1'b1;
    end else begin
      host_clear <= ~hresetn_sync;
    end
  end

  // ---- region enables ------------------------------------------------------
  // Each enable register drives its gate with nothing after it.
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      en_port    <= 4'b1111;
      en_combine <= 1'b1;
      en_sched   <= 1'b1;
    end else begin
      en_port    <= open_port | req_pending[3:0] | busy_port;
      en_combine <= open_combine | req_pending[4] | busy_combine;
      en_sched   <= open_sched | req_pending[5] | busy_sched | host_clear;
    end
  end

  // ---- opening latency checks ----------------------------------------------
  // No reset qualifier is needed because every enable register resets to 1.
  genvar port_index;

  generate
    for (port_index = 0; port_index < 4; port_index = port_index + 1) begin : gen_port_check
      open_port_reaches_enable : assert property (
        @(posedge core_clk)
        $rose(open_port[port_index]) |=> en_port[port_index]
      );
    end
  endgenerate

  open_combine_reaches_enable : assert property (
    @(posedge core_clk)
    $rose(open_combine) |=> en_combine
  );

  open_sched_reaches_enable : assert property (
    @(posedge core_clk)
    $rose(open_sched) |=> en_sched
  );

endmodule
