// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  // Each half of the run is longer than the longest chain, so every chain shows
  // the switch from the pattern to its complement at its output.
  localparam int HALF = LONGEST + 16;
  localparam int CYCLES = 2 * HALF;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // 100 MHz shift clock on both clock ports
  always #5 clk = ~clk;

  function automatic logic pattern(int cycle);
    logic bit_value;
    bit_value = (cycle % 4) < 2;
    return cycle < HALF ? bit_value : ~bit_value;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    scan_in = {CHAINS{pattern(0)}};

    // At each falling edge, scan_out holds what scan_in carried LENGTH cycles earlier
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0 && cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern(cycle - LENGTH[chain]) ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("  chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = {CHAINS{pattern(cycle)}};
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] == 0 || mismatches[chain] != 0 || checked[chain] < 2 * 16) begin
        $display("FAIL shift chain %0d: %0d of %0d bits wrong, length %0d, %s", chain, mismatches[chain],
          checked[chain], LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting");
        failed_chains++;
      end else begin
        $display("PASS shift chain %0d: %0d bits delivered, length %0d, %s", chain, checked[chain],
          LENGTH[chain], INVERT[chain] ? "inverting" : "non-inverting");
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("%0d chains did not shift", failed_chains);
    end
    $finish;
  end
endmodule
