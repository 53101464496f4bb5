// ============================================================================
// pcl_pair_select.sv : first priority stage for one lane pair
// ============================================================================
module pcl_pair_select
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [1:0]             lane_valid,
  input  logic [1:0]             lane_match,
  input  logic [1:0][RULE_W-1:0] lane_rule,
  output logic                   pair_hit,
  output logic [RULE_W-1:0]      pair_rule
);

  // A lane register that missed its clock still holds an older match, so
  // every match is qualified by the lane-valid bit on the free clock.
  logic [1:0]        lane_hit;
  logic              select_hit;
  logic [RULE_W-1:0] select_rule;

  assign lane_hit = lane_match & lane_valid;

  pcl_rule_min u_min (
    .first_hit   (lane_hit[0]),
    .first_rule  (lane_rule[0]),
    .second_hit  (lane_hit[1]),
    .second_rule (lane_rule[1]),
    .best_hit    (select_hit),
    .best_rule   (select_rule)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pair_hit <= 1'b0;
    end
    else begin
      pair_hit <= select_hit;
    end
  end

  pcl_gated_register #(
    .WIDTH (RULE_W)
  ) u_rule (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .d       (select_rule),
    .q       (pair_rule)
  );

endmodule
