// ============================================================================
// anshan_pcl_scan_tb.sv : top-level scan shift harness
// ============================================================================
`timescale 1ns/1ps

module anshan_pcl_scan_tb;

  logic        clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  scan_shift_driver #(.CHAINS(17)) u_driver (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks take the shift clock, resets held off
  anshan_pcl u_dut (
    .core_clk      (clk),
    .fabric_clk    (clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .key_valid     (1'b0),
    .key_ready     (),
    .key_data      ('0),
    .key_tag       ('0),
    .res_valid     (),
    .res_tag       (),
    .res_hit       (),
    .res_rule      (),
    .res_action    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
