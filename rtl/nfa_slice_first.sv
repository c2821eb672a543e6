// First flagged word of a chunk

module nfa_slice_first (
  input  logic [15:0] words,
  output logic [15:0] word_first,
  output logic [3:0]  word_index
);

  logic words_seen;

  // Keep the lowest flag
  always_comb begin
    words_seen = 1'b0;
    for (int word = 0; word < 16; word++) begin
      word_first[word] = words[word] & ~words_seen;
      words_seen = words_seen | words[word];
    end
  end

  // Encode its number
  always_comb begin
    word_index = '0;
    for (int word = 0; word < 16; word++) begin
      if (word_first[word]) begin
        word_index = word_index | 4'(word);
      end
    end
  end

endmodule
