// ============================================================================
// ahb_slave.v : AHB-Lite slave with host side of core handshake
// ============================================================================

module ahb_slave (
  input             hclk,
  input             hresetn,
  input             hsel,
  input      [11:0] haddr,
  input      [1:0]  htrans,
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output reg [31:0] hrdata,
  output reg        hreadyout,
  output reg        hresp,
  output            reg_read,
  output            reg_write,
  output     [2:0]  reg_addr,
  output     [31:0] reg_wdata,
  input      [31:0] reg_rdata,
  input             reg_ready,
  input             core_clear_h,
  output reg        hreq_toggle,
  output reg        hreq_write,
  output reg [11:0] hreq_addr,
  output reg [31:0] hreq_wdata,
  input             cack_toggle,
  input      [31:0] cack_rdata,
  input             cack_error
);

  localparam [1:0] TRANS_NONSEQ     = 2'b10;
  localparam [1:0] TRANS_SEQ        = 2'b11;
  localparam [2:0] SIZE_WORD        = 3'b010;
  localparam [5:0] LOCAL_LAST_WORD  = 6'd4;

  localparam [2:0] STATE_IDLE       = 3'd0;
  localparam [2:0] STATE_LOCAL      = 3'd1;
  localparam [2:0] STATE_LOCAL_WAIT = 3'd2;
  localparam [2:0] STATE_CORE_START = 3'd3;
  localparam [2:0] STATE_CORE_WAIT  = 3'd4;
  localparam [2:0] STATE_ERROR      = 3'd5;

  reg  [2:0] state;
  wire       ack_seen;

  // ---- address phase decode ------------------------------------------------
  wire transfer;
  wire word_access;
  wire page_local;
  wire page_core;
  wire local_mapped;
  wire address_error;

  assign transfer      = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign word_access   = (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign page_local    = (haddr[11:8] == 4'h0);
  assign page_core     = (haddr[11:8] == 4'h1) | (haddr[11:8] == 4'h2) | (haddr[11:8] == 4'h3);
  assign local_mapped  = page_local & (haddr[7:2] <= LOCAL_LAST_WORD);
  assign address_error = ~word_access | ~(local_mapped | page_core) | (page_core & core_clear_h);

  // ---- local register strobes ----------------------------------------------
  assign reg_read  = (state == STATE_LOCAL) & ~hreq_write;
  assign reg_write = (state == STATE_LOCAL) & hreq_write;
  assign reg_addr  = hreq_addr[4:2];
  assign reg_wdata = hwdata;

  // ---- core answer synchronizer --------------------------------------------
  sync_bit #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_sync_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cack_toggle),
    .q     (ack_seen)
  );

  // ---- transfer control ----------------------------------------------------
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state      <= STATE_IDLE;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      hrdata     <= 32'd0;
      hreq_write <= 1'b0;
      hreq_addr  <= 12'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          hresp <= 1'b0;
          if (transfer) begin
            hreq_write <= hwrite;
            hreq_addr  <= haddr;
            hreadyout  <= 1'b0;
            if (address_error) begin
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else if (page_local) begin
              state <= STATE_LOCAL;
            end else begin
              state <= STATE_CORE_START;
            end
          end
        end

        STATE_LOCAL, STATE_LOCAL_WAIT: begin
          if (reg_ready) begin
            hrdata    <= hreq_write ? 32'd0 : reg_rdata;
            hreadyout <= 1'b1;
            state     <= STATE_IDLE;
          end else begin
            state <= STATE_LOCAL_WAIT;
          end
        end

        STATE_CORE_START: begin
          state <= STATE_CORE_WAIT;
        end

        // A core reset seen while waiting ends the access at once, because
        // the answer toggle is no longer tied to this request.
        STATE_CORE_WAIT: begin
          if (core_clear_h) begin
            hresp <= 1'b1;
            state <= STATE_ERROR;
          end else if (ack_seen == hreq_toggle) begin
            if (cack_error) begin
              hresp <= 1'b1;
              state <= STATE_ERROR;
            end else begin
              hrdata    <= hreq_write ? 32'd0 : cack_rdata;
              hreadyout <= 1'b1;
              state     <= STATE_IDLE;
            end
          end
        end

        STATE_ERROR: begin
          hreadyout <= 1'b1;
          state     <= STATE_IDLE;
        end

        default: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---- request toggle and write data ---------------------------------------
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreq_toggle <= 1'b0;
      hreq_wdata  <= 32'd0;
    end else if (core_clear_h) begin
      hreq_toggle <= 1'b0;
    end else if (state == STATE_CORE_START) begin
      hreq_toggle <= ~hreq_toggle;
      hreq_wdata  <= hwdata;
    end
  end

endmodule
