`timescale 1ns/1ps

module scan_flush #(
  parameter string LEVEL = "me_part",
  parameter int CHAINS = 8
) (
  output logic clk,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORTED_MISMATCHES = 4;

  int length [CHAINS];
  int invert [CHAINS];
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int pattern_bits;
  real period_ns;

  // 0011, then pseudo-random bits that differ by chain
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      pattern[chain] = new[pattern_bits];
      for (int index = 0; index < pattern_bits; index++) begin
        if (index < 4) begin
          pattern[chain][index] = index >= 2;
        end
        else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][index] = state[0];
        end
      end
    end
  endtask

  task automatic read_chains(output bit complete);
    complete = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $display("FAIL scan_flush: %s: no traced length for chain %0d", LEVEL, chain);
        complete = 1'b0;
      end
    end
  endtask

  initial begin
    bit complete;
    int longest;
    int failed;

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 64;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    read_chains(complete);
    if (!complete) begin
      $error("scan_flush: chain table incomplete");
      $finish;
    end
    make_patterns();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // shift
    // the pattern enters on the first edges and zeros follow, so bit i of chain n leaves
    // on scan_out after edge i + length - 1
    for (int cycle = 0; cycle < longest + pattern_bits - 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= pattern_bits)
          continue;
        expected = pattern[chain][index] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < REPORTED_MISMATCHES)
            $display("scan_flush: chain %0d bit %0d (edge %0d): scan_out %b, expected %b", chain, index, cycle,
                     scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d of %0d bits returned", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", pattern_bits - mismatches[chain], pattern_bits);
      if (mismatches[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan_flush: %s: %0d of %0d chains gave back a wrong pattern", LEVEL, failed, CHAINS);
      $error("scan_flush: wrong pattern");
    end
    else begin
      $display("PASS scan_flush: %s: %0d chains, %0d edges, every chain gave back its %0d bits", LEVEL, CHAINS,
               longest + pattern_bits - 1, pattern_bits);
    end
    $finish;
  end

endmodule
