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
  output     [3:0] en_port,
  output           en_combine,
  output           en_sched,
  output           core_rst_sync_n,
  output reg       host_clear
);

  // ---- reset synchronizers -------------------------------------------------
  wire hresetn_sync;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n),
    // The top's units have no local gates to hold open
    /* verilator lint_off PINCONNECTEMPTY */
    .active    ()
    /* verilator lint_on PINCONNECTEMPTY */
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
  wire [3:0] next_port;
  wire       next_combine;
  wire       next_sched;

  assign next_port    = open_port | req_pending[3:0] | busy_port;
  assign next_combine = open_combine | req_pending[4] | busy_combine;
  assign next_sched   = open_sched | req_pending[5] | busy_sched | host_clear;

  genvar region;

  generate
    for (region = 0; region < 4; region = region + 1) begin : gen_port_enable
      enable_register u_enable (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (next_port[region]),
        .q     (en_port[region])
      );
    end
  endgenerate

  enable_register u_enable_combine (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (next_combine),
    .q     (en_combine)
  );

  enable_register u_enable_sched (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (next_sched),
    .q     (en_sched)
  );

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
