// ============================================================================
// scan_shift_check.v : shifts known patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_check #(
  parameter CHAINS = 5,
  parameter PERIOD = 40.0
) (
  output reg              clk,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer failures;
  integer longest;
  integer cycle;
  integer chain;
  integer file;
  integer bit_index;
  integer bit_length;
  integer status;
  reg [8*256-1:0] lengths_file;

  // Bit of chain c shifted in at cycle t, from a multiplicative hash
  function pattern_bit;
    input integer c;
    input integer t;
    reg [31:0] mix;
    begin
      mix = t * 32'h9E3779B1 ^ (c + 1) * 32'h85EBCA77;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2C1B3C6D;
      mix = mix ^ (mix >> 12);
      pattern_bit = mix[7];
    end
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = {CHAINS{1'b0}};
    failures = 0;

    // ---- chain lengths ----------------------------------------------------
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: no +lengths=FILE");
      $fatal(1);
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("scan_shift: cannot read %0s", lengths_file);
      $fatal(1);
    end
    status = $fscanf(file, "%d %d\n", bit_index, bit_length);
    while (status == 2) begin
      if (bit_index >= 0 && bit_index < CHAINS)
        length[bit_index] = bit_length;
      status = $fscanf(file, "%d %d\n", bit_index, bit_length);
    end
    $fclose(file);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];

    // ---- shift ------------------------------------------------------------
    // Inputs change while the clock is low, and scan_out is compared after
    // each rising edge with the bit that entered exactly length edges before.
    for (cycle = 0; cycle < longest + 128; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle + 1 >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== pattern_bit(chain, cycle + 1 - length[chain])) begin
            if (errors[chain] == 0)
              $display("scan_shift: chain %0d: edge %0d gives %b, expected %b", chain, cycle + 1,
                       scan_out[chain], pattern_bit(chain, cycle + 1 - length[chain]));
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    // ---- result -----------------------------------------------------------
    $display("  chain   length  checked  errors  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0 || errors[chain] != 0 || checked[chain] < 128)
        failures = failures + 1;
      $display("  %5d %8d %8d %7d  %0s", chain, length[chain], checked[chain], errors[chain],
               (length[chain] <= 0 || errors[chain] != 0 || checked[chain] < 128) ? "FAIL" : "pass");
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS (%0d chains, longest %0d)", CHAINS, longest);
    $finish;
  end

endmodule
