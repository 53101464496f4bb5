// ============================================================================
// unknown_watch.sv : counts unknown samples of one output
// ============================================================================
`timescale 1ns/1ps

module unknown_watch #(
  parameter string NAME       = "output",
  parameter int    CHECK_FROM = 8
) (
  input logic clk,
  input logic asserted,
  input logic value
);

  longint      cycle        = -1;
  longint      last_unknown = -1;
  int unsigned samples      = 0;
  int unsigned unknowns     = 0;

  // Left undriven. It reads as unknown only in a four-state run.
  logic        never_driven;

  // Sampled in the low phase, after the outputs have settled
  always @(negedge clk) begin
    if (asserted) begin
      cycle++;
      if ($isunknown(value)) begin
        last_unknown = cycle;
      end
      if (cycle >= CHECK_FROM) begin
        samples++;
        if ($isunknown(value)) begin
          unknowns++;
        end
      end
    end
  end

  final begin
    $display("reset unknown output %s from %0d samples %0d unknown %0d last_unknown %0d four_state %0d",
             NAME, CHECK_FROM, samples, unknowns, last_unknown, $isunknown(never_driven));
  end

endmodule
