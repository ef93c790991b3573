// ============================================================================
// scan_driver.sv  Shifts a pattern through every chain and compares
// ============================================================================

module scan_driver #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  // CHAINS, LENGTH and INVERT, traced from the netlist
  `include "chains.svh"

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > length) length = LENGTH[chain];
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + 16;

  bit          pattern  [CHAINS][CYCLES];
  int unsigned compared [CHAINS];
  int unsigned failed   [CHAINS];
  int          first    [CHAINS];

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // A bit driven before edge n leaves a chain of length L after edge n + L.
  initial begin
    int          errors = 0;
    logic [31:0] lfsr;

    if (CHAINS != WIDTH) begin
      $display("FAIL scan shift: %0d chains traced for %0d scan ports", CHAINS, WIDTH);
      $finish;
    end

    // One Galois LFSR a chain, seeded apart, so that two chains never carry
    // the same bits and a crossed pair of outputs is seen.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'hA300_0001 : 32'h0);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain]  = pattern[chain][0];
      compared[chain] = 0;
      failed[chain]   = 0;
      first[chain]    = -1;
    end

    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            failed[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  inverted %0d  compared %5d  mismatches %5d  first %6d  %s",
               chain, LENGTH[chain], INVERT[chain], compared[chain], failed[chain], first[chain],
               failed[chain] == 0 && compared[chain] >= LENGTH[chain] ? "PASS" : "FAIL");
      if (failed[chain] != 0 || compared[chain] < LENGTH[chain]) errors++;
    end
    $display("%s scan shift: %0d chains, %0d shift cycles", errors == 0 ? "PASS" : "FAIL", CHAINS, CYCLES - 1);
    $finish;
  end

endmodule
