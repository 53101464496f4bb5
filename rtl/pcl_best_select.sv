// ============================================================================
// pcl_best_select.sv : second priority stage over lane pairs
// ============================================================================
module pcl_best_select
  import pcl_pkg::*;
#(
  parameter int PAIRS = 4
) (
  input  logic                         clk,
  input  logic                         srst_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic [PAIRS-1:0]             pair_hit,
  input  logic [PAIRS-1:0][RULE_W-1:0] pair_rule,
  output logic                         best_hit,
  output logic [RULE_W-1:0]            best_rule
);

  // Absent pairs enter as misses, so the tree always has four leaves
  logic [3:0]             leaf_hit;
  logic [3:0][RULE_W-1:0] leaf_rule;

  for (genvar p = 0; p < 4; p++) begin : g_leaf
    if (p < PAIRS) begin : g_used
      assign leaf_hit[p]  = pair_hit[p];
      assign leaf_rule[p] = pair_rule[p];
    end
    else begin : g_absent
      assign leaf_hit[p]  = 1'b0;
      assign leaf_rule[p] = '0;
    end
  end

  // Two-level compare tree
  logic [1:0]             half_hit;
  logic [1:0][RULE_W-1:0] half_rule;
  logic                   select_hit;
  logic [RULE_W-1:0]      select_rule;

  for (genvar h = 0; h < 2; h++) begin : g_half
    pcl_rule_min u_min (
      .first_hit   (leaf_hit[2*h]),
      .first_rule  (leaf_rule[2*h]),
      .second_hit  (leaf_hit[2*h+1]),
      .second_rule (leaf_rule[2*h+1]),
      .best_hit    (half_hit[h]),
      .best_rule   (half_rule[h])
    );
  end

  pcl_rule_min u_min (
    .first_hit   (half_hit[0]),
    .first_rule  (half_rule[0]),
    .second_hit  (half_hit[1]),
    .second_rule (half_rule[1]),
    .best_hit    (select_hit),
    .best_rule   (select_rule)
  );

  // Best of the slot
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      best_hit <= 1'b0;
    end
    else begin
      best_hit <= select_hit;
    end
  end

  pcl_gated_register #(
    .WIDTH (RULE_W)
  ) u_rule (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .d       (select_rule),
    .q       (best_rule)
  );

endmodule
