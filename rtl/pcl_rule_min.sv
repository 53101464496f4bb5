// ============================================================================
// pcl_rule_min.sv : lower of two matching rule numbers
// ============================================================================
module pcl_rule_min
  import pcl_pkg::*;
(
  input  logic              first_hit,
  input  logic [RULE_W-1:0] first_rule,
  input  logic              second_hit,
  input  logic [RULE_W-1:0] second_rule,
  output logic              best_hit,
  output logic [RULE_W-1:0] best_rule
);

  logic take_second;

  assign take_second = second_hit & (~first_hit | (second_rule < first_rule));
  assign best_hit    = first_hit | second_hit;
  assign best_rule   = take_second ? second_rule : first_rule;

endmodule
