// ============================================================================
// anshan_pcl_reset_tb.sv : top-level reset from an unknown state
// ============================================================================
`timescale 1ns/1ps

module anshan_pcl_reset_tb;

  localparam realtime CORE_PERIOD   = 0.69;
  localparam realtime FABRIC_PERIOD = 1.25;
  localparam int      CHECK_FROM    = 8;
  localparam int      IDLE_CYCLES   = 4;
  localparam int      RESET_CYCLES  = 20;
  localparam int      RUN_CYCLES    = 200;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic asserted     = 1'b0;

  realtime held;

  logic key_ready;
  logic res_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The fabric clock starts at an odd offset to let its edges drift across
  // the core clock's.
  initial begin
    #0.173;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  // Both resets are asserted together after a few cycles in the unknown state
  // and held for RESET_CYCLES of the slower clock, which covers more than that
  // many core cycles.
  initial begin
    repeat (IDLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    asserted     = 1'b1;
    held         = $realtime;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    held         = $realtime - held;
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("reset unknown done held_ns %0.2f run_cycles %0d", held, RUN_CYCLES);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watched outputs
  // ---------------------------------------------------------------------------
  unknown_watch #(.NAME("key_ready"), .CHECK_FROM(CHECK_FROM)) u_watch_key (
    .clk (core_clk), .asserted (asserted), .value (key_ready));
  unknown_watch #(.NAME("res_valid"), .CHECK_FROM(CHECK_FROM)) u_watch_result (
    .clk (core_clk), .asserted (asserted), .value (res_valid));
  unknown_watch #(.NAME("ahb_hreadyout"), .CHECK_FROM(CHECK_FROM)) u_watch_ready (
    .clk (fabric_clk), .asserted (asserted), .value (ahb_hreadyout));
  unknown_watch #(.NAME("ahb_hresp"), .CHECK_FROM(CHECK_FROM)) u_watch_response (
    .clk (fabric_clk), .asserted (asserted), .value (ahb_hresp));

  // ---------------------------------------------------------------------------
  // Top level, functional mode, interfaces idle
  // ---------------------------------------------------------------------------
  anshan_pcl u_dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .key_valid     (1'b0),
    .key_ready     (key_ready),
    .key_data      ('0),
    .key_tag       ('0),
    .res_valid     (res_valid),
    .res_tag       (),
    .res_hit       (),
    .res_rule      (),
    .res_action    (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

endmodule
