// Class lookup of one byte

module nfa_slice_lookup
  import nfa_pkg::*;
(
  input  logic                                 clock,
  input  logic [CLASSES-1:0][4*CLASS_BITS-1:0] map_words,
  input  logic [7:0]                           pair_byte,
  output logic [CLASS_BITS-1:0]                class_value
);

  localparam int BANKS = 4;
  localparam int BANK_WORDS = CLASSES / BANKS;

  logic [BANKS-1:0][CLASS_BITS-1:0] bank_value;
  (* keep *) logic [1:0]            bank_select;

  // Capture the byte once for each bank of 64 values
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* keep *) logic [5:0] low_bits;
    logic [4*CLASS_BITS-1:0] word_value;

    always_ff @(posedge clock) begin
      low_bits <= pair_byte[5:0];
    end

    assign word_value = map_words[BANK_WORDS * bank + int'(low_bits[5:2])];
    assign bank_value[bank] = word_value[CLASS_BITS * low_bits[1:0] +: CLASS_BITS];
  end

  always_ff @(posedge clock) begin
    bank_select <= pair_byte[7:6];
  end

  assign class_value = bank_value[bank_select];

endmodule
