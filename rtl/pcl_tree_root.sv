// ============================================================================
// pcl_tree_root.sv : root registers, tree choice and level-0 address
// ============================================================================
module pcl_tree_root
  import pcl_pkg::*;
#(
  // Slot header: round two, tag, tree searched, other tree's tag and valid
  parameter int HEADER_W = 1 + TAG_W + 1 + RULE_W + 1,
  // Table index: bucket and lane, or level and node
  parameter int INDEX_W  = BUCKET_AW + 3
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,

  input  logic                slot_lookup,
  input  logic                slot_round2,
  input  logic                slot_part,
  input  logic                slot_tree,
  input  logic [TAG_W-1:0]    slot_tag,
  input  logic [KEY_W-1:0]    slot_key,

  input  logic                root_write,
  input  logic                root_select,
  input  logic [27:0]         root_data,
  input  logic                table_write,
  input  logic                table_write_rule,
  input  logic [INDEX_W-1:0]  table_write_index,

  output logic [CHILD_W-1:0]  walk_child,
  output logic                walk_valid,
  output logic                walk_search,
  output logic [HEADER_W-1:0] walk_header,
  output logic [KEY_W-1:0]    walk_key,
  output logic                walk_write,
  output logic                walk_write_rule,
  output logic [INDEX_W-1:0]  walk_write_index
);

  // ---------------------------------------------------------------------------
  // Root registers
  // ---------------------------------------------------------------------------
  logic [1:0]                      root_valid;
  logic [1:0][CHILD_W+RULE_W-1:0]  root_entry;
  logic [1:0][CHILD_W-1:0]         root_child;
  logic [1:0][RULE_W-1:0]          root_tag;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      root_valid <= 2'b00;
    end
    else if (root_write) begin
      root_valid[root_select] <= root_data[0];
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_root
    pcl_gated_register #(
      .WIDTH (CHILD_W + RULE_W)
    ) u_entry (
      .clk     (clk),
      .enable  (root_write & (root_select == t)),
      .scan_en (scan_en),
      .d       (root_data[27:1]),
      .q       (root_entry[t])
    );

    assign root_child[t] = root_entry[t][CHILD_W-1:0];
    assign root_tag[t]   = root_entry[t][CHILD_W+RULE_W-1:CHILD_W];
  end

  // ---------------------------------------------------------------------------
  // Tree choice
  // ---------------------------------------------------------------------------
  // Round one takes the valid tree with the lower tag, tree 0 on a tie.
  // Round two takes the tree named by the slot, in a partition of its mask.
  logic first_tree;
  logic chosen_tree;
  logic chosen_valid;
  logic other_valid;
  logic search;

  assign first_tree   = root_valid[1] & (~root_valid[0] | (root_tag[1] < root_tag[0]));
  assign chosen_tree  = slot_round2 ? slot_tree : first_tree;
  assign chosen_valid = root_valid[chosen_tree];
  assign other_valid  = ~slot_round2 & chosen_valid & root_valid[~chosen_tree];
  assign search       = slot_lookup & chosen_valid & (~slot_round2 | slot_part);

  // ---------------------------------------------------------------------------
  // Level-0 address stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      walk_valid  <= 1'b0;
      walk_search <= 1'b0;
      walk_write  <= 1'b0;
    end
    else begin
      walk_valid  <= slot_lookup;
      walk_search <= search;
      walk_write  <= table_write;
    end
  end

  pcl_gated_register #(
    .WIDTH (CHILD_W + HEADER_W + KEY_W)
  ) u_walk (
    .clk     (clk),
    .enable  (slot_lookup),
    .scan_en (scan_en),
    .d       ({root_child[chosen_tree], slot_round2, slot_tag, chosen_tree, root_tag[~chosen_tree], other_valid, slot_key}),
    .q       ({walk_child, walk_header, walk_key})
  );

  pcl_gated_register #(
    .WIDTH (1 + INDEX_W)
  ) u_write (
    .clk     (clk),
    .enable  (table_write),
    .scan_en (scan_en),
    .d       ({table_write_rule, table_write_index}),
    .q       ({walk_write_rule, walk_write_index})
  );

endmodule
