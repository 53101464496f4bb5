// ============================================================================
// pcl_search_reset_tb.sv : partition reset from an unknown state
// ============================================================================
`timescale 1ns/1ps

module pcl_search_reset_tb;

  localparam realtime CORE_PERIOD  = 0.69;
  localparam int      CHECK_FROM   = 8;
  localparam int      IDLE_CYCLES  = 4;
  localparam int      RESET_CYCLES = 20;
  localparam int      RUN_CYCLES   = 200;

  logic core_clk    = 1'b0;
  logic core_srst_n = 1'b1;
  logic asserted    = 1'b0;

  realtime held;

  logic east_srst_n;
  logic east_slot_valid;
  logic east_res_valid;
  logic west_r2_valid;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  // The state is left unknown for a few cycles before the reset is asserted.
  initial begin
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_srst_n = 1'b0;
    asserted    = 1'b1;
    held        = $realtime;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_srst_n = 1'b1;
    held        = $realtime - held;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("reset unknown done held_ns %0.2f run_cycles %0d", held, RUN_CYCLES);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------
  unknown_watch #(.NAME("east_srst_n"), .CHECK_FROM(CHECK_FROM)) u_watch_srst (
    .clk (core_clk), .asserted (asserted), .value (east_srst_n));
  unknown_watch #(.NAME("east_slot_valid"), .CHECK_FROM(CHECK_FROM)) u_watch_slot (
    .clk (core_clk), .asserted (asserted), .value (east_slot_valid));
  unknown_watch #(.NAME("east_res_valid"), .CHECK_FROM(CHECK_FROM)) u_watch_result (
    .clk (core_clk), .asserted (asserted), .value (east_res_valid));
  unknown_watch #(.NAME("west_r2_valid"), .CHECK_FROM(CHECK_FROM)) u_watch_round2 (
    .clk (core_clk), .asserted (asserted), .value (west_r2_valid));

  // ---------------------------------------------------------------------------
  // Partition, functional mode, neighbours idle
  // ---------------------------------------------------------------------------
  pcl_search u_dut (
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .east_srst_n      (east_srst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .west_slot_valid  (1'b0),
    .west_slot_kind   ('0),
    .west_slot_part   ('0),
    .west_slot_tree   ('0),
    .west_slot_tag    ('0),
    .west_slot_target ('0),
    .west_slot_index  ('0),
    .west_slot_data   ('0),
    .east_slot_valid  (east_slot_valid),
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
    .east_res_valid   (east_res_valid),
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
    .west_r2_valid    (west_r2_valid),
    .west_r2_mask     (),
    .west_r2_tree     ()
  );

endmodule
