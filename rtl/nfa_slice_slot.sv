// Hit slots of one position group

module nfa_slice_slot
  import nfa_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  test_enable,

  input  logic [GROUP_SIZE-1:0] hit_first,
  input  logic [GROUP_SIZE-1:0] hit_second,
  input  logic [1:0]            control_load0,
  input  logic [1:0]            control_load1,

  input  logic                  select_active,
  input  logic                  select_slot,
  input  logic                  select_byte,
  input  logic                  extract_enable,
  input  logic                  move_out,

  output logic [CHUNKS-1:0]     flags,
  output logic                  out_valid,
  output logic                  out_single,
  output logic [3:0]            out_word,
  output logic [15:0]           out_bits,
  output logic                  out_slot,
  output logic                  out_byte
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_SIZE = GROUP_SIZE / QUARTERS;

  // Chunk c holds slot c/2 and byte c%2.
  logic [CHUNKS-1:0][GROUP_SIZE-1:0] chunks;
  logic [CHUNKS-1:0][15:0]           words;
  logic [CHUNKS-1:0][15:0]           chunk_first;
  logic [CHUNKS-1:0][3:0]            chunk_index;
  logic [CHUNKS-1:0][15:0]           chosen_word;
  logic [CHUNKS-1:0]                 load_chunk;
  logic [CHUNKS-1:0]                 select_chunk;
  logic [CHUNKS-1:0]                 select_next;
  logic                              found;
  logic                              take;
  logic [3:0]                        word_index;
  logic [15:0]                       first_word;
  logic [15:0]                       first_words;
  logic [15:0]                       second_words;
  logic [15:0]                       held_lowest;
  logic [15:0]                       held_rest;
  logic                              held_seen;
  logic                              held_clock;

  // Register the chunk controls
  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      select_next[chunk] = select_active & ({select_slot, select_byte} == 2'(chunk));
    end
  end

  always_ff @(posedge clock) begin
    load_chunk <= {control_load1[1], control_load0[1], control_load1[0], control_load0[0]};
    if (reset) begin
      select_chunk <= '0;
    end else begin
      select_chunk <= select_next;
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
      end else if (take & select_chunk[chunk]) begin
        words[chunk] <= words[chunk] & ~chunk_first[chunk];
      end
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      flags[chunk] = |words[chunk];
    end
  end

  // Take the first word of the chosen chunk
  always_comb begin
    first_word = '0;
    word_index = '0;
    found = 1'b0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chosen_word[chunk] = chunk_first[chunk] & {16{select_chunk[chunk]}};
      for (int word = 0; word < 16; word++) begin
        first_word = first_word | (chunks[chunk][16 * word +: 16] & {16{chosen_word[chunk][word]}});
      end
      word_index = word_index | (chunk_index[chunk] & {4{select_chunk[chunk]}});
      found = found | (flags[chunk] & select_chunk[chunk]);
    end
  end

  assign take = found & extract_enable;

  // Drain the held word one hit a cycle
  always_comb begin
    held_seen = 1'b0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      held_lowest[bit_index] = out_bits[bit_index] & ~held_seen;
      held_seen = held_seen | out_bits[bit_index];
    end
  end

  assign held_rest = out_bits & ~held_lowest;
  assign out_valid = |out_bits;
  assign out_single = out_valid & ~|held_rest;

  nfa_clock_gate u_gate_held (
    .clk(clock),
    .enable(take | move_out | reset),
    .test_enable(test_enable),
    .clk_gated(held_clock)
  );

  // Hold fields at zero while no word is held, so that the hits unit gathers them by a plain OR
  always_ff @(posedge held_clock) begin
    if (reset) begin
      out_bits <= '0;
      out_word <= '0;
      out_slot <= 1'b0;
      out_byte <= 1'b0;
    end else if (take) begin
      out_bits <= first_word;
      out_word <= word_index;
      out_slot <= select_chunk[2] | select_chunk[3];
      out_byte <= select_chunk[1] | select_chunk[3];
    end else begin
      out_bits <= held_rest;
      out_word <= out_single ? '0 : out_word;
      out_slot <= out_single ? 1'b0 : out_slot;
      out_byte <= out_single ? 1'b0 : out_byte;
    end
  end

endmodule
