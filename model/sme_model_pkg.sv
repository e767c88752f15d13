package sme_model_pkg;

  localparam int N_PARTITIONS = 4;
  localparam int N_GROUPS     = 4;
  localparam int N_FLOWS      = 64;
  localparam int N_CLASSES    = 64;
  localparam int N_NODES      = 2048;
  localparam int N_RULES      = 256;
  localparam int N_KEYS       = 16;
  localparam int TREE_LEVELS  = 8;

  localparam bit [31:0] ID_VALUE = 32'h534D_0104;

  // ADDRESS MAP
  localparam int ADDR_ID        = 'h00000;
  localparam int ADDR_PAUSE     = 'h00004;
  localparam int ADDR_STATUS    = 'h00008;
  localparam int ADDR_LAT_MAX   = 'h0000C;
  localparam int ADDR_KEY       = 'h00040;
  localparam int ADDR_RULE      = 'h04000;
  localparam int ADDR_NODE      = 'h08000;
  localparam int ADDR_PARTITION = 'h10000;

  localparam int OFFSET_GROUP   = 'h2000;
  localparam int OFFSET_STATE   = 'h0800;
  localparam int OFFSET_START   = 'h1000;
  localparam int OFFSET_LOOP    = 'h1020;
  localparam int OFFSET_FINAL   = 'h1040;

  typedef enum int {
    AREA_NONE,
    AREA_ID,
    AREA_PAUSE,
    AREA_STATUS,
    AREA_LAT_MAX,
    AREA_KEY,
    AREA_RULE,
    AREA_NODE,
    AREA_CLASS,
    AREA_MASK,
    AREA_STATE,
    AREA_START,
    AREA_LOOP,
    AREA_FINAL
  } area_t;

  typedef struct {
    area_t area;
    int    partition;
    int    group;
    int    index;
    int    word;
  } place_t;

  typedef bit [7:0]   byte_queue_t[$];
  typedef bit [255:0] group_state_t[N_GROUPS];

  typedef struct {
    bit        match;
    bit [7:0]  rule;
    bit [7:0]  packet_context;
    bit [14:0] sequence_number;
  } verdict_t;

  function automatic bit [31:0] pack_verdict(verdict_t v);
    return {v.match, v.rule, v.packet_context, v.sequence_number};
  endfunction

  function automatic int group_base(int group);
    return OFFSET_GROUP * (group + 1);
  endfunction

  function automatic int partition_base(int partition);
    return ADDR_PARTITION * (partition + 1);
  endfunction

  // Word-aligned addresses only; size and alignment are checked by the caller.
  function automatic place_t decode(bit [18:0] address);
    place_t place;
    int     offset;
    int     local_offset;

    place.area      = AREA_NONE;
    place.partition = -1;
    place.group     = -1;
    place.index     = 0;
    place.word      = (address >> 2) & 7;

    if (address < ADDR_PARTITION) begin
      if (address == ADDR_ID) begin
        place.area = AREA_ID;
      end else if (address == ADDR_PAUSE) begin
        place.area = AREA_PAUSE;
      end else if (address == ADDR_STATUS) begin
        place.area = AREA_STATUS;
      end else if (address == ADDR_LAT_MAX) begin
        place.area = AREA_LAT_MAX;
      end else if (address >= ADDR_KEY && address < ADDR_KEY + 4 * N_KEYS) begin
        place.area  = AREA_KEY;
        place.index = (address - ADDR_KEY) >> 2;
      end else if (address >= ADDR_RULE && address < ADDR_RULE + 32 * N_RULES) begin
        place.area  = AREA_RULE;
        place.index = (address - ADDR_RULE) >> 5;
      end else if (address >= ADDR_NODE && address < ADDR_NODE + 8 * N_NODES) begin
        place.area  = AREA_NODE;
        place.index = (address - ADDR_NODE) >> 3;
        place.word  = (address >> 2) & 1;
      end
      return place;
    end

    if (address >= partition_base(N_PARTITIONS)) begin
      return place;
    end

    place.partition = (address >> 16) - 1;
    offset = address & 'hFFFF;

    if (offset < 4 * 256) begin
      place.area  = AREA_CLASS;
      place.index = offset >> 2;
      return place;
    end

    if (offset < OFFSET_GROUP || offset >= group_base(N_GROUPS)) begin
      place.partition = -1;
      return place;
    end

    place.group  = (offset / OFFSET_GROUP) - 1;
    local_offset = offset % OFFSET_GROUP;

    if (local_offset < OFFSET_STATE) begin
      place.area  = AREA_MASK;
      place.index = local_offset >> 5;
    end else if (local_offset < OFFSET_START) begin
      place.area  = AREA_STATE;
      place.index = (local_offset - OFFSET_STATE) >> 5;
    end else if (local_offset < OFFSET_LOOP) begin
      place.area = AREA_START;
    end else if (local_offset < OFFSET_FINAL) begin
      place.area = AREA_LOOP;
    end else if (local_offset < OFFSET_FINAL + 32) begin
      place.area = AREA_FINAL;
    end else begin
      place.partition = -1;
      place.group     = -1;
    end
    return place;
  endfunction

  function automatic bit is_top_table(area_t area);
    return area inside {AREA_KEY, AREA_RULE, AREA_NODE};
  endfunction

  function automatic bit is_partition_table(area_t area);
    return area inside {AREA_CLASS, AREA_MASK, AREA_STATE, AREA_START, AREA_LOOP, AREA_FINAL};
  endfunction

  // ADDRESS BUILDERS
  function automatic bit [18:0] key_address(int index);
    return ADDR_KEY + 4 * index;
  endfunction

  function automatic bit [18:0] rule_address(int index, int word);
    return ADDR_RULE + 32 * index + 4 * word;
  endfunction

  function automatic bit [18:0] node_address(int index, int word);
    return ADDR_NODE + 8 * index + 4 * word;
  endfunction

  function automatic bit [18:0] class_address(int partition, int value);
    return partition_base(partition) + 4 * value;
  endfunction

  function automatic bit [18:0] mask_address(int partition, int group, int class_id, int word);
    return partition_base(partition) + group_base(group) + 32 * class_id + 4 * word;
  endfunction

  function automatic bit [18:0] state_address(int partition, int group, int flow, int word);
    return partition_base(partition) + group_base(group) + OFFSET_STATE + 32 * flow + 4 * word;
  endfunction

  function automatic bit [18:0] vector_address(int partition, int group, area_t area, int word);
    int offset;
    offset = (area == AREA_START) ? OFFSET_START : (area == AREA_LOOP) ? OFFSET_LOOP : OFFSET_FINAL;
    return partition_base(partition) + group_base(group) + offset + 4 * word;
  endfunction

  // NODE FIELDS
  function automatic bit [38:0] make_leaf(bit [7:0] index);
    bit [38:0] node;
    node       = '0;
    node[38]   = 1'b1;
    node[7:0]  = index;
    return node;
  endfunction

  function automatic bit [38:0] make_test(bit [3:0] key_byte, bit greater_equal, bit [7:0] mask,
                                          bit [7:0] value, bit [10:0] child);
    bit [38:0] node;
    node        = '0;
    node[37:34] = key_byte;
    node[33]    = greater_equal;
    node[31:24] = mask;
    node[23:16] = value;
    node[10:0]  = child;
    return node;
  endfunction

  class sme_model;

    // TOP TABLES
    bit [5:0]   key_offset[N_KEYS];
    bit [38:0]  node[N_NODES];
    bit [255:0] rule[N_RULES];

    // PARTITION TABLES
    bit [5:0]   class_of[N_PARTITIONS][256];
    bit [255:0] start_vector[N_PARTITIONS][N_GROUPS];
    bit [255:0] loop_vector[N_PARTITIONS][N_GROUPS];
    bit [255:0] final_vector[N_PARTITIONS][N_GROUPS];
    bit [255:0] mask[N_PARTITIONS][N_GROUPS][N_CLASSES];
    bit [255:0] state[N_PARTITIONS][N_GROUPS][N_FLOWS];

    // WRITTEN TABLE WORDS
    bit         written[int];

    // LAST JUDGEMENT
    int         last_index;
    int         last_level;                 // level of the leaf read, 0 for none
    bit [255:0] last_hits;

    function new();
      clear();
    endfunction

    // Tables start at zero here, but the slice's contents after power-up are
    // undefined, so only words recorded in written can be compared.
    function void clear();
      foreach (key_offset[i]) key_offset[i] = '0;
      foreach (node[i]) node[i] = '0;
      foreach (rule[i]) rule[i] = '0;
      foreach (class_of[k, b]) class_of[k][b] = '0;
      foreach (start_vector[k, g]) begin
        start_vector[k][g] = '0;
        loop_vector[k][g]  = '0;
        final_vector[k][g] = '0;
      end
      foreach (mask[k, g, c]) mask[k][g][c] = '0;
      foreach (state[k, g, f]) state[k][g][f] = '0;
      written.delete();
      last_index = 0;
      last_level = 0;
      last_hits  = '0;
    endfunction

    // Registers are always defined, a table word once it has been written.
    function bit defined(bit [18:0] address);
      place_t p;
      p = decode(address);
      if (p.area inside {AREA_ID, AREA_PAUSE, AREA_STATUS, AREA_LAT_MAX}) return 1'b1;
      if (p.area == AREA_NONE) return 1'b0;
      return written.exists(int'(address & ~19'h3));
    endfunction

    // WORD ACCESS
    function bit [31:0] read_word(bit [18:0] address);
      place_t p;
      p = decode(address);
      case (p.area)
        AREA_ID:    return ID_VALUE;
        AREA_KEY:   return {26'b0, key_offset[p.index]};
        AREA_RULE:  return rule[p.index][32 * p.word +: 32];
        AREA_NODE:  return (p.word == 0) ? node[p.index][31:0] : {25'b0, node[p.index][38:32]};
        AREA_CLASS: return {26'b0, class_of[p.partition][p.index]};
        AREA_MASK:  return mask[p.partition][p.group][p.index][32 * p.word +: 32];
        AREA_STATE: return state[p.partition][p.group][p.index][32 * p.word +: 32];
        AREA_START: return start_vector[p.partition][p.group][32 * p.word +: 32];
        AREA_LOOP:  return loop_vector[p.partition][p.group][32 * p.word +: 32];
        AREA_FINAL: return final_vector[p.partition][p.group][32 * p.word +: 32];
        default:    return '0;
      endcase
    endfunction

    function void write_word(bit [18:0] address, bit [31:0] data);
      place_t p;
      p = decode(address);
      if (is_top_table(p.area) || is_partition_table(p.area)) begin
        written[int'(address & ~19'h3)] = 1'b1;
      end
      case (p.area)
        AREA_KEY:   key_offset[p.index] = data[5:0];
        AREA_RULE:  rule[p.index][32 * p.word +: 32] = data;
        AREA_NODE: begin
          if (p.word == 0) begin
            node[p.index][31:0] = data;
          end else begin
            node[p.index][38:32] = data[6:0];
          end
        end
        AREA_CLASS: class_of[p.partition][p.index] = data[5:0];
        AREA_MASK:  mask[p.partition][p.group][p.index][32 * p.word +: 32] = data;
        AREA_STATE: state[p.partition][p.group][p.index][32 * p.word +: 32] = data;
        AREA_START: start_vector[p.partition][p.group][32 * p.word +: 32] = data;
        AREA_LOOP:  loop_vector[p.partition][p.group][32 * p.word +: 32] = data;
        AREA_FINAL: final_vector[p.partition][p.group][32 * p.word +: 32] = data;
        default: ;
      endcase
    endfunction

    // CLASSIFICATION
    function void header_key(byte_queue_t bytes, output bit [7:0] key[N_KEYS]);
      foreach (key[i]) begin
        key[i] = (bytes.size() > key_offset[i]) ? bytes[key_offset[i]] : 8'h00;
      end
    endfunction

    function int walk(byte_queue_t bytes);
      bit [7:0]  key[N_KEYS];
      bit [10:0] address;
      bit [38:0] entry;
      bit [7:0]  masked;
      bit        holds;

      header_key(bytes, key);
      address    = '0;
      last_level = 0;
      for (int level = 0; level < TREE_LEVELS; level++) begin
        entry = node[address];
        if (entry[38]) begin
          last_level = level + 1;
          return entry[7:0];
        end
        masked = key[entry[37:34]] & entry[31:24];
        holds  = entry[33] ? (masked >= entry[23:16]) : (masked == entry[23:16]);
        address = holds ? entry[10:0] + 11'd1 : entry[10:0];
      end
      return 0;
    endfunction

    // MATCHING
    function bit [255:0] match_bytes(int partition, byte_queue_t bytes, ref group_state_t flow_state);
      bit [255:0] hits;
      bit [255:0] s;
      bit [255:0] m;

      hits = '0;
      for (int g = 0; g < N_GROUPS; g++) begin
        s = flow_state[g];
        foreach (bytes[i]) begin
          m = mask[partition][g][class_of[partition][bytes[i]]];
          s = m & ((s << 1) | start_vector[partition][g] | (s & loop_vector[partition][g]));
          hits |= s & final_vector[partition][g];
        end
        flow_state[g] = s;
      end
      return hits;
    endfunction

    // Per group, the set bits of S after each byte pair and the bits that
    // changed since the pair before, summed over the pairs, from a copy of
    // the given state. The first pair is compared with the state loaded.
    function void pair_activity(int partition, byte_queue_t bytes, group_state_t flow_state,
                                output longint set_bits[N_GROUPS], output longint changed_bits[N_GROUPS]);
      bit [255:0] s;
      bit [255:0] m;
      bit [255:0] previous;

      for (int g = 0; g < N_GROUPS; g++) begin
        s               = flow_state[g];
        previous        = s;
        set_bits[g]     = 0;
        changed_bits[g] = 0;
        foreach (bytes[i]) begin
          m = mask[partition][g][class_of[partition][bytes[i]]];
          s = m & ((s << 1) | start_vector[partition][g] | (s & loop_vector[partition][g]));
          if (i % 2 == 1 || i == bytes.size() - 1) begin
            set_bits[g]     += $countones(s);
            changed_bits[g] += $countones(s ^ previous);
            previous = s;
          end
        end
      end
    endfunction

    function verdict_t decide(bit [7:0] packet_context, bit [14:0] sequence_number, int index, bit [255:0] hits);
      verdict_t   v;
      bit [255:0] enabled;

      enabled    = hits & rule[index];
      v.match    = |enabled;
      v.rule     = '0;
      v.packet_context  = packet_context;
      v.sequence_number = sequence_number;
      for (int i = N_RULES - 1; i >= 0; i--) begin
        if (enabled[i]) begin
          v.rule = i[7:0];
        end
      end
      return v;
    endfunction

    function void get_state(int partition, int flow, output group_state_t flow_state);
      for (int g = 0; g < N_GROUPS; g++) begin
        flow_state[g] = state[partition][g][flow];
      end
    endfunction

    function void set_state(int partition, int flow, group_state_t flow_state);
      for (int g = 0; g < N_GROUPS; g++) begin
        state[partition][g][flow] = flow_state[g];
      end
    endfunction

    function void get_all_states(int partition, output group_state_t flow_states[N_FLOWS]);
      for (int f = 0; f < N_FLOWS; f++) begin
        get_state(partition, f, flow_states[f]);
      end
    endfunction

    // Judges a packet from a given starting state and leaves the tables as they are.
    function verdict_t judge_from(byte_queue_t bytes, bit [7:0] packet_context, ref group_state_t flow_state);
      int         index;
      bit [255:0] hits;

      index = walk(bytes);
      hits  = match_bytes(packet_context[7:6], bytes, flow_state);
      last_index = index;
      last_hits  = hits;
      return decide(packet_context, 15'd0, index, hits);
    endfunction

    // Judges the next packet of its flow and carries the flow state on.
    function verdict_t judge(byte_queue_t bytes, bit [7:0] packet_context, bit [14:0] sequence_number);
      group_state_t flow_state;
      verdict_t     v;

      get_state(packet_context[7:6], packet_context[5:0], flow_state);
      v = judge_from(bytes, packet_context, flow_state);
      set_state(packet_context[7:6], packet_context[5:0], flow_state);
      v.sequence_number = sequence_number;
      return v;
    endfunction

    // Judges a packet from its flow's current state without carrying it on.
    function verdict_t preview(byte_queue_t bytes, bit [7:0] packet_context);
      group_state_t flow_state;
      get_state(packet_context[7:6], packet_context[5:0], flow_state);
      return judge_from(bytes, packet_context, flow_state);
    endfunction

  endclass

endpackage
