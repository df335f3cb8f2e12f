// ============================================================================
// inventory.v : EPC record store, hash index and tag reports
// ============================================================================
module inventory (
  input              sched_clk,
  input              core_rst_sync_n,
  input              inv_req,
  input      [127:0] inv_record,
  input      [3:0]   inv_ports,
  input              inv_clear,
  output reg         inv_clearing,
  output reg         inv_done,
  output reg         inv_busy,
  output reg [10:0]  inv_count,
  output reg [31:0]  rq_drops,
  output reg         rq_wr_en,
  output reg [31:0]  rq_wr_data,
  output reg         rq_wr_drop,
  input      [9:0]   rq_wr_free
);

  // ---- states ----------------------------------------------------------------
  localparam [3:0] I_IDLE   = 4'd0;
  localparam [3:0] I_CLEAR  = 4'd1;
  localparam [3:0] I_HASH   = 4'd2;
  localparam [3:0] I_LAUNCH = 4'd3;
  localparam [3:0] I_PROBE  = 4'd4;
  localparam [3:0] I_VERIFY = 4'd5;
  localparam [3:0] I_WRITE  = 4'd6;
  localparam [3:0] I_CHECK  = 4'd7;
  localparam [3:0] I_REPORT = 4'd8;
  localparam [3:0] I_DONE   = 4'd9;

  localparam [9:0] FULL_INDEX  = 10'h3FF;
  localparam [9:0] REPORT_SIZE = 10'd5;

  reg [3:0]   state;
  reg         req_pending;
  reg         clear_pending;
  reg [127:0] req_record;
  reg [3:0]   req_ports;

  reg         hash_enable;
  reg         hash_write;
  reg [8:0]   hash_addr;
  reg [31:0]  hash_wdata;
  reg [1:0]   record_enable;
  reg         record_write;
  reg [8:0]   record_addr;

  reg [31:0]  hash_q;
  reg [47:0]  record_q0;
  reg [47:0]  record_q1;
  reg [47:0]  record_q2;
  reg [47:0]  record_q3;

  reg         read_valid_1;
  reg         read_valid_2;
  reg [8:0]   read_addr_1;
  reg [8:0]   read_addr_2;

  reg [4:0]   tag;
  reg [8:0]   probe_start;
  reg         start_slot1;
  reg         eval_first;
  reg [8:0]   scanned;
  reg [31:0]  saved_word;
  reg [8:0]   saved_addr;
  reg         saved_slot;
  reg [9:0]   match_index;
  reg [1:0]   verify_count;
  reg         epc_equal;
  reg         report_new;
  reg         report_full;
  reg [9:0]   report_index;
  reg         insert;
  reg [2:0]   word_count;

  // ---- memories --------------------------------------------------------------
  // Only the EPC bits of a record are read back, for the compare.
  wire [31:0] hash_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] record_rdata0;
  wire [63:0] record_rdata1;
  wire [63:0] record_rdata2;
  wire [63:0] record_rdata3;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_sp_512x32 u_sram_index (
    .clk    (sched_clk),
    .enable (hash_enable),
    .write  (hash_write),
    .addr   (hash_addr),
    .wdata  (hash_wdata),
    .rdata  (hash_rdata)
  );

  sram_sp_512x64 u_sram_record0 (
    .clk    (sched_clk),
    .enable (record_enable[0]),
    .write  (record_write),
    .addr   (record_addr),
    .wdata  (req_record[127:64]),
    .rdata  (record_rdata0)
  );

  sram_sp_512x64 u_sram_record1 (
    .clk    (sched_clk),
    .enable (record_enable[0]),
    .write  (record_write),
    .addr   (record_addr),
    .wdata  (req_record[63:0]),
    .rdata  (record_rdata1)
  );

  sram_sp_512x64 u_sram_record2 (
    .clk    (sched_clk),
    .enable (record_enable[1]),
    .write  (record_write),
    .addr   (record_addr),
    .wdata  (req_record[127:64]),
    .rdata  (record_rdata2)
  );

  sram_sp_512x64 u_sram_record3 (
    .clk    (sched_clk),
    .enable (record_enable[1]),
    .write  (record_write),
    .addr   (record_addr),
    .wdata  (req_record[63:0]),
    .rdata  (record_rdata3)
  );

  // The read data registers load on every edge, with no enable in front of
  // them, because the macro's clock-to-output leaves no room for a mux.
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      hash_q    <= 32'd0;
      record_q0 <= 48'd0;
      record_q1 <= 48'd0;
      record_q2 <= 48'd0;
      record_q3 <= 48'd0;
    end else begin
      hash_q    <= hash_rdata;
      record_q0 <= record_rdata0[47:0];
      record_q1 <= record_rdata1[63:16];
      record_q2 <= record_rdata2[47:0];
      record_q3 <= record_rdata3[63:16];
    end
  end

  // ---- EPC hash --------------------------------------------------------------
  function [15:0] epc_crc;
    input [95:0] epc;
    integer i;
    reg [15:0] crc;
    reg feedback;
    begin
      crc = 16'hFFFF;
      for (i = 95; i >= 0; i = i - 1) begin
        feedback = crc[15] ^ epc[i];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
      epc_crc = crc;
    end
  endfunction

  wire [15:0] epc_hash = epc_crc(req_record[111:16]);

  // ---- probe evaluation ------------------------------------------------------
  wire [15:0] slot0 = hash_q[15:0];
  wire [15:0] slot1 = hash_q[31:16];

  wire slot0_empty = ~slot0[15];
  wire slot1_empty = ~slot1[15];
  wire slot0_match = slot0[15] & (slot0[14:10] == tag);
  wire slot1_match = slot1[15] & (slot1[14:10] == tag);
  wire slot0_used  = ~(eval_first & start_slot1);
  wire slot0_hit   = slot0_used & (slot0_empty | slot0_match);
  wire slot1_hit   = slot1_empty | slot1_match;

  wire       probing    = (state == I_PROBE) & read_valid_2;
  wire       probe_hit  = probing & (slot0_hit | slot1_hit);
  wire       probe_miss = probing & ~(slot0_hit | slot1_hit);
  wire       scan_end   = (scanned == 9'd511);
  wire       probe_stop = probe_hit | (probe_miss & scan_end);
  wire       hit_empty  = slot0_hit ? slot0_empty : slot1_empty;
  wire [9:0] hit_index  = slot0_hit ? slot0[9:0] : slot1[9:0];

  wire [15:0] new_slot = {1'b1, tag, inv_count[9:0]};

  wire [47:0] stored_epc_high = match_index[9] ? record_q2 : record_q0;
  wire [47:0] stored_epc_low  = match_index[9] ? record_q3 : record_q1;

  // ---- read pipeline ---------------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_addr_1  <= 9'd0;
      read_addr_2  <= 9'd0;
    end else begin
      read_valid_1 <= hash_enable & ~hash_write & ~probe_stop;
      read_valid_2 <= read_valid_1 & ~probe_stop;
      read_addr_1  <= hash_addr;
      read_addr_2  <= read_addr_1;
    end
  end

  // ---- requests --------------------------------------------------------------
  // clear_pending resets to 1, so the hash index is walked to 0 once after
  // reset, because the SRAM contents are undefined at power-up.
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      req_pending   <= 1'b0;
      clear_pending <= 1'b1;
      req_record    <= 128'd0;
      req_ports     <= 4'd0;
    end else begin
      if (inv_req) begin
        req_pending <= 1'b1;
        req_record  <= inv_record;
        req_ports   <= inv_ports;
      end else if (state == I_DONE) begin
        req_pending <= 1'b0;
      end
      if (inv_clear) begin
        clear_pending <= 1'b1;
      end else if ((state == I_IDLE) & clear_pending) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // ---- lookup and insert -----------------------------------------------------
  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      state         <= I_IDLE;
      hash_enable   <= 1'b0;
      hash_write    <= 1'b0;
      hash_addr     <= 9'd0;
      hash_wdata    <= 32'd0;
      record_enable <= 2'd0;
      record_write  <= 1'b0;
      record_addr   <= 9'd0;
      tag           <= 5'd0;
      probe_start   <= 9'd0;
      start_slot1   <= 1'b0;
      eval_first    <= 1'b0;
      scanned       <= 9'd0;
      saved_word    <= 32'd0;
      saved_addr    <= 9'd0;
      saved_slot    <= 1'b0;
      match_index   <= 10'd0;
      verify_count  <= 2'd0;
      epc_equal     <= 1'b0;
      report_new    <= 1'b0;
      report_full   <= 1'b0;
      report_index  <= 10'd0;
      insert        <= 1'b0;
      inv_count     <= 11'd0;
    end else begin
      case (state)
        I_IDLE: begin
          if (clear_pending) begin
            hash_enable <= 1'b1;
            hash_write  <= 1'b1;
            hash_addr   <= 9'd0;
            hash_wdata  <= 32'd0;
            inv_count   <= 11'd0;
            state       <= I_CLEAR;
          end else if (req_pending) begin
            state <= I_HASH;
          end
        end

        I_CLEAR: begin
          if (hash_addr == 9'd511) begin
            hash_enable <= 1'b0;
            hash_write  <= 1'b0;
            state       <= I_IDLE;
          end else begin
            hash_addr <= hash_addr + 9'd1;
          end
        end

        I_HASH: begin
          tag         <= epc_hash[13:9] ^ {3'd0, epc_hash[15:14]};
          probe_start <= epc_hash[8:0];
          start_slot1 <= 1'b0;
          scanned     <= 9'd0;
          state       <= I_LAUNCH;
        end

        I_LAUNCH: begin
          hash_enable <= 1'b1;
          hash_write  <= 1'b0;
          hash_addr   <= probe_start;
          eval_first  <= 1'b1;
          state       <= I_PROBE;
        end

        I_PROBE: begin
          if (read_valid_2) begin
            eval_first <= 1'b0;
          end
          if (probe_hit) begin
            hash_enable <= 1'b0;
            saved_word  <= hash_q;
            saved_addr  <= read_addr_2;
            saved_slot  <= ~slot0_hit;
            if (!hit_empty) begin
              record_enable <= {hit_index[9], ~hit_index[9]};
              record_write  <= 1'b0;
              record_addr   <= hit_index[8:0];
              match_index   <= hit_index;
              verify_count  <= 2'd0;
              state         <= I_VERIFY;
            end else begin
              report_new   <= 1'b1;
              report_full  <= 1'b0;
              report_index <= inv_count[9:0];
              insert       <= 1'b1;
              state        <= I_WRITE;
            end
          end else if (probe_miss & scan_end) begin
            hash_enable  <= 1'b0;
            report_new   <= 1'b0;
            report_full  <= 1'b1;
            report_index <= FULL_INDEX;
            state        <= I_WRITE;
          end else begin
            hash_addr <= hash_addr + 9'd1;
            if (probe_miss) begin
              scanned <= scanned + 9'd1;
            end
          end
        end

        // Two edges of read latency, then one for the 96-bit compare.
        I_VERIFY: begin
          record_enable <= 2'd0;
          verify_count  <= verify_count + 2'd1;
          if (verify_count == 2'd2) begin
            epc_equal <= (stored_epc_high == req_record[111:64]) & (stored_epc_low == req_record[63:16]);
          end
          if (verify_count == 2'd3) begin
            if (epc_equal) begin
              report_new   <= 1'b0;
              report_full  <= 1'b0;
              report_index <= match_index;
              state        <= I_WRITE;
            end else if (!saved_slot) begin
              probe_start <= saved_addr;
              start_slot1 <= 1'b1;
              state       <= I_LAUNCH;
            end else if (scanned == 9'd511) begin
              report_new   <= 1'b0;
              report_full  <= 1'b1;
              report_index <= FULL_INDEX;
              state        <= I_WRITE;
            end else begin
              probe_start <= saved_addr + 9'd1;
              start_slot1 <= 1'b0;
              scanned     <= scanned + 9'd1;
              state       <= I_LAUNCH;
            end
          end
        end

        I_WRITE: begin
          if (insert) begin
            record_enable <= {report_index[9], ~report_index[9]};
            record_write  <= 1'b1;
            record_addr   <= report_index[8:0];
            hash_enable <= 1'b1;
            hash_write  <= 1'b1;
            hash_addr   <= saved_addr;
            hash_wdata  <= saved_slot ? {new_slot, saved_word[15:0]} : {saved_word[31:16], new_slot};
            inv_count   <= inv_count + 11'd1;
          end
          state <= I_CHECK;
        end

        I_CHECK: begin
          record_enable <= 2'd0;
          record_write  <= 1'b0;
          hash_enable   <= 1'b0;
          hash_write    <= 1'b0;
          insert        <= 1'b0;
          if (rq_wr_free >= REPORT_SIZE) begin
            state <= I_REPORT;
          end else begin
            state <= I_DONE;
          end
        end

        I_REPORT: begin
          if (word_count == 3'd4) begin
            state <= I_DONE;
          end
        end

        I_DONE: begin
          state <= I_IDLE;
        end

        default: begin
          state <= I_IDLE;
        end
      endcase
    end
  end

  // ---- report words ----------------------------------------------------------
  wire report_drop = (state == I_CHECK) & (rq_wr_free < REPORT_SIZE);

  always @(posedge sched_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      word_count   <= 3'd0;
      rq_wr_en     <= 1'b0;
      rq_wr_data   <= 32'd0;
      rq_drops     <= 32'd0;
      rq_wr_drop   <= 1'b0;
      inv_done     <= 1'b0;
      inv_busy     <= 1'b1;
      inv_clearing <= 1'b1;
    end else begin
      rq_wr_en     <= (state == I_REPORT);
      rq_wr_drop   <= report_drop;
      inv_done     <= (state == I_DONE);
      inv_busy     <= inv_req | inv_clear | req_pending | clear_pending | (state != I_IDLE);
      inv_clearing <= inv_clear | clear_pending | (state == I_CLEAR);
      if (report_drop) begin
        rq_drops <= rq_drops + 32'd1;
      end
      if (state == I_REPORT) begin
        word_count <= word_count + 3'd1;
        case (word_count)
          3'd0:    rq_wr_data <= {8'hA5, report_new, req_ports, 8'd0, report_full, report_index};
          3'd1:    rq_wr_data <= req_record[127:96];
          3'd2:    rq_wr_data <= req_record[95:64];
          3'd3:    rq_wr_data <= req_record[63:32];
          default: rq_wr_data <= req_record[31:0];
        endcase
      end else begin
        word_count <= 3'd0;
      end
    end
  end

endmodule
