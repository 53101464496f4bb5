// ============================================================================
// pcl_tree_level.sv : node bank read, slice compares and branch decision
// ============================================================================
module pcl_tree_level
  import pcl_pkg::*;
#(
  parameter int LEVEL    = 0,
  parameter int HEADER_W = 1 + TAG_W + 1 + RULE_W + 1,
  parameter int INDEX_W  = BUCKET_AW + 3
) (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  input  logic [CHILD_W-1:0]  visit_child,
  input  logic                in_valid,
  input  logic                in_search,
  input  logic [HEADER_W-1:0] in_header,
  input  logic [KEY_W-1:0]    in_key,
  input  logic                in_write,
  input  logic                in_write_rule,
  input  logic [INDEX_W-1:0]  in_write_index,
  input  logic [NODE_W-1:0]   write_data,

  output logic [CHILD_W-1:0]  next_child,
  output logic                out_valid,
  output logic                out_search,
  output logic [HEADER_W-1:0] out_header,
  output logic [KEY_W-1:0]    out_key,
  output logic                out_write,
  output logic                out_write_rule,
  output logic [INDEX_W-1:0]  out_write_index
);

  // ---------------------------------------------------------------------------
  // Node bank
  // ---------------------------------------------------------------------------
  logic               node_write;
  logic               node_read;
  logic               ram_ce;
  logic [NODE_AW-1:0] ram_address;
  logic [NODE_W-1:0]  ram_data;

  assign node_write  = in_write & ~in_write_rule & (in_write_index[9:7] == 3'(LEVEL));
  assign node_read   = in_search & (visit_child[13:12] == CHILD_NODE);
  assign ram_ce      = node_write | node_read;
  assign ram_address = node_write ? in_write_index[NODE_AW-1:0] : visit_child[NODE_AW-1:0];

  pcl_node_ram u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce_in     (ram_ce),
    .we_in     (node_write),
    .addr_in   (ram_address),
    .wd_in     (write_data),
    .rd_out    (ram_data)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  logic                read_valid;
  logic                read_search;
  logic                read_write;
  logic [CHILD_W-1:0]  read_child;
  logic [KEY_W-1:0]    read_key;
  logic [HEADER_W-1:0] read_header;
  logic                read_write_rule;
  logic [INDEX_W-1:0]  read_write_index;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid  <= 1'b0;
      read_search <= 1'b0;
      read_write  <= 1'b0;
    end
    else begin
      read_valid  <= in_valid;
      read_search <= in_search;
      read_write  <= in_write;
    end
  end

  pcl_gated_register #(
    .WIDTH (CHILD_W + KEY_W)
  ) u_read_walk (
    .clk     (clk),
    .enable  (in_search),
    .scan_en (scan_en),
    .d       ({visit_child, in_key}),
    .q       ({read_child, read_key})
  );

  pcl_gated_register #(
    .WIDTH (HEADER_W)
  ) u_read_header (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .d       (in_header),
    .q       (read_header)
  );

  pcl_gated_register #(
    .WIDTH (1 + INDEX_W)
  ) u_read_write (
    .clk     (clk),
    .enable  (in_write),
    .scan_en (scan_en),
    .d       ({in_write_rule, in_write_index}),
    .q       ({read_write_rule, read_write_index})
  );

  // ---------------------------------------------------------------------------
  // Slice compares
  // ---------------------------------------------------------------------------
  // The threshold is compared with every key slice as it leaves the bank, so
  // the cycle after the read holds only the selects. That leaves the last
  // level time for its bucket address to reach every rule bank.
  logic [9:0] read_below;

  pcl_slice_compare u_compare (
    .key       (read_key),
    .threshold (ram_data[31:0]),
    .below     (read_below)
  );

  // ---------------------------------------------------------------------------
  // Node stage
  // ---------------------------------------------------------------------------
  logic               branch_loaded;
  logic [9:0]         slice_below;
  logic [3:0]         slice_select;
  logic [CHILD_W-1:0] left_child;
  logic [CHILD_W-1:0] right_child;
  logic [CHILD_W-1:0] node_child;

  // The bank output is unknown after a cycle without an access, so the branch
  // register loads only behind a read.
  assign branch_loaded = read_search & (read_child[13:12] == CHILD_NODE);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      out_valid  <= 1'b0;
      out_search <= 1'b0;
      out_write  <= 1'b0;
    end
    else begin
      out_valid  <= read_valid;
      out_search <= read_search;
      out_write  <= read_write;
    end
  end

  pcl_gated_register #(
    .WIDTH (10 + NODE_W - 32)
  ) u_branch (
    .clk     (clk),
    .enable  (branch_loaded),
    .scan_en (scan_en),
    .d       ({read_below, ram_data[NODE_W-1:32]}),
    .q       ({slice_below, right_child, left_child, slice_select})
  );

  pcl_gated_register #(
    .WIDTH (CHILD_W + KEY_W)
  ) u_node_walk (
    .clk     (clk),
    .enable  (read_search),
    .scan_en (scan_en),
    .d       ({read_child, read_key}),
    .q       ({node_child, out_key})
  );

  pcl_gated_register #(
    .WIDTH (HEADER_W)
  ) u_node_header (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .d       (read_header),
    .q       (out_header)
  );

  pcl_gated_register #(
    .WIDTH (1 + INDEX_W)
  ) u_node_write (
    .clk     (clk),
    .enable  (read_write),
    .scan_en (scan_en),
    .d       ({read_write_rule, read_write_index}),
    .q       ({out_write_rule, out_write_index})
  );

  // ---------------------------------------------------------------------------
  // Branch decision
  // ---------------------------------------------------------------------------
  logic               go_left;
  logic [CHILD_W-1:0] chosen_child;

  // Slice fields 10 to 15 select slice 9
  always_comb begin
    if (slice_select < 4'd9) begin
      go_left = slice_below[slice_select];
    end
    else begin
      go_left = slice_below[9];
    end
  end

  assign chosen_child = go_left ? left_child : right_child;

  // A leaf or an empty child passes the level without a read
  assign next_child = (node_child[13:12] == CHILD_NODE) ? chosen_child : node_child;

endmodule
