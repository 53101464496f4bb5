// ============================================================================
// pcl_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================
module pcl_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_n
);

  logic [1:0] stage_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // The pin drives the reset directly in test mode so that the tester controls it.
  assign sync_n = test_mode ? rst_n : stage_n[1];

endmodule
