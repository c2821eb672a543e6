// Hit slots of one position group

module nfa_slice_slot
  import nfa_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic [GROUP_SIZE-1:0]    hit_first,
  input  logic [GROUP_SIZE-1:0]    hit_second,
  input  logic [1:0]               control_load0,
  input  logic [1:0]               control_load1,
  input  logic [2*TAG_BITS-1:0]    slot_tag,

  input  logic                     drain,

  output logic [CHUNKS-1:0]        flags,
  output logic                     room,
  output logic                     head_valid,
  output logic [3:0]               head_word,
  output logic [3:0]               head_bit,
  output logic                     rank_valid,
  output logic [TAG_BITS-1:0]      rank_tag,
  output logic                     rank_second
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_SIZE = GROUP_SIZE / QUARTERS;

  // A queued word holds the hits of one word of one pair, for the second byte only while keep is set.
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [3:0]          word;
    logic                keep;
    logic [15:0]         first;
    logic [15:0]         second;
  } entry_t;

  // Tell whether a word mask has two flags or more
  function automatic logic many(input logic [15:0] value);
    logic [3:0] nibble_any;
    logic [3:0] nibble_many;
    for (int nibble = 0; nibble < 4; nibble++) begin
      logic [3:0] part;
      part = value[4 * nibble +: 4];
      nibble_any[nibble] = |part;
      nibble_many[nibble] = (part[0] & part[1]) | (part[0] & part[2]) | (part[0] & part[3])
                          | (part[1] & part[2]) | (part[1] & part[3]) | (part[2] & part[3]);
    end
    many = (|nibble_many)
         | (nibble_any[0] & nibble_any[1]) | (nibble_any[0] & nibble_any[2]) | (nibble_any[0] & nibble_any[3])
         | (nibble_any[1] & nibble_any[2]) | (nibble_any[1] & nibble_any[3]) | (nibble_any[2] & nibble_any[3]);
  endfunction

  // Chunk c holds slot c/2 and byte c%2.
  logic [CHUNKS-1:0][GROUP_SIZE-1:0] chunks;
  logic [CHUNKS-1:0][15:0]           words;
  logic [CHUNKS-1:0][15:0]           chunk_first;
  logic [CHUNKS-1:0][3:0]            chunk_index;
  logic [CHUNKS-1:0]                 chunk_single;
  logic [CHUNKS-1:0]                 load_chunk;
  logic [CHUNKS-1:0]                 take_chunk;
  logic [1:0]                        slot_flag;
  logic [1:0]                        slot_first;
  logic [1:0]                        slot_pair;
  logic [1:0]                        slot_one;
  logic [1:0]                        slot_two;
  logic [1:0]                        slot_empty;
  logic [1:0][15:0]                  second_select;
  logic                              pick_slot;
  logic                              newer;
  logic                              take;
  logic [15:0]                       first_words;
  logic [15:0]                       second_words;
  entry_t                            fresh;

  entry_t                            head;
  entry_t                            tail;
  logic                              tail_valid;
  logic [15:0]                       head_second;
  logic                              head_on_second;
  logic [15:0]                       head_active;
  logic [15:0]                       head_lowest;
  logic                              head_seen;
  logic                              head_last;
  logic                              pop;
  logic                              refill;

  // Register the chunk loads
  always_ff @(posedge clock) begin
    load_chunk <= {control_load1[1], control_load0[1], control_load1[0], control_load0[0]};
  end

  // Follow the newer slot
  always_ff @(posedge clock) begin
    if (reset) begin
      newer <= 1'b0;
    end else if (load_chunk[2] | load_chunk[3]) begin
      newer <= 1'b1;
    end else if (load_chunk[0] | load_chunk[1]) begin
      newer <= 1'b0;
    end
  end

  // Load the hits of a pair
  // Bits are never cleared, because the word flags alone tell which words are left.
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic [GROUP_SIZE-1:0] hits;

    assign hits = (chunk % 2 == 0) ? hit_first : hit_second;

    for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
      logic                    quarter_clock;
      logic [QUARTER_SIZE-1:0] quarter_bits;

      nfa_clock_gate u_gate (
        .clk(clock),
        .enable(load_chunk[chunk]),
        .test_enable(test_enable),
        .clk_gated(quarter_clock)
      );

      always_ff @(posedge quarter_clock) begin
        quarter_bits <= hits[QUARTER_SIZE * quarter +: QUARTER_SIZE];
      end

      assign chunks[chunk][QUARTER_SIZE * quarter +: QUARTER_SIZE] = quarter_bits;
    end

    // Find the first word left in the chunk
    nfa_slice_first u_first (
      .words(words[chunk]),
      .word_first(chunk_first[chunk]),
      .word_index(chunk_index[chunk])
    );

    assign flags[chunk] = |words[chunk];
    assign chunk_single[chunk] = ~many(words[chunk]);
  end

  // Track which words still hold hits
  always_comb begin
    for (int word = 0; word < 16; word++) begin
      first_words[word] = |hit_first[16 * word +: 16];
      second_words[word] = |hit_second[16 * word +: 16];
    end
  end

  always_ff @(posedge clock) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      if (reset) begin
        words[chunk] <= '0;
      end else if (load_chunk[chunk]) begin
        words[chunk] <= (chunk % 2 == 0) ? first_words : second_words;
      end else if (take & take_chunk[chunk]) begin
        words[chunk] <= words[chunk] & ~chunk_first[chunk];
      end
    end
  end

  // Describe each slot
  // Both bytes of a slot leave in one queued word when each byte has that word alone left, as a self-loop
  // position gives on every byte.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic first_any;
    logic second_any;
    logic first_single;
    logic second_single;

    assign first_any = flags[2 * slot];
    assign second_any = flags[2 * slot + 1];
    assign first_single = chunk_single[2 * slot];
    assign second_single = chunk_single[2 * slot + 1];

    assign slot_flag[slot] = first_any | second_any;
    assign slot_first[slot] = first_any;
    assign slot_pair[slot] = first_single & second_single & |(words[2 * slot] & words[2 * slot + 1]);
    assign slot_empty[slot] = ~first_any & ~second_any;
    assign slot_one[slot] = (first_any & first_single & ~second_any)
                          | (~first_any & second_any & second_single)
                          | slot_pair[slot];
    assign slot_two[slot] = first_any & first_single & second_any & second_single & ~slot_pair[slot];

    // Align the second byte's word
    assign second_select[slot] = first_any ? chunk_first[2 * slot] : chunk_first[2 * slot + 1];
  end

  // Pick the older slot while it holds hits
  assign pick_slot = slot_flag[~newer] ? ~newer : newer;

  always_comb begin
    take_chunk = '0;
    if (slot_first[pick_slot]) begin
      take_chunk[{pick_slot, 1'b0}] = 1'b1;
      take_chunk[{pick_slot, 1'b1}] = slot_pair[pick_slot];
    end else begin
      take_chunk[{pick_slot, 1'b1}] = 1'b1;
    end
  end

  // Take the first word of the picked slot
  // The second byte's word is read without the pairing test, which only sets keep beside it.
  always_comb begin
    fresh = '0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 0; word < 16; word++) begin
        fresh.first = fresh.first
                    | (chunks[2 * slot][16 * word +: 16]
                       & {16{(pick_slot == 1'(slot)) & chunk_first[2 * slot][word]}});
        fresh.second = fresh.second
                     | (chunks[2 * slot + 1][16 * word +: 16]
                        & {16{(pick_slot == 1'(slot)) & second_select[slot][word]}});
      end
    end
    fresh.keep = ~slot_first[pick_slot] | slot_pair[pick_slot];
    fresh.word = slot_first[pick_slot] ? chunk_index[{pick_slot, 1'b0}] : chunk_index[{pick_slot, 1'b1}];
    fresh.tag = slot_tag[TAG_BITS * pick_slot +: TAG_BITS];
  end

  assign take = (|flags) & ~tail_valid;

  // Find the next hit of the head
  // The first byte's hits go before the second byte's.
  assign head_second = head.second & {16{head.keep}};
  assign head_on_second = ~|head.first;
  assign head_active = head_on_second ? head_second : head.first;

  always_comb begin
    head_seen = 1'b0;
    head_bit = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      head_lowest[bit_index] = head_active[bit_index] & ~head_seen;
      if (head_active[bit_index] && !head_seen) begin
        head_bit = 4'(bit_index);
      end
      head_seen = head_seen | head_active[bit_index];
    end
  end

  assign head_last = ~|(head_active & ~head_lowest) & (head_on_second | ~|head_second);
  assign pop = drain & head_last;
  assign refill = ~head_valid | pop;

  // Queue two taken words
  // The drain comes from a register, so the head and tail move on local decisions alone. A taken word goes
  // to the head when the head is empty or leaves, else to the tail.
  always_ff @(posedge clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= tail_valid | take;
      tail_valid <= 1'b0;
    end else if (take) begin
      tail_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (refill) begin
      if (tail_valid) begin
        head <= tail;
      end else if (take) begin
        head <= fresh;
      end
    end else if (drain & head_on_second) begin
      head.second <= head.second & ~head_lowest;
    end else if (drain) begin
      head.first <= head.first & ~head_lowest;
    end
  end

  always_ff @(posedge clock) begin
    if (take & ~refill) begin
      tail <= fresh;
    end
  end

  assign head_word = head.word;

  // Report the next head for ranking
  always_comb begin
    if (refill) begin
      rank_valid = tail_valid | take;
      rank_tag = tail_valid ? tail.tag : fresh.tag;
      rank_second = tail_valid ? ~|tail.first : ~slot_first[pick_slot];
    end else begin
      rank_valid = 1'b1;
      rank_tag = head.tag;
      rank_second = head_on_second | (drain & ~|(head_active & ~head_lowest));
    end
  end

  // Report room for the next pair
  // A pair that reaches the update now loads the slot that the pair before it does not, at the end of the
  // next cycle, so every word of both slots must be taken in this cycle and the next.
  assign room = (slot_empty[0] & slot_empty[1])
              | (((slot_one[0] & slot_empty[1]) | (slot_empty[0] & slot_one[1])) & ~tail_valid)
              | (((slot_two[0] & slot_empty[1]) | (slot_empty[0] & slot_two[1]) | (slot_one[0] & slot_one[1]))
                 & ~head_valid);

endmodule
