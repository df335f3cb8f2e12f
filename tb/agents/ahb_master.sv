// ============================================================================
// ahb_master.sv : single-transfer AHB-Lite master with protocol checks
// ============================================================================

`timescale 1ns/1ps

module ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import rbb_model_pkg::*;

  localparam int TIMEOUT_CYCLES = 2000;

  int  accesses = 0;
  int  errors   = 0;
  bit  timed_out = 0;
  int  last_wait = 0;

  initial begin
    hsel   = 0;
    haddr  = 0;
    htrans = 2'b00;
    hwrite = 0;
    hsize  = 3'b010;
    hburst = 3'b000;
    hprot  = 4'b0011;
    hwdata = 0;
  end

  // ---- address phase -------------------------------------------------------------

  // Drives the address phase now, so a caller can place a transfer in a
  // chosen cycle (for example the first one after a reset).
  task automatic drive_address(input bit write, input logic [31:0] address, input logic [2:0] size);
    hsel   = 1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
  endtask

  // ---- data phase ------------------------------------------------------------------

  // Waits for the address phase to be taken, then for the data phase to end.
  // Outputs are sampled at the falling edge, where the registered answer of
  // the coming rising edge is stable.
  task automatic finish(input bit write, input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int  waited;
    bit  first_error_cycle;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout) break;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB address phase at %03h not taken", haddr[11:0]));
        timed_out = 1;
        break;
      end
    end
    @(posedge hclk);
    #1;
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
    // hwdata is unused in a read's data phase; all ones there makes a
    // target that samples it anyway show up.
    hwdata = write ? wdata : 32'hFFFF_FFFF;
    first_error_cycle = 0;
    waited = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout) break;
      if (hresp) first_error_cycle = 1;
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("AHB data phase at %03h never ended", haddr[11:0]));
        timed_out = 1;
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
    last_wait = waited;
    if (hresp && !first_error_cycle)
      fail($sformatf("AHB ERROR at %03h without its first cycle (hreadyout low, hresp high)", haddr[11:0]));
    if (!hresp && waited == 0)
      fail($sformatf("AHB access at %03h ended with no wait state", haddr[11:0]));
    accesses++;
    if (error) errors++;
    @(posedge hclk);
    #1;
  endtask

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    @(posedge hclk);
    #1;
    drive_address(write, address, 3'b010);
    finish(write, wdata, rdata, error);
  endtask

  // Abandons a transfer in its data phase, as a bus reset does.
  task automatic release_bus();
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
  endtask

endmodule
