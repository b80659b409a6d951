// =============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int PATTERN_BITS = 256;
  localparam realtime HALF_PERIOD = 20ns;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Pattern of each chain
  function automatic bit pattern_bit(int chain, int index);
    int unsigned state;
    state = 32'h9E37_79B9 * (chain + 1) + index * 32'h85EB_CA6B;
    state ^= state >> 15;
    state *= 32'h2C1B_3C6D;
    state ^= state >> 12;
    return state[7];
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  int errors = 0;
  int checked [CHAIN_COUNT];

  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    // Shift and compare
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int source;
        bit expected;
        source = cycle - CHAIN_LENGTH[chain];
        if (source >= 0 && source < PATTERN_BITS) begin
          expected = pattern_bit(chain, source) ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors < 10)
              $display("chain %0d: bit %0d of the pattern came out as %b after %0d cycles",
                       chain, source, scan_out[chain], CHAIN_LENGTH[chain]);
            errors++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
      if (checked[chain] != PATTERN_BITS)
        errors++;
    end
    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains", CHAIN_COUNT);
    else
      $error("SCAN SHIFT FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
