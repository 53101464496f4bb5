// ============================================================================
// pcl_dispatch.sv : slot arbitration and dispatch register
// ============================================================================
module pcl_dispatch
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,

  input  logic                   head_valid,
  input  logic [KEY_W-1:0]       head_key,
  input  logic [TAG_W-1:0]       head_tag,
  output logic                   pop,

  input  logic                   r2_valid,
  input  logic [PARTS-1:0]       r2_mask,
  input  logic [PARTS-1:0]       r2_tree,
  input  logic [KEY_W-1:0]       buffer_key,
  input  logic [TAG_W-1:0]       buffer_tag,

  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_target,
  input  logic [1:0]             cmd_part,
  input  logic [12:0]            cmd_index,
  input  logic [RULE_WORD_W-1:0] cmd_data,
  output logic                   write_taken,
  output logic                   write_done,

  output logic                   slot_valid,
  output logic [1:0]             slot_kind,
  output logic [PARTS-1:0]       slot_part,
  output logic [PARTS-1:0]       slot_tree,
  output logic [TAG_W-1:0]       slot_tag,
  output logic [2:0]             slot_target,
  output logic [12:0]            slot_index,
  output logic [RULE_WORD_W-1:0] slot_data
);

  localparam int AGE_LIMIT = (WRITE_GAP > ACK_LATENCY ? WRITE_GAP : ACK_LATENCY) - 1;

  logic [5:0]             write_age;
  logic                   write_in_flight;
  logic                   write_open;
  logic                   write_wanted;
  logic [PARTS-1:0]       write_part;

  logic                   normal_valid;
  logic [1:0]             normal_kind;
  logic [PARTS-1:0]       normal_part;
  logic [TAG_W-1:0]       normal_tag;
  logic [RULE_WORD_W-1:0] normal_data;

  // ---------------------------------------------------------------------------
  // Write spacing and acknowledge
  // ---------------------------------------------------------------------------
  // The age starts at 0 from reset, so the first write after a core reset
  // waits WRITE_GAP slots. By then the travelling reset has left the east end.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_age       <= '0;
      write_in_flight <= 1'b0;
    end else if (write_taken) begin
      write_age       <= '0;
      write_in_flight <= 1'b1;
    end else begin
      if (write_age != 6'(AGE_LIMIT)) begin
        write_age <= write_age + 6'd1;
      end
      if (write_done) begin
        write_in_flight <= 1'b0;
      end
    end
  end

  assign write_open   = write_age >= 6'(WRITE_GAP - 1);
  assign write_done   = write_in_flight && write_age == 6'(ACK_LATENCY - 1);
  assign write_wanted = cmd_valid && write_open;

  always_comb begin
    write_part = '0;
    if (cmd_target == TGT_NODE || cmd_target == TGT_RULE || cmd_target == TGT_ROOT) begin
      write_part[cmd_part] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot selection
  // ---------------------------------------------------------------------------
  // A round-two request arrives late from partition 0, so the write or key
  // choice is made without it and the request only steers the last mux.
  always_comb begin
    if (write_wanted) begin
      normal_valid = 1'b1;
      normal_kind  = KIND_WRITE;
      normal_part  = write_part;
      normal_tag   = head_tag;
      normal_data  = cmd_data;
    end else begin
      normal_valid = head_valid;
      normal_kind  = KIND_R1;
      normal_part  = '1;
      normal_tag   = head_tag;
      normal_data  = {{(RULE_WORD_W - KEY_W){1'b0}}, head_key};
    end
  end

  assign write_taken = !r2_valid && write_wanted;
  assign pop         = !r2_valid && !write_wanted && head_valid;

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_valid  <= 1'b0;
      slot_kind   <= KIND_R1;
      slot_part   <= '0;
      slot_tree   <= '0;
      slot_target <= TGT_NODE;
    end else if (r2_valid) begin
      slot_valid  <= 1'b1;
      slot_kind   <= KIND_R2;
      slot_part   <= r2_mask;
      slot_tree   <= r2_tree;
      slot_target <= cmd_target;
    end else begin
      slot_valid  <= normal_valid;
      slot_kind   <= normal_kind;
      slot_part   <= normal_part;
      slot_tree   <= '0;
      slot_target <= cmd_target;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid) begin
      slot_tag  <= buffer_tag;
      slot_data <= {{(RULE_WORD_W - KEY_W){1'b0}}, buffer_key};
    end else begin
      slot_tag  <= normal_tag;
      slot_data <= normal_data;
    end
    slot_index <= cmd_index;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic                 write_slot;
  logic                 lookup_slot;
  logic [WRITE_GAP-2:0] write_history;
  logic [R-2:0]         lookup_history;

  assign write_slot  = slot_valid && slot_kind == KIND_WRITE;
  assign lookup_slot = slot_valid && slot_kind == KIND_R1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_history  <= '0;
      lookup_history <= '0;
    end else begin
      write_history  <= {write_history[WRITE_GAP-3:0], write_slot};
      lookup_history <= {lookup_history[R-3:0], lookup_slot};
    end
  end

  write_spacing : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    write_slot && $past(srst_n, 10) === 1'b1 |-> !(|write_history)
  );

  // The last history bit is the dispatch register as it was after edge D
  // when the request is taken at edge D+R.
  round_two_offset : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    r2_valid && $past(srst_n, 10) === 1'b1 |-> lookup_history[R-2]
  );

endmodule
