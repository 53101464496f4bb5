// ============================================================================
// pcl_tb_scoreboard.sv : shadow tables, write history and result checks
// ============================================================================
package pcl_tb_scoreboard;

  import pcl_pkg::*;
  import pcl_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  int    errors      = 0;
  bit    trace       = 1'b0;
  int    error_limit = 30;
  string test_name   = "none";

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors == error_limit)
      $display("ERROR further errors not printed");
  endfunction

  // ---------------------------------------------------------------------------
  // Shadow and write history
  // ---------------------------------------------------------------------------
  localparam int WRITE_PENDING = 0;
  localparam int WRITE_OKAY    = 1;
  localparam int WRITE_ERROR   = 2;
  localparam int WRITE_APPLIED = 3;

  typedef struct {
    int           id;
    logic [31:0]  target;
    logic [383:0] data;
    logic [383:0] old_data;
    bit           old_set;
    realtime      start_time;
    realtime      end_time;
    longint       start_cycle;
    longint       end_cycle;
    int           state;
    int           before_seq;
    int           after_seq;
  } write_entry_t;

  pcl_tb_tables shadow    = new;
  write_entry_t history[$];
  int           write_count = 0;
  int           okay_count  = 0;

  // Node, rule, action, root and default writes each name one entry
  function automatic bit same_entry(logic [31:0] first, logic [31:0] second);
    if (first[2:0] != second[2:0])
      return 1'b0;
    case (first[2:0])
      TGT_NODE:    return first[5:4] == second[5:4] && first[25:16] == second[25:16];
      TGT_RULE:    return first[5:4] == second[5:4] && first[26:16] == second[26:16];
      TGT_ROOT:    return first[5:4] == second[5:4] && first[16] == second[16];
      TGT_ACTION:  return first[28:16] == second[28:16];
      default:     return 1'b1;
    endcase
  endfunction

  function automatic int find_write(int id);
    foreach (history[position])
      if (history[position].id == id)
        return position;
    return -1;
  endfunction

  function automatic int begin_write(logic [31:0] target, logic [383:0] data, realtime start_time,
                                     longint start_cycle);
    write_entry_t entry;
    entry.id          = write_count++;
    entry.target      = target;
    entry.data        = data;
    entry.start_time  = start_time;
    entry.end_time    = 0;
    entry.start_cycle = start_cycle;
    entry.end_cycle   = 0;
    entry.state       = WRITE_PENDING;
    entry.before_seq  = -1;
    entry.after_seq   = 1 << 30;
    shadow.read(target, entry.old_data, entry.old_set);
    shadow.write(target, data);
    history.push_back(entry);
    return entry.id;
  endfunction

  // An ERROR leaves the outcome open. Lookups accepted after settle_time
  // decide it, and every later lookup must agree.
  function automatic void end_write(int id, bit okay, realtime end_time, realtime settle_time,
                                    longint end_cycle);
    int position;
    position = find_write(id);
    if (position < 0)
      return;
    history[position].end_cycle = end_cycle;
    if (okay) begin
      okay_count++;
      history[position].state    = WRITE_OKAY;
      history[position].end_time = end_time;
      for (int older = position - 1; older >= 0; older--)
        if (history[older].state == WRITE_ERROR && same_entry(history[older].target, history[position].target)) begin
          history.delete(older);
          position--;
        end
    end else if (history[position].data == history[position].old_data && history[position].old_set) begin
      history.delete(position);
    end else begin
      history[position].state    = WRITE_ERROR;
      history[position].end_time = settle_time;
    end
  endfunction

  function automatic int open_errors();
    int count;
    count = 0;
    foreach (history[position])
      count += (history[position].state == WRITE_ERROR);
    return count;
  endfunction

  // A commit refused because the core was seen in reset is not made
  function automatic void drop_write(int id);
    int position;
    position = find_write(id);
    if (position >= 0)
      resolve_dropped(position);
  endfunction

  function automatic void undo(int position);
    shadow.write(history[position].target, history[position].old_data, history[position].old_set);
  endfunction

  function automatic void redo(int position);
    shadow.write(history[position].target, history[position].data);
  endfunction

  function automatic bit newer_on_same_entry(int position);
    for (int newer = position + 1; newer < history.size(); newer++)
      if (same_entry(history[newer].target, history[position].target))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void resolve_dropped(int position);
    for (int newer = position + 1; newer < history.size(); newer++)
      if (same_entry(history[newer].target, history[position].target)) begin
        history[newer].old_data = history[position].old_data;
        history[newer].old_set  = history[position].old_set;
      end
    if (!newer_on_same_entry(position))
      undo(position);
    history.delete(position);
  endfunction

  // ---------------------------------------------------------------------------
  // Outstanding lookups
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [311:0] key;
    logic [15:0]  tag;
    int           seq;
    realtime      accept_time;
    longint       accept_cycle;
    bit           may_drop;
    bit           has_expect;
    result_t      expect_result;
    int           expect_rounds;
  } lookup_t;

  lookup_t outstanding[$];

  localparam int VIEW_EITHER = 0;
  localparam int VIEW_BEFORE = 1;
  localparam int VIEW_AFTER  = 2;

  typedef struct {
    int     id;
    int     seq;
    longint dispatch;
    int     rounds;
    int     old_rounds;
    int     view;
  } observation_t;

  observation_t observations[$];

  int     key_count       = 0;
  longint result_count    = 0;
  longint hit_count       = 0;
  longint two_round_count = 0;
  longint dropped_count   = 0;

  bit          core_reset_pin  = 1'b0;
  longint      reset_cycle     = -1000;
  logic [27:0] saved_root[PARTS][2];
  logic [38:0] saved_default;

  // Dispatch slots inferred from result timing
  bit     slot_used[longint];
  bit     slot_maybe[longint];
  longint slot_of_seq[int];
  longint accept_of_seq[int];

  // Latency statistics by phase
  int latency_min = 1 << 30;
  int latency_max = 0;

  function automatic void clear_latency();
    latency_min = 1 << 30;
    latency_max = 0;
  endfunction

  function automatic void accept(logic [311:0] key, logic [15:0] tag, longint cycle, realtime time_now,
                                 bit has_expect = 1'b0, result_t expect_result = '0, int expect_rounds = 0);
    lookup_t entry;
    entry.key           = key;
    entry.tag           = tag;
    entry.seq           = key_count++;
    entry.accept_time   = time_now;
    entry.accept_cycle  = cycle;
    entry.may_drop      = core_reset_pin || cycle <= reset_cycle + KEY_READY_EFFECT_EDGES;
    entry.has_expect    = has_expect;
    entry.expect_result = expect_result;
    entry.expect_rounds = expect_rounds;
    outstanding.push_back(entry);
  endfunction

  function automatic int pending_count();
    int count;
    count = 0;
    foreach (outstanding[position])
      if (!outstanding[position].may_drop)
        count++;
    return count;
  endfunction

  // The pin is asserted asynchronously, and results may still leave until the
  // logic reset takes effect, so those are checked against the old roots.
  // Keys accepted until then are dropped or answered.
  function automatic void core_reset_assert(longint cycle);
    int oldest;
    core_reset_pin = 1'b1;
    reset_cycle    = cycle;
    oldest         = key_count;
    foreach (outstanding[position]) begin
      outstanding[position].may_drop = 1'b1;
      if (outstanding[position].seq < oldest)
        oldest = outstanding[position].seq;
    end
    foreach (saved_root[partition, tree])
      saved_root[partition][tree] = shadow.root[partition][tree];
    saved_default = shadow.default_action;
    for (int position = history.size() - 1; position >= 0; position--)
      if (history[position].target[2:0] == TGT_ROOT || history[position].target[2:0] == TGT_DEFAULT)
        history.delete(position);
    shadow.core_reset();
    check_dispatch_order(oldest);
    slot_used.delete();
    slot_maybe.delete();
    slot_of_seq.delete();
    accept_of_seq.delete();
  endfunction

  function automatic void core_reset_release();
    core_reset_pin = 1'b0;
  endfunction

  // Lookups dropped by a reset never return, so forget them once it is over
  function automatic void forget_dropped();
    for (int position = outstanding.size() - 1; position >= 0; position--)
      if (outstanding[position].may_drop) begin
        outstanding.delete(position);
        dropped_count++;
      end
  endfunction

  function automatic void prune(realtime time_now);
    realtime oldest;
    oldest = time_now;
    foreach (outstanding[position])
      if (outstanding[position].accept_time < oldest)
        oldest = outstanding[position].accept_time;
    for (int position = history.size() - 1; position >= 0; position--)
      if ((history[position].state == WRITE_OKAY || history[position].state == WRITE_APPLIED)
          && history[position].end_time < oldest)
        history.delete(position);
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate table states for one lookup
  // ---------------------------------------------------------------------------
  typedef struct {
    result_t result;
    int      rounds;
    bit      unknown;
    int      top;
    int      undone[$];
  } candidate_t;

  candidate_t candidates[$];

  // Open ERROR writes are tried in every combination, up to this many
  localparam int OPEN_LIMIT = 6;

  function automatic void add_candidate(logic [311:0] key, int top, int undone[$]);
    candidate_t candidate;
    candidate.result  = shadow.lookup(key, candidate.rounds);
    candidate.unknown = shadow.unknown_read;
    candidate.top     = top;
    candidate.undone  = undone;
    candidates.push_back(candidate);
  endfunction

  function automatic bit newer_on_same_entry_below(int position, int limit);
    for (int newer = position + 1; newer <= limit; newer++)
      if (same_entry(history[newer].target, history[position].target))
        return 1'b1;
    return 1'b0;
  endfunction

  // Whether a candidate state holds a write: 1 made, 0 not made, 2 hidden
  // by a newer write to the same entry
  function automatic int write_status(candidate_t candidate, int position);
    if (position > candidate.top)
      return 0;
    foreach (candidate.undone[index])
      if (candidate.undone[index] == position)
        return 0;
    if (newer_on_same_entry_below(position, candidate.top))
      return 2;
    return 1;
  endfunction

  // Each prefix of the writes that may or may not be visible gives one
  // state, and in each the open ERROR writes are tried made and not made.
  function automatic int build_candidates(lookup_t lookup, realtime result_time, bit use_saved_roots,
                                          output int window[$]);
    int          position;
    logic [27:0] live_root[PARTS][2];
    logic [38:0] live_default;

    candidates.delete();
    window.delete();
    if (use_saved_roots) begin
      foreach (live_root[partition, tree]) begin
        live_root[partition][tree] = shadow.root[partition][tree];
        shadow.root[partition][tree] = saved_root[partition][tree];
      end
      live_default = shadow.default_action;
      shadow.default_action = saved_default;
    end

    position = history.size() - 1;
    while (position >= 0 && history[position].start_time >= result_time) begin
      undo(position);
      position--;
    end
    forever begin
      int open[$];
      for (int older = position; older >= 0 && open.size() < OPEN_LIMIT; older--)
        if (history[older].state == WRITE_ERROR && !newer_on_same_entry_below(older, position))
          open.push_back(older);
      for (int combination = 0; combination < (1 << open.size()); combination++) begin
        int undone[$];
        foreach (open[bit_index])
          if (combination[bit_index]) begin
            undo(open[bit_index]);
            undone.push_back(open[bit_index]);
          end
        add_candidate(lookup.key, position, undone);
        for (int bit_index = open.size() - 1; bit_index >= 0; bit_index--)
          if (combination[bit_index])
            redo(open[bit_index]);
      end
      if (position < 0)
        break;
      if ((history[position].state == WRITE_OKAY || history[position].state == WRITE_APPLIED)
          && history[position].end_time <= lookup.accept_time)
        break;
      window.push_back(position);
      undo(position);
      position--;
    end

    for (int redo_position = position + 1; redo_position < history.size(); redo_position++)
      redo(redo_position);
    if (use_saved_roots) begin
      foreach (live_root[partition, tree])
        shadow.root[partition][tree] = live_root[partition][tree];
      shadow.default_action = live_default;
    end
    return candidates.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Result check
  // ---------------------------------------------------------------------------
  function automatic void check_result(result_t seen, logic [15:0] tag, longint cycle, realtime time_now);
    int      position;
    lookup_t lookup;
    int      window[$];
    bit      match[$];
    int      match_count;
    int      rounds;
    bit      all_unknown;
    string   expected_text;
    longint  dispatch;

    result_count++;
    if (seen.hit)
      hit_count++;

    // With repeated tags, take the oldest lookup whose result this can be
    position = -1;
    foreach (outstanding[index])
      if (outstanding[index].tag == tag) begin
        int      rounds_now;
        result_t guess;
        if (position < 0)
          position = index;
        guess = shadow.lookup(outstanding[index].key, rounds_now);
        if (result_equal(seen, guess)) begin
          position = index;
          break;
        end
      end
    if (position < 0) begin
      fail($sformatf("result tag %h has no outstanding lookup (%s)", tag, result_text(seen)));
      return;
    end
    lookup = outstanding[position];
    outstanding.delete(position);

    if (lookup.may_drop && cycle >= reset_cycle + RESET_EFFECT_EDGES) begin
      fail($sformatf("result tag %h of a lookup dropped by the core reset left after the reset took effect (%s)",
                     tag, result_text(seen)));
      return;
    end

    // The round count belongs to the tables that round one read, which need
    // not be the ones the result matches, so it is known only when every
    // candidate state agrees on it.
    void'(build_candidates(lookup, time_now, lookup.may_drop, window));
    match_count     = 0;
    rounds      = -1;
    all_unknown = 1'b1;
    expected_text = "";
    foreach (candidates[index]) begin
      match.push_back(!candidates[index].unknown && result_equal(seen, candidates[index].result));
      if (!candidates[index].unknown)
        all_unknown = 1'b0;
      if (match[index])
        match_count++;
      if (rounds < 0)
        rounds = candidates[index].rounds;
      else if (rounds != candidates[index].rounds)
        rounds = 0;
      expected_text = {expected_text, (index > 0) ? " or " : "", result_text(candidates[index].result)};
    end

    if (all_unknown) begin
      fail($sformatf("lookup tag %h reads table entries the test never wrote", tag));
      return;
    end
    if (match_count == 0) begin
      fail($sformatf("result tag %h key %h: expected %s, seen %s", tag, lookup.key, expected_text,
                     result_text(seen)));
      return;
    end

    if (lookup.has_expect) begin
      if (!result_equal(seen, lookup.expect_result))
        fail($sformatf("result tag %h: vector file expects %s, seen %s", tag,
                       result_text(lookup.expect_result), result_text(seen)));
      if (rounds > 0 && lookup.expect_rounds != rounds)
        fail($sformatf("lookup tag %h: vector file gives %0d rounds, bench walk %0d", tag,
                       lookup.expect_rounds, rounds));
    end

    if (rounds == 2)
      two_round_count++;
    dispatch = -1;
    if (!lookup.may_drop && rounds > 0)
      dispatch = check_slots(lookup, rounds, cycle);
    if (!lookup.may_drop && rounds == 0) begin
      slot_maybe[cycle - (R1_LATENCY - 1)]         = 1'b1;
      slot_maybe[cycle - (R1_LATENCY - 1) - R]     = 1'b1;
      slot_maybe[cycle - (R1_LATENCY - 1) - 2 * R] = 1'b1;
    end
    check_order(lookup, window, match, dispatch, rounds);
    resolve_errors(lookup, match);
    if (cycle - lookup.accept_cycle < latency_min)
      latency_min = cycle - lookup.accept_cycle;
    if (cycle - lookup.accept_cycle > latency_max)
      latency_max = cycle - lookup.accept_cycle;
    prune(time_now);
  endfunction

  // A lookup whose result shows only the older tables was dispatched before
  // the write, and one that needed one round in the older tables yet shows only
  // the newer ones was dispatched after it.
  function automatic void check_order(lookup_t lookup, int window[$], bit match[$], longint dispatch,
                                      int rounds);
    foreach (window[depth]) begin
      int position;
      bit only_before;
      bit only_after;
      int old_rounds;
      position    = window[depth];
      only_before = 1'b1;
      only_after  = 1'b1;
      old_rounds  = 0;
      foreach (candidates[index]) begin
        if (candidates[index].top == position - 1 && candidates[index].undone.size() == 0)
          old_rounds = candidates[index].rounds;
        if (!match[index])
          continue;
        if (candidates[index].top < position)
          only_after = 1'b0;
        else
          only_before = 1'b0;
      end
      if (dispatch >= 0) begin
        observation_t observation;
        observation.id       = history[position].id;
        observation.seq      = lookup.seq;
        observation.dispatch = dispatch;
        observation.rounds     = rounds;
        observation.old_rounds = old_rounds;
        observation.view     = only_before ? VIEW_BEFORE : (only_after ? VIEW_AFTER : VIEW_EITHER);
        observations.push_back(observation);
      end
      if (only_before && lookup.seq > history[position].before_seq)
        history[position].before_seq = lookup.seq;
      if (only_after && old_rounds == 1 && lookup.seq < history[position].after_seq)
        history[position].after_seq = lookup.seq;
      if (history[position].before_seq > history[position].after_seq)
        fail($sformatf("write %0d (target %h): lookup %0d saw the tables after it, later lookup %0d before it",
                       history[position].id, history[position].target, history[position].after_seq,
                       history[position].before_seq));
    end
  endfunction

  // A lookup decides an open ERROR write when every state it matches holds
  // the write the same way and some state it does not match holds it the
  // other way.
  function automatic void resolve_errors(lookup_t lookup, bit match[$]);
    for (int position = history.size() - 1; position >= 0; position--) begin
      bit matched_made;
      bit matched_not;
      bit tried_made;
      bit tried_not;
      if (history[position].state != WRITE_ERROR || lookup.accept_time < history[position].end_time)
        continue;
      matched_made = 1'b0;
      matched_not  = 1'b0;
      tried_made   = 1'b0;
      tried_not    = 1'b0;
      foreach (candidates[index]) begin
        int status;
        status = write_status(candidates[index], position);
        if (status == 1)
          tried_made = 1'b1;
        if (status == 0)
          tried_not = 1'b1;
        if (!match[index])
          continue;
        if (status == 1)
          matched_made = 1'b1;
        if (status == 0)
          matched_not = 1'b1;
      end
      if (!tried_made || !tried_not || matched_made == matched_not)
        continue;
      if (trace)
        $display("TRACE %0.3f ns: write %0d (target %h data %h) %s, decided by lookup tag %h", $realtime,
                 history[position].id, history[position].target, history[position].data[38:0],
                 matched_made ? "was made" : "was not made", lookup.tag);
      if (matched_made)
        history[position].state = WRITE_APPLIED;
      else
        resolve_dropped(position);
    end
  endfunction

  function automatic longint check_slots(lookup_t lookup, int rounds, longint cycle);
    longint dispatch;
    dispatch = cycle - (R1_LATENCY - 1) - R * (rounds - 1);
    if (dispatch <= lookup.accept_cycle) begin
      fail($sformatf("result tag %h (%0d rounds) left %0d cycles after its key was accepted",
                     lookup.tag, rounds, cycle - lookup.accept_cycle));
      return -1;
    end
    if (slot_used.exists(dispatch))
      fail($sformatf("lookup tag %h: dispatch slot %0d (from result timing) already used", lookup.tag, dispatch));
    slot_used[dispatch] = 1'b1;
    if (rounds == 2) begin
      if (slot_used.exists(dispatch + R))
        fail($sformatf("lookup tag %h: round-two slot %0d already used", lookup.tag, dispatch + R));
      slot_used[dispatch + R] = 1'b1;
    end
    slot_of_seq[lookup.seq]   = dispatch;
    accept_of_seq[lookup.seq] = lookup.accept_cycle;
    if (trace)
      $display("TRACE lookup %0d tag %h: accepted %0d, dispatched %0d, %0d rounds, result %0d", lookup.seq,
               lookup.tag, lookup.accept_cycle, dispatch, rounds, cycle);
    if (slot_of_seq.exists(lookup.seq - 1) && slot_of_seq[lookup.seq - 1] >= dispatch)
      fail($sformatf("lookup tag %h dispatched at %0d, not after the key before it (%0d)", lookup.tag,
                     dispatch, slot_of_seq[lookup.seq - 1]));
    if (slot_of_seq.exists(lookup.seq + 1) && slot_of_seq[lookup.seq + 1] <= dispatch)
      fail($sformatf("lookup tag %h dispatched at %0d, not before the key after it (%0d)", lookup.tag,
                     dispatch, slot_of_seq[lookup.seq + 1]));
    return dispatch;
  endfunction

  // A key waits only for round-two lookups, older keys and at most one
  // write, so at most one slot between its acceptance and its dispatch may
  // carry no lookup.
  function automatic void check_dispatch_order(int below_seq = 1 << 30);
    foreach (slot_of_seq[seq]) begin
      int free;
      if (seq >= below_seq)
        continue;
      free = 0;
      for (longint slot = accept_of_seq[seq] + 1; slot < slot_of_seq[seq]; slot++)
        if (!slot_used.exists(slot) && !slot_maybe.exists(slot))
          free++;
      if (free > 1) begin
        fail($sformatf("lookup %0d accepted at cycle %0d waited until slot %0d past %0d slots that carried no lookup",
                       seq, accept_of_seq[seq], slot_of_seq[seq], free));
        break;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write slots
  // ---------------------------------------------------------------------------
  // Under a key stream that never runs dry, every slot carries a lookup
  // except a write slot, so a commit's write slot is the one free slot
  // between the start of the commit and its end.
  bit     offset_covered[R] = '{default: 1'b0};
  longint last_write_slot = -1;
  int     slots_found     = 0;
  int     straddles_told  = 0;

  function automatic longint find_write_slot(longint first, longint last);
    longint slot;
    int     free;
    slot = -1;
    free = 0;
    for (longint index = first; index <= last; index++)
      if (!slot_used.exists(index)) begin
        slot = index;
        free++;
      end
    return (free == 1) ? slot : -1;
  endfunction

  function automatic void check_write_slot(int id, longint slot, longint end_cycle);
    slots_found++;
    if (end_cycle < slot + ACK_LATENCY)
      fail($sformatf("write %0d: commit completed at cycle %0d, less than %0d cycles after its slot %0d",
                     id, end_cycle, ACK_LATENCY, slot));
    if (last_write_slot >= 0 && slot - last_write_slot < WRITE_GAP)
      fail($sformatf("write %0d: slot %0d only %0d slots after the previous write", id, slot,
                     slot - last_write_slot));
    last_write_slot = slot;
    foreach (observations[index]) begin
      observation_t observation;
      observation = observations[index];
      if (observation.id != id)
        continue;
      if (observation.dispatch > slot && observation.view == VIEW_BEFORE)
        fail($sformatf("write %0d at slot %0d: lookup %0d dispatched at %0d saw the tables before it", id, slot,
                       observation.seq, observation.dispatch));
      if (observation.dispatch < slot && (observation.old_rounds == 1 || observation.dispatch + R < slot)
          && observation.view == VIEW_AFTER)
        fail($sformatf("write %0d at slot %0d: lookup %0d dispatched at %0d saw the tables after it", id, slot,
                       observation.seq, observation.dispatch));
      if (observation.rounds == 2 && observation.dispatch < slot && slot < observation.dispatch + R) begin
        offset_covered[slot - observation.dispatch] = 1'b1;
        if (observation.view != VIEW_EITHER)
          straddles_told++;
      end
    end
  endfunction

  function automatic int offsets_covered();
    int count;
    count = 0;
    for (int offset = 1; offset < R; offset++)
      count += offset_covered[offset];
    return count;
  endfunction

endpackage
