// ============================================================================
// pcl_prefix_length.sv : count of leading equal address bits
// ============================================================================
module pcl_prefix_length #(
  parameter int WIDTH   = 128,
  parameter int COUNT_W = $clog2(WIDTH) + 1
) (
  input  logic [WIDTH-1:0]   differ,
  output logic [COUNT_W-1:0] length
);

  // Each half is counted on its own, and the lower count is added only when
  // the upper half is equal throughout.
  if (WIDTH == 1) begin : g_bit
    assign length = ~differ;
  end
  else begin : g_split
    localparam int HALF = WIDTH / 2;

    logic [COUNT_W-2:0] upper_length;
    logic [COUNT_W-2:0] lower_length;
    logic               upper_equal;

    pcl_prefix_length #(
      .WIDTH (HALF)
    ) u_upper (
      .differ (differ[WIDTH-1:HALF]),
      .length (upper_length)
    );

    pcl_prefix_length #(
      .WIDTH (HALF)
    ) u_lower (
      .differ (differ[HALF-1:0]),
      .length (lower_length)
    );

    assign upper_equal = upper_length[COUNT_W-2];
    assign length      = upper_equal ? COUNT_W'(HALF) + COUNT_W'(lower_length) : COUNT_W'(upper_length);
  end

endmodule
