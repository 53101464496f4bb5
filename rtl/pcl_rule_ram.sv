// ============================================================================
// pcl_rule_ram.sv : rule bank wrapper
// ============================================================================
module pcl_rule_ram
  import pcl_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 ce_in,
  input  logic                 we_in,
  input  logic [BUCKET_AW-1:0] addr_in,
  input  logic [BANK_W-1:0]    wd_in,
  output logic [BANK_W-1:0]    rd_out
);

  logic macro_ce;

  // Scan shift must not access the array
  assign macro_ce = ce_in & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
