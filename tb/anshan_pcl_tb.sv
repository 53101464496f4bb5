// ============================================================================
// anshan_pcl_tb.sv : top-level self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module anshan_pcl_tb;

  import pcl_pkg::*;
  import pcl_tb_pkg::*;
  import pcl_tb_scoreboard::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  realtime core_period   = 0.69;
  realtime fabric_period = 1.25;
  logic    core_clk      = 1'b0;
  logic    fabric_clk    = 1'b0;
  logic    core_rst_n    = 1'b0;
  logic    fabric_rst_n  = 1'b0;
  longint  cycle         = 0;
  bit      armed         = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin
    #0.311;
    forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge core_clk)
    cycle++;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         key_valid;
  logic         key_ready;
  logic [311:0] key_data;
  logic [15:0]  key_tag;
  logic         res_valid;
  logic [15:0]  res_tag;
  logic         res_hit;
  logic [12:0]  res_rule;
  logic [38:0]  res_action;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_slave_phase;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [16:0]  scan_out;
  logic         test_mode = 1'b0;

  anshan_pcl dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_tag       (key_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_hit       (res_hit),
    .res_rule      (res_rule),
    .res_action    (res_action),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (17'h00000),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench units
  // ---------------------------------------------------------------------------
  pcl_tb_key_driver keys (
    .core_clk  (core_clk),
    .cycle     (cycle),
    .key_ready (key_ready),
    .key_valid (key_valid),
    .key_data  (key_data),
    .key_tag   (key_tag)
  );

  pcl_tb_result_monitor results (
    .core_clk   (core_clk),
    .cycle      (cycle),
    .res_valid  (res_valid),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_rule   (res_rule),
    .res_action (res_action)
  );

  pcl_tb_ahb_master bus (
    .fabric_clk  (fabric_clk),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hready      (ahb_hready),
    .slave_phase (ahb_slave_phase),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .hrdata      (ahb_hrdata)
  );

  pcl_tb_checkers checks (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .key_ready     (key_ready),
    .res_valid     (res_valid),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .slave_phase   (ahb_slave_phase),
    .armed         (armed)
  );

  // ---------------------------------------------------------------------------
  // Timing tasks
  // ---------------------------------------------------------------------------
  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose)
      $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // A point late in the core cycle, after every unit has sampled
  task automatic core_late();
    @(posedge core_clk);
    #(core_period * 0.9);
  endtask

  // Reset pins move in the middle of a cycle, away from both clocks' edges
  task automatic core_mid(real fraction = 0.4);
    @(posedge core_clk);
    #(core_period * fraction);
  endtask

  task automatic fabric_mid(real fraction = 0.4);
    @(posedge fabric_clk);
    #(fabric_period * fraction);
  endtask

  task automatic wait_key_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (key_ready !== 1'b1 && waited < limit) begin
      core_late();
      waited++;
    end
    if (key_ready !== 1'b1)
      fail($sformatf("key_ready still low %0d cycles after the core reset", limit));
  endtask

  // ---------------------------------------------------------------------------
  // Keys
  // ---------------------------------------------------------------------------
  logic [15:0] next_tag = 16'h0000;

  function automatic logic [15:0] new_tag();
    return next_tag++;
  endfunction

  function automatic void push_key(logic [311:0] key, int gap = 0);
    keys.push(key, new_tag(), gap);
  endfunction

  function automatic logic [127:0] random_address();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [311:0] random_key(logic [7:0] protocol, logic [7:0] zone,
                                              logic [15:0] source_port);
    return make_key(random_address(), random_address(), source_port, 16'($urandom), protocol, zone,
                    8'($urandom));
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    while ((!keys.empty() || pending_count() > 0) && waited < limit) begin
      core_late();
      waited++;
    end
    if (pending_count() > 0 || !keys.empty()) begin
      fail($sformatf("%0d lookups without a result after %0d cycles", pending_count(), limit));
      foreach (outstanding[index])
        if (index < 4)
          $display("  outstanding tag %h accepted at cycle %0d", outstanding[index].tag,
                   outstanding[index].accept_cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Table writes over the bus
  // ---------------------------------------------------------------------------
  logic [31:0] staged_data [12];
  bit          staged_known[12] = '{default: 1'b0};
  logic [31:0] staged_target;
  bit          staged_target_known = 1'b0;
  int          commit_waits_min;

  typedef struct {
    logic [31:0]  target;
    logic [383:0] data;
  } table_write_t;

  table_write_t table_writes[$];

  function automatic void add_write(logic [31:0] target, logic [383:0] data);
    table_writes.push_back('{target, data});
  endfunction

  function automatic void forget_staging();
    foreach (staged_known[word])
      staged_known[word] = 1'b0;
    staged_target_known = 1'b0;
  endfunction

  function automatic int data_words(logic [31:0] target);
    case (target[2:0])
      TGT_NODE: return 2;
      TGT_RULE: return 12;
      TGT_ROOT: return 1;
      default:  return 2;
    endcase
  endfunction

  // Stages only the words that differ from what the slave already holds
  function automatic int queue_commit(logic [31:0] target, logic [383:0] data);
    for (int word = 0; word < data_words(target); word++)
      if (!staged_known[word] || staged_data[word] != data[32 * word +: 32]) begin
        void'(bus.add(ADDR_DATA0 + 8'(4 * word), 1'b1, data[32 * word +: 32]));
        staged_data[word]  = data[32 * word +: 32];
        staged_known[word] = 1'b1;
      end
    if (!staged_target_known || staged_target != target) begin
      void'(bus.add(ADDR_TARGET, 1'b1, target));
      staged_target       = target;
      staged_target_known = 1'b1;
    end
    return bus.add(ADDR_COMMIT, 1'b1, 32'h0);
  endfunction

  function automatic void finish_commit(int id, int index, realtime settle, output bit error,
                                        output int waits);
    for (int position = 0; position < index; position++)
      if (bus.transfers[position].error) begin
        fail($sformatf("staging write to %h ended in ERROR", bus.transfers[position].address));
        forget_staging();
      end
    error = bus.transfers[index].error;
    waits = bus.transfers[index].waits;
    end_write(id, !error, bus.transfers[index].done_time,
              (settle > bus.transfers[index].done_time) ? settle : bus.transfers[index].done_time, cycle);
    if (!error && waits < commit_waits_min)
      fail($sformatf("commit OKAY after %0d wait states, fewer than the acknowledge latency allows (%0d)",
                     waits, commit_waits_min));
    if (!error && waits > HOLD_CYCLES)
      fail($sformatf("commit OKAY after %0d wait states, more than %0d", waits, HOLD_CYCLES));
  endfunction

  // Under a steady key stream each commit's window is kept, so that its
  // write slot can be found from the lookups' result times
  typedef struct {
    int     id;
    longint start_cycle;
    longint end_cycle;
    bit     done;
  } slot_probe_t;

  slot_probe_t slot_probes[$];
  bit          probing = 1'b0;

  // One process makes every commit, so callers stay small
  logic [31:0]  request_target;
  logic [383:0] request_data;
  realtime      request_settle;
  bit           request_error;
  int           request_waits;
  int           commit_requests    = 0;
  int           commit_completions = 0;

  task automatic commit(logic [31:0] target, logic [383:0] data, output bit error, output int waits,
                        input realtime settle = 0.0);
    request_target = target;
    request_data   = data;
    request_settle = settle;
    commit_requests++;
    wait (commit_completions == commit_requests);
    error = request_error;
    waits = request_waits;
  endtask

  initial begin
    forever begin
      int     index;
      int     id;
      longint start;
      wait (commit_completions != commit_requests);
      bus.clear();
      index = queue_commit(request_target, request_data);
      id    = begin_write(request_target, request_data, $realtime, cycle);
      start = cycle;
      bus.run();
      finish_commit(id, index, request_settle, request_error, request_waits);
      if (probing)
        slot_probes.push_back('{id, start, cycle, 1'b0});
      commit_completions++;
    end
  end

  task automatic write_table(logic [31:0] target, logic [383:0] data);
    bit error;
    int waits;
    commit(target, data, error, waits);
    if (error)
      fail($sformatf("commit of target %h ended in ERROR", target));
  endtask

  task automatic load_tables();
    foreach (table_writes[index])
      write_table(table_writes[index].target, table_writes[index].data);
    table_writes.delete();
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    int waits;
    bus.read_word(ADDR_STATUS, status, error, waits);
    if (error)
      fail("STATUS read ended in ERROR");
  endtask

  task automatic wait_hold_over(int limit = 400);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while (status[2] && polls < limit) begin
      read_status(status);
      polls++;
    end
    if (status[2])
      fail("post-reset hold never ended");
  endtask

  // ---------------------------------------------------------------------------
  // Table contents
  // ---------------------------------------------------------------------------
  function automatic logic [38:0] action_value(int number, int version = 0);
    logic [63:0] mixed;
    mixed = 64'h2545_f491_4f6c_dd1d * 64'(number + 1 + 8192 * version);
    return {mixed[63:40], 2'(version), 13'(number)};
  endfunction

  localparam logic [38:0] DEFAULT_ACTION = 39'h5a_a5c3_3c01;

  // Four partitions, each with a TCP tree that decides in round one and an
  // any-protocol tree that a UDP key reaches in round two. Each tree is a
  // path of eight nodes whose leaves share one bucket with falling lane
  // counts. Lane 0 of tree 0 matches every TCP key. Lanes 1 to 7 match one
  // zone, the same in every partition, and in tree 1 every lane sits behind
  // source and destination prefixes on two base addresses. In each lane the
  // partition with the longer prefix
  // has the lower rule number, so as a key's first differing address bit moves
  // down, the deciding rule passes from partition to partition.
  localparam logic [127:0] SOURCE_BASE      = 128'h2468_ace0_1357_9bdf_0f1e_2d3c_4b5a_6978;
  localparam logic [127:0] DESTINATION_BASE = 128'h3c4b_5a69_7887_96a5_b4c3_d2e1_0f1e_2d3c;

  function automatic int standard_length(int partition, int lane);
    if (lane == 0)
      return 125 + (partition + 1) % PARTS;
    return (partition == 1 && lane == 7) ? 128 : (37 * partition + 19 * lane) % 129;
  endfunction

  // Tree 0 matches on zone alone, so that a key aimed at a threshold shows
  // which leaf, and so how many lanes, it reached. Tree 1 holds the prefixes.
  function automatic bit standard_prefixed(int tree, int lane);
    return tree == 1;
  endfunction

  function automatic int standard_number(int partition, int tree, int lane);
    int values[PARTS];
    int rank;
    rank = 0;
    for (int other = 0; other < PARTS; other++)
      if (standard_length(other, lane) > standard_length(partition, lane))
        rank++;
    if (lane == 0)
      return (tree == 0) ? 900 + partition : 5000 + rank;
    foreach (values[index])
      values[index] = (131 * lane + 223 * index) % 880;
    values.sort();
    return ((tree == 0) ? 16 : 4016) + values[rank];
  endfunction

  function automatic int standard_tag(int partition, int tree);
    int tag;
    tag = standard_number(partition, tree, 0);
    for (int lane = 1; lane < LANES; lane++)
      if (standard_number(partition, tree, lane) < tag)
        tag = standard_number(partition, tree, lane);
    return tag;
  endfunction

  function automatic logic [31:0] standard_threshold(int partition, int tree, int level);
    return {8'hc0, 24'(32'h9e3779 * partition + 32'h7f4a7c * tree + 32'h5851f4 * level + 32'h1234)};
  endfunction

  function automatic rule_fields_t standard_rule(int partition, int tree, int lane);
    rule_fields_t rule;
    rule = rule_any(standard_number(partition, tree, lane));
    if (tree == 0) begin
      rule.protocol_any = 1'b0;
      rule.protocol     = 8'd6;
    end else if (lane == 0) begin
      rule.source_port_high = 16'hfffe;
    end
    if (lane != 0) begin
      rule.zone_any = 1'b0;
      rule.zone     = 8'(lane);
    end
    if (standard_prefixed(tree, lane)) begin
      rule.source             = SOURCE_BASE;
      rule.source_length      = 8'(standard_length(partition, lane));
      rule.destination        = DESTINATION_BASE;
      rule.destination_length = 8'(standard_length(partition, lane));
    end
    return rule;
  endfunction

  function automatic void standard_tables();
    for (int partition = 0; partition < PARTS; partition++)
      for (int tree = 0; tree < 2; tree++) begin
        for (int level = 0; level < LEVELS; level++) begin
          logic [13:0] left;
          logic [13:0] right;
          left  = (level < LEVELS - 1) ? child_node(tree) : child_leaf(tree, 8);
          right = child_leaf(tree, (level < LEVELS - 1) ? 7 - level : 5);
          add_write(node_target(partition, level, tree),
                    node_word(standard_threshold(partition, tree, level), level, left, right));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          add_write(rule_target(partition, tree, lane), rule_word(standard_rule(partition, tree, lane)));
          add_write(action_target(standard_number(partition, tree, lane)),
                    384'(action_value(standard_number(partition, tree, lane))));
        end
        add_write(root_target(partition, tree),
                  root_word(1'b1, child_node(tree), standard_tag(partition, tree)));
      end
    add_write(default_target(), 384'(DEFAULT_ACTION));
  endfunction

  // Half of the keys flip at most one bit of one base address, so the
  // matched prefix length takes every value up to 128, and a quarter of the
  // flips fall in the last eight bits, where only the longest prefixes look.
  // The other half aim at one level, with one bit flipped from one
  // partition's threshold there and every slice above it well below the
  // thresholds.
  function automatic logic [255:0] near_bases();
    int draw;
    int position;
    draw = $urandom_range(0, 191);
    if (draw >= 176)
      return {SOURCE_BASE, DESTINATION_BASE};
    position = (draw < 128) ? draw : (draw - 128) % 8;
    if ($urandom_range(0, 1))
      return {SOURCE_BASE ^ (128'h1 << position), DESTINATION_BASE};
    return {SOURCE_BASE, DESTINATION_BASE ^ (128'h1 << position)};
  endfunction

  function automatic logic [255:0] near_thresholds();
    logic [255:0] addresses;
    int           partition;
    int           tree;
    int           aimed;
    partition = $urandom_range(0, PARTS - 1);
    tree      = $urandom_range(0, 1);
    aimed     = $urandom_range(0, LEVELS - 1);
    for (int level = 0; level < LEVELS; level++)
      if (level == aimed)
        addresses[255 - 32 * level -: 32] = standard_threshold(partition, tree, level) ^ (32'h1 << $urandom_range(0, 31));
      else if (level < aimed)
        addresses[255 - 32 * level -: 32] = 32'($urandom_range(0, 32'hbfff_ffff));
      else
        addresses[255 - 32 * level -: 32] = $urandom;
    return addresses;
  endfunction

  localparam int KEY_ROUND_ONE = 0;
  localparam int KEY_ROUND_TWO = 1;
  localparam int KEY_MISS      = 2;

  function automatic logic [311:0] standard_key(int kind);
    logic [255:0] addresses;
    logic [7:0]   protocol;
    logic [7:0]   zone;
    logic [15:0]  source_port;
    addresses = $urandom_range(0, 1) ? near_bases() : near_thresholds();
    case (kind)
      KEY_ROUND_ONE: begin
        protocol    = 8'd6;
        zone        = 8'($urandom_range(0, 9));
        source_port = 16'($urandom);
      end
      KEY_ROUND_TWO: begin
        protocol    = 8'd17;
        zone        = 8'($urandom_range(0, 9));
        source_port = 16'($urandom_range(0, 16'hfffe));
      end
      default: begin
        protocol    = 8'd17;
        zone        = 8'($urandom_range(40, 255));
        source_port = 16'hffff;
      end
    endcase
    return make_key(addresses[255:128], addresses[127:0], source_port, 16'($urandom), protocol, zone,
                    8'($urandom));
  endfunction

  // Small set for the round-two and reset cases. Partition 0 holds the better
  // tags, partition 3 a catch-all at rule 60, partition 1 searches its tree 1
  // first and partition 2 shares one bucket between a full and a 3-lane leaf.
  function automatic rule_fields_t zone_rule(int number, int zone);
    rule_fields_t rule;
    rule          = rule_any(number);
    rule.zone_any = 1'b0;
    rule.zone     = 8'(zone);
    return rule;
  endfunction

  localparam logic [31:0] SPLIT_ZONE_LOW  = 32'h0011_4000;
  localparam logic [31:0] SPLIT_ZONE_HIGH = 32'h0011_0800;

  function automatic void small_tables();
    rule_fields_t rule;
    int           numbers[$];

    add_write(rule_target(0, 0, 0), rule_word(zone_rule(40, 1)));
    add_write(rule_target(0, 1, 0), rule_word(zone_rule(50, 3)));
    add_write(rule_target(0, 1, 1), rule_word(rule_any(80)));
    add_write(rule_target(0, 1, 2), rule_word(zone_rule(55, 5)));
    add_write(node_target(0, 0, 0), node_word(32'h8000_0000, 8, child_node(0), child_leaf(1, 3)));
    add_write(node_target(0, 1, 0), node_word(32'hffff_ffff, 0, child_leaf(1, 3), child_empty()));

    add_write(rule_target(1, 0, 0), rule_word(zone_rule(70, 7)));
    add_write(rule_target(1, 1, 0), rule_word(zone_rule(45, 9)));
    add_write(rule_target(1, 1, 1), rule_word(rule_any(90)));

    for (int lane = 0; lane < LANES; lane++) begin
      rule = (lane < 3) ? zone_rule(25 + lane, 8'hee) : rule_any(17 + lane);
      rule.protocol_any = 1'b0;
      rule.protocol     = 8'd17;
      add_write(rule_target(2, 4, lane), rule_word(rule));
    end
    add_write(node_target(2, 0, 0), node_word(SPLIT_ZONE_LOW, 9, child_leaf(4, 8), child_leaf(4, 3)));

    add_write(rule_target(3, 0, 0), rule_word(rule_any(60)));

    numbers = '{19, 20, 21, 22, 23, 24, 25, 26, 27, 40, 45, 50, 55, 60, 70, 80, 90};
    foreach (numbers[index])
      add_write(action_target(numbers[index]), 384'(action_value(numbers[index])));
    add_write(default_target(), 384'(DEFAULT_ACTION));
    small_roots();
  endfunction

  function automatic void small_roots();
    add_write(root_target(0, 0), root_word(1'b1, child_leaf(0, 1), 40));
    add_write(root_target(0, 1), root_word(1'b1, child_node(0), 50));
    add_write(root_target(1, 0), root_word(1'b1, child_leaf(0, 1), 70));
    add_write(root_target(1, 1), root_word(1'b1, child_leaf(1, 2), 45));
    add_write(root_target(2, 1), root_word(1'b1, child_node(0), 20));
    add_write(root_target(3, 0), root_word(1'b1, child_leaf(0, 1), 60));
  endfunction

  function automatic logic [311:0] small_key(int zone, int protocol = 6);
    return random_key(8'(protocol), 8'(zone), 16'($urandom));
  endfunction

  // Keys of the small set by expected outcome
  function automatic logic [311:0] small_mixed_key();
    case ($urandom_range(0, 7))
      0:       return small_key(2);
      1:       return small_key(5);
      2:       return small_key(1);
      3:       return small_key(3);
      4:       return small_key(7);
      5:       return small_key(8'h10, 17);
      6:       return small_key(8'h50, 17);
      default: return small_key(8'hee, 17);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Key feeder
  // ---------------------------------------------------------------------------
  localparam int FEED_STANDARD  = 0;
  localparam int FEED_SMALL     = 1;
  localparam int FEED_CATCH_ALL = 2;

  bit feeding   = 1'b0;
  int feed_mode = FEED_STANDARD;

  task automatic feeder();
    while (feeding) begin
      if (keys.queue.size() < 8)
        case (feed_mode)
          FEED_STANDARD:  push_key(standard_key($urandom_range(0, 2)));
          FEED_CATCH_ALL: push_key(make_key(SOURCE_BASE, DESTINATION_BASE, 16'($urandom_range(0, 16'hfffe)),
                                            16'($urandom), 8'd17, 8'($urandom_range(40, 255)), 8'($urandom)));
          default:        push_key(small_mixed_key());
        endcase
      @(posedge core_clk);
    end
  endtask

  task automatic start_feeder(int mode);
    feed_mode = mode;
    feeding   = 1'b1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 1'b0;
    @(posedge core_clk);
  endtask

  // ===========================================================================
  // Workload
  // ===========================================================================
  localparam int BLOCK   = 2 * R;
  localparam int WINDOWS = 8;

  task automatic measure_rate(output longint count);
    longint first;
    core_late();
    first = results.count;
    core_cycles(BLOCK * WINDOWS);
    #(core_period * 0.9);
    count = results.count - first;
  endtask

  // Each partition in turn is the only one with a TCP tree. For every level
  // and every bit of its threshold, a key flips that bit and keeps well below
  // the thresholds elsewhere, and its zone picks the lane that only the left
  // branch's leaf holds.
  task automatic compare_sweep();
    for (int partition = 0; partition < PARTS; partition++) begin
      for (int other = 0; other < PARTS; other++)
        if (other != partition)
          write_table(root_target(other, 0), root_word(1'b0, child_node(0), standard_tag(other, 0)));
      for (int level = 0; level < LEVELS; level++)
        for (int position = 0; position < 32; position++) begin
          logic [255:0] addresses;
          for (int slice = 0; slice < LEVELS; slice++)
            addresses[255 - 32 * slice -: 32] = (slice == level) ?
                standard_threshold(partition, 0, level) ^ (32'h1 << position) : 32'h1000_0000;
          push_key(make_key(addresses[255:128], addresses[127:0], 16'($urandom), 16'($urandom), 8'd6,
                            8'((level < LEVELS - 1) ? 7 - level : 6), 8'($urandom)));
        end
      keys.wait_empty();
      for (int other = 0; other < PARTS; other++)
        if (other != partition)
          write_table(root_target(other, 0), root_word(1'b1, child_node(0), standard_tag(other, 0)));
    end
    drain();
  endtask

  task automatic test_workload();
    longint r1_count;
    longint r2_count;
    int     r1_latency;

    standard_tables();
    load_tables();
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));

    clear_latency();
    for (int index = 0; index < 720; index++)
      push_key(standard_key(KEY_ROUND_ONE));
    core_cycles(R1_LATENCY + BLOCK);
    measure_rate(r1_count);
    keys.wait_empty();
    drain();
    r1_latency = latency_max;
    if (latency_min != R1_LATENCY || latency_max != R1_LATENCY)
      fail($sformatf("round-one latency %0d to %0d cycles with no contention, expected exactly %0d",
                     latency_min, latency_max, R1_LATENCY));
    if (r1_count != BLOCK * WINDOWS)
      fail($sformatf("round-one phase: %0d results in %0d cycles, expected one per cycle", r1_count,
                     BLOCK * WINDOWS));

    for (int index = 0; index < 560; index++)
      push_key(standard_key(KEY_ROUND_TWO));
    core_cycles(2 * R + R1_LATENCY + 2 * BLOCK);
    measure_rate(r2_count);
    drain();
    if (r2_count != BLOCK * WINDOWS / 2)
      fail($sformatf("round-two phase: %0d results in %0d cycles, expected one per two cycles", r2_count,
                     BLOCK * WINDOWS));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    compare_sweep();

    $display("FIGURE r1_lookups_per_kcycle %0d", r1_count * 1000 / (BLOCK * WINDOWS));
    $display("FIGURE r2_lookups_per_kcycle %0d", r2_count * 1000 / (BLOCK * WINDOWS));
    $display("FIGURE r1_latency_cycles %0d", r1_latency);
  endtask

  // ===========================================================================
  // Reference model cases
  // ===========================================================================
  localparam int CASE_WRITES  = 16384;
  localparam int CASE_LOOKUPS = 16384;

  logic [415:0] case_writes  [CASE_WRITES];
  logic [327:0] case_lookups [CASE_LOOKUPS];
  logic [71:0]  case_expect  [CASE_LOOKUPS];
  logic [3:0]   case_rounds  [CASE_LOOKUPS];
  logic [31:0]  case_meta    [2];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_model_case(string name);
    string directory;
    string files[5];
    int    write_total;
    int    lookup_total;

    if ($value$plusargs("cases=%s", directory))
      directory = {directory, "/", name};
    else
      directory = {"tests/cases/", name};
    files = '{"meta.hex", "writes.hex", "lookups.hex", "expect.hex", "rounds.hex"};
    foreach (files[index])
      if (!file_present({directory, "/", files[index]})) begin
        fail($sformatf("vector file %s/%s is missing", directory, files[index]));
        return;
      end

    $readmemh({directory, "/meta.hex"}, case_meta);
    write_total  = case_meta[0];
    lookup_total = case_meta[1];
    if (write_total > CASE_WRITES || lookup_total > CASE_LOOKUPS || lookup_total == 0) begin
      fail($sformatf("case %s: %0d writes and %0d lookups do not fit the bench", name, write_total,
                     lookup_total));
      return;
    end
    $readmemh({directory, "/writes.hex"}, case_writes, 0, (write_total > 0) ? write_total - 1 : 0);
    $readmemh({directory, "/lookups.hex"}, case_lookups, 0, lookup_total - 1);
    $readmemh({directory, "/expect.hex"}, case_expect, 0, lookup_total - 1);
    $readmemh({directory, "/rounds.hex"}, case_rounds, 0, lookup_total - 1);

    for (int index = 0; index < write_total; index++)
      write_table(case_writes[index][415:384], case_writes[index][383:0]);

    for (int index = 0; index < lookup_total; index++) begin
      result_t expect_result;
      expect_result.hit    = case_expect[index][52];
      expect_result.rule   = case_expect[index][51:39];
      expect_result.action = case_expect[index][38:0];
      if (case_expect[index][71:56] != case_lookups[index][15:0])
        fail($sformatf("case %s line %0d: expect tag %h differs from key tag %h", name, index,
                       case_expect[index][71:56], case_lookups[index][15:0]));
      keys.push(case_lookups[index][327:16], case_lookups[index][15:0], (index % 97 == 96) ? 3 : 0, 1'b1,
                expect_result, case_rounds[index]);
    end
    keys.wait_empty();
    drain();
    $display("CASE %s: %0d writes, %0d lookups", name, write_total, lookup_total);
  endtask

  // ===========================================================================
  // Table writes under traffic
  // ===========================================================================

  // Results of every lookup near a commit must be in before its slot is sought
  function automatic void find_slots(longint before_cycle);
    foreach (slot_probes[index]) begin
      longint slot;
      if (slot_probes[index].done || slot_probes[index].end_cycle > before_cycle)
        continue;
      slot_probes[index].done = 1'b1;
      slot = find_write_slot(slot_probes[index].start_cycle, slot_probes[index].end_cycle);
      if (slot >= 0)
        check_write_slot(slot_probes[index].id, slot, slot_probes[index].end_cycle);
    end
  endfunction

  // Every kind of write, each visible to part of the key stream
  task automatic writes_every_kind(int version);
    rule_fields_t rule;

    write_table(action_target(900), 384'(action_value(900, version + 1)));
    write_table(action_target(5000), 384'(action_value(5000, version + 1)));
    write_table(default_target(), 384'(DEFAULT_ACTION ^ 39'(version + 1)));

    rule = standard_rule(0, 0, 0);
    rule.number = 13'((version % 2 == 0) ? standard_number(0, 0, 7) : 900);
    write_table(rule_target(0, 0, 0), rule_word(rule));
    rule = standard_rule(1, 1, 4);
    rule.zone = (version % 2 == 0) ? 8'd9 : 8'd4;
    write_table(rule_target(1, 1, 4), rule_word(rule));

    write_table(node_target(0, 1, 0),
                node_word((version % 2 == 0) ? 32'h4000_0000 : standard_threshold(0, 0, 1), 1, child_node(0),
                          child_leaf(0, 6)));
    write_table(node_target(3, 0, 1),
                node_word((version % 2 == 0) ? 32'h2000_0000 : standard_threshold(3, 1, 0), 0, child_node(1),
                          child_leaf(1, 7)));

    write_table(root_target(3, 1), root_word(version % 2 == 1, child_node(1), standard_tag(3, 1)));
    write_table(root_target(2, 0), root_word(1'b1, (version % 2 == 0) ? child_leaf(0, 8) : child_node(0),
                                             standard_tag(2, 0)));
  endtask

  // A new subtree below level 2 of partition 1 tree 1 is built in free nodes
  // and a free bucket, then joined by one write of its parent node, and the
  // old subtree is overwritten afterwards.
  task automatic replace_subtree();
    for (int level = 3; level < LEVELS; level++) begin
      logic [13:0] left;
      left = (level < LEVELS - 1) ? child_node(20) : child_leaf(20, 4);
      write_table(node_target(1, level, 20),
                  node_word(32'h9000_0000, (level == 5) ? 8 : level, left, child_leaf(20, 1 + level % 4)));
    end
    for (int lane = 0; lane < 4; lane++) begin
      rule_fields_t rule;
      rule = standard_rule(1, 1, lane);
      if (lane != 0)
        rule.zone = 8'(4 + lane);
      write_table(rule_target(1, 20, lane), rule_word(rule));
    end
    write_table(node_target(1, 2, 1), node_word(standard_threshold(1, 1, 2), 2, child_node(20), child_leaf(1, 5)));

    for (int level = 3; level < LEVELS; level++)
      write_table(node_target(1, level, 1), node_word(32'h0, 9, child_empty(), child_leaf(200, 8)));
  endtask

  // A rebuilt tree 0 of partition 2 in free entries, switched by its root,
  // with leaves above level 7
  task automatic rebalance_tree();
    int tag;
    tag = 900;
    for (int level = 0; level < 4; level++)
      write_table(node_target(2, level, 30),
                  node_word(32'hc000_0000, 7 - level, (level < 3) ? child_node(30) : child_leaf(30, 4),
                            child_leaf(30, 1 + level)));
    for (int lane = 0; lane < 4; lane++) begin
      rule_fields_t rule;
      rule = standard_rule(2, 0, lane);
      if (lane != 0)
        rule.zone = 8'(4 + lane);
      if (rule.number < tag)
        tag = rule.number;
      write_table(rule_target(2, 30, lane), rule_word(rule));
    end
    write_table(root_target(2, 0), root_word(1'b1, child_node(30), tag));

    write_table(rule_target(2, 0, 1), rule_word(rule_any(1)));
    write_table(node_target(2, 0, 0), node_word(32'h0, 0, child_empty(), child_empty()));
  endtask

  // Commits with nothing staged in between, so write slots come as close as
  // the handshake allows
  task automatic back_to_back_commits();
    for (int index = 0; index < 12; index++) begin
      logic [383:0] data;
      data = 384'(action_value(standard_number(0, 1, 3), (index / 2) % 3));
      write_table(action_target(standard_number(0, 1, 3)), data);
    end
  endtask

  // Tree 1 writes only, so that a UDP key needs two rounds in every state and
  // its dispatch slot follows from its result time. Every key of the sweep
  // ends on the catch-all rules, which each write changes.
  task automatic sweep_offsets();
    int commits;
    commits = 0;
    while (commits < 200 && (offsets_covered() < R - 1 || commits < 12)) begin
      rule_fields_t rule;
      core_cycles((commits * 7) % BLOCK);
      if (commits % 3 == 2) begin
        rule        = standard_rule(2, 1, 0);
        rule.number = 13'((shadow.rule[2][1][0][382:370] == 13'(standard_number(2, 1, 0))) ?
                          standard_number(2, 1, 7) : standard_number(2, 1, 0));
        write_table(rule_target(2, 1, 0), rule_word(rule));
      end else begin
        write_table(action_target(shadow.rule[2][1][0][382:370]),
                    384'(action_value(shadow.rule[2][1][0][382:370], 1 + commits % 5)));
      end
      commits++;
      if (commits % 8 == 0)
        find_slots(cycle - 4 * R);
    end
    core_cycles(4 * R);
    find_slots(cycle);
    $display("OFFSETS %0d commits, %0d write slots found, %0d of %0d offsets covered, %0d straddling lookups told the tables apart",
             commits, slots_found, offsets_covered(), R - 1, straddles_told);
    if (offsets_covered() < R - 1)
      fail($sformatf("commits reached only %0d of the %0d offsets inside a two-round window",
                     offsets_covered(), R - 1));
  endtask

  // Reserved targets change no table, though each would be visible if it
  // were taken for a rule, a root or an action write
  task automatic reserved_targets();
    write_table(target_register(5, 0, 0), rule_word(rule_any(1)));
    write_table(target_register(6, 1, 0), root_word(1'b0, child_empty(), 0));
    write_table(target_register(7, 0, 900), 384'(action_value(900, 7)));
  endtask

  task automatic test_writes();
    standard_tables();
    load_tables();

    start_feeder(FEED_STANDARD);
    core_cycles(100);
    probing = 1'b1;
    writes_every_kind(0);
    writes_every_kind(1);
    replace_subtree();
    rebalance_tree();
    reserved_targets();
    back_to_back_commits();

    probing = 1'b0;
    core_cycles(4 * R);
    stop_feeder();
    keys.wait_empty();
    drain();
    find_slots(cycle);
    probing = 1'b1;
    start_feeder(FEED_CATCH_ALL);
    core_cycles(4 * R);
    sweep_offsets();
    stop_feeder();
    keys.wait_empty();
  endtask

  // ===========================================================================
  // Round-two best and gated lane registers
  // ===========================================================================
  // Root registers and the default action return to their power-up state
  task automatic clear_roots_by_reset();
    assert_core_reset();
    core_cycles(8);
    release_core_reset();
    core_cycles(RESET_EFFECT_EDGES + 1);
    forget_dropped();
    wait_key_ready();
  endtask

  task automatic test_dr02_dr03();
    int gaps[$];

    test_model_case("dr03");
    clear_roots_by_reset();

    small_tables();
    load_tables();

    for (int index = 0; index < 160; index++)
      push_key(small_mixed_key(), (index < 80) ? 0 : $urandom_range(0, 3));
    keys.wait_empty();

    gaps = '{0, 1, 2, 3, 4, 5, 8, 13, 35, 36, 37, 40};
    foreach (gaps[index]) begin
      push_key(small_key(8'h10, 17));
      push_key(small_key(8'h50, 17), gaps[index]);
      push_key(small_key(8'h10, 17), 0);
      push_key(small_key(8'hee, 17), gaps[index]);
    end
    keys.wait_empty();

    for (int index = 0; index < 24; index++) begin
      repeat ($urandom_range(1, 40))
        push_key(small_key(2));
      push_key(small_key(8'h10, 17));
      push_key(small_key(8'h50, 17), $urandom_range(0, 2));
    end
    keys.wait_empty();
  endtask
  // ===========================================================================
  // Core reset
  // ===========================================================================
  task automatic assert_core_reset(real phase = 0.4);
    core_mid(phase);
    core_rst_n = 1'b0;
    core_reset_assert(cycle);
  endtask

  task automatic release_core_reset(real phase = 0.4);
    core_mid(phase);
    core_rst_n = 1'b1;
    core_reset_release();
  endtask

  task automatic core_reset_pulse(realtime width, real phase = 0.4);
    core_mid(phase);
    core_rst_n = 1'b0;
    core_reset_assert(cycle);
    #(width);
    core_rst_n = 1'b1;
    core_reset_release();
    core_cycles(RESET_EFFECT_EDGES + 1);
    forget_dropped();
  endtask

  task automatic restore_probe_roots();
    write_table(root_target(2, 1), root_word(1'b1, child_node(0), 20));
    write_table(root_target(3, 0), root_word(1'b1, child_leaf(0, 1), 60));
  endtask

  task automatic restore_small_roots();
    small_roots();
    add_write(default_target(), 384'(DEFAULT_ACTION));
    load_tables();
  endtask

  // A fabric reset clears the count of OKAY commits
  int okay_base = 0;

  task automatic check_status(bit ready, bit last_error);
    logic [31:0] status;
    read_status(status);
    if (status[0] !== ready || status[1] !== last_error || status[15:2] !== 14'h0 ||
        status[31:16] !== 16'(okay_count - okay_base))
      fail($sformatf("STATUS %h: expected ready %b, last commit ERROR %b, no hold, %0d OKAY commits", status,
                     ready, last_error, okay_count - okay_base));
  endtask

  // A commit that starts while the core is seen in reset ends with ERROR
  // after two wait states and is not made.
  task automatic commit_refused(logic [31:0] target, logic [383:0] data);
    int index;
    int id;
    bit error;
    int waits;
    bus.clear();
    index = queue_commit(target, data);
    id    = begin_write(target, data, $realtime, cycle);
    bus.run();
    finish_commit(id, index, 0.0, error, waits);
    if (!error || waits != REFUSED_WAITS)
      fail($sformatf("commit with the core seen in reset: %s after %0d cycles with hreadyout low, expected ERROR after %0d",
                     error ? "ERROR" : "OKAY", waits, REFUSED_WAITS));
    drop_write(id);
  endtask

  // The first commit after STATUS shows the core ready must be made
  task automatic commit_when_ready(logic [31:0] target, logic [383:0] data);
    logic [31:0] status;
    int          polls;
    read_status(status);
    for (polls = 0; polls < 200 && status[0] !== 1'b1; polls++)
      read_status(status);
    if (status[0] !== 1'b1)
      fail("STATUS never showed the core ready after the core reset");
    write_table(target, data);
  endtask

  task automatic test_core_reset();
    realtime widths[$];
    real     phases[$];
    int      lane_three;
    int      version;

    small_tables();
    load_tables();

    // Reset in mid-traffic, with a key held valid across the assertion
    note("core reset in mid-traffic");
    start_feeder(FEED_SMALL);
    core_cycles(150);
    while (!(key_valid === 1'b1 && key_ready === 1'b1 && keys.queue.size() > 0))
      core_late();
    assert_core_reset();
    if (key_valid !== 1'b1)
      fail("bench: no key presented at the core reset assertion");
    core_cycles(30);
    check_status(1'b0, 1'b0);
    commit_refused(action_target(60), 384'(action_value(60, 99)));
    check_status(1'b0, 1'b1);
    release_core_reset();
    clear_latency();
    core_cycles(RESET_EFFECT_EDGES + 1);
    forget_dropped();
    commit_when_ready(root_target(3, 0), root_word(1'b1, child_leaf(0, 1), 60));
    wait_key_ready();
    core_cycles(120);
    stop_feeder();
    keys.wait_empty();
    drain();
    check_status(1'b1, 1'b0);
    if (latency_min != R1_LATENCY)
      fail($sformatf("first lookups after the core reset took %0d cycles, expected %0d", latency_min,
                     R1_LATENCY));

    // Memories survive, roots and default action do not
    restore_small_roots();
    for (int index = 0; index < 100; index++)
      push_key(small_mixed_key());
    keys.wait_empty();
    drain();

    // Short pulses, each a single edge or less
    widths = '{core_period, core_period * 0.5, core_period, core_period * 1.5, core_period * 0.2};
    phases = '{0.4, 0.3, 0.9, 0.1, 0.6};
    foreach (widths[index]) begin
      note($sformatf("core reset pulse of %0.3f ns", widths[index]));
      start_feeder(FEED_SMALL);
      core_cycles(60 + 7 * index);
      core_reset_pulse(widths[index], phases[index]);
      wait_key_ready();
      core_cycles(50);
      stop_feeder();
      keys.wait_empty();
      drain();
      restore_probe_roots();
    end

    // Commits cut by a core reset at every offset. An OKAY write must have
    // been made and an ERROR write may or may not have been, the same for
    // every later lookup.
    version = 1;
    for (int offset = 0; offset <= 120; offset += 6) begin
      logic [31:0]  target;
      logic [383:0] data;
      rule_fields_t rule;
      bit           error;
      int           waits;

      // Each write changes what one of the probe keys below returns
      lane_three = shadow.rule[2][4][3][382:370];
      case ((offset / 6) % 4)
        0: begin
          target = action_target(60);
          data   = 384'(action_value(60, version));
        end
        1: begin
          rule = rule_any((lane_three == 20) ? 19 : 20);
          rule.protocol_any = 1'b0;
          rule.protocol     = 8'd17;
          target = rule_target(2, 4, 3);
          data   = rule_word(rule);
        end
        2: begin
          target = node_target(2, 0, 0);
          data   = node_word((shadow.node[2][0][0][31:0] == SPLIT_ZONE_HIGH) ? SPLIT_ZONE_LOW : SPLIT_ZONE_HIGH,
                             9, child_leaf(4, 8), child_leaf(4, 3));
        end
        default: begin
          target = action_target(lane_three);
          data   = 384'(action_value(lane_three, version));
        end
      endcase
      version++;

      note($sformatf("commit to %h data %h with a core reset %0d cycles later", target, data[38:0], offset));
      fork
        commit(target, data, error, waits);
        begin
          core_cycles(offset);
          assert_core_reset();
          core_cycles(((offset / 6) % 3 == 0) ? 1 : 6);
          release_core_reset();
        end
      join
      note($sformatf("commit ended %s after %0d wait states", error ? "ERROR" : "OKAY", waits));
      core_cycles(RESET_EFFECT_EDGES + 1);
      forget_dropped();
      commit_when_ready(root_target(2, 1), root_word(1'b1, child_node(0), 20));
      wait_key_ready();

      restore_probe_roots();
      push_key(small_key(2));
      push_key(small_key(8'h07, 17));
      push_key(small_key(8'h10, 17));
      push_key(small_key(8'h50, 17));
      keys.wait_empty();
      drain();
      check_status(1'b1, 1'b0);
      if (open_errors() != 0)
        fail("bench: the probe keys did not decide whether the cut write was made");
    end
  endtask

  // ===========================================================================
  // Fabric reset
  // ===========================================================================
  task automatic test_fabric_reset();
    int      offsets[$];
    int      version;
    realtime assert_time;
    realtime release_time;

    small_tables();
    load_tables();
    start_feeder(FEED_SMALL);

    offsets = '{0, 1, 2, 3, 5, 8, 11, 14, 17, 20, 22, 24, 26, 28, 32, 40};
    version = 1;
    foreach (offsets[iteration]) begin
      int          commit_index;
      int          probe_index;
      int          id;
      int          probe_id;
      bit          error;
      int          waits;
      int          probe_kind;
      logic [31:0] pattern;
      logic [31:0] read_back;
      bit          read_error;
      int          read_waits;

      probe_kind = iteration % 4;
      note($sformatf("fabric reset %0d fabric cycles after the commit, %0d cycles long", offsets[iteration],
                     1 + iteration % 3));
      pattern    = 32'hc0de_0000 + 32'(iteration);
      bus.clear();
      commit_index = queue_commit(action_target(60), 384'(action_value(60, version)));
      case (probe_kind)
        0:       probe_index = bus.add(ADDR_STATUS, 1'b0);
        1:       probe_index = bus.add(ADDR_DATA0 + 8'd4 * 8'(1 + iteration % 11), 1'b1, pattern);
        2:       probe_index = bus.add(ADDR_DATA0, 1'b1, pattern);
        default: probe_index = bus.add(ADDR_COMMIT, 1'b1, 32'h0);
      endcase
      bus.transfers[probe_index].not_before = 1.0e9;
      id = begin_write(action_target(60), 384'(action_value(60, version)), $realtime, cycle);
      if (probe_kind == 3)
        probe_id = begin_write(action_target(60), 384'(action_value(60, version)), $realtime, cycle);
      version++;

      fork
        bus.run();
        begin
          while (bus.transfers[commit_index].address_time == 0.0)
            @(posedge fabric_clk);
          repeat (offsets[iteration]) @(posedge fabric_clk);
          fabric_mid();
          fabric_rst_n = 1'b0;
          assert_time  = $realtime;
          repeat (1 + iteration % 3) @(posedge fabric_clk);
          fabric_mid(0.6);
          fabric_rst_n = 1'b1;
          release_time = $realtime;
          bus.transfers[probe_index].not_before = release_time;
        end
      join

      // The core may still make a write whose commit was cut, until a whole
      // core-side handshake has passed.
      finish_commit(id, commit_index, release_time + (HOLD_CYCLES + 80) * fabric_period, error, waits);
      if (bus.transfers[commit_index].done_time < assert_time && error)
        fail("commit completed before the fabric reset but ended in ERROR");
      if (bus.transfers[commit_index].done_time > assert_time + FABRIC_EFFECT_EDGES * fabric_period && !error)
        fail("commit open across the fabric reset ended OKAY");
      okay_base           = okay_count;
      staged_target_known = 1'b0;

      if (bus.transfers[probe_index].error)
        fail("first access after the fabric reset ended in ERROR");
      if (probe_kind == 0) begin
        if (bus.transfers[probe_index].read_data[2] !== 1'b1 || bus.transfers[probe_index].read_data[31:16] !== 16'h0)
          fail($sformatf("STATUS %h read just after the fabric reset: expected the hold and no OKAY commits",
                         bus.transfers[probe_index].read_data));
        if (bus.transfers[probe_index].waits != REGISTER_WAITS)
          fail($sformatf("STATUS read during the hold took %0d wait states, expected %0d",
                         bus.transfers[probe_index].waits, REGISTER_WAITS));
      end else if (probe_kind == 3) begin
        realtime held;
        // The same staged write again, held until the post-reset hold ends
        end_write(probe_id, !bus.transfers[probe_index].error, bus.transfers[probe_index].done_time,
                  bus.transfers[probe_index].done_time, cycle);
        held = bus.transfers[probe_index].done_time - release_time;
        if (held < (HOLD_CYCLES - 1) * fabric_period || held > (HOLD_CYCLES + 200) * fabric_period)
          fail($sformatf("commit after the fabric reset completed %0.1f fabric cycles after release",
                         held / fabric_period));
      end else begin
        realtime    held;
        logic [7:0] probe_address;
        probe_address = bus.transfers[probe_index].address;
        held = bus.transfers[probe_index].done_time - release_time;
        if (held < (HOLD_CYCLES - 1) * fabric_period || held > (HOLD_CYCLES + 200) * fabric_period)
          fail($sformatf("staging write after the fabric reset completed %0.1f fabric cycles after release",
                         held / fabric_period));
        bus.read_word(probe_address, read_back, read_error, read_waits);
        if (read_error || read_back !== pattern)
          fail($sformatf("staging register %h reads %h after the held write of %h", probe_address, read_back,
                         pattern));
        if (read_waits != REGISTER_WAITS)
          fail($sformatf("read of staging register %h took %0d wait states, expected %0d", probe_address,
                         read_waits, REGISTER_WAITS));
        staged_data[probe_address[5:2]] = pattern;
      end

      // Staging registers keep their contents through a fabric reset
      for (int word = 0; word < 2; word++) begin
        bus.read_word(ADDR_DATA0 + 8'(4 * word), read_back, read_error, read_waits);
        if (staged_known[word] && read_back !== staged_data[word])
          fail($sformatf("DATA%0d reads %h after the fabric reset, staged %h", word, read_back, staged_data[word]));
        if (read_error || read_waits != REGISTER_WAITS)
          fail($sformatf("DATA%0d read after the fabric reset: error %b after %0d wait states, expected OKAY after %0d",
                         word, read_error, read_waits, REGISTER_WAITS));
      end

      wait_hold_over();
      write_table(action_target(60), 384'(action_value(60, version)));
      check_status(1'b1, 1'b0);
      version++;
      core_cycles(20 + 3 * iteration);
    end
    stop_feeder();
    keys.wait_empty();
  endtask

  // ===========================================================================
  // Bus traffic with the core held in reset
  // ===========================================================================
  task automatic test_core_held();
    int          write_waits;
    int          read_waits;
    bit          error;
    int          waits;
    logic [31:0] data;
    int          commit_index;
    int          id;
    realtime     assert_time;
    realtime     held_start;
    logic [31:0] status;

    wait_hold_over();
    bus.write_word(ADDR_DATA0, 32'h1111_2222, error, write_waits);
    bus.read_word(ADDR_DATA0, data, error, read_waits);
    if (error || data !== 32'h1111_2222 || write_waits != REGISTER_WAITS || read_waits != REGISTER_WAITS)
      fail($sformatf("DATA0 reads %h, write and read took %0d and %0d wait states, expected %0d", data,
                     write_waits, read_waits, REGISTER_WAITS));
    forget_staging();

    // Commit open when the core enters reset
    bus.clear();
    commit_index = queue_commit(action_target(1), 384'(action_value(1)));
    id = begin_write(action_target(1), 384'(action_value(1)), $realtime, cycle);
    fork
      bus.run();
      begin
        while (bus.transfers[commit_index].address_time == 0.0)
          @(posedge fabric_clk);
        repeat (2) @(posedge fabric_clk);
        assert_core_reset();
        assert_time = $realtime;
      end
    join
    finish_commit(id, commit_index, 0.0, error, waits);
    if (!error)
      fail("commit open when the core entered reset ended OKAY");
    if (bus.transfers[commit_index].done_time - assert_time > 16 * fabric_period)
      fail($sformatf("commit ended %0.1f fabric cycles after the core reset, not as soon as it was seen",
                     (bus.transfers[commit_index].done_time - assert_time) / fabric_period));

    // Core held: staging, reads and commits never wait on the core
    core_cycles(20);
    held_start = $realtime;
    push_key(small_key(2));
    for (int round = 0; round < 3; round++) begin
      bus.clear();
      for (int word = 0; word < 12; word++)
        void'(bus.add(ADDR_DATA0 + 8'(4 * word), 1'b1, 32'h5000_0000 + 32'(16 * round + word)));
      void'(bus.add(ADDR_TARGET, 1'b1, action_target(2 + round)));
      for (int word = 0; word < 12; word++)
        void'(bus.add(ADDR_DATA0 + 8'(4 * word), 1'b0));
      bus.run();
      if (bus.transfers[12].error || bus.transfers[12].waits != REGISTER_WAITS)
        fail($sformatf("TARGET write with the core in reset: error %b after %0d wait states",
                       bus.transfers[12].error, bus.transfers[12].waits));
      for (int word = 0; word < 12; word++) begin
        if (bus.transfers[word].error || bus.transfers[word].waits != REGISTER_WAITS)
          fail($sformatf("staging write %0d with the core in reset: error %b after %0d wait states", word,
                         bus.transfers[word].error, bus.transfers[word].waits));
        if (bus.transfers[13 + word].error || bus.transfers[13 + word].waits != REGISTER_WAITS ||
            bus.transfers[13 + word].read_data !== 32'h5000_0000 + 32'(16 * round + word))
          fail($sformatf("read of DATA%0d with the core in reset: error %b, %0d wait states, data %h", word,
                         bus.transfers[13 + word].error, bus.transfers[13 + word].waits,
                         bus.transfers[13 + word].read_data));
      end
      forget_staging();

      commit_refused(action_target(2 + round), 384'(action_value(2 + round)));
      check_status(1'b0, 1'b1);
    end
    if ($realtime - held_start > 400 * fabric_period)
      fail($sformatf("bus work with the core in reset took %0.0f fabric cycles", ($realtime - held_start) / fabric_period));
    if (key_ready !== 1'b0 || keys.accepted != 0)
      fail("a key was accepted with the core in reset");

    // Release and commit again
    release_core_reset();
    forget_dropped();
    wait_key_ready();
    core_cycles(8);
    read_status(status);
    for (int polls = 0; polls < 40 && !status[0]; polls++)
      read_status(status);
    write_table(action_target(1), 384'(action_value(1, 3)));
    check_status(1'b1, 1'b0);
    keys.wait_empty();
  endtask

  // ===========================================================================
  // Bus responses
  // ===========================================================================
  function automatic void expect_transfer(int index, bit error, string what);
    if (!bus.transfers[index].done)
      fail($sformatf("%s never completed", what));
    else if (bus.transfers[index].error !== error)
      fail($sformatf("%s: response %s, expected %s", what, bus.transfers[index].error ? "ERROR" : "OKAY",
                     error ? "ERROR" : "OKAY"));
    else if (bus.transfers[index].waits != (error ? ERROR_WAITS : REGISTER_WAITS))
      fail($sformatf("%s: %0d cycles with hreadyout low, expected %0d", what, bus.transfers[index].waits,
                     error ? ERROR_WAITS : REGISTER_WAITS));
  endfunction

  localparam logic [31:0] TARGET_FIELDS = 32'h1fff_0037;

  task automatic test_bus_errors();
    logic [31:0] patterns[12];
    int          base;
    logic [7:0]  unmapped[$];
    logic [31:0] status;
    int          index;

    wait_hold_over();

    // Back-to-back staging writes and reads
    bus.clear();
    foreach (patterns[word]) begin
      patterns[word] = $urandom;
      void'(bus.add(ADDR_DATA0 + 8'(4 * word), 1'b1, patterns[word]));
    end
    void'(bus.add(ADDR_TARGET, 1'b1, 32'hffff_ffff));
    base = 13;
    foreach (patterns[word])
      void'(bus.add(ADDR_DATA0 + 8'(4 * word), 1'b0));
    void'(bus.add(ADDR_TARGET, 1'b0));
    void'(bus.add(ADDR_COMMIT, 1'b0));
    void'(bus.add(ADDR_STATUS, 1'b0));
    bus.run();
    for (int position = 0; position < bus.transfers.size(); position++)
      expect_transfer(position, 1'b0, $sformatf("back-to-back transfer %0d to %h", position,
                                                bus.transfers[position].address));
    foreach (patterns[word])
      if (bus.transfers[base + word].read_data !== patterns[word])
        fail($sformatf("DATA%0d reads %h, written %h", word, bus.transfers[base + word].read_data, patterns[word]));
    if (bus.transfers[base + 12].read_data !== TARGET_FIELDS)
      fail($sformatf("TARGET reads %h after writing all ones, expected %h", bus.transfers[base + 12].read_data,
                     TARGET_FIELDS));
    if (bus.transfers[base + 13].read_data !== 32'h0)
      fail($sformatf("COMMIT reads %h", bus.transfers[base + 13].read_data));

    // A read right behind a write of the same register, and SEQ like NONSEQ
    bus.clear();
    void'(bus.add(ADDR_DATA0 + 8'd20, 1'b1, 32'h1357_9bdf));
    void'(bus.add(ADDR_DATA0 + 8'd20, 1'b0));
    void'(bus.add(ADDR_DATA0 + 8'd24, 1'b1, 32'h2468_ace0, 0, 3'd2, HTRANS_SEQ));
    void'(bus.add(ADDR_DATA0 + 8'd24, 1'b0, 32'h0, 0, 3'd2, HTRANS_SEQ));
    bus.run();
    for (int position = 0; position < 4; position++)
      expect_transfer(position, 1'b0, $sformatf("write and read of DATA5/DATA6, transfer %0d", position));
    if (bus.transfers[1].read_data !== 32'h1357_9bdf || bus.transfers[3].read_data !== 32'h2468_ace0)
      fail($sformatf("DATA5/DATA6 read %h/%h right after their writes", bus.transfers[1].read_data,
                     bus.transfers[3].read_data));
    patterns[5] = 32'h1357_9bdf;
    patterns[6] = 32'h2468_ace0;

    // Sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus.clear();
      void'(bus.add(ADDR_DATA0, 1'b1, 32'h0bad_0000 + 32'(size), 0, 3'(size)));
      void'(bus.add(ADDR_DATA0, 1'b0, 32'h0, 0, 3'(size)));
      void'(bus.add(ADDR_STATUS, 1'b0, 32'h0, 0, 3'(size)));
      bus.run();
      for (int position = 0; position < 3; position++)
        expect_transfer(position, 1'b1, $sformatf("size %0d transfer %0d", size, position));
    end

    // Unmapped and unaligned addresses
    unmapped = '{8'h3c, 8'h40, 8'h44, 8'h7c, 8'h80, 8'hc0, 8'hfc, 8'h01, 8'h02, 8'h03, 8'h31, 8'h36};
    foreach (unmapped[position]) begin
      bus.clear();
      void'(bus.add(unmapped[position], 1'b1, 32'h1234_5678));
      void'(bus.add(unmapped[position], 1'b0));
      bus.run();
      expect_transfer(0, 1'b1, $sformatf("write to unmapped %h", unmapped[position]));
      expect_transfer(1, 1'b1, $sformatf("read of unmapped %h", unmapped[position]));
    end

    // ERROR and OKAY transfers back to back
    bus.clear();
    void'(bus.add(ADDR_DATA0 + 8'd4, 1'b1, 32'haaaa_0001));
    void'(bus.add(8'h40, 1'b1, 32'h0));
    void'(bus.add(ADDR_DATA0 + 8'd8, 1'b1, 32'haaaa_0002));
    void'(bus.add(ADDR_DATA0 + 8'd4, 1'b0));
    void'(bus.add(8'h3c, 1'b0));
    void'(bus.add(ADDR_DATA0 + 8'd8, 1'b0));
    void'(bus.add(ADDR_STATUS, 1'b1, 32'hffff_ffff));
    void'(bus.add(ADDR_STATUS, 1'b0));
    void'(bus.add(ADDR_DATA0 + 8'd12, 1'b1, 32'h0, 0, 3'd0));
    void'(bus.add(ADDR_DATA0 + 8'd12, 1'b0));
    bus.run();
    expect_transfer(0, 1'b0, "DATA1 write");
    expect_transfer(1, 1'b1, "unmapped write between OKAY transfers");
    expect_transfer(2, 1'b0, "DATA2 write after an ERROR");
    expect_transfer(3, 1'b0, "DATA1 read");
    expect_transfer(4, 1'b1, "unmapped read between OKAY transfers");
    expect_transfer(5, 1'b0, "DATA2 read after an ERROR");
    expect_transfer(6, 1'b1, "write to STATUS");
    expect_transfer(7, 1'b0, "STATUS read after an ERROR");
    expect_transfer(8, 1'b1, "byte write to DATA3");
    expect_transfer(9, 1'b0, "DATA3 read after an ERROR");
    if (bus.transfers[3].read_data !== 32'haaaa_0001 || bus.transfers[5].read_data !== 32'haaaa_0002)
      fail($sformatf("DATA1/DATA2 read %h/%h", bus.transfers[3].read_data, bus.transfers[5].read_data));
    if (bus.transfers[9].read_data !== patterns[3])
      fail($sformatf("DATA3 reads %h after a byte write that ended in ERROR, expected %h",
                     bus.transfers[9].read_data, patterns[3]));

    // Transfers that end in ERROR change nothing
    bus.clear();
    for (int size = 0; size < 8; size++)
      if (size != 2)
        void'(bus.add(ADDR_DATA0 + 8'd28, 1'b1, 32'hdead_0000 + 32'(size), 0, 3'(size)));
    void'(bus.add(ADDR_DATA0 + 8'd29, 1'b1, 32'hdead_beef));
    void'(bus.add(ADDR_DATA0 + 8'd28, 1'b0));
    bus.run();
    if (bus.transfers[bus.transfers.size() - 1].read_data !== patterns[7])
      fail($sformatf("DATA7 reads %h after writes that ended in ERROR, expected %h",
                     bus.transfers[bus.transfers.size() - 1].read_data, patterns[7]));

    // IDLE, BUSY and unselected transfers
    bus.clear();
    void'(bus.add(ADDR_DATA0, 1'b1, 32'h7777_0001, 0, 3'd2, HTRANS_IDLE));
    void'(bus.add(ADDR_DATA0, 1'b1, 32'h7777_0002, 0, 3'd2, HTRANS_BUSY));
    void'(bus.add(ADDR_DATA0, 1'b1, 32'h7777_0003, 0, 3'd2, HTRANS_NONSEQ, 1'b0));
    void'(bus.add(8'h40, 1'b1, 32'h0, 0, 3'd2, HTRANS_IDLE));
    void'(bus.add(ADDR_COMMIT, 1'b1, 32'h0, 0, 3'd2, HTRANS_BUSY));
    index = bus.add(ADDR_DATA0, 1'b0);
    bus.run();
    for (int position = 0; position < 5; position++) begin
      if (!bus.transfers[position].done || bus.transfers[position].error)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d did not end OKAY", position));
      if (bus.transfers[position].waits != 0)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d took %0d wait states", position,
                       bus.transfers[position].waits));
    end
    expect_transfer(index, 1'b0, "DATA0 read after IDLE, BUSY and unselected transfers");
    if (bus.transfers[index].read_data !== patterns[0])
      fail($sformatf("DATA0 reads %h after IDLE, BUSY and unselected writes, expected %h",
                     bus.transfers[index].read_data, patterns[0]));

    // Nothing was committed
    read_status(status);
    if (status[31:16] !== 16'h0 || status[1] !== 1'b0 || status[0] !== 1'b1)
      fail($sformatf("STATUS %h after reads of COMMIT and IDLE commits", status));

    neighbour_waits();
    neighbour_reset();
  endtask

  // Transfers whose address phase waits behind a neighbour's data phase
  task automatic neighbour_waits();
    logic [31:0] written;
    bus.clear();
    for (int waits = 0; waits < 4; waits++) begin
      void'(bus.add_neighbour(8'h10, 1'b1, waits));
      void'(bus.add(ADDR_DATA0 + 8'd16, 1'b1, 32'h4e00_0000 + 32'(waits)));
      void'(bus.add_neighbour(8'h14, 1'b0, waits));
      void'(bus.add(ADDR_DATA0 + 8'd16, 1'b0));
      void'(bus.add_neighbour(8'h18, 1'b1, 3 - waits));
      void'(bus.add(ADDR_TARGET, 1'b1, target_register(5, waits, 7 * waits)));
      void'(bus.add_neighbour(8'h1c, 1'b0, waits + 1));
      void'(bus.add(ADDR_TARGET, 1'b0));
    end
    bus.run();
    written = 32'h0;
    foreach (bus.transfers[position]) begin
      if (bus.transfers[position].neighbour) begin
        if (!bus.transfers[position].done || bus.transfers[position].waits != bus.transfers[position].neighbour_waits)
          fail($sformatf("neighbour transfer %0d: done %b after %0d wait states, expected %0d", position,
                         bus.transfers[position].done, bus.transfers[position].waits,
                         bus.transfers[position].neighbour_waits));
        continue;
      end
      expect_transfer(position, 1'b0, $sformatf("transfer %0d to %h behind a neighbour", position,
                                                bus.transfers[position].address));
      if (bus.transfers[position].write)
        written = bus.transfers[position].write_data;
      else if (bus.transfers[position].read_data !== ((bus.transfers[position].address == ADDR_TARGET) ?
                                                      written & TARGET_FIELDS : written))
        fail($sformatf("read of %h behind a neighbour returns %h, written %h", bus.transfers[position].address,
                       bus.transfers[position].read_data, written));
    end
  endtask

  // A fabric reset while a neighbour holds the bus. The neighbour's data
  // phase ends in the slave's first ERROR cycle, so the next address phase
  // is taken there and gets an ERROR of its own.
  task automatic neighbour_reset();
    int index;
    bus.clear();
    void'(bus.add(ADDR_DATA0 + 8'd36, 1'b1, 32'h5151_0009));
    index = bus.add_neighbour(8'h20, 1'b0, 0, 1'b1);
    void'(bus.add(ADDR_DATA0 + 8'd36, 1'b1, 32'hdead_0009));
    void'(bus.add(ADDR_DATA0 + 8'd36, 1'b0));
    void'(bus.add(ADDR_STATUS, 1'b0));
    fork
      bus.run();
      begin
        while (bus.transfers[index].address_time == 0.0)
          @(posedge fabric_clk);
        repeat (2) @(posedge fabric_clk);
        fabric_mid();
        fabric_rst_n = 1'b0;
        repeat (2) @(posedge fabric_clk);
        fabric_mid(0.6);
        fabric_rst_n = 1'b1;
      end
    join
    expect_transfer(0, 1'b0, "DATA9 write before the fabric reset");
    if (!bus.transfers[index].done || bus.transfers[index].error)
      fail("neighbour transfer across the fabric reset did not end OKAY");
    if (!bus.transfers[2].done || !bus.transfers[2].error || bus.transfers[2].waits != ERROR_WAITS - 1)
      fail($sformatf("address phase in the first ERROR cycle after the fabric reset: error %b after %0d wait states, expected ERROR after %0d",
                     bus.transfers[2].error, bus.transfers[2].waits, ERROR_WAITS - 1));
    expect_transfer(3, 1'b0, "DATA9 read after the fabric reset");
    if (bus.transfers[3].read_data !== 32'h5151_0009)
      fail($sformatf("DATA9 reads %h after a write that ended in ERROR, expected 51510009", bus.transfers[3].read_data));
    expect_transfer(4, 1'b0, "STATUS read after the fabric reset");
    if (bus.transfers[4].read_data[2] !== 1'b1 || bus.transfers[4].read_data[31:16] !== 16'h0)
      fail($sformatf("STATUS %h just after the fabric reset: expected the hold and no OKAY commits",
                     bus.transfers[4].read_data));
  endtask

  // ===========================================================================
  // Staging writes cut by a fabric reset
  // ===========================================================================
  // The fall of fabric_rst_n is swept from 4.9 fabric cycles before the
  // write's planned address phase to 1.1 cycles after it, in quarter cycles.
  // The odd tenth keeps every fall and release away from a fabric_clk edge.
  localparam int  STAGING_LEAD  = 6;
  localparam int  STAGING_STEPS = 25;
  localparam real STAGING_FIRST = -4.9;

  task automatic cut_staging_write(logic [7:0] address, real offset, int low_cycles, output bit error,
                                   output bit taken);
    string       name;
    string       where;
    string       outcome;
    string       phase;
    logic [31:0] kept;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    logic [31:0] read_back;
    bit          read_error;
    int          waits;
    int          index;
    realtime     address_edge;
    realtime     release_time;

    name      = (address == ADDR_TARGET) ? "TARGET" : $sformatf("DATA%0d", address[5:2]);
    where     = $sformatf("reset at %0.2f fabric cycles from the planned address phase, %0d cycles long", offset,
                          low_cycles);
    kept      = (address == ADDR_TARGET) ? TARGET_FIELDS : 32'hffff_ffff;
    old_value = $urandom & kept;
    new_value = old_value ^ kept;

    // Known value
    bus.write_word(address, old_value, read_error, waits);
    if (read_error || waits != REGISTER_WAITS)
      fail($sformatf("%s write of %h: error %b after %0d wait states, expected OKAY after %0d", name, old_value,
                     read_error, waits, REGISTER_WAITS));

    // New value, cut by the reset
    bus.clear();
    index = bus.add(address, 1'b1, new_value, STAGING_LEAD);
    fork
      bus.run();
      begin
        @(posedge fabric_clk);
        address_edge = $realtime + (STAGING_LEAD + 1) * fabric_period;
        #(address_edge + offset * fabric_period - $realtime);
        fabric_rst_n = 1'b0;
        #(low_cycles * fabric_period);
        fabric_rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // The address phase waits only if the slave is already in reset at the
    // planned edge, and is then taken after the post-reset ERROR.
    error   = bus.transfers[index].error;
    outcome = error ? "in ERROR" : "OKAY";
    taken   = bus.transfers[index].address_time - address_edge < 0.1 * fabric_period &&
              address_edge - bus.transfers[index].address_time < 0.1 * fabric_period;
    phase   = taken ? "taken as planned" : "held";
    note($sformatf("%s write of %h ended %s after %0d wait states, address phase %s, %s", name, new_value,
                   outcome, bus.transfers[index].waits, phase, where));
    if (!taken && bus.transfers[index].address_time < release_time)
      fail($sformatf("bench: %s address phase taken at %0.3f ns, planned for %0.3f ns", name,
                     bus.transfers[index].address_time, address_edge));

    // Responses
    if (taken && !error && bus.transfers[index].waits != REGISTER_WAITS)
      fail($sformatf("%s write open across the fabric reset ended OKAY after %0d wait states, %s", name,
                     bus.transfers[index].waits, where));
    if (!taken && error)
      fail($sformatf("%s write taken after the fabric reset ended in ERROR, %s", name, where));

    // Register after the hold
    wait_hold_over();
    expected = error ? old_value : new_value;
    bus.read_word(address, read_back, read_error, waits);
    if (read_error || waits != REGISTER_WAITS)
      fail($sformatf("%s read after the fabric reset: error %b after %0d wait states, expected OKAY after %0d",
                     name, read_error, waits, REGISTER_WAITS));
    else if (read_back !== expected)
      fail($sformatf("%s reads %h after a write of %h over %h that ended %s, expected %h, %s", name, read_back,
                     new_value, old_value, outcome, expected, where));
  endtask

  task automatic test_fabric_staging();
    logic [7:0] addresses[3];
    int         error_writes[2];
    int         okay_writes[2];
    int         held_writes;
    int         cases;

    addresses    = '{ADDR_DATA0 + 8'd12, ADDR_DATA0 + 8'd40, ADDR_TARGET};
    error_writes = '{0, 0};
    okay_writes  = '{0, 0};
    held_writes  = 0;
    cases        = 0;
    wait_hold_over();

    foreach (addresses[position])
      for (int step = 0; step < STAGING_STEPS; step++) begin
        bit error;
        bit taken;
        int kind;
        kind = (addresses[position] == ADDR_TARGET) ? 1 : 0;
        cut_staging_write(addresses[position], STAGING_FIRST + 0.25 * step, 2 + step % 3, error, taken);
        if (error && taken)
          error_writes[kind]++;
        if (!error)
          okay_writes[kind]++;
        if (!taken)
          held_writes++;
        cases++;
      end

    $display("STAGING %0d cut writes: ERROR with the data phase open %0d DATA and %0d TARGET, OKAY %0d DATA and %0d TARGET, %0d held",
             cases, error_writes[0], error_writes[1], okay_writes[0], okay_writes[1], held_writes);

    // The sweep must reach every outcome
    if (error_writes[0] == 0 || okay_writes[0] == 0)
      fail($sformatf("bench: DATA writes gave %0d ERROR with the data phase open and %0d OKAY, need one of each",
                     error_writes[0], okay_writes[0]));
    if (error_writes[1] == 0 || okay_writes[1] == 0)
      fail($sformatf("bench: TARGET writes gave %0d ERROR with the data phase open and %0d OKAY, need one of each",
                     error_writes[1], okay_writes[1]));
    if (held_writes == 0)
      fail("bench: no write was held by the slave's reset, so the sweep starts too late");
  endtask

  // ===========================================================================
  // Format edges and tree selection
  // ===========================================================================
  // Equal tags, a lone tree 1, ties, and a tag that hides a better rule
  function automatic void tree_select_tables();
    int numbers[$];
    add_write(rule_target(1, 12, 0), rule_word(rule_any(30)));
    add_write(rule_target(1, 13, 0), rule_word(rule_any(31)));
    add_write(rule_target(1, 13, 1), rule_word(zone_rule(2, 9)));
    add_write(rule_target(2, 14, 0), rule_word(zone_rule(25, 9)));
    add_write(rule_target(3, 15, 0), rule_word(rule_any(30)));
    numbers = '{2, 25, 30, 31};
    foreach (numbers[index])
      add_write(action_target(numbers[index]), 384'(action_value(numbers[index])));
    add_write(root_target(2, 1), root_word(1'b1, child_leaf(14, 1), 25));
    add_write(root_target(3, 0), root_word(1'b1, child_leaf(15, 1), 30));
  endfunction

  // Each partition in turn is the only one valid. Its other tree's tag is
  // one below the best rule of round one, so that round two hangs on every
  // bit of that tag. Then a tag that hides a better rule must keep its
  // partition out of a round two that another partition asks for.
  task automatic tag_roots(int partition, int first, int first_count, int other_tag, int other_count);
    write_table(root_target(partition, first), root_word(1'b1, child_leaf(40, first_count), 0));
    write_table(root_target(partition, 1 - first), root_word(1'b1, child_leaf(40, other_count), other_tag));
  endtask

  task automatic clear_roots(int partition);
    write_table(root_target(partition, 0), root_word(1'b0, child_empty(), 0));
    write_table(root_target(partition, 1), root_word(1'b0, child_empty(), 0));
  endtask

  task automatic tag_probe();
    repeat (3)
      push_key(small_key($urandom_range(0, 255), $urandom_range(0, 255)));
    keys.wait_empty();
  endtask

  task automatic tag_bits();
    for (int partition = 0; partition < PARTS; partition++) begin
      for (int lane = 0; lane < 4; lane++)
        write_table(rule_target(partition, 40, lane), rule_word(rule_any(3 - lane)));
      clear_roots(partition);
    end
    for (int number = 0; number < 4; number++)
      write_table(action_target(number), 384'(action_value(number)));

    for (int partition = 0; partition < PARTS; partition++) begin
      for (int first = 0; first < 2; first++) begin
        tag_roots(partition, first, 2, 1, 3);
        tag_probe();
        tag_roots(partition, first, 1, 2, 2);
        tag_probe();
      end
      clear_roots(partition);
    end

    for (int hiding = 0; hiding < PARTS; hiding++) begin
      tag_roots((hiding + 1) % PARTS, 0, 2, 1, 3);
      tag_roots(hiding, 0, 2, 2, 4);
      tag_probe();
      clear_roots((hiding + 1) % PARTS);
      clear_roots(hiding);
    end
  endtask

  task automatic test_edges();
    int tags[$];

    test_model_case("edges");

    tree_select_tables();
    load_tables();
    tags = '{30, 30, 31, 30, 30, 29, 29, 31, 30, 31};
    for (int index = 0; index < tags.size(); index += 2) begin
      write_table(root_target(1, 0), root_word(1'b1, child_leaf(12, 1), tags[index]));
      write_table(root_target(1, 1), root_word(1'b1, child_leaf(13, 2), tags[index + 1]));
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        push_key(small_key(9));
        push_key(small_key(9, 17));
        push_key(small_key(3));
      end
      keys.wait_empty();
    end
    drain();
    tag_bits();
  endtask

  // ===========================================================================
  // Every slice at every level
  // ===========================================================================
  // Tree 0 of each partition is a path of eight nodes at index 0. Set c gives
  // level L the slice code (L + c) % 10, and set 10 gives codes 10 to 15,
  // which all select slice 9. A key aimed at level L goes left above it, and
  // at L takes the left path to a full leaf or the right child, a leaf too
  // short for the lane that its zone picks. Zones differ per partition, so
  // one partition decides each key.
  localparam int SLICE_SETS   = 11;
  localparam int SLICE_BUCKET = 50;
  localparam int PREFIX_ANY   = 60;
  localparam int PREFIX_ZONED = 61;

  function automatic int slice_code(int level, int set);
    return (set < 10) ? (level + set) % 10 : 10 + level % 6;
  endfunction

  function automatic int aimed_zone(int partition, int level);
    return 8 * partition + ((level < LEVELS - 1) ? 7 - level : 6);
  endfunction

  // Slice 9 holds the protocol, zone and flags, so its threshold carries the
  // aimed zone, and the protocol byte falls with the level.
  function automatic logic [31:0] slice_threshold(int partition, int level, int code);
    if (code >= 9)
      return {8'h00, 8'(200 - 16 * level), 8'(aimed_zone(partition, level)), 8'h80};
    return standard_threshold(partition, 0, level);
  endfunction

  function automatic logic [311:0] slice_key(int partition, int level, int code, logic [31:0] value);
    logic [31:0] slices[9];
    logic [23:0] low;
    foreach (slices[index])
      slices[index] = 32'h1000_0000;
    low = {8'h00, 8'(aimed_zone(partition, level)), 8'($urandom)};
    if (code >= 9)
      low = value[23:0];
    else
      slices[code] = value;
    return {slices[0], slices[1], slices[2], slices[3], slices[4], slices[5], slices[6], slices[7], slices[8], low};
  endfunction

  function automatic int slice_rule_number(int partition, int lane);
    return 400 + 8 * partition + lane;
  endfunction

  task automatic write_slice_set(int set);
    for (int partition = 0; partition < PARTS; partition++)
      for (int level = 0; level < LEVELS; level++) begin
        logic [13:0] left;
        logic [13:0] right;
        int          code;
        code  = slice_code(level, set);
        left  = (level < LEVELS - 1) ? child_node(0) : child_leaf(SLICE_BUCKET, 8);
        right = child_leaf(SLICE_BUCKET, (level < LEVELS - 1) ? 7 - level : 5);
        write_table(node_target(partition, level, 0),
                    node_word(slice_threshold(partition, level, code), code, left, right));
      end
  endtask

  // Each threshold bit flipped, one below and the threshold itself. Slice 9
  // has no key bits above 23, and its zone byte stays as aimed. A key with a
  // 0 bit of the threshold flipped does not fall below it when that key bit
  // is lost, so each such bit also gets a key with the bits below it
  // cleared, which does.
  task automatic slice_keys(int set);
    for (int partition = 0; partition < PARTS; partition++)
      for (int level = 0; level < LEVELS; level++) begin
        int          code;
        logic [31:0] threshold;
        logic [31:0] kept;
        logic [31:0] values[$];
        code      = slice_code(level, set);
        threshold = slice_threshold(partition, level, code);
        kept      = (code >= 9) ? 32'h0000_ff00 : 32'h0;
        values    = '{threshold - 32'd1, threshold};
        for (int position = 0; position < 32 && set < SLICE_SETS - 1; position++)
          if (code < 9 || position < 8 || (position >= 16 && position < 24)) begin
            logic [31:0] flip;
            logic [31:0] above;
            flip  = 32'h1 << position;
            above = (threshold | flip) & ~((flip - 32'h1) & ~kept);
            values.push_back(threshold ^ flip);
            if (!threshold[position] && above - flip < threshold)
              values.push_back(above);
          end
        foreach (values[index])
          push_key(slice_key(partition, level, code, values[index]));
      end
    keys.wait_empty();
    drain();
  endtask

  task automatic slice_sweep();
    for (int partition = 0; partition < PARTS; partition++)
      for (int lane = 0; lane < LANES; lane++) begin
        add_write(rule_target(partition, SLICE_BUCKET, lane),
                  rule_word(zone_rule(slice_rule_number(partition, lane), 8 * partition + lane)));
        add_write(action_target(slice_rule_number(partition, lane)),
                  384'(action_value(slice_rule_number(partition, lane))));
      end
    add_write(default_target(), 384'(DEFAULT_ACTION));
    load_tables();

    for (int set = 0; set < SLICE_SETS; set++) begin
      write_slice_set(set);
      if (set == 0)
        for (int partition = 0; partition < PARTS; partition++)
          write_table(root_target(partition, 0), root_word(1'b1, child_node(0), slice_rule_number(partition, 0)));
      slice_keys(set);
    end
  endtask

  // ===========================================================================
  // Prefix lengths
  // ===========================================================================
  // Every lane of every partition holds a rule on both full base addresses.
  // With any zone, a key one bit off either address must miss in all 32
  // lanes at once. Then each lane takes a zone of its own and, pass by pass,
  // shorter lengths. For a lane of length L, a key whose first difference
  // from the base is at bit L-1 must miss and one whose first difference is
  // at bit L must hit. A count that is wrong at one position of the first
  // difference shows only against a length next to it, so the lengths are
  // spread over the lanes.
  localparam int LENGTH_PASSES = 4;

  typedef struct {
    int partition;
    int lane;
    int source_length;
    int destination_length;
  } length_case_t;

  function automatic rule_fields_t prefix_rule(int partition, int lane, bit zoned, int source_length = 128,
                                               int destination_length = 128);
    rule_fields_t rule;
    rule                    = zoned ? zone_rule(slice_rule_number(partition, lane), 8 * partition + lane) :
                                      rule_any(slice_rule_number(partition, lane));
    rule.source             = SOURCE_BASE;
    rule.source_length      = 8'(source_length);
    rule.destination        = DESTINATION_BASE;
    rule.destination_length = 8'(destination_length);
    return rule;
  endfunction

  function automatic logic [311:0] prefix_key(logic [127:0] source, logic [127:0] destination, int zone);
    return make_key(source, destination, 16'($urandom), 16'($urandom), 8'($urandom), 8'(zone), 8'($urandom));
  endfunction

  // Over the passes every length from 1 to 128 is held once on each address.
  // A lane's destination takes the source length of the lane 16 places on.
  function automatic int pass_length(int partition, int lane, int pass, bit destination);
    int place;
    place = (8 * partition + lane + (destination ? 16 : 0)) % (8 * PARTS);
    return 128 - 8 * PARTS * pass - place;
  endfunction

  // Bits are counted from the top. Position 128 gives the base itself.
  function automatic logic [127:0] first_difference(logic [127:0] base, int position);
    logic [127:0] flip;
    if (position >= 128)
      return base;
    flip = 128'h1 << (127 - position);
    return base ^ flip ^ (random_address() & (flip - 128'h1));
  endfunction

  function automatic void boundary_keys(length_case_t lengths);
    int zone;
    zone = 8 * lengths.partition + lengths.lane;
    push_key(prefix_key(SOURCE_BASE, DESTINATION_BASE, zone));
    push_key(prefix_key(first_difference(SOURCE_BASE, lengths.source_length - 1), DESTINATION_BASE, zone));
    push_key(prefix_key(first_difference(SOURCE_BASE, lengths.source_length), DESTINATION_BASE, zone));
    push_key(prefix_key(SOURCE_BASE, first_difference(DESTINATION_BASE, lengths.destination_length - 1), zone));
    push_key(prefix_key(SOURCE_BASE, first_difference(DESTINATION_BASE, lengths.destination_length), zone));
  endfunction

  task automatic write_lengths(length_case_t lengths);
    write_table(rule_target(lengths.partition, PREFIX_ZONED, lengths.lane),
                rule_word(prefix_rule(lengths.partition, lengths.lane, 1'b1, lengths.source_length,
                                      lengths.destination_length)));
  endtask

  task automatic prefix_sweep();
    length_case_t passes[$];
    length_case_t extra;

    for (int partition = 0; partition < PARTS; partition++)
      for (int lane = 0; lane < LANES; lane++)
        write_table(rule_target(partition, PREFIX_ANY, lane), rule_word(prefix_rule(partition, lane, 1'b0)));

    for (int partition = 0; partition < PARTS; partition++)
      write_table(root_target(partition, 0),
                  root_word(1'b1, child_leaf(PREFIX_ANY, 8), slice_rule_number(partition, 0)));
    push_key(prefix_key(SOURCE_BASE, DESTINATION_BASE, $urandom_range(0, 255)));
    for (int position = 0; position < 128; position++) begin
      push_key(prefix_key(SOURCE_BASE ^ (128'h1 << position), DESTINATION_BASE, $urandom_range(0, 255)));
      push_key(prefix_key(SOURCE_BASE, DESTINATION_BASE ^ (128'h1 << position), $urandom_range(0, 255)));
    end
    keys.wait_empty();
    drain();

    for (int pass = 0; pass < LENGTH_PASSES; pass++) begin
      passes.delete();
      for (int partition = 0; partition < PARTS; partition++)
        for (int lane = 0; lane < LANES; lane++)
          passes.push_back('{partition, lane, pass_length(partition, lane, pass, 1'b0),
                             pass_length(partition, lane, pass, 1'b1)});
      foreach (passes[index])
        write_lengths(passes[index]);
      if (pass == 0)
        for (int partition = 0; partition < PARTS; partition++)
          write_table(root_target(partition, 0),
                      root_word(1'b1, child_leaf(PREFIX_ZONED, 8), slice_rule_number(partition, 0)));
      foreach (passes[index])
        boundary_keys(passes[index]);
      keys.wait_empty();
      drain();
    end

    // Lane 3 of partition 0 also gets a source length of 111, which the
    // passes do not give it, because a count one too high at that length
    // survived the mutant check before.
    extra = '{0, 3, 111, 128};
    write_lengths(extra);
    boundary_keys(extra);
    keys.wait_empty();
    drain();
  endtask

  // ===========================================================================
  // Field compares
  // ===========================================================================
  // Every lane holds the same rule on ports, protocol, zone and all flags.
  // The exact key hits, and a key one bit or one step outside any field must
  // miss in all 32 lanes at once.
  localparam int          FIELD_BUCKET     = 62;
  localparam logic [15:0] SOURCE_PORT_LOW  = 16'h5a5a;
  localparam logic [15:0] SOURCE_PORT_HIGH = 16'ha5a5;
  localparam logic [15:0] DEST_PORT_LOW    = 16'h3c3c;
  localparam logic [15:0] DEST_PORT_HIGH   = 16'hc3c3;
  localparam logic [7:0]  FIELD_PROTOCOL   = 8'h5a;
  localparam logic [7:0]  FIELD_ZONE       = 8'ha5;
  localparam logic [7:0]  FIELD_FLAGS      = 8'h96;

  function automatic rule_fields_t field_rule(int partition, int lane);
    rule_fields_t rule;
    rule                       = zone_rule(slice_rule_number(partition, lane), FIELD_ZONE);
    rule.source_port_low       = SOURCE_PORT_LOW;
    rule.source_port_high      = SOURCE_PORT_HIGH;
    rule.destination_port_low  = DEST_PORT_LOW;
    rule.destination_port_high = DEST_PORT_HIGH;
    rule.protocol_any          = 1'b0;
    rule.protocol              = FIELD_PROTOCOL;
    rule.flags_value           = FIELD_FLAGS;
    rule.flags_mask            = 8'hff;
    return rule;
  endfunction

  function automatic void field_key(logic [15:0] source_port, logic [15:0] destination_port, logic [7:0] protocol,
                                    logic [7:0] zone, logic [7:0] flags);
    push_key(make_key(random_address(), random_address(), source_port, destination_port, protocol, zone, flags));
  endfunction

  // Ports one step outside the range, and one bit below the low end or above
  // the high end wherever a single bit can do that
  function automatic void port_keys(bit source, logic [15:0] low, logic [15:0] high);
    logic [15:0] outside[$];
    outside = '{low - 16'd1, high + 16'd1};
    for (int position = 0; position < 16; position++) begin
      if (low[position])
        outside.push_back(low ^ (16'h1 << position));
      if (!high[position])
        outside.push_back(high ^ (16'h1 << position));
    end
    foreach (outside[index])
      if (source)
        field_key(outside[index], DEST_PORT_LOW, FIELD_PROTOCOL, FIELD_ZONE, FIELD_FLAGS);
      else
        field_key(SOURCE_PORT_HIGH, outside[index], FIELD_PROTOCOL, FIELD_ZONE, FIELD_FLAGS);
  endfunction

  task automatic field_sweep();
    for (int partition = 0; partition < PARTS; partition++)
      for (int lane = 0; lane < LANES; lane++)
        write_table(rule_target(partition, FIELD_BUCKET, lane), rule_word(field_rule(partition, lane)));
    for (int partition = 0; partition < PARTS; partition++)
      write_table(root_target(partition, 0),
                  root_word(1'b1, child_leaf(FIELD_BUCKET, 8), slice_rule_number(partition, 0)));

    field_key(SOURCE_PORT_LOW, DEST_PORT_HIGH, FIELD_PROTOCOL, FIELD_ZONE, FIELD_FLAGS);
    field_key(SOURCE_PORT_HIGH, DEST_PORT_LOW, FIELD_PROTOCOL, FIELD_ZONE, FIELD_FLAGS);
    for (int position = 0; position < 8; position++) begin
      field_key(SOURCE_PORT_LOW, DEST_PORT_LOW, FIELD_PROTOCOL ^ (8'h1 << position), FIELD_ZONE, FIELD_FLAGS);
      field_key(SOURCE_PORT_LOW, DEST_PORT_LOW, FIELD_PROTOCOL, FIELD_ZONE ^ (8'h1 << position), FIELD_FLAGS);
      field_key(SOURCE_PORT_LOW, DEST_PORT_LOW, FIELD_PROTOCOL, FIELD_ZONE, FIELD_FLAGS ^ (8'h1 << position));
    end
    port_keys(1'b1, SOURCE_PORT_LOW, SOURCE_PORT_HIGH);
    port_keys(1'b0, DEST_PORT_LOW, DEST_PORT_HIGH);
    keys.wait_empty();
    drain();
  endtask

  task automatic test_compares();
    slice_sweep();
    prefix_sweep();
    field_sweep();
  endtask

  // ===========================================================================
  // Test mode
  // ===========================================================================
  // Tree 0 of each partition is a path of eight nodes that split on the port
  // slice, with thresholds halving by level, so a key reaches the right child
  // of the level it aims at. That child is a leaf whose lane count reaches
  // the lane of the same number, and each lane's rule needs both full base
  // addresses and the zone of its partition and lane. Rule numbers spread
  // over all four action banks.
  localparam int MODE_BUCKET = 90;

  function automatic int mode_rule_number(int partition, int lane, int version = 0);
    return 2048 * (lane / 2) + 16 * partition + lane + 200 * version;
  endfunction

  function automatic logic [31:0] mode_threshold(int level);
    return 32'h8000_0000 >> level;
  endfunction

  function automatic rule_fields_t mode_rule(int partition, int lane, int version = 0);
    rule_fields_t rule;
    rule                    = zone_rule(mode_rule_number(partition, lane, version), 8 * partition + lane);
    rule.source             = SOURCE_BASE ^ 128'(version);
    rule.source_length      = 8'd128;
    rule.destination        = DESTINATION_BASE ^ 128'(version);
    rule.destination_length = 8'd128;
    return rule;
  endfunction

  function automatic logic [63:0] mode_node(int level, bit emptied);
    logic [13:0] left;
    logic [13:0] right;
    left  = (level < LEVELS - 1) ? child_node(0) : child_empty();
    right = emptied ? child_empty() : child_leaf(MODE_BUCKET, level + 1);
    return node_word(mode_threshold(level), 8, left, right);
  endfunction

  function automatic void mode_roots();
    for (int partition = 0; partition < PARTS; partition++)
      add_write(root_target(partition, 0), root_word(1'b1, child_node(0), mode_rule_number(partition, 0)));
    add_write(default_target(), 384'(DEFAULT_ACTION));
  endfunction

  task automatic mode_probe();
    for (int partition = 0; partition < PARTS; partition++)
      for (int level = 0; level < LEVELS; level++)
        push_key(make_key(SOURCE_BASE, DESTINATION_BASE, mode_threshold(level) >> 16, 16'($urandom), 8'($urandom),
                          8'(8 * partition + level), 8'($urandom)));
    keys.wait_empty();
    drain();
  endtask

  // Both resets are held while test_mode changes
  task automatic change_mode(bit mode);
    assert_core_reset();
    fabric_mid();
    fabric_rst_n = 1'b0;
    core_cycles(8);
    test_mode = mode;
    core_cycles(4);
    release_core_reset();
    fabric_mid();
    fabric_rst_n = 1'b1;
    core_cycles(RESET_EFFECT_EDGES + 1);
    forget_dropped();
    okay_base           = okay_count;
    staged_target_known = 1'b0;
    wait_hold_over();
    wait_key_ready();
  endtask

  // The commit completes as usual, but no memory may take the write
  task automatic commit_not_made(logic [31:0] target, logic [383:0] data);
    int index;
    int id;
    bit error;
    int waits;
    bus.clear();
    index = queue_commit(target, data);
    id    = begin_write(target, data, $realtime, cycle);
    bus.run();
    finish_commit(id, index, 0.0, error, waits);
    if (error)
      fail($sformatf("commit of target %h in test mode ended in ERROR", target));
    drop_write(id);
  endtask

  task automatic test_test_mode();
    for (int partition = 0; partition < PARTS; partition++) begin
      for (int level = 0; level < LEVELS; level++)
        add_write(node_target(partition, level, 0), mode_node(level, 1'b0));
      for (int lane = 0; lane < LANES; lane++) begin
        add_write(rule_target(partition, MODE_BUCKET, lane), rule_word(mode_rule(partition, lane)));
        add_write(action_target(mode_rule_number(partition, lane)),
                  384'(action_value(mode_rule_number(partition, lane))));
      end
    end
    mode_roots();
    load_tables();
    mode_probe();

    // Node, rule and action writes that the probe would see if made
    change_mode(1'b1);
    for (int partition = 0; partition < PARTS; partition++) begin
      for (int level = 0; level < LEVELS; level++)
        commit_not_made(node_target(partition, level, 0), mode_node(level, 1'b1));
      for (int lane = 0; lane < LANES; lane++)
        commit_not_made(rule_target(partition, MODE_BUCKET, lane), rule_word(mode_rule(partition, lane, 1)));
    end
    for (int bank = 0; bank < 4; bank++)
      commit_not_made(action_target(mode_rule_number(bank, 2 * bank)),
                      384'(action_value(mode_rule_number(bank, 2 * bank), 1)));
    check_status(1'b1, 1'b0);

    change_mode(1'b0);
    mode_roots();
    load_tables();
    mode_probe();
  endtask

  // ---------------------------------------------------------------------------
  // Power-up and run control
  // ---------------------------------------------------------------------------
  string   test;
  realtime watchdog_ns;
  bit      started  = 1'b0;
  bit      finished = 1'b0;
  bit      known    = 1'b0;

  task automatic power_up();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (10) @(posedge fabric_clk);
    armed = 1'b1;
    results.armed = 1'b1;
    core_mid();
    core_rst_n = 1'b1;
    fabric_mid();
    fabric_rst_n = 1'b1;
    wait_key_ready();
  endtask

  task automatic finish_run();
    drain();
    check_dispatch_order();
    $display("SUMMARY test %s: %0d lookups, %0d results (%0d hits, %0d two-round), %0d dropped by reset, %0d table writes (%0d OKAY), %0d errors",
             test, key_count, result_count, hit_count, two_round_count, dropped_count, write_count, okay_count,
             errors);
    $display("SUMMARY reset checks: %0d core edges with the ports quiet, %0d ERROR responses on fabric release",
             checks.core_quiet_edges, checks.release_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_name     = test;
    verbose       = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    trace         = verbose;
    keys.period   = core_period;
    results.period = core_period;
    bus.period    = fabric_period;
    checks.core_period   = core_period;
    checks.fabric_period = fabric_period;
    commit_waits_min = int'($floor(ACK_LATENCY * core_period / fabric_period)) - 1;

    // About twice the simulated time of a passing run
    case (test)
      "bus_errors", "core_held": watchdog_ns = 5000.0;
      "fabric_staging":          watchdog_ns = 30000.0;
      "workload":                watchdog_ns = 25000.0;
      "compares":                watchdog_ns = 70000.0;
      default:                   watchdog_ns = 45000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $fatal(1, "BENCH FAIL");
      end
    join_none

    power_up();
    started = 1'b1;
    wait (finished);
    finish_run();
  end


  // Each run is its own process, which keeps the generated code of any one
  // of them small
  initial begin wait (started); if (test == "workload")     begin known = 1; test_workload();            finished = 1; end end
  initial begin wait (started); if (test == "random")       begin known = 1; test_model_case("random");  finished = 1; end end
  initial begin wait (started); if (test == "edges")        begin known = 1; test_edges();               finished = 1; end end
  initial begin wait (started); if (test == "writes")       begin known = 1; test_writes();              finished = 1; end end
  initial begin wait (started); if (test == "dr02_dr03")    begin known = 1; test_dr02_dr03();           finished = 1; end end
  initial begin wait (started); if (test == "core_reset")   begin known = 1; test_core_reset();          finished = 1; end end
  initial begin wait (started); if (test == "fabric_reset") begin known = 1; test_fabric_reset();
                                                               test_fabric_staging();      finished = 1; end end
  initial begin wait (started); if (test == "fabric_staging") begin known = 1; test_fabric_staging();    finished = 1; end end
  initial begin wait (started); if (test == "core_held")    begin known = 1; test_core_held();           finished = 1; end end
  initial begin wait (started); if (test == "bus_errors")   begin known = 1; test_bus_errors();          finished = 1; end end
  initial begin wait (started); if (test == "compares")     begin known = 1; test_compares();            finished = 1; end end
  initial begin wait (started); if (test == "test_mode")    begin known = 1; test_test_mode();           finished = 1; end end

  initial begin
    wait (started);
    #1;
    if (!known) begin
      fail($sformatf("unknown test %s", test));
      finished = 1'b1;
    end
  end

endmodule
