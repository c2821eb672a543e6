// Percent decoder and case folder

module nfa_normalizer
  import nfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Beats from the segment buffer
  input  logic                   beat_valid,
  input  logic [63:0]            beat_data,
  input  logic [3:0]             beat_bytes,
  input  logic                   beat_last,
  output logic                   beat_taken,

  // Segment list
  output logic                   next_inside,
  input  logic                   next_exists,
  input  logic [FLOW_BITS-1:0]   next_flow,
  input  logic                   next_start,
  output logic                   list_release,

  // Flow table
  output logic                   record_request,
  input  logic                   record_ready,
  input  logic [OFFSET_BITS-1:0] record_offset,
  input  logic [1:0]             record_phase,
  input  logic [3:0]             record_digit,
  output logic                   record_consume,
  output logic                   writeback_ready,
  output logic                   writeback_load,
  output logic [FLOW_BITS-1:0]   writeback_flow,
  output logic [OFFSET_BITS-1:0] writeback_base,
  output logic [2:0]             writeback_consumed,
  output logic [1:0]             writeback_phase,
  output logic [3:0]             writeback_digit,

  // Pair stream
  input  logic                   pair_allowed,
  input  logic                   transfer_allowed,
  output logic                   pair_load,
  output logic                   pair_emit,
  output logic                   pair_first,
  output logic                   pair_start,
  output logic [1:0]             pair_count,
  output logic [7:0]             pair_byte0,
  output logic [7:0]             pair_byte1,
  output logic [1:0]             pair_delta,
  output logic [FLOW_BITS-1:0]   pair_flow,
  output logic [OFFSET_BITS-1:0] pair_offset,
  output logic                   announce,
  output logic [FLOW_BITS-1:0]   announce_flow,

  output logic                   busy
);

  localparam int SLOTS = 8;
  localparam int ANNOUNCE_LEAD = 2;
  localparam logic [7:0] PERCENT = 8'h25;
  localparam int LOW_BITS = 6;

  typedef struct packed {
    logic [7:0] folded;
    logic       percent;
    logic       hex;
    logic [3:0] value;
    logic       last;
    logic       marker;
  } slot_t;

  // Fold upper case letters
  function automatic logic [7:0] fold(input logic [7:0] value);
    fold = (value >= 8'h41 && value <= 8'h5A) ? (value | 8'h20) : value;
  endfunction

  // Spell a held digit as its folded character
  function automatic logic [7:0] digit_character(input logic [3:0] digit);
    digit_character = (digit < 4'd10) ? (8'h30 + {4'd0, digit}) : (8'h57 + {4'd0, digit});
  endfunction

  // Window
  slot_t                  slots [SLOTS];
  logic [2:0]             pointer;
  logic [3:0]             count;
  logic [2:0]             beat_pointer;

  // Segment state
  logic                   entered;
  logic                   live;
  logic [FLOW_BITS-1:0]   current_flow;
  logic                   first_pending;
  logic                   start_pending;
  logic                   flush_pending;
  logic [1:0]             held_phase;
  logic [3:0]             held_digit;
  logic [OFFSET_BITS-1:0] offset_base;
  logic [2:0]             consumed_last;
  logic                   announced;
  logic [1:0]             lead;

  // Fill
  slot_t                  classified [8];
  logic                   marker_beat;
  logic [3:0]             beat_total;
  logic [3:0]             beat_remaining;
  logic [3:0]             free;
  logic [3:0]             fill;
  logic [2:0]             fill_base;

  // Decode
  typedef struct packed {
    logic       progress;
    logic [1:0] count;
    logic       escape;
    logic       second_escape;
    logic [1:0] delta;
    logic [2:0] advance;
    logic [2:0] consumed;
    logic       segment_end;
    logic [1:0] phase;
    logic [3:0] digit;
  } decode_t;

  logic [SLOTS-1:0]       valid;
  logic [SLOTS-1:0]       ends;
  logic [SLOTS-1:0]       item_plain;
  logic [SLOTS-1:0]       item_percent;
  logic [SLOTS-1:0]       item_escape;
  logic [SLOTS-1:0]       item_byte;
  logic [SLOTS-1:0]       item_end;
  logic [SLOTS-1:0]       item_last;
  decode_t                candidates [SLOTS];
  decode_t                chosen;
  logic [SLOTS-1:0]       filled;
  logic [SLOTS-1:0]       consumed_slots;

  logic                   progress;
  logic [1:0]             result_count;
  logic                   result_escape;
  logic                   result_second_escape;
  logic [1:0]             result_delta;
  logic [2:0]             advance;
  logic [2:0]             consumed;
  logic                   segment_end;
  logic [1:0]             phase_after;
  logic [3:0]             digit_after;

  // Step
  logic                   lead_met;
  logic                   step;
  logic                   stepping;
  logic                   finishing;
  logic                   continuing;
  logic                   enter;
  logic [2:0]             advance_now;
  logic [2:0]             consumed_now;
  logic [1:0]             phase_now;
  logic [3:0]             digit_now;
  logic [OFFSET_BITS-1:0] offset_current;
  logic [OFFSET_BITS-1:LOW_BITS] base_high;
  logic [OFFSET_BITS-1:LOW_BITS] high_up;
  logic [OFFSET_BITS-1:LOW_BITS] high_down;
  logic [LOW_BITS:0]      current_low;
  logic [LOW_BITS+1:0]    pair_low;
  logic                   fresh;
  logic                   emit;
  logic                   announcing;

  // Decision register
  typedef enum logic [1:0] {
    NORMAL,
    HELD_ONE,
    HELD_TWO,
    FLUSH
  } mode_t;

  mode_t                  mode;
  logic                   decided;
  logic                   decided_emit;
  logic                   decided_first;
  logic                   decided_start;
  logic [1:0]             decided_count;
  logic [1:0]             decided_delta;
  logic [FLOW_BITS-1:0]   decided_flow;
  logic [OFFSET_BITS-1:0] decided_offset;
  mode_t                  decided_mode;
  logic [2:0]             decided_pointer;
  logic                   decided_escape;
  logic                   decided_second_escape;
  logic [3:0]             decided_digit;
  logic                   decided_announce;
  logic [FLOW_BITS-1:0]   decided_announce_flow;
  logic                   decision_clock;
  logic                   announce_clock;
  slot_t                  shown [6];
  logic [7:0]             escape_near;
  logic [7:0]             escape_far;
  logic [7:0]             escape_second;

  // Classify the bytes of the head beat
  assign marker_beat = beat_last & (beat_bytes == 4'd0);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] value;
      value = beat_data[8*i +: 8];
      classified[i].folded = fold(value);
      classified[i].percent = (value == PERCENT) & ~marker_beat;
      classified[i].hex = ((value >= 8'h30 && value <= 8'h39)
                        || (value >= 8'h41 && value <= 8'h46)
                        || (value >= 8'h61 && value <= 8'h66)) & ~marker_beat;
      classified[i].value = (value <= 8'h39) ? value[3:0] : (value[3:0] + 4'd9);
      classified[i].last = beat_last & ~marker_beat & (4'(i) == beat_bytes - 4'd1);
      classified[i].marker = marker_beat;
    end
  end

  // Fill free slots from the head beat
  // Slots freed by this cycle's decode are filled on the next cycle, which keeps the fill off the pointer
  // recurrence. Every free slot is clocked while a beat waits, because a free slot may take any byte, and its
  // valid bit alone tells what was filled.
  assign beat_total = marker_beat ? 4'd1 : beat_bytes;
  assign beat_remaining = beat_total - {1'b0, beat_pointer};
  assign free = 4'(SLOTS) - count;
  assign fill = ~beat_valid ? 4'd0 : (free < beat_remaining) ? free : beat_remaining;
  assign fill_base = pointer + count[2:0];
  assign beat_taken = beat_valid & (beat_remaining <= free);

  for (genvar j = 0; j < SLOTS; j++) begin : slot
    logic [2:0] distance;
    logic [2:0] source;
    logic       write;
    logic       clock;
    slot_t      content;

    assign distance = 3'(j) - fill_base;
    assign source = beat_pointer + distance;
    assign write = ({1'b0, distance} < fill);
    assign filled[j] = write;
    assign consumed_slots[j] = ({1'b0, 3'(j) - pointer} < {1'b0, advance_now});

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (~valid[j] & beat_valid),
      .test_enable (scan_en),
      .clk_gated   (clock)
    );

    always_ff @(posedge clock) begin
      content <= classified[source];
    end

    assign slots[j] = content;
  end

  // Prepare the facts of every slot
  // A segment whose last beat keeps no byte ends in a marker slot, which stops lookahead at the slot before
  // it and finishes the segment only when it is consumed.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] after;
      after = 3'(j + 1);
      ends[j] = slots[j].last | (valid[after] & slots[after].marker);
    end
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] next1;
      logic [2:0] next2;
      next1 = 3'(j + 1);
      next2 = 3'(j + 2);
      item_plain[j] = valid[j] & ~slots[j].marker & ~slots[j].percent;
      item_escape[j] = valid[j] & slots[j].percent & ~ends[j]
                     & valid[next1] & slots[next1].hex & ~ends[next1]
                     & valid[next2] & slots[next2].hex;
      item_percent[j] = valid[j] & slots[j].percent & ~ends[j] & valid[next1]
                      & (~slots[next1].hex | (~ends[next1] & valid[next2] & ~slots[next2].hex));
      item_byte[j] = item_plain[j] | item_escape[j] | item_percent[j];
      item_end[j] = item_escape[j] ? ends[next2] : ends[j];
      item_last[j] = item_escape[j] ? slots[next2].last : slots[j].last;
    end
  end

  // Decode one step for every place the head can take
  // The recurrence on the pointer then only selects one of these prepared results.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic [2:0] next1;
      logic [2:0] second;
      decode_t    result;
      next1 = 3'(j + 1);
      second = item_escape[j] ? 3'(j + 3) : next1;

      result.progress = 1'b0;
      result.count = 2'd0;
      result.escape = item_escape[j];
      result.second_escape = item_escape[second];
      result.delta = 2'd1;
      result.advance = 3'd0;
      result.consumed = 3'd0;
      result.segment_end = 1'b0;
      result.phase = held_phase;
      result.digit = held_digit;

      if (held_phase == 2'd1) begin
        // Resolve a held percent sign
        if (valid[j] & slots[j].marker) begin
          result.progress = 1'b1;
          result.advance = 3'd1;
          result.segment_end = 1'b1;
        end else if (valid[j] & ~slots[j].hex) begin
          result.progress = 1'b1;
          result.count = 2'd1;
          result.escape = 1'b0;
          result.phase = 2'd0;
        end else if (valid[j] & ends[j]) begin
          result.progress = 1'b1;
          result.advance = 3'd1;
          result.consumed = 3'd1;
          result.segment_end = slots[j].last;
          result.phase = 2'd2;
          result.digit = slots[j].value;
        end else if (valid[j] & valid[next1] & slots[next1].hex) begin
          result.progress = 1'b1;
          result.count = 2'd1;
          result.escape = 1'b1;
          result.advance = 3'd2;
          result.consumed = 3'd2;
          result.segment_end = slots[next1].last;
          result.phase = 2'd0;
        end else if (valid[j] & valid[next1]) begin
          result.progress = 1'b1;
          result.count = 2'd1;
          result.escape = 1'b0;
          result.phase = 2'd0;
        end
      end else if (held_phase == 2'd2) begin
        // Resolve a held percent sign and digit
        if (valid[j] & slots[j].marker) begin
          result.progress = 1'b1;
          result.advance = 3'd1;
          result.segment_end = 1'b1;
        end else if (valid[j] & slots[j].hex) begin
          result.progress = 1'b1;
          result.count = 2'd1;
          result.escape = 1'b1;
          result.advance = 3'd1;
          result.consumed = 3'd1;
          result.segment_end = slots[j].last;
          result.phase = 2'd0;
          result.digit = 4'd0;
        end else if (valid[j]) begin
          result.progress = 1'b1;
          result.count = 2'd2;
          result.escape = 1'b0;
          result.phase = 2'd0;
          result.digit = 4'd0;
        end
      end else begin
        // Decode up to two bytes
        if (item_byte[j]) begin
          result.progress = 1'b1;
          result.delta = item_escape[j] ? 2'd3 : 2'd1;
          if (item_end[j] | ~item_byte[second]) begin
            result.count = 2'd1;
            result.advance = item_escape[j] ? 3'd3 : 3'd1;
            result.segment_end = item_last[j];
          end else begin
            result.count = 2'd2;
            case ({item_escape[j], item_escape[second]})
              2'b00:   result.advance = 3'd2;
              2'b11:   result.advance = 3'd6;
              default: result.advance = 3'd4;
            endcase
            result.segment_end = item_last[second];
          end
          result.consumed = result.advance;
        end else if (valid[j] & slots[j].percent & ends[j]) begin
          result.progress = 1'b1;
          result.advance = 3'd1;
          result.consumed = 3'd1;
          result.segment_end = slots[j].last;
          result.phase = 2'd1;
          result.digit = 4'd0;
        end else if (valid[j] & slots[j].percent & ~ends[j] & valid[next1] & slots[next1].hex & ends[next1]) begin
          result.progress = 1'b1;
          result.advance = 3'd2;
          result.consumed = 3'd2;
          result.segment_end = slots[next1].last;
          result.phase = 2'd2;
          result.digit = slots[next1].value;
        end else if (valid[j] & slots[j].marker) begin
          result.progress = 1'b1;
          result.advance = 3'd1;
          result.segment_end = 1'b1;
        end
      end
      candidates[j] = result;
    end
  end

  // Take the result at the head, or scan a held escape as literal bytes before the flow restarts
  always_comb begin
    if (flush_pending) begin
      chosen.progress = 1'b1;
      chosen.count = held_phase;
      chosen.escape = 1'b0;
      chosen.second_escape = 1'b0;
      chosen.delta = 2'd1;
      chosen.advance = 3'd0;
      chosen.consumed = 3'd0;
      chosen.segment_end = 1'b0;
      chosen.phase = 2'd0;
      chosen.digit = 4'd0;
    end else begin
      chosen = candidates[pointer];
    end
  end

  assign progress = chosen.progress;
  assign result_count = chosen.count;
  assign result_escape = chosen.escape;
  assign result_second_escape = chosen.second_escape;
  assign result_delta = chosen.delta;
  assign advance = chosen.advance;
  assign consumed = chosen.consumed;
  assign segment_end = chosen.segment_end;
  assign phase_after = chosen.phase;
  assign digit_after = chosen.digit;

  // Gate the step on credits, wake and the announcement lead
  assign lead_met = (lead == 2'(ANNOUNCE_LEAD));
  assign step = entered & pair_allowed & (~first_pending | lead_met);
  assign stepping = step & progress;
  assign finishing = stepping & segment_end;
  assign emit = stepping & ((result_count != 2'd0) | (segment_end & (first_pending | start_pending)));

  // Enter the next segment when its record is ready
  assign continuing = live & (next_flow == current_flow);
  assign next_inside = entered;
  assign enter = (~entered | finishing) & next_exists & announced & (continuing | record_ready);
  assign list_release = finishing;

  assign record_request = next_exists & ~continuing;
  assign record_consume = enter & ~continuing;

  assign advance_now = stepping ? advance : 3'd0;
  assign consumed_now = stepping ? consumed : 3'd0;
  assign phase_now = stepping ? phase_after : held_phase;
  assign digit_now = stepping ? digit_after : held_digit;

  // Split the offset sums at bit 6
  // The upper part only steps by one either way, so both steps are prepared from the register.
  assign base_high = offset_base[OFFSET_BITS-1:LOW_BITS];
  assign high_up = base_high + 1'b1;
  assign high_down = base_high - 1'b1;
  assign current_low = {1'b0, offset_base[LOW_BITS-1:0]} + {4'd0, consumed_last};
  assign offset_current = {current_low[LOW_BITS] ? high_up : base_high, current_low[LOW_BITS-1:0]};

  // Write back the record of a flow that is switched away
  assign writeback_ready = next_exists & announced & ~continuing & live & record_ready & (~entered | step);
  assign writeback_load = enter & ~continuing & live;
  assign writeback_flow = current_flow;
  assign writeback_base = offset_current;
  assign writeback_consumed = consumed_now;
  assign writeback_phase = phase_now;
  assign writeback_digit = digit_now;

  // Start a flow afresh from offset 0 unless a held escape must be scanned first
  assign fresh = next_start & ((continuing ? phase_now : record_phase) == 2'd0);

  // Update the window
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 3'd0;
      count <= 4'd0;
      valid <= '0;
      beat_pointer <= 3'd0;
    end else begin
      pointer <= pointer + advance_now;
      valid <= (valid & ~consumed_slots) | filled;
      count <= count - {1'b0, advance_now} + fill;
      beat_pointer <= beat_taken ? 3'd0 : beat_pointer + fill[2:0];
    end
  end

  // Update the segment state
  always_ff @(posedge clk) begin
    if (reset) begin
      entered <= 1'b0;
      live <= 1'b0;
      current_flow <= '0;
      first_pending <= 1'b0;
      start_pending <= 1'b0;
      flush_pending <= 1'b0;
      held_phase <= 2'd0;
      held_digit <= 4'd0;
      offset_base <= '0;
      consumed_last <= 3'd0;
    end else begin
      held_phase <= phase_now;
      held_digit <= digit_now;
      offset_base <= offset_current;
      consumed_last <= consumed_now;

      if (stepping & flush_pending) begin
        flush_pending <= 1'b0;
        offset_base <= '0;
        consumed_last <= 3'd0;
      end

      if (emit) begin
        first_pending <= 1'b0;
        if (~flush_pending) begin
          start_pending <= 1'b0;
        end
      end

      if (enter) begin
        entered <= 1'b1;
        live <= 1'b1;
        current_flow <= next_flow;
        first_pending <= 1'b1;
        start_pending <= next_start;
        flush_pending <= next_start & ~fresh;
        if (fresh) begin
          held_phase <= 2'd0;
          held_digit <= 4'd0;
          offset_base <= '0;
          consumed_last <= 3'd0;
        end else if (~continuing) begin
          held_phase <= record_phase;
          held_digit <= record_digit;
          offset_base <= record_offset;
          consumed_last <= 3'd0;
        end
      end else if (finishing) begin
        entered <= 1'b0;
      end
    end
  end

  // Announce the next segment once the current one has sent its first pair
  assign announcing = transfer_allowed & ~announced & next_exists & (~entered | ~first_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      announced <= 1'b0;
      lead <= 2'd0;
    end else begin
      if (enter) begin
        announced <= 1'b0;
      end else if (announcing) begin
        announced <= 1'b1;
      end
      if (announcing) begin
        lead <= 2'd1;
      end else if (lead != 2'(ANNOUNCE_LEAD)) begin
        lead <= lead + 2'd1;
      end
    end
  end

  // Register the decision
  // The bytes are formed on the next cycle from the same slots, which the fill cannot have reused yet, so
  // that the decode ends at a register.
  assign mode = flush_pending ? FLUSH : (held_phase == 2'd1) ? HELD_ONE : (held_phase == 2'd2) ? HELD_TWO : NORMAL;
  assign pair_low = {2'b00, offset_base[LOW_BITS-1:0]} + {5'd0, consumed_last} - {6'd0, held_phase};

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
      decided_emit <= 1'b0;
      decided_announce <= 1'b0;
    end else begin
      decided <= step;
      decided_emit <= emit;
      decided_announce <= announcing;
    end
  end

  nfa_clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .clk_gated   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decided_first <= first_pending;
    decided_start <= start_pending & ~flush_pending;
    decided_count <= result_count;
    decided_delta <= result_delta;
    decided_flow <= current_flow;
    decided_offset <= {pair_low[LOW_BITS+1] ? high_down : pair_low[LOW_BITS] ? high_up : base_high,
                       pair_low[LOW_BITS-1:0]};
    decided_mode <= mode;
    decided_pointer <= pointer;
    decided_escape <= result_escape;
    decided_second_escape <= result_second_escape;
    decided_digit <= held_digit;
  end

  nfa_clock_gate u_gate_announce (
    .clk         (clk),
    .enable      (announcing),
    .test_enable (scan_en),
    .clk_gated   (announce_clock)
  );

  always_ff @(posedge announce_clock) begin
    decided_announce_flow <= next_flow;
  end

  // Form the bytes of the decided pair
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      shown[i] = slots[decided_pointer + 3'(i)];
    end
  end

  assign escape_near = fold({shown[1].value, shown[2].value});
  assign escape_far = fold({shown[4].value, shown[5].value});
  assign escape_second = fold({shown[2].value, shown[3].value});

  always_comb begin
    case (decided_mode)
      HELD_ONE: begin
        pair_byte0 = decided_escape ? fold({shown[0].value, shown[1].value}) : PERCENT;
        pair_byte1 = shown[0].folded;
      end
      HELD_TWO: begin
        pair_byte0 = decided_escape ? fold({decided_digit, shown[0].value}) : PERCENT;
        pair_byte1 = digit_character(decided_digit);
      end
      FLUSH: begin
        pair_byte0 = PERCENT;
        pair_byte1 = digit_character(decided_digit);
      end
      default: begin
        pair_byte0 = decided_escape ? escape_near : shown[0].folded;
        if (decided_escape) begin
          pair_byte1 = decided_second_escape ? escape_far : shown[3].folded;
        end else begin
          pair_byte1 = decided_second_escape ? escape_second : shown[1].folded;
        end
      end
    endcase
  end

  assign announce = decided_announce;
  assign pair_load = decided;
  assign pair_emit = decided_emit;
  assign pair_first = decided_first;
  assign pair_start = decided_start;
  assign pair_count = decided_count;
  assign pair_delta = decided_delta;
  assign pair_flow = decided_flow;
  assign pair_offset = decided_offset;
  assign announce_flow = decided_announce_flow;

  assign busy = entered | flush_pending | decided_emit | decided_announce | (count != 4'd0) | (beat_pointer != 3'd0);

endmodule
