// ============================================================================
// pcl_tb_key_driver.sv : key stream with valid/ready handshake
// ============================================================================
`timescale 1ns/1ps

module pcl_tb_key_driver (
  input  logic         core_clk,
  input  longint       cycle,
  input  logic         key_ready,
  output logic         key_valid,
  output logic [311:0] key_data,
  output logic [15:0]  key_tag
);

  import pcl_tb_pkg::*;
  import pcl_tb_scoreboard::*;

  realtime period = 0.69;

  typedef struct {
    logic [311:0] key;
    logic [15:0]  tag;
    int           gap;
    bit           has_expect;
    result_t      expect_result;
    int           expect_rounds;
  } item_t;

  item_t   queue[$];
  bit      presenting = 1'b0;
  item_t   current;
  int      idle       = 0;
  longint  accepted   = 0;

  function automatic void push(logic [311:0] key, logic [15:0] tag, int gap = 0, bit has_expect = 1'b0,
                               result_t expect_result = '0, int expect_rounds = 0);
    item_t item;
    item.key           = key;
    item.tag           = tag;
    item.gap           = gap;
    item.has_expect    = has_expect;
    item.expect_result = expect_result;
    item.expect_rounds = expect_rounds;
    queue.push_back(item);
  endfunction

  function automatic bit empty();
    return queue.size() == 0 && !presenting;
  endfunction

  task automatic wait_empty();
    while (!empty())
      @(posedge core_clk);
  endtask

  // Stimulus is driven a quarter period after the edge and key_ready is sampled
  // at three quarters, so the decision holds for the next edge.
  initial begin
    key_valid = 1'b0;
    key_data  = '0;
    key_tag   = '0;
    forever begin
      @(posedge core_clk);
      #(period * 0.25);
      if (!presenting && queue.size() > 0 && idle >= queue[0].gap) begin
        current    = queue.pop_front();
        presenting = 1'b1;
        key_data   = current.key;
        key_tag    = current.tag;
      end
      key_valid = presenting;

      #(period * 0.5);
      if (presenting && key_ready === 1'b1) begin
        accept(current.key, current.tag, cycle + 1, $realtime + period * 0.25, current.has_expect,
               current.expect_result, current.expect_rounds);
        accepted++;
        presenting = 1'b0;
        idle       = 0;
      end else if (!presenting) begin
        idle++;
      end
    end
  end

endmodule
