// Scan shift through every chain of a placed netlist, whose chains tests/scan_chains.py traced
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = 512;

  logic clk = 0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode holds scan_en high
  logic       rst_n = 0;
  logic       scan_en = 1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "scan_chains.svh"

  // Hash of chain and cycle, so that no two chains shift the same bits
  function automatic logic [31:0] hash(int chain, int cycle);
    logic [31:0] state;
    state = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return state;
  endfunction

  int longest = 0;
  int errors = 0;
  int checked [8];
  logic pattern [8][$];

  // Bit n goes in at falling edge n and leaves the chain's last flop after rising edge n + length.
  // The pattern changes about once in 16 bits, at random places. That pins down the length as well
  // as a random pattern does, and an event-driven simulator runs the top far faster with few flops
  // toggling.
  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      checked[chain] = 0;
    end
    for (int chain = 0; chain < 8; chain++) begin
      logic bit_value;
      bit_value = hash(chain, -1) % 2;
      for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
        if (hash(chain, cycle) % 16 == 0) bit_value = ~bit_value;
        pattern[chain].push_back(bit_value);
      end
    end

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge clk);
      if (cycle % 1000 == 0) $display("cycle %0d", cycle);
      for (int chain = 0; chain < 8; chain++) begin
        int sent;
        logic expected;
        sent = cycle - CHAIN_LENGTH[chain];
        if (sent >= 0 && sent < PATTERN_BITS) begin
          expected = pattern[chain][sent] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d: bit %0d left as %b after %0d cycles, expected %b", chain, sent,
                     scan_out[chain], CHAIN_LENGTH[chain], expected);
            end
          end
          checked[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    foreach (checked[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] != PATTERN_BITS) begin
        errors++;
        $error("chain %0d was not shifted through", chain);
      end
    end
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
