// ============================================================================
// pcl_result_chain.sv : result chain and round-two relay registers
// ============================================================================
module pcl_result_chain
  import pcl_pkg::*;
(
  input  logic                          clk,
  input  logic                          srst_n,
  input  logic                          scan_en,

  input  logic                          slot_valid,
  input  logic                          slot_round2,
  input  logic [TAG_W-1:0]              slot_tag,
  input  logic                          slot_tree,
  input  logic [RULE_W-1:0]             slot_otag,
  input  logic                          slot_ovalid,
  input  logic                          best_hit,
  input  logic [RULE_W-1:0]             best_rule,

  input  logic [PARTS-2:0]              west_res_hit,
  input  logic [(PARTS-1)*RULE_W-1:0]   west_res_rule,
  input  logic [PARTS-2:0]              west_res_tree,
  input  logic [(PARTS-1)*RULE_W-1:0]   west_res_otag,
  input  logic [PARTS-2:0]              west_res_ovalid,

  output logic                          east_res_valid,
  output logic                          east_res_round2,
  output logic [TAG_W-1:0]              east_res_tag,
  output logic [PARTS-1:0]              east_res_hit,
  output logic [PARTS*RULE_W-1:0]       east_res_rule,
  output logic [PARTS-1:0]              east_res_tree,
  output logic [PARTS*RULE_W-1:0]       east_res_otag,
  output logic [PARTS-1:0]              east_res_ovalid,

  input  logic                          east_r2_valid,
  input  logic [PARTS-1:0]              east_r2_mask,
  input  logic [PARTS-1:0]              east_r2_tree,
  output logic                          west_r2_valid,
  output logic [PARTS-1:0]              west_r2_mask,
  output logic [PARTS-1:0]              west_r2_tree
);

  // ---------------------------------------------------------------------------
  // Chain register
  // ---------------------------------------------------------------------------
  // The own field goes in at field 0 and the west fields move up by one. Hit
  // and other-valid bits run on the free clock, so they are low between
  // lookups and never left over from an older one.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      east_res_valid  <= 1'b0;
      east_res_round2 <= 1'b0;
      east_res_hit    <= '0;
      east_res_ovalid <= '0;
    end
    else begin
      east_res_valid  <= slot_valid;
      east_res_round2 <= slot_valid & slot_round2;
      east_res_hit    <= {west_res_hit, best_hit};
      east_res_ovalid <= {west_res_ovalid, slot_valid & slot_ovalid};
    end
  end

  pcl_gated_register #(
    .WIDTH (TAG_W + PARTS * (2 * RULE_W + 1))
  ) u_fields (
    .clk     (clk),
    .enable  (slot_valid),
    .scan_en (scan_en),
    .d       ({slot_tag, west_res_rule, best_rule, west_res_tree, slot_tree, west_res_otag, slot_otag}),
    .q       ({east_res_tag, east_res_rule, east_res_tree, east_res_otag})
  );

  // ---------------------------------------------------------------------------
  // Round-two relay
  // ---------------------------------------------------------------------------
  // The relay arrives across a whole partition pitch, so its register has no
  // clock gate.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      west_r2_valid <= 1'b0;
      west_r2_mask  <= '0;
      west_r2_tree  <= '0;
    end
    else begin
      west_r2_valid <= east_r2_valid;
      west_r2_mask  <= east_r2_mask;
      west_r2_tree  <= east_r2_tree;
    end
  end

endmodule
