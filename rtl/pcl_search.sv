// ============================================================================
// pcl_search.sv : search partition, two trees and their rule lanes
// ============================================================================
module pcl_search
  import pcl_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                          core_clk,
  input  logic                          core_srst_n,
  output logic                          east_srst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out,

  input  logic                          west_slot_valid,
  input  logic [1:0]                    west_slot_kind,
  input  logic [PARTS-1:0]              west_slot_part,
  input  logic [PARTS-1:0]              west_slot_tree,
  input  logic [TAG_W-1:0]              west_slot_tag,
  input  logic [2:0]                    west_slot_target,
  input  logic [RULE_W-1:0]             west_slot_index,
  input  logic [RULE_WORD_W-1:0]        west_slot_data,

  output logic                          east_slot_valid,
  output logic [1:0]                    east_slot_kind,
  output logic [PARTS-1:0]              east_slot_part,
  output logic [PARTS-1:0]              east_slot_tree,
  output logic [TAG_W-1:0]              east_slot_tag,
  output logic [2:0]                    east_slot_target,
  output logic [RULE_W-1:0]             east_slot_index,
  output logic [RULE_WORD_W-1:0]        east_slot_data,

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

  localparam int PAIRS      = (LANES + 1) / 2;
  localparam int WEST_PAIRS = (PAIRS + 1) / 2;
  localparam int HEADER_W   = 1 + TAG_W + 1 + RULE_W + 1;
  localparam int INDEX_W    = BUCKET_AW + 3;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------
  // The edge register drives east_srst_n beside the slot bus, so the next
  // partition sees a reset and its first slot in the same cycle. The region
  // registers follow it, and each one releases its region before the first
  // slot can get there. The level-0 address stage is reached one edge after
  // the west edge, so it takes the edge register directly.
  logic edge_srst_n;
  logic tree_srst_n;
  logic west_lane_srst_n;
  logic east_lane_srst_n;
  logic east_strip_srst_n;

  always_ff @(posedge core_clk) begin
    edge_srst_n       <= core_srst_n;
    tree_srst_n       <= edge_srst_n;
    west_lane_srst_n  <= edge_srst_n;
    east_lane_srst_n  <= tree_srst_n;
    east_strip_srst_n <= east_lane_srst_n;
  end

  assign east_srst_n = edge_srst_n;

  // ---------------------------------------------------------------------------
  // West-edge slot register
  // ---------------------------------------------------------------------------
  // The valid bit takes the incoming reset itself, because the first slot
  // after a reset arrives in the same cycle as the release.
  logic                   edge_valid;
  logic [1:0]             edge_kind;
  logic [PARTS-1:0]       edge_part;
  logic [PARTS-1:0]       edge_tree;
  logic [TAG_W-1:0]       edge_tag;
  logic [2:0]             edge_target;
  logic [RULE_W-1:0]      edge_index;
  logic [RULE_WORD_W-1:0] edge_data;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      edge_valid <= 1'b0;
    end
    else begin
      edge_valid <= west_slot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    edge_kind   <= west_slot_kind;
    edge_part   <= west_slot_part;
    edge_tree   <= west_slot_tree;
    edge_tag    <= west_slot_tag;
    edge_target <= west_slot_target;
    edge_index  <= west_slot_index;
    edge_data   <= west_slot_data;
  end

  assign east_slot_valid  = edge_valid;
  assign east_slot_kind   = edge_kind;
  assign east_slot_part   = {1'b0, edge_part[PARTS-1:1]};
  assign east_slot_tree   = {1'b0, edge_tree[PARTS-1:1]};
  assign east_slot_tag    = edge_tag;
  assign east_slot_target = edge_target;
  assign east_slot_index  = edge_index;
  assign east_slot_data   = edge_data;

  // Slot decode
  logic edge_lookup;
  logic edge_round2;
  logic edge_write;
  logic root_write;
  logic table_write;
  logic table_write_rule;

  assign edge_lookup      = edge_valid & ((edge_kind == KIND_R1) | (edge_kind == KIND_R2));
  assign edge_round2      = edge_kind == KIND_R2;
  assign edge_write       = edge_valid & (edge_kind == KIND_WRITE) & edge_part[0];
  assign root_write       = edge_write & (edge_target == TGT_ROOT);
  assign table_write      = edge_write & ((edge_target == TGT_NODE) | (edge_target == TGT_RULE));
  assign table_write_rule = edge_target == TGT_RULE;

  // ---------------------------------------------------------------------------
  // Write-data register
  // ---------------------------------------------------------------------------
  logic [RULE_WORD_W-1:0] write_data;

  pcl_gated_register #(
    .WIDTH (RULE_WORD_W)
  ) u_write_data (
    .clk     (core_clk),
    .enable  (table_write),
    .scan_en (scan_en),
    .d       (edge_data),
    .q       (write_data)
  );

  // Write data must hold from its load until the last bank write that uses
  // it, because its paths to the banks carry a hold exception. Write slots
  // are kept WRITE_GAP slots apart to make this true.
  logic [WRITE_GAP-1:0] load_history;

  always_ff @(posedge core_clk) begin
    if (!edge_srst_n) begin
      load_history <= '0;
    end
    else begin
      load_history <= {load_history[WRITE_GAP-2:0], table_write};
    end
  end

  // The reset registers start random in a two-state run, and partition 3
  // sees the first reset through eight of them, so the check also waits
  // until the reset was high ten samples ago.
  write_data_held : assert property (
    @(posedge core_clk) disable iff (edge_srst_n !== 1'b1)
    $changed(write_data) && $past(edge_srst_n, 10) === 1'b1 |-> !(|load_history[WRITE_GAP-1:1])
  );

  // ---------------------------------------------------------------------------
  // Root stage and tree levels
  // ---------------------------------------------------------------------------
  // Entry 0 is the level-0 address stage and entry i+1 the output of level i.
  logic [LEVELS:0][CHILD_W-1:0]  walk_child;
  logic [LEVELS:0]               walk_valid;
  logic [LEVELS:0]               walk_search;
  logic [LEVELS:0][HEADER_W-1:0] walk_header;
  logic [LEVELS:0][KEY_W-1:0]    walk_key;
  logic [LEVELS:0]               walk_write;
  logic [LEVELS:0]               walk_write_rule;
  logic [LEVELS:0][INDEX_W-1:0]  walk_write_index;

  pcl_tree_root #(
    .HEADER_W (HEADER_W),
    .INDEX_W  (INDEX_W)
  ) u_root (
    .clk               (core_clk),
    .srst_n            (edge_srst_n),
    .scan_en           (scan_en),
    .slot_lookup       (edge_lookup),
    .slot_round2       (edge_round2),
    .slot_part         (edge_part[0]),
    .slot_tree         (edge_tree[0]),
    .slot_tag          (edge_tag),
    .slot_key          (edge_data[KEY_W-1:0]),
    .root_write        (root_write),
    .root_select       (edge_index[0]),
    .root_data         (edge_data[27:0]),
    .table_write       (table_write),
    .table_write_rule  (table_write_rule),
    .table_write_index (edge_index[INDEX_W-1:0]),
    .walk_child        (walk_child[0]),
    .walk_valid        (walk_valid[0]),
    .walk_search       (walk_search[0]),
    .walk_header       (walk_header[0]),
    .walk_key          (walk_key[0]),
    .walk_write        (walk_write[0]),
    .walk_write_rule   (walk_write_rule[0]),
    .walk_write_index  (walk_write_index[0])
  );

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    pcl_tree_level #(
      .LEVEL    (i),
      .HEADER_W (HEADER_W),
      .INDEX_W  (INDEX_W)
    ) u_level (
      .clk             (core_clk),
      .srst_n          (tree_srst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .visit_child     (walk_child[i]),
      .in_valid        (walk_valid[i]),
      .in_search       (walk_search[i]),
      .in_header       (walk_header[i]),
      .in_key          (walk_key[i]),
      .in_write        (walk_write[i]),
      .in_write_rule   (walk_write_rule[i]),
      .in_write_index  (walk_write_index[i]),
      .write_data      (write_data[NODE_W-1:0]),
      .next_child      (walk_child[i+1]),
      .out_valid       (walk_valid[i+1]),
      .out_search      (walk_search[i+1]),
      .out_header      (walk_header[i+1]),
      .out_key         (walk_key[i+1]),
      .out_write       (walk_write[i+1]),
      .out_write_rule  (walk_write_rule[i+1]),
      .out_write_index (walk_write_index[i+1])
    );
  end

  // ---------------------------------------------------------------------------
  // Bucket address distribution
  // ---------------------------------------------------------------------------
  // Only a leaf reads the banks, so a node child out of the last level ends
  // as a miss. Lane counts above LANES read every lane.
  logic [CHILD_W-1:0]   leaf_child;
  logic                 leaf_found;
  logic [3:0]           lane_count;
  logic                 rule_write;
  logic [INDEX_W-1:0]   rule_index;
  logic [BUCKET_AW-1:0] bucket;
  logic [LANES-1:0]     lane_read;
  logic [LANES-1:0]     lane_write;

  assign leaf_child = walk_child[LEVELS];
  assign leaf_found = walk_search[LEVELS] & (leaf_child[13:12] == CHILD_LEAF);
  assign lane_count = leaf_child[11:8];
  assign rule_write = walk_write[LEVELS] & walk_write_rule[LEVELS];
  assign rule_index = walk_write_index[LEVELS];
  assign bucket     = rule_write ? rule_index[10:3] : leaf_child[BUCKET_AW-1:0];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_term
    assign lane_read[l]  = leaf_found & (lane_count > 4'(l));
    assign lane_write[l] = rule_write & (rule_index[2:0] == 3'(l));
  end

  // ---------------------------------------------------------------------------
  // Slot pipeline after the tree
  // ---------------------------------------------------------------------------
  // Indexed by clock edge after the west-edge register. Edge 17 is the last
  // tree level.
  logic [23:17]               slot_valid;
  logic [22:17]               slot_search;
  logic [23:17][HEADER_W-1:0] slot_header;

  assign slot_valid[17]  = walk_valid[LEVELS];
  assign slot_search[17] = walk_search[LEVELS];
  assign slot_header[17] = walk_header[LEVELS];

  for (genvar n = 18; n <= 23; n++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (!tree_srst_n) begin
        slot_valid[n] <= 1'b0;
      end
      else begin
        slot_valid[n] <= slot_valid[n-1];
      end
    end

    pcl_gated_register #(
      .WIDTH (HEADER_W)
    ) u_header (
      .clk     (core_clk),
      .enable  (slot_valid[n-1]),
      .scan_en (scan_en),
      .d       (slot_header[n-1]),
      .q       (slot_header[n])
    );
  end

  for (genvar n = 18; n <= 22; n++) begin : g_search
    always_ff @(posedge core_clk) begin
      if (!tree_srst_n) begin
        slot_search[n] <= 1'b0;
      end
      else begin
        slot_search[n] <= slot_search[n-1];
      end
    end
  end

  // Key to the lanes, one copy per lane pair beside its channel
  logic [KEY_W-1:0]            bucket_key;
  logic [PAIRS-1:0][KEY_W-1:0] pair_key;

  pcl_gated_register #(
    .WIDTH (KEY_W)
  ) u_bucket_key (
    .clk     (core_clk),
    .enable  (slot_search[17]),
    .scan_en (scan_en),
    .d       (walk_key[LEVELS]),
    .q       (bucket_key)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair_key
    pcl_gated_register #(
      .WIDTH (KEY_W)
    ) u_key (
      .clk     (core_clk),
      .enable  (slot_search[18]),
      .scan_en (scan_en),
      .d       (bucket_key),
      .q       (pair_key[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Rule lanes
  // ---------------------------------------------------------------------------
  logic [2*PAIRS-1:0]              lane_valid;
  logic [2*PAIRS-1:0]              lane_match;
  logic [2*PAIRS-1:0][RULE_W-1:0]  lane_rule;

  for (genvar l = 0; l < 2 * PAIRS; l++) begin : g_lane
    if (l < LANES) begin : g_used
      pcl_rule_lane u_lane (
        .clk        (core_clk),
        .srst_n     ((l / 2 < WEST_PAIRS) ? west_lane_srst_n : east_lane_srst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .bucket     (bucket),
        .read       (lane_read[l]),
        .write      (lane_write[l]),
        .write_data (write_data),
        .key        (pair_key[l/2]),
        .lane_valid (lane_valid[l]),
        .lane_match (lane_match[l]),
        .lane_rule  (lane_rule[l])
      );
    end
    else begin : g_absent
      assign lane_valid[l] = 1'b0;
      assign lane_match[l] = 1'b0;
      assign lane_rule[l]  = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Priority select
  // ---------------------------------------------------------------------------
  logic [PAIRS-1:0]             pair_hit;
  logic [PAIRS-1:0][RULE_W-1:0] pair_rule;
  logic                         best_hit;
  logic [RULE_W-1:0]            best_rule;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    pcl_pair_select u_select (
      .clk        (core_clk),
      .srst_n     ((p < WEST_PAIRS) ? west_lane_srst_n : east_lane_srst_n),
      .scan_en    (scan_en),
      .enable     (slot_search[21]),
      .lane_valid (lane_valid[2*p +: 2]),
      .lane_match (lane_match[2*p +: 2]),
      .lane_rule  (lane_rule[2*p +: 2]),
      .pair_hit   (pair_hit[p]),
      .pair_rule  (pair_rule[p])
    );
  end

  pcl_best_select #(
    .PAIRS (PAIRS)
  ) u_best (
    .clk       (core_clk),
    .srst_n    (tree_srst_n),
    .scan_en   (scan_en),
    .enable    (slot_search[22]),
    .pair_hit  (pair_hit),
    .pair_rule (pair_rule),
    .best_hit  (best_hit),
    .best_rule (best_rule)
  );

  // ---------------------------------------------------------------------------
  // East strip
  // ---------------------------------------------------------------------------
  logic [HEADER_W-1:0] result_header;

  assign result_header = slot_header[23];

  pcl_result_chain u_chain (
    .clk             (core_clk),
    .srst_n          (east_strip_srst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid[23]),
    .slot_round2     (result_header[HEADER_W-1]),
    .slot_tag        (result_header[HEADER_W-2 -: TAG_W]),
    .slot_tree       (result_header[RULE_W+1]),
    .slot_otag       (result_header[RULE_W:1]),
    .slot_ovalid     (result_header[0]),
    .best_hit        (best_hit),
    .best_rule       (best_rule),
    .west_res_hit    (west_res_hit),
    .west_res_rule   (west_res_rule),
    .west_res_tree   (west_res_tree),
    .west_res_otag   (west_res_otag),
    .west_res_ovalid (west_res_ovalid),
    .east_res_valid  (east_res_valid),
    .east_res_round2 (east_res_round2),
    .east_res_tag    (east_res_tag),
    .east_res_hit    (east_res_hit),
    .east_res_rule   (east_res_rule),
    .east_res_tree   (east_res_tree),
    .east_res_otag   (east_res_otag),
    .east_res_ovalid (east_res_ovalid),
    .east_r2_valid   (east_r2_valid),
    .east_r2_mask    (east_r2_mask),
    .east_r2_tree    (east_r2_tree),
    .west_r2_valid   (west_r2_valid),
    .west_r2_mask    (west_r2_mask),
    .west_r2_tree    (west_r2_tree)
  );

endmodule
