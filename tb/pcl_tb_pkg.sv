// ============================================================================
// pcl_tb_pkg.sv : testbench formats, builders and table model
// ============================================================================
package pcl_tb_pkg;

  import pcl_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  // The bench may not override parameters, so it assumes the default lane count.
  localparam int LANES         = 8;
  localparam int NODES         = 128;
  localparam int BUCKETS       = 256;
  localparam int RULES         = 8192;
  localparam int R1_LATENCY    = 34;
  localparam int HOLD_CYCLES   = 128;

  // key_ready falls at the third core edge after core_rst_n falls and
  // res_valid at the fifth, each one edge later if the first synchronizer
  // flop resolves late.
  localparam int KEY_READY_EFFECT_EDGES = 4;
  localparam int RES_VALID_EFFECT_EDGES = 6;
  localparam int RESET_EFFECT_EDGES     = RES_VALID_EFFECT_EDGES;
  localparam int FABRIC_EFFECT_EDGES    = 4;

  // The slave registers each address phase and decodes it in a first data
  // phase cycle with hreadyout low. Counts below are cycles with hreadyout
  // low in a data phase, so an ERROR adds its own first cycle.
  localparam int REGISTER_WAITS = 1;
  localparam int ERROR_WAITS    = REGISTER_WAITS + 1;
  localparam int REFUSED_WAITS  = 2 + 1;

  localparam logic [7:0] ADDR_DATA0  = 8'h00;
  localparam logic [7:0] ADDR_TARGET = 8'h30;
  localparam logic [7:0] ADDR_COMMIT = 8'h34;
  localparam logic [7:0] ADDR_STATUS = 8'h38;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef struct packed {
    logic        hit;
    logic [12:0] rule;
    logic [38:0] action;
  } result_t;

  // ---------------------------------------------------------------------------
  // Key and table word builders
  // ---------------------------------------------------------------------------
  // These functions carry Verilator's no-inline hint, because inlining them
  // at every call made the bench's generated code several times larger.
  function automatic logic [311:0] make_key(logic [127:0] source, logic [127:0] destination,
                                            logic [15:0] source_port, logic [15:0] destination_port,
                                            logic [7:0] protocol, logic [7:0] zone, logic [7:0] flags);
    /*verilator no_inline_task*/
    return {source, destination, source_port, destination_port, protocol, zone, flags};
  endfunction

  function automatic logic [31:0] key_slice(logic [311:0] key, logic [3:0] slice);
    /*verilator no_inline_task*/
    if (slice >= 4'd9)
      return {8'h00, key[23:0]};
    return key[311 - 32 * slice -: 32];
  endfunction

  function automatic logic [13:0] child_empty();
    return 14'h0000;
  endfunction

  function automatic logic [13:0] child_node(int index);
    /*verilator no_inline_task*/
    return {2'b01, 5'b00000, 7'(index)};
  endfunction

  function automatic logic [13:0] child_leaf(int bucket, int count);
    /*verilator no_inline_task*/
    return {2'b10, 4'(count), 8'(bucket)};
  endfunction

  function automatic logic [63:0] node_word(logic [31:0] threshold, int slice,
                                            logic [13:0] left, logic [13:0] right);
    /*verilator no_inline_task*/
    return {right, left, 4'(slice), threshold};
  endfunction

  function automatic logic [383:0] root_word(bit valid, logic [13:0] child, int tag);
    /*verilator no_inline_task*/
    return 384'({13'(tag), child, valid});
  endfunction

  typedef struct packed {
    logic [127:0] source;
    logic [7:0]   source_length;
    logic [127:0] destination;
    logic [7:0]   destination_length;
    logic [15:0]  source_port_low;
    logic [15:0]  source_port_high;
    logic [15:0]  destination_port_low;
    logic [15:0]  destination_port_high;
    logic [7:0]   protocol;
    logic         protocol_any;
    logic [7:0]   zone;
    logic         zone_any;
    logic [7:0]   flags_value;
    logic [7:0]   flags_mask;
    logic [12:0]  number;
    logic         spare;
  } rule_fields_t;

  // Matches every key
  function automatic rule_fields_t rule_any(int number);
    /*verilator no_inline_task*/
    rule_fields_t rule;
    rule = '0;
    rule.source_port_high      = 16'hffff;
    rule.destination_port_high = 16'hffff;
    rule.protocol_any          = 1'b1;
    rule.zone_any              = 1'b1;
    rule.number                = 13'(number);
    return rule;
  endfunction

  function automatic logic [383:0] rule_word(rule_fields_t rule);
    /*verilator no_inline_task*/
    logic [127:0] bank2;
    bank2 = '0;
    bank2[7:0]     = rule.source_length;
    bank2[15:8]    = rule.destination_length;
    bank2[31:16]   = rule.source_port_low;
    bank2[47:32]   = rule.source_port_high;
    bank2[63:48]   = rule.destination_port_low;
    bank2[79:64]   = rule.destination_port_high;
    bank2[87:80]   = rule.protocol;
    bank2[88]      = rule.protocol_any;
    bank2[96:89]   = rule.zone;
    bank2[97]      = rule.zone_any;
    bank2[105:98]  = rule.flags_value;
    bank2[113:106] = rule.flags_mask;
    bank2[126:114] = rule.number;
    bank2[127]     = rule.spare;
    return {bank2, rule.destination, rule.source};
  endfunction

  function automatic logic [31:0] target_register(int target, int partition, int index);
    /*verilator no_inline_task*/
    return {3'b000, 13'(index), 10'b0, 2'(partition), 1'b0, 3'(target)};
  endfunction

  function automatic logic [31:0] node_target(int partition, int level, int index);
    /*verilator no_inline_task*/
    return target_register(TGT_NODE, partition, {level[2:0], index[6:0]});
  endfunction

  function automatic logic [31:0] rule_target(int partition, int bucket, int lane);
    /*verilator no_inline_task*/
    return target_register(TGT_RULE, partition, {bucket[7:0], lane[2:0]});
  endfunction

  function automatic logic [31:0] root_target(int partition, int tree);
    /*verilator no_inline_task*/
    return target_register(TGT_ROOT, partition, tree);
  endfunction

  function automatic logic [31:0] action_target(int number);
    /*verilator no_inline_task*/
    return target_register(TGT_ACTION, 0, number);
  endfunction

  function automatic logic [31:0] default_target();
    /*verilator no_inline_task*/
    return target_register(TGT_DEFAULT, 0, 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Rule compare
  // ---------------------------------------------------------------------------
  function automatic bit prefix_match(logic [127:0] address, logic [127:0] rule_address,
                                      logic [7:0] length);
    /*verilator no_inline_task*/
    logic [127:0] mask;
    if (length > 8'd128)
      return 1'b0;
    if (length == 8'd0)
      return 1'b1;
    mask = ~(128'h0) << (128 - length);
    return ((address ^ rule_address) & mask) == 128'h0;
  endfunction

  function automatic bit rule_match(logic [311:0] key, logic [383:0] word);
    /*verilator no_inline_task*/
    logic [127:0] bank2;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    bank2            = word[383:256];
    source_port      = key[55:40];
    destination_port = key[39:24];
    if (!prefix_match(key[311:184], word[127:0], bank2[7:0]))
      return 1'b0;
    if (!prefix_match(key[183:56], word[255:128], bank2[15:8]))
      return 1'b0;
    if (source_port < bank2[31:16] || source_port > bank2[47:32])
      return 1'b0;
    if (destination_port < bank2[63:48] || destination_port > bank2[79:64])
      return 1'b0;
    if (!bank2[88] && key[23:16] != bank2[87:80])
      return 1'b0;
    if (!bank2[97] && key[15:8] != bank2[96:89])
      return 1'b0;
    if ((key[7:0] & bank2[113:106]) != (bank2[105:98] & bank2[113:106]))
      return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Table model
  // ---------------------------------------------------------------------------
  // Entries never written are tracked, because the memories power up unknown
  // and keep their contents through a core reset.
  class pcl_tb_tables;

    logic [63:0]  node        [PARTS][LEVELS][NODES];
    bit           node_set    [PARTS][LEVELS][NODES];
    logic [383:0] rule        [PARTS][BUCKETS][LANES];
    bit           rule_set    [PARTS][BUCKETS][LANES];
    logic [27:0]  root        [PARTS][2];
    logic [38:0]  action      [RULES];
    bit           action_set  [RULES];
    logic [38:0]  default_action;
    bit           unknown_read;

    function new();
      foreach (node_set[partition, level, index])
        node_set[partition][level][index] = 1'b0;
      foreach (rule_set[partition, bucket, lane])
        rule_set[partition][bucket][lane] = 1'b0;
      foreach (action_set[number])
        action_set[number] = 1'b0;
      unknown_read = 1'b0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (root[partition, tree])
        root[partition][tree] = '0;
      default_action = '0;
    endfunction

    // Write and read back one entry
    function void write(logic [31:0] target, logic [383:0] data, bit set = 1'b1);
      int partition;
      int index;
      partition = target[5:4];
      index     = target[28:16];
      case (target[2:0])
        TGT_NODE: begin
          node[partition][index[9:7]][index[6:0]]     = data[63:0];
          node_set[partition][index[9:7]][index[6:0]] = set;
        end
        TGT_RULE: begin
          rule[partition][index[10:3]][index[2:0]]     = data;
          rule_set[partition][index[10:3]][index[2:0]] = set;
        end
        TGT_ROOT:    root[partition][index[0]] = data[27:0];
        TGT_ACTION: begin
          action[index]     = data[38:0];
          action_set[index] = set;
        end
        TGT_DEFAULT: default_action = data[38:0];
        default: ;
      endcase
    endfunction

    function void read(logic [31:0] target, output logic [383:0] data, output bit set);
      int partition;
      int index;
      partition = target[5:4];
      index     = target[28:16];
      data      = '0;
      set       = 1'b1;
      case (target[2:0])
        TGT_NODE: begin
          data[63:0] = node[partition][index[9:7]][index[6:0]];
          set        = node_set[partition][index[9:7]][index[6:0]];
        end
        TGT_RULE: begin
          data = rule[partition][index[10:3]][index[2:0]];
          set  = rule_set[partition][index[10:3]][index[2:0]];
        end
        TGT_ROOT:    data[27:0] = root[partition][index[0]];
        TGT_ACTION: begin
          data[38:0] = action[index];
          set        = action_set[index];
        end
        TGT_DEFAULT: data[38:0] = default_action;
        default: ;
      endcase
    endfunction

    // One tree of one partition
    function void search(int partition, int tree, logic [311:0] key,
                         output bit hit, output logic [12:0] number);
      logic [13:0] child;
      logic [63:0] word;
      int          count;
      hit    = 1'b0;
      number = '0;
      child  = root[partition][tree][14:1];
      for (int level = 0; level < LEVELS; level++) begin
        if (child[13:12] != 2'b01)
          break;
        if (!node_set[partition][level][child[6:0]])
          unknown_read = 1'b1;
        word  = node[partition][level][child[6:0]];
        child = (key_slice(key, word[35:32]) < word[31:0]) ? word[49:36] : word[63:50];
      end
      if (child[13:12] != 2'b10)
        return;
      count = child[11:8];
      if (count > LANES)
        count = LANES;
      for (int lane = 0; lane < count; lane++) begin
        if (!rule_set[partition][child[7:0]][lane])
          unknown_read = 1'b1;
        if (rule_match(key, rule[partition][child[7:0]][lane])) begin
          if (!hit || rule[partition][child[7:0]][lane][382:370] < number)
            number = rule[partition][child[7:0]][lane][382:370];
          hit = 1'b1;
        end
      end
    endfunction

    // Whole lookup, both rounds
    function result_t lookup(logic [311:0] key, output int rounds);
      bit          valid      [PARTS];
      int          tree       [PARTS];
      bit          other_valid[PARTS];
      logic [12:0] other_tag  [PARTS];
      bit          hit;
      logic [12:0] number;
      bit          need       [PARTS];
      bit          any_need;
      result_t     result;

      unknown_read = 1'b0;
      result       = '0;
      for (int partition = 0; partition < PARTS; partition++) begin
        logic [27:0] root0;
        logic [27:0] root1;
        root0 = root[partition][0];
        root1 = root[partition][1];
        other_valid[partition] = root0[0] && root1[0];
        valid[partition]       = root0[0] || root1[0];
        tree[partition]        = (root1[0] && (!root0[0] || root1[27:15] < root0[27:15])) ? 1 : 0;
        other_tag[partition]   = tree[partition] ? root0[27:15] : root1[27:15];
        if (valid[partition]) begin
          search(partition, tree[partition], key, hit, number);
          if (hit && (!result.hit || number < result.rule)) begin
            result.hit  = 1'b1;
            result.rule = number;
          end
        end
      end

      any_need = 1'b0;
      for (int partition = 0; partition < PARTS; partition++) begin
        need[partition] = other_valid[partition] && (!result.hit || other_tag[partition] < result.rule);
        any_need |= need[partition];
      end

      rounds = any_need ? 2 : 1;
      for (int partition = 0; partition < PARTS; partition++) begin
        if (!need[partition])
          continue;
        search(partition, 1 - tree[partition], key, hit, number);
        if (hit && (!result.hit || number < result.rule)) begin
          result.hit  = 1'b1;
          result.rule = number;
        end
      end

      if (result.hit) begin
        if (!action_set[result.rule])
          unknown_read = 1'b1;
        result.action = action[result.rule];
      end else begin
        result.action = default_action;
      end
      return result;
    endfunction

  endclass

  function automatic string result_text(result_t result);
    /*verilator no_inline_task*/
    if (result.hit)
      return $sformatf("hit rule %0d action %h", result.rule, result.action);
    return $sformatf("miss action %h", result.action);
  endfunction

  function automatic bit result_equal(result_t seen, result_t expected);
    /*verilator no_inline_task*/
    if (seen.hit !== expected.hit)
      return 1'b0;
    if (seen.hit && seen.rule !== expected.rule)
      return 1'b0;
    return seen.action === expected.action;
  endfunction

endpackage
