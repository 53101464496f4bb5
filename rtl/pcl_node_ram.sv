// ============================================================================
// pcl_node_ram.sv : tree node bank wrapper
// ============================================================================
module pcl_node_ram
  import pcl_pkg::*;
(
  input  logic               clk,
  input  logic               test_mode,
  input  logic               ce_in,
  input  logic               we_in,
  input  logic [NODE_AW-1:0] addr_in,
  input  logic [NODE_W-1:0]  wd_in,
  output logic [NODE_W-1:0]  rd_out
);

  logic macro_ce;

  // Scan shift must not access the array
  assign macro_ce = ce_in & ~test_mode;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
