// ============================================================================
// pcl_slice_compare.sv : every key slice against a node threshold
// ============================================================================
module pcl_slice_compare
  import pcl_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  input  logic [31:0]      threshold,
  output logic [9:0]       below
);

  for (genvar slice = 0; slice < 9; slice++) begin : g_slice
    assign below[slice] = key[KEY_W-1-32*slice -: 32] < threshold;
  end

  assign below[9] = {8'd0, key[23:0]} < threshold;

endmodule
