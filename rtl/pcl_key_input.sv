// ============================================================================
// pcl_key_input.sv : two-entry key FIFO with registered ready
// ============================================================================
module pcl_key_input
  import pcl_pkg::*;
(
  input  logic             clk,
  input  logic             srst_n,

  input  logic             key_valid,
  output logic             key_ready,
  input  logic [KEY_W-1:0] key_data,
  input  logic [TAG_W-1:0] key_tag,

  output logic             head_valid,
  output logic [KEY_W-1:0] head_key,
  output logic [TAG_W-1:0] head_tag,
  input  logic             pop
);

  logic [KEY_W-1:0] entry_key [2];
  logic [TAG_W-1:0] entry_tag [2];
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             push;
  logic [1:0]       count_next;
  logic             ready_q;

  // The reset register gates ready in the cycle before the FIFO clears, so a
  // key is never taken on the edge that resets the FIFO.
  assign key_ready = ready_q && srst_n;
  assign push      = key_valid && key_ready;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The free entry loads the key pins in every cycle and key_valid only moves
  // the pointer, so the late input does not fan out to every data flop.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (ready_q && write_ptr == 1'(i)) begin
        entry_key[i] <= key_data;
        entry_tag[i] <= key_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      count     <= 2'd0;
      ready_q   <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count     <= count_next;
      ready_q   <= count_next != 2'd2;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_key   = entry_key[read_ptr];
  assign head_tag   = entry_tag[read_ptr];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  pop_from_empty : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    pop |-> head_valid
  );

endmodule
