// ============================================================================
// pcl_search_scan_tb.sv : partition scan shift harness
// ============================================================================
`timescale 1ns/1ps

module pcl_search_scan_tb;

  logic        clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  scan_shift_driver #(.CHAINS(16)) u_driver (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift mode, functional inputs idle
  pcl_search u_dut (
    .core_clk         (clk),
    .core_srst_n      (1'b1),
    .east_srst_n      (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .west_slot_valid  (1'b0),
    .west_slot_kind   ('0),
    .west_slot_part   ('0),
    .west_slot_tree   ('0),
    .west_slot_tag    ('0),
    .west_slot_target ('0),
    .west_slot_index  ('0),
    .west_slot_data   ('0),
    .east_slot_valid  (),
    .east_slot_kind   (),
    .east_slot_part   (),
    .east_slot_tree   (),
    .east_slot_tag    (),
    .east_slot_target (),
    .east_slot_index  (),
    .east_slot_data   (),
    .west_res_hit     ('0),
    .west_res_rule    ('0),
    .west_res_tree    ('0),
    .west_res_otag    ('0),
    .west_res_ovalid  ('0),
    .east_res_valid   (),
    .east_res_round2  (),
    .east_res_tag     (),
    .east_res_hit     (),
    .east_res_rule    (),
    .east_res_tree    (),
    .east_res_otag    (),
    .east_res_ovalid  (),
    .east_r2_valid    (1'b0),
    .east_r2_mask     ('0),
    .east_r2_tree     ('0),
    .west_r2_valid    (),
    .west_r2_mask     (),
    .west_r2_tree     ()
  );

endmodule
