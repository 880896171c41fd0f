// Scan flush of one level's netlist in shift mode (Icarus)
`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer MAX_CHAINS = 32;
  localparam integer MAX_SHIFTS = 4096;
  localparam integer EXTRA_SHIFTS = 200;
  localparam integer PRINTED_ERRORS = 10;

  // Shift clock at 10 ns, scan_en high
  reg clk = 1'b0;
  reg scan_en = 1'b1;

  always #5.0 clk = ~clk;

  integer chain_count = 0;
  integer chain_port [0:MAX_CHAINS-1];
  integer chain_length [0:MAX_CHAINS-1];
  integer chain_inverted [0:MAX_CHAINS-1];

  // Level under test and its traced chains
  `include "scan_dut.svh"

  // Patterns
  // Each chain gets its own pseudo-random sequence, so a chain that picks up another's
  // data fails as well as one that is cut or too long.
  reg [MAX_SHIFTS-1:0] pattern [0:MAX_CHAINS-1];
  integer compared [0:MAX_CHAINS-1];
  integer mismatches [0:MAX_CHAINS-1];
  integer errors = 0;

  function [31:0] random_next(input [31:0] value);
    reg [31:0] x;
    begin
      x = value ^ (value << 13);
      x = x ^ (x >> 17);
      random_next = x ^ (x << 5);
    end
  endfunction

  integer c;
  integer n;
  integer shifts;
  integer longest;
  integer offset;
  reg [31:0] state;
  reg expected;
  reg seen;

  initial begin
    #1;
    longest = 0;
    for (c = 0; c < chain_count; c = c + 1) begin
      if (chain_length[c] > longest)
        longest = chain_length[c];
      state = 32'h1234_5678 + 32'h9e37_79b9 * (chain_port[c] + 1);
      for (n = 0; n < MAX_SHIFTS; n = n + 1) begin
        state = random_next(state);
        pattern[c][n] = state[7];
      end
      compared[c] = 0;
      mismatches[c] = 0;
    end
    shifts = longest + EXTRA_SHIFTS;
    if (chain_count == 0 || shifts > MAX_SHIFTS) begin
      $display("FLUSH FAIL: %0d chains, longest %0d flops", chain_count, longest);
      $finish;
    end
    scan_in = {SCAN_WIDTH{1'b0}};

    // Shift n loads bit n at the rising edge. The last flop shows bit n - L + 1 after
    // it, inverted when the chain holds an odd number of inverting stages.
    for (n = 0; n < shifts; n = n + 1) begin
      for (c = 0; c < chain_count; c = c + 1)
        scan_in[chain_port[c]] = pattern[c][n];
      @(posedge clk);
      #4.0;
      for (c = 0; c < chain_count; c = c + 1) begin
        offset = n - chain_length[c] + 1;
        if (offset >= 0) begin
          expected = pattern[c][offset] ^ (chain_inverted[c] != 0);
          seen = scan_out[chain_port[c]];
          compared[c] = compared[c] + 1;
          if (seen !== expected) begin
            mismatches[c] = mismatches[c] + 1;
            errors = errors + 1;
            if (errors <= PRINTED_ERRORS)
              $display("ERROR shift %0d: scan_out[%0d] is %b, expected %b", n, chain_port[c], seen, expected);
          end
        end
      end
    end

    for (c = 0; c < chain_count; c = c + 1)
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain_port[c], chain_length[c],
               compared[c], mismatches[c]);
    if (errors == 0)
      $display("FLUSH PASS");
    else
      $display("FLUSH FAIL: %0d bits wrong", errors);
    $finish;
  end

endmodule
