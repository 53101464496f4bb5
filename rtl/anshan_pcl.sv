// ============================================================================
// anshan_pcl.sv : packet classification engine, top level
// ============================================================================
module anshan_pcl
  import pcl_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                 core_clk,
  input  logic                 fabric_clk,
  input  logic                 core_rst_n,
  input  logic                 fabric_rst_n,

  input  logic                 key_valid,
  output logic                 key_ready,
  input  logic [KEY_W-1:0]     key_data,
  input  logic [TAG_W-1:0]     key_tag,

  output logic                 res_valid,
  output logic [TAG_W-1:0]     res_tag,
  output logic                 res_hit,
  output logic [RULE_W-1:0]    res_rule,
  output logic [ACTION_W-1:0]  res_action,

  input  logic                 ahb_hsel,
  input  logic [7:0]           ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                                     west_srst_n;
  logic                                     east_own_srst_n;

  logic                                     head_valid;
  logic [KEY_W-1:0]                         head_key;
  logic [TAG_W-1:0]                         head_tag;
  logic                                     pop;
  logic [KEY_W-1:0]                         buffer_key;
  logic [TAG_W-1:0]                         buffer_tag;

  logic                                     req;
  logic [RULE_WORD_W-1:0]                   stage_data;
  logic [2:0]                               stage_target;
  logic [1:0]                               stage_part;
  logic [12:0]                              stage_index;
  logic                                     req_sync;
  logic                                     ack;
  logic                                     cmd_valid;
  logic [RULE_WORD_W-1:0]                   cmd_data;
  logic [2:0]                               cmd_target;
  logic [1:0]                               cmd_part;
  logic [12:0]                              cmd_index;
  logic                                     write_taken;
  logic                                     write_done;

  // Slot bus and reset, index k enters partition k and PARTS leaves partition 3
  logic [PARTS:0]                           part_srst_n;
  logic [PARTS:0]                           slot_valid;
  logic [PARTS:0][1:0]                      slot_kind;
  logic [PARTS:0][PARTS-1:0]                slot_part;
  logic [PARTS:0][PARTS-1:0]                slot_tree;
  logic [PARTS:0][TAG_W-1:0]                slot_tag;
  logic [PARTS:0][2:0]                      slot_target;
  logic [PARTS:0][12:0]                     slot_index;
  logic [PARTS:0][RULE_WORD_W-1:0]          slot_data;

  // Round-two relay, index k leaves partition k and PARTS leaves the east end
  logic [PARTS:0]                           relay_valid;
  logic [PARTS:0][PARTS-1:0]                relay_mask;
  logic [PARTS:0][PARTS-1:0]                relay_tree;

  // Result chain, index k leaves partition k
  logic [PARTS-1:0][PARTS-1:0]              chain_hit;
  logic [PARTS-1:0][PARTS*RULE_W-1:0]       chain_rule;
  logic [PARTS-1:0][PARTS-1:0]              chain_tree;
  logic [PARTS-1:0][PARTS*RULE_W-1:0]       chain_otag;
  logic [PARTS-1:0][PARTS-1:0]              chain_ovalid;
  logic                                     chain_valid;
  logic                                     chain_round2;
  logic [TAG_W-1:0]                         chain_tag;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Core resets
  // ---------------------------------------------------------------------------
  // The west reset is held until the synchronized commit request is low, so a
  // request left over from before the reset is never taken as a new one.
  pcl_core_reset u_west_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .hold      (req_sync),
    .srst_n    (west_srst_n)
  );

  pcl_core_reset u_east_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .hold      (1'b0),
    .srst_n    (east_own_srst_n)
  );

  assign part_srst_n[0] = west_srst_n;

  // ---------------------------------------------------------------------------
  // Key input and dispatch
  // ---------------------------------------------------------------------------
  pcl_key_input u_key_input (
    .clk        (core_clk),
    .srst_n     (west_srst_n),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .key_tag    (key_tag),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_tag   (head_tag),
    .pop        (pop)
  );

  pcl_dispatch u_dispatch (
    .clk         (core_clk),
    .srst_n      (west_srst_n),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .head_tag    (head_tag),
    .pop         (pop),
    .r2_valid    (relay_valid[0]),
    .r2_mask     (relay_mask[0]),
    .r2_tree     (relay_tree[0]),
    .buffer_key  (buffer_key),
    .buffer_tag  (buffer_tag),
    .cmd_valid   (cmd_valid),
    .cmd_target  (cmd_target),
    .cmd_part    (cmd_part),
    .cmd_index   (cmd_index),
    .cmd_data    (cmd_data),
    .write_taken (write_taken),
    .write_done  (write_done),
    .slot_valid  (slot_valid[0]),
    .slot_kind   (slot_kind[0]),
    .slot_part   (slot_part[0]),
    .slot_tree   (slot_tree[0]),
    .slot_tag    (slot_tag[0]),
    .slot_target (slot_target[0]),
    .slot_index  (slot_index[0]),
    .slot_data   (slot_data[0])
  );

  pcl_key_buffer u_key_buffer (
    .clk       (core_clk),
    .srst_n    (west_srst_n),
    .scan_en   (scan_en),
    .write_key (slot_data[0][KEY_W-1:0]),
    .write_tag (slot_tag[0]),
    .read_key  (buffer_key),
    .read_tag  (buffer_tag)
  );

  // ---------------------------------------------------------------------------
  // Table write path
  // ---------------------------------------------------------------------------
  pcl_ahb_slave u_ahb (
    .clk          (fabric_clk),
    .rst_n        (fabric_rst_n),
    .test_mode    (test_mode),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .hrdata       (ahb_hrdata),
    .req          (req),
    .stage_data   (stage_data),
    .stage_target (stage_target),
    .stage_part   (stage_part),
    .stage_index  (stage_index),
    .ack          (ack),
    .core_ready   (west_srst_n)
  );

  pcl_command_sync u_command (
    .clk          (core_clk),
    .srst_n       (west_srst_n),
    .req          (req),
    .stage_data   (stage_data),
    .stage_target (stage_target),
    .stage_part   (stage_part),
    .stage_index  (stage_index),
    .req_sync     (req_sync),
    .ack          (ack),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_target   (cmd_target),
    .cmd_part     (cmd_part),
    .cmd_index    (cmd_index),
    .write_taken  (write_taken),
    .write_done   (write_done)
  );

  // ---------------------------------------------------------------------------
  // Search partitions
  // ---------------------------------------------------------------------------
  pcl_search u_part0 (
    .core_clk         (core_clk),
    .core_srst_n      (part_srst_n[0]),
    .east_srst_n      (part_srst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),

    .west_slot_valid  (slot_valid[0]),
    .west_slot_kind   (slot_kind[0]),
    .west_slot_part   (slot_part[0]),
    .west_slot_tree   (slot_tree[0]),
    .west_slot_tag    (slot_tag[0]),
    .west_slot_target (slot_target[0]),
    .west_slot_index  (slot_index[0]),
    .west_slot_data   (slot_data[0]),
    .east_slot_valid  (slot_valid[1]),
    .east_slot_kind   (slot_kind[1]),
    .east_slot_part   (slot_part[1]),
    .east_slot_tree   (slot_tree[1]),
    .east_slot_tag    (slot_tag[1]),
    .east_slot_target (slot_target[1]),
    .east_slot_index  (slot_index[1]),
    .east_slot_data   (slot_data[1]),

    .west_res_hit     ('0),
    .west_res_rule    ('0),
    .west_res_tree    ('0),
    .west_res_otag    ('0),
    .west_res_ovalid  ('0),
    .east_res_hit     (chain_hit[0]),
    .east_res_rule    (chain_rule[0]),
    .east_res_tree    (chain_tree[0]),
    .east_res_otag    (chain_otag[0]),
    .east_res_ovalid  (chain_ovalid[0]),
    .east_res_valid   (),
    .east_res_round2  (),
    .east_res_tag     (),

    .east_r2_valid    (relay_valid[1]),
    .east_r2_mask     (relay_mask[1]),
    .east_r2_tree     (relay_tree[1]),
    .west_r2_valid    (relay_valid[0]),
    .west_r2_mask     (relay_mask[0]),
    .west_r2_tree     (relay_tree[0])
  );

  // The top field of a shifted vector is always empty, so it is tied here
  // rather than taken from the neighbour's constant output.
  pcl_search u_part1 (
    .core_clk         (core_clk),
    .core_srst_n      (part_srst_n[1]),
    .east_srst_n      (part_srst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),

    .west_slot_valid  (slot_valid[1]),
    .west_slot_kind   (slot_kind[1]),
    .west_slot_part   ({1'b0, slot_part[1][2:0]}),
    .west_slot_tree   ({1'b0, slot_tree[1][2:0]}),
    .west_slot_tag    (slot_tag[1]),
    .west_slot_target (slot_target[1]),
    .west_slot_index  (slot_index[1]),
    .west_slot_data   (slot_data[1]),
    .east_slot_valid  (slot_valid[2]),
    .east_slot_kind   (slot_kind[2]),
    .east_slot_part   (slot_part[2]),
    .east_slot_tree   (slot_tree[2]),
    .east_slot_tag    (slot_tag[2]),
    .east_slot_target (slot_target[2]),
    .east_slot_index  (slot_index[2]),
    .east_slot_data   (slot_data[2]),

    .west_res_hit     (chain_hit[0][PARTS-2:0]),
    .west_res_rule    (chain_rule[0][(PARTS-1)*RULE_W-1:0]),
    .west_res_tree    (chain_tree[0][PARTS-2:0]),
    .west_res_otag    (chain_otag[0][(PARTS-1)*RULE_W-1:0]),
    .west_res_ovalid  (chain_ovalid[0][PARTS-2:0]),
    .east_res_hit     (chain_hit[1]),
    .east_res_rule    (chain_rule[1]),
    .east_res_tree    (chain_tree[1]),
    .east_res_otag    (chain_otag[1]),
    .east_res_ovalid  (chain_ovalid[1]),
    .east_res_valid   (),
    .east_res_round2  (),
    .east_res_tag     (),

    .east_r2_valid    (relay_valid[2]),
    .east_r2_mask     (relay_mask[2]),
    .east_r2_tree     (relay_tree[2]),
    .west_r2_valid    (relay_valid[1]),
    .west_r2_mask     (relay_mask[1]),
    .west_r2_tree     (relay_tree[1])
  );

  pcl_search u_part2 (
    .core_clk         (core_clk),
    .core_srst_n      (part_srst_n[2]),
    .east_srst_n      (part_srst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),

    .west_slot_valid  (slot_valid[2]),
    .west_slot_kind   (slot_kind[2]),
    .west_slot_part   ({1'b0, slot_part[2][2:0]}),
    .west_slot_tree   ({1'b0, slot_tree[2][2:0]}),
    .west_slot_tag    (slot_tag[2]),
    .west_slot_target (slot_target[2]),
    .west_slot_index  (slot_index[2]),
    .west_slot_data   (slot_data[2]),
    .east_slot_valid  (slot_valid[3]),
    .east_slot_kind   (slot_kind[3]),
    .east_slot_part   (slot_part[3]),
    .east_slot_tree   (slot_tree[3]),
    .east_slot_tag    (slot_tag[3]),
    .east_slot_target (slot_target[3]),
    .east_slot_index  (slot_index[3]),
    .east_slot_data   (slot_data[3]),

    .west_res_hit     (chain_hit[1][PARTS-2:0]),
    .west_res_rule    (chain_rule[1][(PARTS-1)*RULE_W-1:0]),
    .west_res_tree    (chain_tree[1][PARTS-2:0]),
    .west_res_otag    (chain_otag[1][(PARTS-1)*RULE_W-1:0]),
    .west_res_ovalid  (chain_ovalid[1][PARTS-2:0]),
    .east_res_hit     (chain_hit[2]),
    .east_res_rule    (chain_rule[2]),
    .east_res_tree    (chain_tree[2]),
    .east_res_otag    (chain_otag[2]),
    .east_res_ovalid  (chain_ovalid[2]),
    .east_res_valid   (),
    .east_res_round2  (),
    .east_res_tag     (),

    .east_r2_valid    (relay_valid[3]),
    .east_r2_mask     (relay_mask[3]),
    .east_r2_tree     (relay_tree[3]),
    .west_r2_valid    (relay_valid[2]),
    .west_r2_mask     (relay_mask[2]),
    .west_r2_tree     (relay_tree[2])
  );

  pcl_search u_part3 (
    .core_clk         (core_clk),
    .core_srst_n      (part_srst_n[3]),
    .east_srst_n      (part_srst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (),

    .west_slot_valid  (slot_valid[3]),
    .west_slot_kind   (slot_kind[3]),
    .west_slot_part   ({1'b0, slot_part[3][2:0]}),
    .west_slot_tree   ({1'b0, slot_tree[3][2:0]}),
    .west_slot_tag    (slot_tag[3]),
    .west_slot_target (slot_target[3]),
    .west_slot_index  (slot_index[3]),
    .west_slot_data   (slot_data[3]),
    .east_slot_valid  (slot_valid[4]),
    .east_slot_kind   (slot_kind[4]),
    .east_slot_part   (slot_part[4]),
    .east_slot_tree   (slot_tree[4]),
    .east_slot_tag    (slot_tag[4]),
    .east_slot_target (slot_target[4]),
    .east_slot_index  (slot_index[4]),
    .east_slot_data   (slot_data[4]),

    .west_res_hit     (chain_hit[2][PARTS-2:0]),
    .west_res_rule    (chain_rule[2][(PARTS-1)*RULE_W-1:0]),
    .west_res_tree    (chain_tree[2][PARTS-2:0]),
    .west_res_otag    (chain_otag[2][(PARTS-1)*RULE_W-1:0]),
    .west_res_ovalid  (chain_ovalid[2][PARTS-2:0]),
    .east_res_hit     (chain_hit[3]),
    .east_res_rule    (chain_rule[3]),
    .east_res_tree    (chain_tree[3]),
    .east_res_otag    (chain_otag[3]),
    .east_res_ovalid  (chain_ovalid[3]),
    .east_res_valid   (chain_valid),
    .east_res_round2  (chain_round2),
    .east_res_tag     (chain_tag),

    .east_r2_valid    (relay_valid[4]),
    .east_r2_mask     (relay_mask[4]),
    .east_r2_tree     (relay_tree[4]),
    .west_r2_valid    (relay_valid[3]),
    .west_r2_mask     (relay_mask[3]),
    .west_r2_tree     (relay_tree[3])
  );

  // ---------------------------------------------------------------------------
  // East end
  // ---------------------------------------------------------------------------
  pcl_east_end u_east (
    .clk           (core_clk),
    .own_srst_n    (east_own_srst_n),
    .travel_srst_n (part_srst_n[PARTS]),
    .test_mode     (test_mode),
    .slot_valid    (slot_valid[PARTS]),
    .slot_kind     (slot_kind[PARTS]),
    .slot_target   (slot_target[PARTS]),
    .slot_index    (slot_index[PARTS]),
    .slot_data     (slot_data[PARTS][ACTION_W-1:0]),
    .chain_valid   (chain_valid),
    .chain_round2  (chain_round2),
    .chain_tag     (chain_tag),
    .chain_hit     (chain_hit[PARTS-1]),
    .chain_rule    (chain_rule[PARTS-1]),
    .chain_tree    (chain_tree[PARTS-1]),
    .chain_otag    (chain_otag[PARTS-1]),
    .chain_ovalid  (chain_ovalid[PARTS-1]),
    .r2_valid      (relay_valid[PARTS]),
    .r2_mask       (relay_mask[PARTS]),
    .r2_tree       (relay_tree[PARTS]),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_action    (res_action)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  initial begin
    lanes_in_range : assert (LANES >= 2 && LANES <= 8);
  end

endmodule
