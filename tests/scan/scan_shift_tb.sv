`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int LONGEST = 1;
  parameter int MARGIN = 64;
  localparam int PATTERN = LONGEST + MARGIN;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam real PERIOD = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut_instance.svh"

  always #(PERIOD / 2) clock = ~clock;

  // chains and patterns
  logic [31:0] length [0:CHAINS-1];
  logic pattern [0:CHAINS-1][0:PATTERN-1];
  int seed = 1;

  initial begin
    $readmemh("lengths.hex", length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] > LONGEST) begin
        $display("chain %0d: bad length %0d", chain, length[chain]);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = $urandom;
      end
    end
  end

  // shift and compare
  // Every SDFH stage passes its bit on from QN, so a chain of odd length
  // returns the pattern inverted.
  int errors [0:CHAINS-1];
  int compared [0:CHAINS-1];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          logic expected;
          position = cycle - length[chain];
          if (position >= 0 && position < PATTERN) begin
            expected = pattern[chain][position] ^ length[chain][0];
            compared[chain]++;
            if (scan_out[chain] !== expected) begin
              errors[chain]++;
              if (errors[chain] <= 3) begin
                $display("chain %0d: bit %0d of the pattern reads %b after %0d shifts, expected %b",
                         chain, position, scan_out[chain], length[chain], expected);
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], compared[chain]);
      if (errors[chain] != 0 || compared[chain] != PATTERN) failed++;
    end
    if (failed == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
