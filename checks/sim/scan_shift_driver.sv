// ============================================================================
// scan_shift_driver.sv : shifts random bits through every chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 16
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 65536;

  int unsigned       length     [CHAINS];
  bit                invert     [CHAINS];
  int unsigned       checked    [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       unknowns   [CHAINS];
  longint            first_bad  [CHAINS];
  logic [31:0]       state      [CHAINS];
  logic [CHAINS-1:0] history    [MAX_CYCLES];
  int unsigned       cycles;
  int unsigned       failed;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  initial begin
    string name;
    int unsigned seed;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +cycles missing");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: +cycles=%0d above %0d", cycles, MAX_CYCLES);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "scan shift: +length_%0d missing", chain);
      end
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $fatal(1, "scan shift: +invert_%0d missing", chain);
      end
      state[chain]      = 32'h9e37_79b9 * (chain + 1) ^ seed;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_bad[chain]  = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Shift loop
  // ---------------------------------------------------------------------------
  // scan_out is read late in the low phase, after any low-transparent lockup
  // latch at the chain end has passed its value on.
  initial begin
    shift_clk = 1'b0;
    scan_in   = '0;
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain]   = state[chain] ^ (state[chain] << 13);
        state[chain]   = state[chain] ^ (state[chain] >> 17);
        state[chain]   = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      history[cycle] = scan_in;

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
          else if (scan_out[chain] !== (history[cycle - length[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end

      #1 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      #1;
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknowns[chain] != 0) failed++;
      $display("scan shift chain %0d length %0d invert %0d checked %0d mismatches %0d unknown %0d first_bad %0d",
               chain, length[chain], invert[chain], checked[chain], mismatches[chain], unknowns[chain],
               first_bad[chain]);
    end
    $display("scan shift done cycles %0d chains %0d failed %0d", cycles, CHAINS, failed);
    $finish;
  end

endmodule
