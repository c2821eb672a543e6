// Byte to class map

module nfa_slice_class
  import nfa_pkg::*;
(
  input  logic                  clock,
  input  logic                  test_enable,
  input  logic [CLASSES-1:0]    class_enable,
  input  logic [WORD_BITS-1:0]  table_data,
  input  logic [7:0]            pair_byte0,
  input  logic [7:0]            pair_byte1,
  output logic [CLASS_BITS-1:0] class0,
  output logic [CLASS_BITS-1:0] class1
);

  logic [CLASSES-1:0][4*CLASS_BITS-1:0] map_words;
  logic [CLASSES-1:0]                   word_clock;

  // Write four byte values a word
  for (genvar word = 0; word < CLASSES; word++) begin : g_word
    logic [4*CLASS_BITS-1:0] entries;

    nfa_clock_gate u_gate (
      .clk(clock),
      .enable(class_enable[word]),
      .test_enable(test_enable),
      .clk_gated(word_clock[word])
    );

    always_ff @(posedge word_clock[word]) begin
      for (int lane = 0; lane < 4; lane++) begin
        entries[CLASS_BITS * lane +: CLASS_BITS] <= table_data[8 * lane +: CLASS_BITS];
      end
    end

    assign map_words[word] = entries;
  end

  // Look up both bytes
  nfa_slice_lookup u_lookup0 (
    .clock(clock),
    .map_words(map_words),
    .pair_byte(pair_byte0),
    .class_value(class0)
  );

  nfa_slice_lookup u_lookup1 (
    .clock(clock),
    .map_words(map_words),
    .pair_byte(pair_byte1),
    .class_value(class1)
  );

endmodule
