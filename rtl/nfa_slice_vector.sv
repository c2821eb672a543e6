// Vector of one position group

module nfa_slice_vector
  import nfa_pkg::*;
(
  input  logic                   clock,
  input  logic                   test_enable,

  input  logic [GROUP_WORDS-1:0] start_enable,
  input  logic [GROUP_WORDS-1:0] self_enable,
  input  logic [GROUP_WORDS-1:0] accept_enable,
  input  logic [WORD_BITS-1:0]   table_data,

  input  logic                   control_count1,
  input  logic                   control_count2,
  input  logic                   control_live,
  input  logic                   control_restore,
  input  logic                   control_capture,

  input  logic [GROUP_SIZE-1:0]  reach_a,
  input  logic [GROUP_SIZE-1:0]  reach_b,
  input  logic                   entry_below,
  input  logic                   step_below,
  output logic                   entry_top,
  output logic                   step_top,

  input  logic [HALF_SIZE-1:0]   restore_bus,
  input  logic                   restore_low_next,
  input  logic                   restore_high_next,
  input  logic                   restore_forward_next,
  input  logic                   save_write_next,
  output logic [HALF_SIZE-1:0]   save_bus,

  output logic [GROUP_SIZE-1:0]  hit_first,
  output logic [GROUP_SIZE-1:0]  hit_second
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_SIZE = GROUP_SIZE / QUARTERS;
  localparam int COUNT1 = 0;
  localparam int COUNT2 = 1;
  localparam int LIVE = 2;
  localparam int RESTORE = 3;

  logic [QUARTERS-1:0][3:0] control;

  logic [GROUP_SIZE-1:0] start_bits;
  logic [GROUP_SIZE-1:0] self_bits;
  logic [GROUP_SIZE-1:0] accept_bits;
  logic [GROUP_SIZE-1:0] vector;
  logic [HALF_SIZE-1:0]  restore_low;
  logic [HALF_SIZE-1:0]  restore_high;
  logic [HALF_SIZE-1:0]  save_high;
  logic                  restore_low_clock;
  logic                  restore_high_clock;
  logic                  save_clock;

  logic [GROUP_SIZE-1:0] live_mask;
  logic [GROUP_SIZE-1:0] restore_mask;
  logic [GROUP_SIZE-1:0] entry;
  logic [GROUP_SIZE-1:0] entry_shifted;
  logic [GROUP_SIZE-1:0] step1;
  logic [GROUP_SIZE-1:0] step1_shifted;
  logic [GROUP_SIZE-1:0] step2;
  logic [GROUP_SIZE-1:0] vector_next;

  // Keep a copy of the context phases in the vector band
  (* keep *) logic restore_phase_low;
  (* keep *) logic restore_phase_high;
  (* keep *) logic restore_phase_forward;
  (* keep *) logic save_phase_write;

  always_ff @(posedge clock) begin
    restore_phase_low <= restore_low_next;
    restore_phase_high <= restore_high_next;
    restore_phase_forward <= restore_forward_next;
    save_phase_write <= save_write_next;
  end

  // Keep one control copy for each 64 positions
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_control
    (* keep *) logic [3:0] copy;

    always_ff @(posedge clock) begin
      copy <= {control_restore, control_live, control_count2, control_count1};
    end

    assign control[quarter] = copy;
  end

  // Keep one capture copy beside the save register
  (* keep *) logic capture;

  always_ff @(posedge clock) begin
    capture <= control_capture;
  end

  // Write the position tables
  for (genvar word = 0; word < GROUP_WORDS; word++) begin : g_word
    logic start_clock;
    logic self_clock;
    logic accept_clock;
    logic [WORD_BITS-1:0] start_word;
    logic [WORD_BITS-1:0] self_word;
    logic [WORD_BITS-1:0] accept_word;

    nfa_clock_gate u_gate_start (
      .clk(clock),
      .enable(start_enable[word]),
      .test_enable(test_enable),
      .clk_gated(start_clock)
    );

    nfa_clock_gate u_gate_self (
      .clk(clock),
      .enable(self_enable[word]),
      .test_enable(test_enable),
      .clk_gated(self_clock)
    );

    nfa_clock_gate u_gate_accept (
      .clk(clock),
      .enable(accept_enable[word]),
      .test_enable(test_enable),
      .clk_gated(accept_clock)
    );

    always_ff @(posedge start_clock) begin
      start_word <= table_data;
    end

    always_ff @(posedge self_clock) begin
      self_word <= table_data;
    end

    always_ff @(posedge accept_clock) begin
      accept_word <= table_data;
    end

    assign start_bits[WORD_BITS * word +: WORD_BITS] = start_word;
    assign self_bits[WORD_BITS * word +: WORD_BITS] = self_word;
    assign accept_bits[WORD_BITS * word +: WORD_BITS] = accept_word;
  end

  // Select the vector that enters the pair
  always_comb begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      live_mask[QUARTER_SIZE * quarter +: QUARTER_SIZE] = {QUARTER_SIZE{control[quarter][LIVE]}};
      restore_mask[QUARTER_SIZE * quarter +: QUARTER_SIZE] = {QUARTER_SIZE{control[quarter][RESTORE]}};
    end
  end

  assign entry = (live_mask & vector) | (restore_mask & {restore_high, restore_low});

  // Step both bytes
  assign entry_shifted = {entry[GROUP_SIZE-2:0], entry_below};
  assign step1 = (start_bits | entry_shifted | (self_bits & entry)) & reach_a;
  assign step1_shifted = {step1[GROUP_SIZE-2:0], step_below};
  assign step2 = (start_bits | step1_shifted | (self_bits & step1)) & reach_b;

  assign entry_top = entry[GROUP_SIZE-1];
  assign step_top = step1[GROUP_SIZE-1];

  // Keep the step that the byte count reaches
  always_comb begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      vector_next[QUARTER_SIZE * quarter +: QUARTER_SIZE] =
          control[quarter][COUNT2] ? step2[QUARTER_SIZE * quarter +: QUARTER_SIZE]
        : control[quarter][COUNT1] ? step1[QUARTER_SIZE * quarter +: QUARTER_SIZE]
        : entry[QUARTER_SIZE * quarter +: QUARTER_SIZE];
    end
  end

  always_ff @(posedge clock) begin
    vector <= vector_next;
  end

  // Keep the upper half of the old vector at a switch
  // The lower half crosses to the context band in the same cycle.
  nfa_clock_gate u_gate_save (
    .clk(clock),
    .enable(capture),
    .test_enable(test_enable),
    .clk_gated(save_clock)
  );

  always_ff @(posedge save_clock) begin
    save_high <= vector[GROUP_SIZE-1:HALF_SIZE];
  end

  assign save_bus = save_phase_write ? save_high : vector[HALF_SIZE-1:0];

  // Fill the restore register by halves
  nfa_clock_gate u_gate_restore_low (
    .clk(clock),
    .enable(restore_phase_low | restore_phase_forward),
    .test_enable(test_enable),
    .clk_gated(restore_low_clock)
  );

  nfa_clock_gate u_gate_restore_high (
    .clk(clock),
    .enable(restore_phase_high | restore_phase_forward),
    .test_enable(test_enable),
    .clk_gated(restore_high_clock)
  );

  always_ff @(posedge restore_low_clock) begin
    restore_low <= restore_bus;
  end

  always_ff @(posedge restore_high_clock) begin
    restore_high <= restore_phase_forward ? save_high : restore_bus;
  end

  // Mark accepting positions
  assign hit_first = step1 & accept_bits;
  assign hit_second = step2 & accept_bits;

endmodule
