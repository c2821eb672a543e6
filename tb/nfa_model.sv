// Engine reference model

`ifndef NFA_MODEL_SV
`define NFA_MODEL_SV

package nfa_model;

  // Sizes
  localparam int MIN_POSITIONS = 1024;
  localparam int MAX_POSITIONS = 1792;
  localparam int MAX_WORDS = MAX_POSITIONS / 32;
  localparam int SLICES = 4;
  localparam int FLOWS = 64;
  localparam int CLASSES = 64;

  typedef bit [MAX_POSITIONS-1:0] vector_t;

  // Register addresses
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_PARAMS = 16'h0004;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0008;
  localparam bit [15:0] ADDRESS_STATUS = 16'h000C;
  localparam bit [15:0] ADDRESS_SEGMENTS = 16'h0010;
  localparam bit [15:0] ADDRESS_EVENTS = 16'h0014;
  localparam bit [15:0] ADDRESS_BRIDGE = 16'h001C;
  localparam bit [15:0] ADDRESS_TABLES = 16'h4000;

  // Table offsets within a slice
  localparam int OFFSET_CLASS = 'h000;
  localparam int OFFSET_START = 'h100;
  localparam int OFFSET_SELF = 'h200;
  localparam int OFFSET_ACCEPT = 'h300;
  localparam int OFFSET_STAGE = 'h400;
  localparam int OFFSET_COMMIT = 'h420;

  // Constant register values
  localparam bit [31:0] ID_VALUE = 32'h4E464131;

  localparam bit [7:0] PERCENT = 8'h25;

  typedef enum int {
    TARGET_NONE,
    TARGET_ID,
    TARGET_PARAMS,
    TARGET_CONTROL,
    TARGET_STATUS,
    TARGET_SEGMENTS,
    TARGET_EVENTS,
    TARGET_BRIDGE,
    TARGET_CLASS,
    TARGET_START,
    TARGET_SELF,
    TARGET_ACCEPT,
    TARGET_STAGE,
    TARGET_COMMIT
  } target_t;

  typedef enum int {
    OUTCOME_OKAY,
    OUTCOME_ERROR,
    OUTCOME_EITHER
  } outcome_t;

  // Knowledge of a condition that the bench cannot always see
  typedef enum int {
    STATE_FALSE,
    STATE_TRUE,
    STATE_UNKNOWN
  } state_t;

  typedef struct {
    bit [7:0] value;
    bit [44:0] offset;
  } decoded_t;

  typedef struct {
    bit [63:0] word;
    longint cycle;
  } event_t;

  // One AHB-Lite transfer and its result
  typedef struct {
    bit [31:0] address;
    bit write;
    bit [2:0] size;
    bit [1:0] trans;
    bit [2:0] burst;
    bit [3:0] prot;
    bit deselect;
    bit [31:0] wdata;
    bit response;
    bit [31:0] rdata;
    bit aborted;
    int waits;
    longint address_edge;
    longint done_edge;
    realtime address_time;
    realtime done_time;
  } access_t;

  function automatic bit [63:0] event_word(int flow, int slice, int position, bit [44:0] offset);
    bit [63:0] word;
    word[44:0] = offset;
    word[55:45] = 11'(position);
    word[57:56] = 2'(slice);
    word[63:58] = 6'(flow);
    return word;
  endfunction

  function automatic string event_text(bit [63:0] word);
    return $sformatf("flow %0d slice %0d position %0d offset %0d",
                     word[63:58], word[57:56], word[55:45], word[44:0]);
  endfunction

  // Percent decoding and case folding of every flow
  class nfa_decoder;
    bit [44:0] offset [FLOWS];
    int phase [FLOWS];
    bit [7:0] digit [FLOWS];
    bit [44:0] escape_offset [FLOWS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int flow = 0; flow < FLOWS; flow++) begin
        offset[flow] = '0;
        phase[flow] = 0;
        digit[flow] = '0;
        escape_offset[flow] = '0;
      end
    endfunction

    static function bit is_hex(bit [7:0] value);
      return (value >= "0" && value <= "9") || (value >= "a" && value <= "f") || (value >= "A" && value <= "F");
    endfunction

    static function bit [3:0] hex_value(bit [7:0] value);
      if (value <= "9")
        return 4'(value - "0");
      if (value >= "a")
        return 4'(value - "a" + 10);
      return 4'(value - "A" + 10);
    endfunction

    static function bit [7:0] fold(bit [7:0] value);
      if (value >= "A" && value <= "Z")
        return value + 8'h20;
      return value;
    endfunction

    local function void emit(bit [7:0] value, bit [44:0] at, ref decoded_t out [$]);
      decoded_t item;
      item.value = fold(value);
      item.offset = at;
      out.push_back(item);
    endfunction

    // Take one payload byte of a flow
    function void push(int flow, bit [7:0] value, ref decoded_t out [$]);
      bit [44:0] here;
      here = offset[flow];
      offset[flow] = here + 1;

      // Finish or break a held escape
      if (phase[flow] == 2) begin
        if (is_hex(value)) begin
          emit({hex_value(digit[flow]), hex_value(value)}, escape_offset[flow], out);
          phase[flow] = 0;
          return;
        end
        emit(PERCENT, escape_offset[flow], out);
        emit(digit[flow], escape_offset[flow] + 1, out);
        phase[flow] = 0;
      end else if (phase[flow] == 1) begin
        if (is_hex(value)) begin
          digit[flow] = value;
          phase[flow] = 2;
          return;
        end
        emit(PERCENT, escape_offset[flow], out);
        phase[flow] = 0;
      end

      // Start an escape or pass the byte
      if (value == PERCENT) begin
        phase[flow] = 1;
        escape_offset[flow] = here;
      end else begin
        emit(value, here, out);
      end
    endfunction

    // End the old stream of a flow on a start flag
    function void restart(int flow, ref decoded_t out [$]);
      if (phase[flow] >= 1)
        emit(PERCENT, escape_offset[flow], out);
      if (phase[flow] == 2)
        emit(digit[flow], escape_offset[flow] + 1, out);
      phase[flow] = 0;
      offset[flow] = '0;
    endfunction
  endclass

  // Tables and vectors of one slice
  class nfa_matcher;
    int slice;
    int positions;
    vector_t mask;
    bit [5:0] class_map [256];
    vector_t start_bits;
    vector_t self_bits;
    vector_t accept_bits;
    vector_t reach [CLASSES];
    vector_t reach_known [CLASSES];
    bit [255:0] stage;
    bit [255:0] stage_known;
    bit class_known [64];
    bit start_known [MAX_WORDS];
    bit self_known [MAX_WORDS];
    bit accept_known [MAX_WORDS];
    vector_t vector [FLOWS];
    string problems [$];

    function new(int slice, int positions);
      this.slice = slice;
      this.positions = positions;
      mask = '0;
      for (int p = 0; p < positions; p++)
        mask[p] = 1'b1;
      for (int c = 0; c < CLASSES; c++) begin
        reach[c] = '0;
        reach_known[c] = '0;
      end
      core_reset();
    endfunction

    // Clear what the core reset clears and keep the reach table
    function void core_reset();
      for (int b = 0; b < 256; b++)
        class_map[b] = '0;
      for (int k = 0; k < 64; k++)
        class_known[k] = 1'b1;
      start_bits = '0;
      self_bits = '0;
      accept_bits = '0;
      for (int w = 0; w < MAX_WORDS; w++) begin
        start_known[w] = 1'b1;
        self_known[w] = 1'b1;
        accept_known[w] = 1'b1;
      end
      stage = '0;
      stage_known = '1;
      clear_vectors();
    endfunction

    function void clear_vectors();
      for (int flow = 0; flow < FLOWS; flow++)
        vector[flow] = '0;
    endfunction

    function void write_class(int word, bit [31:0] data);
      for (int i = 0; i < 4; i++)
        class_map[4 * word + i] = data[8 * i +: 6];
      class_known[word] = 1'b1;
    endfunction

    function void write_bits(target_t target, int word, bit [31:0] data);
      case (target)
        TARGET_START: begin
          start_bits[32 * word +: 32] = data;
          start_known[word] = 1'b1;
        end
        TARGET_SELF: begin
          self_bits[32 * word +: 32] = data;
          self_known[word] = 1'b1;
        end
        default: begin
          accept_bits[32 * word +: 32] = data;
          accept_known[word] = 1'b1;
        end
      endcase
    endfunction

    function void write_stage(int word, bit [31:0] data);
      stage[32 * word +: 32] = data;
      stage_known[32 * word +: 32] = '1;
    endfunction

    function void commit(int class_index, int group);
      reach[class_index][256 * group +: 256] = stage;
      reach_known[class_index][256 * group +: 256] = stage_known;
    endfunction

    // Forget what a write of unknown effect may have changed
    function void forget(target_t target, int index, bit [31:0] data);
      case (target)
        TARGET_CLASS: class_known[index] = 1'b0;
        TARGET_START: start_known[index] = 1'b0;
        TARGET_SELF: self_known[index] = 1'b0;
        TARGET_ACCEPT: accept_known[index] = 1'b0;
        TARGET_STAGE: stage_known[32 * index +: 32] = '0;
        TARGET_COMMIT: reach_known[data[5:0]][256 * data[10:8] +: 256] = '0;
        default: ;
      endcase
    endfunction

    function bit bits_known();
      for (int w = 0; w < positions / 32; w++)
        if (!start_known[w] || !self_known[w] || !accept_known[w])
          return 1'b0;
      return 1'b1;
    endfunction

    // Advance the vector of a flow by one decoded byte
    function void scan(int flow, decoded_t item, longint cycle, ref event_t out [$]);
      bit [5:0] class_index;
      vector_t previous;
      vector_t enabled;
      vector_t after;
      vector_t hits;
      event_t found;

      class_index = class_map[item.value];
      previous = vector[flow];
      enabled = (start_bits | (previous << 1) | (self_bits & previous)) & mask;

      // Refuse to predict from unknown tables
      if (!class_known[item.value >> 2] || !bits_known() || (enabled & ~reach_known[class_index]) != '0)
        problems.push_back($sformatf("slice %0d scanned byte 0x%02h of flow %0d with tables the bench does not know",
                                     slice, item.value, flow));

      after = enabled & reach[class_index];
      vector[flow] = after;
      hits = after & accept_bits;
      if (hits == '0)
        return;

      // List hits in ascending position
      for (int w = 0; w < positions / 32; w++) begin
        if (hits[32 * w +: 32] == '0)
          continue;
        for (int i = 0; i < 32; i++) begin
          if (hits[32 * w + i]) begin
            found.word = event_word(flow, slice, 32 * w + i, item.offset);
            found.cycle = cycle;
            out.push_back(found);
          end
        end
      end
    endfunction
  endclass

  // Whole engine as seen at its ports and registers
  class nfa_engine_model;
    int positions;
    int slices;
    int groups;
    nfa_decoder decoder;
    nfa_matcher matcher [SLICES];
    state_t enable;
    event_t expected [SLICES][$];
    bit segment_open;
    int segment_flow;
    longint decoded_bytes;

    function new(int positions, int slices);
      this.positions = positions;
      this.slices = slices;
      groups = positions / 256;
      decoder = new();
      for (int s = 0; s < SLICES; s++)
        matcher[s] = new(s, positions);
      core_reset();
    endfunction

    function void core_reset();
      decoder.clear();
      for (int s = 0; s < SLICES; s++) begin
        matcher[s].core_reset();
        expected[s].delete();
      end
      enable = STATE_FALSE;
      segment_open = 1'b0;
      segment_flow = 0;
    endfunction

    function int pending();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++)
        total += expected[s].size();
      return total;
    endfunction

    function void collect_problems(ref string out [$]);
      for (int s = 0; s < SLICES; s++) begin
        foreach (matcher[s].problems[i])
          out.push_back(matcher[s].problems[i]);
        matcher[s].problems.delete();
      end
    endfunction

    // Decode an address into a register or table word
    function target_t decode(bit [31:0] address, output int slice, output int index);
      bit [15:0] local_address;
      int offset;
      slice = 0;
      index = 0;
      local_address = address[15:0];
      case (local_address)
        ADDRESS_ID: return TARGET_ID;
        ADDRESS_PARAMS: return TARGET_PARAMS;
        ADDRESS_CONTROL: return TARGET_CONTROL;
        ADDRESS_STATUS: return TARGET_STATUS;
        ADDRESS_SEGMENTS: return TARGET_SEGMENTS;
        ADDRESS_EVENTS: return TARGET_EVENTS;
        ADDRESS_BRIDGE: return TARGET_BRIDGE;
        default: ;
      endcase
      if (local_address < ADDRESS_TABLES || int'(local_address) >= int'(ADDRESS_TABLES) + 'h1000 * slices)
        return TARGET_NONE;
      slice = (int'(local_address) - int'(ADDRESS_TABLES)) >> 12;
      offset = int'(local_address[11:0]);
      if (offset < OFFSET_START) begin
        index = offset >> 2;
        return TARGET_CLASS;
      end
      if (offset >= OFFSET_STAGE && offset < OFFSET_COMMIT) begin
        index = (offset - OFFSET_STAGE) >> 2;
        return TARGET_STAGE;
      end
      if (offset == OFFSET_COMMIT)
        return TARGET_COMMIT;
      if (offset >= OFFSET_STAGE)
        return TARGET_NONE;
      index = (offset & 'hFF) >> 2;
      if (index >= positions / 32)
        return TARGET_NONE;
      if (offset < OFFSET_SELF)
        return TARGET_START;
      if (offset < OFFSET_ACCEPT)
        return TARGET_SELF;
      return TARGET_ACCEPT;
    endfunction

    static function bit is_table(target_t target);
      return target inside {TARGET_CLASS, TARGET_START, TARGET_SELF, TARGET_ACCEPT, TARGET_STAGE, TARGET_COMMIT};
    endfunction

    static function bit is_read_only(target_t target);
      return target inside {TARGET_ID, TARGET_PARAMS, TARGET_STATUS, TARGET_SEGMENTS, TARGET_EVENTS, TARGET_BRIDGE};
    endfunction

    // Outcome of a transfer from the rows of the access table
    function outcome_t predict(bit [31:0] address, bit write, bit [2:0] size, bit [31:0] wdata,
                               state_t idle, state_t core_ready);
      target_t target;
      int slice;
      int index;
      bit possible_error;

      if (size != 3'b010 || address[1:0] != 2'b00)
        return OUTCOME_ERROR;
      target = decode(address, slice, index);
      if (target == TARGET_NONE)
        return OUTCOME_ERROR;
      if (target == TARGET_COMMIT && write && int'(wdata[10:8]) >= groups)
        return OUTCOME_ERROR;
      if (write && is_read_only(target))
        return OUTCOME_ERROR;
      if (!write && is_table(target))
        return OUTCOME_ERROR;
      possible_error = 1'b0;
      if (write && is_table(target)) begin
        if (enable == STATE_TRUE || idle == STATE_FALSE)
          return OUTCOME_ERROR;
        if (enable == STATE_UNKNOWN || idle == STATE_UNKNOWN)
          possible_error = 1'b1;
      end
      if (target == TARGET_ID || target == TARGET_BRIDGE)
        return OUTCOME_OKAY;
      if (core_ready == STATE_FALSE)
        return OUTCOME_ERROR;
      if (core_ready == STATE_UNKNOWN || possible_error)
        return OUTCOME_EITHER;
      return OUTCOME_OKAY;
    endfunction

    // Apply a write that completed with OKAY
    function void apply_write(bit [31:0] address, bit [31:0] wdata);
      target_t target;
      int slice;
      int index;
      target = decode(address, slice, index);
      if (target == TARGET_CONTROL) begin
        enable = wdata[0] ? STATE_TRUE : STATE_FALSE;
        return;
      end
      if (!is_table(target))
        return;
      case (target)
        TARGET_CLASS: matcher[slice].write_class(index, wdata);
        TARGET_STAGE: matcher[slice].write_stage(index, wdata);
        TARGET_COMMIT: matcher[slice].commit(wdata[5:0], wdata[10:8]);
        default: matcher[slice].write_bits(target, index, wdata);
      endcase
      for (int s = 0; s < SLICES; s++)
        matcher[s].clear_vectors();
    endfunction

    // Record a write that may or may not have taken effect
    function void apply_uncertain(bit [31:0] address, bit [31:0] wdata);
      target_t target;
      int slice;
      int index;
      target = decode(address, slice, index);
      if (target == TARGET_CONTROL) begin
        if (enable != (wdata[0] ? STATE_TRUE : STATE_FALSE))
          enable = STATE_UNKNOWN;
        return;
      end
      if (is_table(target))
        matcher[slice].forget(target, index, wdata);
    endfunction

    local function void scan_all(int flow, ref decoded_t items [$], input longint cycle);
      foreach (items[i]) begin
        decoded_bytes++;
        for (int s = 0; s < slices; s++)
          matcher[s].scan(flow, items[i], cycle, expected[s]);
      end
    endfunction

    // Take one accepted ingress beat
    function void accept_beat(bit [63:0] data, bit [7:0] keep, bit last, bit [6:0] user, longint cycle);
      decoded_t items [$];
      int count;

      // Open a segment and start its flow afresh
      if (!segment_open) begin
        segment_open = 1'b1;
        segment_flow = int'(user[5:0]);
        if (user[6]) begin
          decoder.restart(segment_flow, items);
          scan_all(segment_flow, items, cycle);
          items.delete();
          for (int s = 0; s < SLICES; s++)
            matcher[s].vector[segment_flow] = '0;
        end
      end

      // Decode and scan the kept bytes
      count = last ? $countones(keep) : 8;
      for (int i = 0; i < count; i++)
        decoder.push(segment_flow, data[8 * i +: 8], items);
      scan_all(segment_flow, items, cycle);
      if (last)
        segment_open = 1'b0;
    endfunction
  endclass

endpackage

`endif
