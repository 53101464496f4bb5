// ============================================================================
// pcl_gated_register.sv : data register behind its own clock gate
// ============================================================================
module pcl_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  pcl_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    q <= d;
  end

endmodule
