// Slice table writes

module nfa_slice_config
  import nfa_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [WORD_BITS-1:0]     cfg_wdata,
  input  logic                     cfg_clear,
  output logic [CLASSES-1:0]       class_enable,
  output logic [TABLE_WORDS-1:0]   start_enable,
  output logic [TABLE_WORDS-1:0]   self_enable,
  output logic [TABLE_WORDS-1:0]   accept_enable,
  output logic [WORD_BITS-1:0]     table_data,
  output logic [GROUP_SIZE-1:0]    stage_a,
  output logic [GROUP_SIZE-1:0]    stage_b,
  output logic                     commit_valid,
  output logic [CLASS_BITS-1:0]    commit_class,
  output logic [GROUPS-1:0]        commit_group,
  output logic                     table_clear
);

  localparam logic [2:0] REGION_CLASS = 3'd0;
  localparam logic [2:0] REGION_START = 3'd1;
  localparam logic [2:0] REGION_SELF = 3'd2;
  localparam logic [2:0] REGION_ACCEPT = 3'd3;
  localparam logic [2:0] REGION_REACH = 3'd4;
  localparam logic [5:0] COMMIT_WORD = 6'd8;

  logic                     write_valid;
  logic                     clear_valid;
  logic [CFG_ADDR_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]     write_data;
  logic [2:0]               region;
  logic [5:0]               word;
  logic [STAGE_WORDS-1:0]   stage_enable;
  logic [STAGE_WORDS-1:0]   stage_clock_context;
  logic [STAGE_WORDS-1:0]   stage_clock_vector;


  // Capture the configuration bus
  always_ff @(posedge clock) begin
    write_valid <= cfg_valid;
    clear_valid <= cfg_clear;
    write_address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  assign region = write_address[8:6];
  assign word = write_address[5:0];

  // Write zeros to every table word during reset
  assign table_data = reset ? '0 : write_data;

  // Decode the table words
  always_comb begin
    for (int index = 0; index < CLASSES; index++) begin
      class_enable[index] = reset | (write_valid && region == REGION_CLASS && word == 6'(index));
    end
    for (int index = 0; index < TABLE_WORDS; index++) begin
      start_enable[index] = reset | (write_valid && region == REGION_START && word == 6'(index));
      self_enable[index] = reset | (write_valid && region == REGION_SELF && word == 6'(index));
      accept_enable[index] = reset | (write_valid && region == REGION_ACCEPT && word == 6'(index));
    end
    for (int index = 0; index < STAGE_WORDS; index++) begin
      stage_enable[index] = reset | (write_valid && region == REGION_REACH && word == 6'(index));
    end
  end

  // Stage the reach word in both bands
  for (genvar index = 0; index < STAGE_WORDS; index++) begin : g_stage
    nfa_clock_gate u_gate_context (
      .clk(clock),
      .enable(stage_enable[index]),
      .test_enable(test_enable),
      .clk_gated(stage_clock_context[index])
    );

    nfa_clock_gate u_gate_vector (
      .clk(clock),
      .enable(stage_enable[index]),
      .test_enable(test_enable),
      .clk_gated(stage_clock_vector[index])
    );

    // Keep one staging copy in each band
    (* keep *) logic [WORD_BITS-1:0] stage_context;
    (* keep *) logic [WORD_BITS-1:0] stage_vector;

    always_ff @(posedge stage_clock_context[index]) begin
      stage_context <= table_data;
    end

    always_ff @(posedge stage_clock_vector[index]) begin
      stage_vector <= table_data;
    end

    assign stage_a[WORD_BITS * index +: WORD_BITS] = stage_context;
    assign stage_b[WORD_BITS * index +: WORD_BITS] = stage_vector;
  end

  // Decode the reach commit
  always_comb begin
    commit_valid = write_valid && region == REGION_REACH && word == COMMIT_WORD;
    commit_class = write_data[CLASS_BITS-1:0];
    for (int group = 0; group < GROUPS; group++) begin
      commit_group[group] = commit_valid && write_data[10:8] == 3'(group);
    end
  end

  assign table_clear = write_valid | clear_valid;

endmodule
