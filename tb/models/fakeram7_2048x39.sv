// ============================================================================
// fakeram7_2048x39.sv : action SRAM simulation model
// ============================================================================
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

  // An unknown address or write enable on an access spoils the whole array,
  // as the macro's own model does.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
        for (int word = 0; word < 2048; word++) begin
          mem[word] <= 'x;
        end
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
