// ============================================================================
// pcl_core_reset.sv : core region reset with synchronous assertion and stretch
// ============================================================================
module pcl_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic hold,
  output logic srst_n
);

  localparam int STRETCH_CYCLES = 16;

  logic       sync_n;
  logic [1:0] pipe_n;
  logic [4:0] count;

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  pcl_reset_sync u_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_n    (sync_n)
  );

  // The synchronizer output falls asynchronously, so two ordinary flops follow
  // it before anything uses it. Assertion and release then both act on edges.
  always_ff @(posedge clk) begin
    pipe_n <= {pipe_n[0], sync_n};
  end

  // ---------------------------------------------------------------------------
  // Stretch
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!pipe_n[1]) begin
      count  <= '0;
      srst_n <= 1'b0;
    end else if (count != 5'(STRETCH_CYCLES)) begin
      count <= count + 5'd1;
    end else if (!hold) begin
      srst_n <= 1'b1;
    end
  end

endmodule
