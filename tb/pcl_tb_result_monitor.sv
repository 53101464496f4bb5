// ============================================================================
// pcl_tb_result_monitor.sv : result port sampling and checks
// ============================================================================
`timescale 1ns/1ps

module pcl_tb_result_monitor (
  input  logic        core_clk,
  input  longint      cycle,
  input  logic        res_valid,
  input  logic [15:0] res_tag,
  input  logic        res_hit,
  input  logic [12:0] res_rule,
  input  logic [38:0] res_action
);

  import pcl_tb_pkg::*;
  import pcl_tb_scoreboard::*;

  realtime period = 0.69;
  bit      armed  = 1'b0;
  longint  count  = 0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(period * 0.75);
      if (!armed)
        continue;
      if (res_valid === 1'b1) begin
        result_t seen;
        seen.hit    = res_hit;
        seen.rule   = res_rule;
        seen.action = res_action;
        count++;
        if ($isunknown({res_tag, res_hit, res_action}) || (res_hit && $isunknown(res_rule)))
          fail($sformatf("result with unknown bits: tag %h hit %b rule %h action %h", res_tag, res_hit,
                         res_rule, res_action));
        else if (!res_hit && res_rule !== 13'h0)
          fail($sformatf("result tag %h is a miss with res_rule %h, not zero", res_tag, res_rule));
        else
          check_result(seen, res_tag, cycle, $realtime - period * 0.75);
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b", res_valid));
      end
    end
  end

endmodule
