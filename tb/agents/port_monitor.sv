// ============================================================================
// port_monitor.sv : protocol and result monitor of one partition boundary
// ============================================================================

`timescale 1ns/1ps

module port_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic [1:0]  port_index,
  input logic        cap_run,
  input logic        cap_start,
  input logic        corr_valid,
  input logic [47:0] corr_data,
  input logic [5:0]  corr_hyp,
  input logic [9:0]  corr_win,
  input logic        corr_last,
  input logic        corr_ready,
  input logic [9:0]  stat_windows,
  input logic        reg_req,
  input logic        reg_write,
  input logic [3:0]  reg_addr,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  import rbb_model_pkg::*;

  // ---- settings and record ---------------------------------------------------------

  int           hyp_count = 17;
  bit           key_forced = 0;
  corr_result_t taken [$];
  int           last_flags = 0;
  int           offers = 0;
  int           misses = 0;
  int           complaints = 0;

  // A broken stream would repeat one message for every offer.
  function automatic void complain(string message);
    complaints++;
    if (complaints <= 20) fail(message);
    else error_count++;
  endfunction

  // ---- result stream -----------------------------------------------------------------

  // Offers sampled within two edges of cap_start or of a low cap_run belong to
  // a capture that the port is discarding, so they are not judged.
  int        guard = 0;
  int        status_guard = 0;
  bit        previous_valid = 0;
  bit        retry_due = 0;
  bit        retry_late = 0;
  int        since_offer = 0;
  bit [47:0] missed_data;
  bit [5:0]  missed_hyp;
  bit [9:0]  missed_win;
  bit        missed_last;
  int        next_win = 0;
  int        next_hyp = 0;
  bit        finished = 0;
  int        windows_seen = 0;

  always @(posedge core_clk) begin
    corr_result_t result;
    if (!core_rst_n) begin
      guard          = 2;
      status_guard   = 8;
      previous_valid = 0;
      retry_due      = 0;
      retry_late     = 0;
      next_win       = 0;
      next_hyp       = 0;
      finished       = 0;
      windows_seen   = 0;
      taken.delete();
    end else begin
      since_offer++;
      if (corr_valid && previous_valid)
        complain($sformatf("port %0d corr_valid high in two cycles running", port_index));

      if (cap_start || !cap_run) begin
        guard      = 2;
        retry_due  = 0;
        retry_late = 0;
        next_win   = 0;
        next_hyp   = 0;
        finished   = 0;
        if (cap_start) begin
          taken.delete();
          status_guard = 8;
          windows_seen = 0;
        end
      end else if (guard > 0) begin
        guard--;
      end else if (corr_valid) begin
        offers++;

        // a repeated offer carries the missed fields after its idle cycles
        if (retry_due) begin
          if (corr_data != missed_data || corr_hyp != missed_hyp || corr_win != missed_win || corr_last != missed_last)
            complain($sformatf("port %0d repeated offer %0d/%0d differs from the missed %0d/%0d", port_index, corr_win,
                           corr_hyp, missed_win, missed_hyp));
          if (since_offer != (retry_late ? 3 : 2))
            complain($sformatf("port %0d repeated an offer %0d cycles after the miss, expected %0d", port_index,
                           since_offer, retry_late ? 3 : 2));
          retry_late = !retry_late;
        end else if (!key_forced) begin
          if (finished) complain($sformatf("port %0d offered %0d/%0d after corr_last", port_index, corr_win, corr_hyp));
          if (corr_win != next_win || corr_hyp != next_hyp)
            complain($sformatf("port %0d offered key %0d/%0d, expected %0d/%0d", port_index, corr_win, corr_hyp,
                           next_win, next_hyp));
          if (stat_windows <= corr_win)
            complain($sformatf("port %0d offered window %0d with stat_windows %0d", port_index, corr_win, stat_windows));
          if (corr_last && corr_hyp != hyp_count - 1)
            complain($sformatf("port %0d corr_last on hypothesis %0d", port_index, corr_hyp));
        end
        since_offer = 0;

        if (corr_ready) begin
          retry_due     = 0;
          result.window = corr_win;
          result.hyp    = corr_hyp;
          result.acc_i  = longint'($signed(corr_data[47:24]));
          result.acc_q  = longint'($signed(corr_data[23:0]));
          taken.push_back(result);
          if (corr_last) begin
            finished = 1;
            last_flags++;
          end
          // a key forced by the bench stands for the expected one
          if (!key_forced) begin
            next_hyp = corr_hyp;
            next_win = corr_win;
          end
          next_hyp++;
          if (next_hyp == hyp_count) begin
            next_hyp = 0;
            next_win++;
          end
        end else begin
          misses++;
          retry_due   = 1;
          missed_data = corr_data;
          missed_hyp  = corr_hyp;
          missed_win  = corr_win;
          missed_last = corr_last;
        end
      end else if (retry_due && since_offer > 3) begin
        complain($sformatf("port %0d never repeated the missed offer %0d/%0d", port_index, missed_win, missed_hyp));
        retry_due = 0;
      end
      previous_valid = corr_valid;

      // complete windows never go back within a capture
      if (status_guard > 0) begin
        status_guard--;
        windows_seen = stat_windows;
      end else begin
        if (stat_windows < windows_seen)
          complain($sformatf("port %0d stat_windows fell from %0d to %0d", port_index, windows_seen, stat_windows));
        windows_seen = stat_windows;
      end
    end
  end

  // ---- register slave ------------------------------------------------------------------

  int request_age = 0;
  bit answered = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_age = 0;
      answered    = 0;
    end else begin
      if (reg_ack) begin
        if (!reg_req) complain($sformatf("port %0d reg_ack without reg_req", port_index));
        else if (answered) complain($sformatf("port %0d answered one request twice", port_index));
        else if (request_age < 2 || request_age > 3)
          complain($sformatf("port %0d reg_ack %0d cycles after reg_req", port_index, request_age));
        if (reg_write && reg_rdata != 0)
          complain($sformatf("port %0d reg_rdata %08h with the ack of a write", port_index, reg_rdata));
        if (!reg_write && reg_addr == 0 && reg_rdata != 32'h5250_0000 + hyp_count)
          complain($sformatf("port %0d PORT_ID answered %08h", port_index, reg_rdata));
        answered = 1;
      end
      if (reg_req) begin
        request_age++;
      end else begin
        request_age = 0;
        answered    = 0;
      end
    end
  end

endmodule
