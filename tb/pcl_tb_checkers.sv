// ============================================================================
// pcl_tb_checkers.sv : port protocol and reset assertions
// ============================================================================
`timescale 1ns/1ps

module pcl_tb_checkers (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic key_ready,
  input  logic res_valid,
  input  logic ahb_hreadyout,
  input  logic ahb_hresp,
  input  logic slave_phase,
  input  bit   armed
);

  import pcl_tb_pkg::*;
  import pcl_tb_scoreboard::*;

  localparam int STRETCH_EDGES = 16;
  localparam int ERROR_EDGES   = 8;

  realtime core_period   = 0.69;
  realtime fabric_period = 1.25;

  // ---------------------------------------------------------------------------
  // Ports move only on clock edges
  // ---------------------------------------------------------------------------
  realtime core_edge_time = -1.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // Wait a picosecond so that an edge in the same time step is seen first
  always @(key_ready or res_valid) begin
    realtime change_time;
    change_time = $realtime;
    #0.001;
    if (armed && core_edge_time != change_time)
      fail($sformatf("key_ready/res_valid changed at %0.3f ns, not on a core clock edge", change_time));
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  int core_edges_since_assert  = 1 << 20;
  int core_edges_since_release = 1 << 20;
  int core_quiet_edges         = 0;

  always @(negedge core_rst_n) begin
    core_edges_since_assert  = 0;
    core_edges_since_release = -1;
  end

  always @(posedge core_rst_n)
    core_edges_since_release = 0;

  always @(posedge core_clk) begin
    if (core_edges_since_assert < (1 << 20))
      core_edges_since_assert++;
    if (core_rst_n === 1'b1 && core_edges_since_release >= 0 && core_edges_since_release < (1 << 20))
      core_edges_since_release++;
  end

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_period * 0.75);
      if (!armed)
        continue;
      if ($isunknown({key_ready, res_valid}))
        fail($sformatf("key_ready %b res_valid %b unknown", key_ready, res_valid));
      if (core_edges_since_assert >= KEY_READY_EFFECT_EDGES &&
          (core_rst_n !== 1'b1 || core_edges_since_release <= STRETCH_EDGES)) begin
        core_quiet_edges++;
        assert (key_ready === 1'b0)
          else fail($sformatf("core reset: key_ready high %0d edges after assertion, %0d after release",
                              core_edges_since_assert, core_edges_since_release));
        assert (res_valid === 1'b0 || core_edges_since_assert < RES_VALID_EFFECT_EDGES)
          else fail($sformatf("core reset: res_valid high %0d edges after assertion, %0d after release",
                              core_edges_since_assert, core_edges_since_release));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------
  int  fabric_edges_since_assert  = 1 << 20;
  int  fabric_edges_since_release = 1 << 20;
  bit  error_seen_since_release   = 1'b1;
  int  release_errors             = 0;

  always @(negedge fabric_rst_n) begin
    fabric_edges_since_assert  = 0;
    fabric_edges_since_release = -1;
  end

  always @(posedge fabric_rst_n) begin
    fabric_edges_since_release = 0;
    error_seen_since_release   = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (fabric_edges_since_assert < (1 << 20))
      fabric_edges_since_assert++;
    if (fabric_rst_n === 1'b1 && fabric_edges_since_release >= 0 && fabric_edges_since_release < (1 << 20))
      fabric_edges_since_release++;
  end

  initial begin
    forever begin
      @(posedge fabric_clk);
      #(fabric_period * 0.75);
      if (!armed)
        continue;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b unknown", ahb_hreadyout, ahb_hresp));
      if (fabric_edges_since_assert >= FABRIC_EFFECT_EDGES && fabric_rst_n !== 1'b1)
        assert (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0)
          else fail($sformatf("fabric reset: ahb_hreadyout %b ahb_hresp %b while the slave is in reset",
                              ahb_hreadyout, ahb_hresp));
      if (fabric_rst_n === 1'b1 && !error_seen_since_release) begin
        if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          error_seen_since_release = 1'b1;
          release_errors++;
        end else if (ahb_hreadyout === 1'b1 && fabric_edges_since_assert >= FABRIC_EFFECT_EDGES) begin
          fail("fabric reset: transfer completed after release without the two-cycle ERROR");
          error_seen_since_release = 1'b1;
        end else if (fabric_edges_since_release > ERROR_EDGES) begin
          fail($sformatf("fabric reset: no ERROR response within %0d edges of release", ERROR_EDGES));
          error_seen_since_release = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two-cycle ERROR response
  // ---------------------------------------------------------------------------
  // A first ERROR cycle that falls in the neighbour's data phase is not on the
  // bus, and the slave repeats it when an address phase arrives then.
  property error_second_cycle;
    @(posedge fabric_clk) disable iff (!armed || fabric_rst_n !== 1'b1)
      (slave_phase && !ahb_hreadyout && ahb_hresp) |=> (ahb_hreadyout && ahb_hresp);
  endproperty

  property error_first_cycle;
    @(posedge fabric_clk) disable iff (!armed || fabric_rst_n !== 1'b1)
      (ahb_hreadyout && ahb_hresp) |-> $past(!ahb_hreadyout && ahb_hresp);
  endproperty

  assert property (error_second_cycle)
    else fail("AHB: first ERROR cycle not followed by the second (hreadyout 1, hresp 1)");

  assert property (error_first_cycle)
    else fail("AHB: ERROR with hreadyout high not preceded by the first ERROR cycle");

endmodule
