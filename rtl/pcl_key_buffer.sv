// ============================================================================
// pcl_key_buffer.sv : keys and tags of the last R slots
// ============================================================================
module pcl_key_buffer
  import pcl_pkg::*;
(
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,

  input  logic [KEY_W-1:0] write_key,
  input  logic [TAG_W-1:0] write_tag,

  output logic [KEY_W-1:0] read_key,
  output logic [TAG_W-1:0] read_tag
);

  localparam int ENTRY_W = KEY_W + TAG_W;

  logic [R-1:0]       write_sel;
  logic [R-1:0]       read_sel;
  logic [ENTRY_W-1:0] masked [R];
  logic [ENTRY_W-1:0] read_entry;

  // ---------------------------------------------------------------------------
  // Slot pointer
  // ---------------------------------------------------------------------------
  // Every slot is written one edge after dispatch, from the dispatch register.
  // The key for a round-two slot at edge D+R is read into the output register
  // one edge early, at D+R-1, from the entry written at D+1. That entry is two
  // places ahead of the write pointer and is overwritten only at D+R+1.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_sel <= R'(1);
    end else begin
      write_sel <= {write_sel[R-2:0], write_sel[R-1]};
    end
  end

  assign read_sel = {write_sel[R-3:0], write_sel[R-1:R-2]};

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < R; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    pcl_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_sel[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {write_tag, write_key};
    end

    assign masked[i] = entry & {ENTRY_W{read_sel[i]}};
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < R; i++) begin
      read_entry = read_entry | masked[i];
    end
  end

  always_ff @(posedge clk) begin
    {read_tag, read_key} <= read_entry;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The reset register starts random in a two-state run, so the check also
  // waits until the reset was high ten samples ago.
  pointer_one_hot : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    $past(srst_n, 10) === 1'b1 |-> $onehot(write_sel)
  );

endmodule
