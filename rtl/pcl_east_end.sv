// ============================================================================
// pcl_east_end.sv : result merge, round-two decision and action lookup
// ============================================================================
module pcl_east_end
  import pcl_pkg::*;
(
  input  logic                      clk,
  input  logic                      own_srst_n,
  input  logic                      travel_srst_n,
  input  logic                      test_mode,

  input  logic                      slot_valid,
  input  logic [1:0]                slot_kind,
  input  logic [2:0]                slot_target,
  input  logic [12:0]               slot_index,
  input  logic [ACTION_W-1:0]       slot_data,

  input  logic                      chain_valid,
  input  logic                      chain_round2,
  input  logic [TAG_W-1:0]          chain_tag,
  input  logic [PARTS-1:0]          chain_hit,
  input  logic [PARTS*RULE_W-1:0]   chain_rule,
  input  logic [PARTS-1:0]          chain_tree,
  input  logic [PARTS*RULE_W-1:0]   chain_otag,
  input  logic [PARTS-1:0]          chain_ovalid,

  output logic                      r2_valid,
  output logic [PARTS-1:0]          r2_mask,
  output logic [PARTS-1:0]          r2_tree,

  output logic                      res_valid,
  output logic [TAG_W-1:0]          res_tag,
  output logic                      res_hit,
  output logic [RULE_W-1:0]         res_rule,
  output logic [ACTION_W-1:0]       res_action
);

  // Edges counted from the dispatch edge of the slot
  localparam int EDGE_SLOT   = PARTS + 2;
  localparam int EDGE_IN     = LP + PARTS + 1;
  localparam int EDGE_ACTION = EDGE_IN + 2;
  localparam int EDGE_SAMPLE = EDGE_IN + 3;
  localparam int HOLD_DEPTH  = R - 2;
  localparam int BANKS       = 4;
  localparam int PAIRS       = (PARTS + 1) * PARTS / 2;

  logic                        srst_n;
  logic                        valid_q;

  // Input stage
  logic                        a_valid;
  logic                        a_round2;
  logic [TAG_W-1:0]            a_tag;
  logic [PARTS-1:0]            a_hit;
  logic [RULE_W-1:0]           a_rule [PARTS];
  logic [PARTS-1:0]            a_tree;
  logic [PARTS-1:0]            a_ovalid;
  logic [PAIRS-1:0]            a_le;
  logic [PARTS-1:0]            a_lt [PARTS];

  // Best stage
  logic                        b_valid;
  logic                        b_round2;
  logic [TAG_W-1:0]            b_tag;
  logic                        b_hit;
  logic [RULE_W-1:0]           b_rule;
  logic [PARTS-1:0]            b_tree;
  logic [PARTS-1:0]            b_ovalid;
  logic [PARTS-1:0]            b_below_best;

  // Action address stage
  logic                        c_valid;
  logic [TAG_W-1:0]            c_tag;
  logic                        c_hit;
  logic [RULE_W-1:0]           c_rule;
  logic [1:0]                  c_bank;
  logic [BANKS-1:0]            bank_ce;
  logic                        bank_we;
  logic [ACTION_AW-1:0]        bank_addr;

  // Action sample stage
  logic                        d_valid;
  logic [TAG_W-1:0]            d_tag;
  logic                        d_hit;
  logic [RULE_W-1:0]           d_rule;
  logic [1:0]                  d_bank;

  // Round-one best held for round two
  logic                        held_hit [HOLD_DEPTH];
  logic [RULE_W-1:0]           held_rule [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0]       held_sent;

  // Table writes
  logic                        slot_valid_q;
  logic [1:0]                  slot_kind_q;
  logic [2:0]                  slot_target_q;
  logic [12:0]                 slot_index_q;
  logic [ACTION_W-1:0]         slot_data_q;
  logic                        write_capture;
  logic                        write_pending;
  logic [5:0]                  write_age;
  logic                        write_default;
  logic [12:0]                 write_index;
  logic [ACTION_W-1:0]         write_data;
  logic                        write_fire;
  logic                        default_fire;
  logic [ACTION_W-1:0]         default_action;

  // Selection
  logic [RULE_W-1:0]           chain_rule_field [PARTS+1];
  logic [RULE_W-1:0]           chain_otag_field [PARTS];
  logic [PAIRS-1:0]            chain_le;
  logic [PARTS-1:0]            chain_lt [PARTS];
  logic [PARTS:0]              candidate_hit;
  logic [RULE_W-1:0]           candidate_rule [PARTS+1];
  logic [PARTS:0]              wins;
  logic                        best_hit;
  logic [RULE_W-1:0]           best_rule;
  logic [PARTS-1:0]            below_best;
  logic [PARTS-1:0]            need;
  logic [ACTION_W-1:0]         bank_rd [BANKS];

  // Bit of candidate pair (i, j), i < j, in the comparison vector
  function automatic int pair(input int i, input int j);
    return i * (2 * PARTS + 1 - i) / 2 + j - i - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // The east end stays in reset until every partition has seen the reset
  // travel through, as well as for its own stretched reset.
  always_ff @(posedge clk) begin
    srst_n <= own_srst_n && travel_srst_n;
  end

  // ---------------------------------------------------------------------------
  // Rule comparisons
  // ---------------------------------------------------------------------------
  // The comparisons are made ahead of the input register, on the short hop
  // from partition 3, so that the best-of-five stage and the round-two
  // decision each keep only a select. Candidate PARTS is the held round-one
  // best, which is read one place early for the same reason.
  always_comb begin
    for (int i = 0; i < PARTS; i++) begin
      chain_rule_field[i] = chain_rule[RULE_W*i +: RULE_W];
      chain_otag_field[i] = chain_otag[RULE_W*i +: RULE_W];
    end
    chain_rule_field[PARTS] = held_rule[HOLD_DEPTH-2];

    for (int i = 0; i <= PARTS; i++) begin
      for (int j = i + 1; j <= PARTS; j++) begin
        chain_le[pair(i, j)] = chain_rule_field[i] <= chain_rule_field[j];
      end
    end

    for (int f = 0; f < PARTS; f++) begin
      for (int i = 0; i < PARTS; i++) begin
        chain_lt[f][i] = chain_otag_field[f] < chain_rule_field[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= chain_valid;
    end
    a_round2 <= chain_round2;
    a_tag    <= chain_tag;
    a_hit    <= chain_hit;
    a_tree   <= chain_tree;
    a_ovalid <= chain_ovalid;
    a_le     <= chain_le;
    a_lt     <= chain_lt;
    for (int f = 0; f < PARTS; f++) begin
      a_rule[f] <= chain_rule_field[f];
    end
  end

  // ---------------------------------------------------------------------------
  // Best of four, or of five in round two
  // ---------------------------------------------------------------------------
  // A candidate wins when it beats every other hit. Equal rules go to the
  // lower candidate so that exactly one wins.
  always_comb begin
    candidate_hit[PARTS-1:0] = a_hit;
    candidate_hit[PARTS]     = a_round2 && held_hit[HOLD_DEPTH-1];
    for (int i = 0; i < PARTS; i++) begin
      candidate_rule[i] = a_rule[i];
    end
    candidate_rule[PARTS] = held_rule[HOLD_DEPTH-1];

    for (int i = 0; i <= PARTS; i++) begin
      wins[i] = candidate_hit[i];
      for (int j = 0; j < i; j++) begin
        wins[i] = wins[i] && (!candidate_hit[j] || !a_le[pair(j, i)]);
      end
      for (int j = i + 1; j <= PARTS; j++) begin
        wins[i] = wins[i] && (!candidate_hit[j] || a_le[pair(i, j)]);
      end
    end

    best_hit  = |candidate_hit;
    best_rule = '0;
    for (int i = 0; i <= PARTS; i++) begin
      best_rule = best_rule | (candidate_rule[i] & {RULE_W{wins[i]}});
    end

    // A round-two slot never asks for another round, so the held candidate
    // is left out of the comparison with the other trees' tags.
    for (int f = 0; f < PARTS; f++) begin
      below_best[f] = 1'b0;
      for (int i = 0; i < PARTS; i++) begin
        below_best[f] = below_best[f] || (wins[i] && a_lt[f][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
    b_round2     <= a_round2;
    b_tag        <= a_tag;
    b_hit        <= best_hit;
    b_rule       <= best_rule;
    b_tree       <= a_tree;
    b_ovalid     <= a_ovalid;
    b_below_best <= below_best;
  end

  // ---------------------------------------------------------------------------
  // Round-two decision
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int f = 0; f < PARTS; f++) begin
      need[f] = !b_round2 && b_ovalid[f] && (!b_hit || b_below_best[f]);
    end
  end

  // Field f at the east end belongs to partition PARTS-1-f.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      r2_valid <= 1'b0;
      c_valid  <= 1'b0;
    end else begin
      r2_valid <= b_valid && |need;
      c_valid  <= b_valid && !(|need);
    end
    for (int k = 0; k < PARTS; k++) begin
      r2_mask[k] <= need[PARTS-1-k];
      r2_tree[k] <= !b_tree[PARTS-1-k];
    end
    c_tag  <= b_tag;
    c_hit  <= b_valid && b_hit;
    c_rule <= b_rule;
  end

  // ---------------------------------------------------------------------------
  // Round-one best hold
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held_sent <= '0;
    end else begin
      held_sent <= {held_sent[HOLD_DEPTH-2:0], r2_valid};
    end
    held_hit[0]  <= c_hit;
    held_rule[0] <= c_rule;
    for (int i = 1; i < HOLD_DEPTH; i++) begin
      held_hit[i]  <= held_hit[i-1];
      held_rule[i] <= held_rule[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Action and default writes
  // ---------------------------------------------------------------------------
  // The slot arrives at the end of a whole partition pitch of wire, so it is
  // registered before any decode. The write is still early for its stage.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_valid_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid;
    end
    slot_kind_q   <= slot_kind;
    slot_target_q <= slot_target;
    slot_index_q  <= slot_index;
    slot_data_q   <= slot_data;
  end

  assign write_capture = slot_valid_q
                      && slot_kind_q == KIND_WRITE
                      && (slot_target_q == TGT_ACTION || slot_target_q == TGT_DEFAULT);
  assign write_fire    = write_pending && !write_default && write_age == 6'(EDGE_ACTION - 1);
  assign default_fire  = write_pending && write_default && write_age == 6'(EDGE_SAMPLE - 1);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_pending <= 1'b0;
      write_age     <= '0;
    end else if (write_capture) begin
      write_pending <= 1'b1;
      write_age     <= 6'(EDGE_SLOT);
    end else if (write_pending) begin
      write_age <= write_age + 6'd1;
      if (write_age == 6'(EDGE_SAMPLE - 1)) begin
        write_pending <= 1'b0;
      end
    end
  end

  // Loaded only on a write slot and then stable for at least WRITE_GAP slots,
  // which is the reason for the hold exception on the banks' wd_in.
  always_ff @(posedge clk) begin
    if (write_capture) begin
      write_default <= slot_target_q == TGT_DEFAULT;
      write_index   <= slot_index_q;
      write_data    <= slot_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      default_action <= '0;
    end else if (default_fire) begin
      default_action <= write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Action address register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bank_ce <= '0;
      bank_we <= 1'b0;
    end else if (write_fire) begin
      bank_ce <= BANKS'(1) << write_index[12:11];
      bank_we <= 1'b1;
    end else begin
      bank_ce <= (b_valid && b_hit && !(|need)) ? BANKS'(1) << b_rule[12:11] : '0;
      bank_we <= 1'b0;
    end
    if (write_fire) begin
      bank_addr <= write_index[ACTION_AW-1:0];
      c_bank    <= write_index[12:11];
    end else begin
      bank_addr <= b_rule[ACTION_AW-1:0];
      c_bank    <= b_rule[12:11];
    end
  end

  // ---------------------------------------------------------------------------
  // Action banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pcl_action_ram u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce_in     (bank_ce[b]),
      .we_in     (bank_we),
      .addr_in   (bank_addr),
      .wd_in     (write_data),
      .rd_out    (bank_rd[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
    d_tag  <= c_tag;
    d_hit  <= c_valid && c_hit;
    d_rule <= c_rule;
    d_bank <= c_bank;
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  // The reset register masks valid in the first reset cycle too, so no
  // result leaves on the edge that starts the reset.
  assign res_valid = valid_q && srst_n;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= d_valid;
    end
    res_tag    <= d_tag;
    res_hit    <= d_hit;
    res_rule   <= d_hit ? d_rule : '0;
    res_action <= d_hit ? bank_rd[d_bank] : default_action;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  write_data_stable : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    write_capture && $past(srst_n, 10) === 1'b1 |-> !write_pending
  );

  write_owns_stage : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    write_fire && $past(srst_n, 10) === 1'b1 |-> !(b_valid && b_hit)
  );

  round_two_matches_hold : assert property (
    @(posedge clk) disable iff (srst_n !== 1'b1)
    $past(srst_n, 10) === 1'b1 |-> (a_valid && a_round2) == held_sent[HOLD_DEPTH-1]
  );

endmodule
