// ============================================================================
// pcl_action_ram.sv : action bank wrapper, 2048 x 39
// ============================================================================
module pcl_action_ram
  import pcl_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [ACTION_AW-1:0] addr_in,
  input  logic [ACTION_W-1:0]  wd_in,
  output logic [ACTION_W-1:0]  rd_out
);

  fakeram7_2048x39 u_ram (
    .clk     (clk),
    .ce_in   (ce_in && !test_mode),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
