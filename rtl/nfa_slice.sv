// Pattern slice

module nfa_slice
  import nfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     wake,

  input  logic                     pair_valid,
  input  logic                     pair_first,
  input  logic                     pair_start,
  input  logic [1:0]               pair_count,
  input  logic [7:0]               pair_byte0,
  input  logic [7:0]               pair_byte1,
  input  logic [1:0]               pair_delta,
  input  logic [FLOW_BITS-1:0]     pair_flow,
  input  logic [OFFSET_BITS-1:0]   pair_offset,
  output logic                     pair_credit,

  input  logic                     next_valid,
  input  logic [FLOW_BITS-1:0]     next_flow,

  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [WORD_BITS-1:0]     cfg_wdata,
  input  logic                     cfg_clear,

  output logic                     event_next,
  output logic                     event_valid,
  output logic [FLOW_BITS-1:0]     event_flow,
  output logic [POSITION_BITS-1:0] event_position,
  output logic [OFFSET_BITS-1:0]   event_offset,
  input  logic                     event_credit,

  output logic                     busy,

  input  logic                     scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // Size the pair tags
  localparam int TAG_BITS = 3;

  // Keep both clock nets by name for the clock tree scripts
  (* keep *) logic               register_clock;
  (* keep *) logic               memory_clock;

  logic                          gate_enable;
  logic                          reset_central;
  logic [GROUPS-1:0]             reset_group;
  logic                          busy_register;

  logic [CLASSES-1:0]            class_enable;
  logic [TABLE_WORDS-1:0]        start_enable;
  logic [TABLE_WORDS-1:0]        self_enable;
  logic [TABLE_WORDS-1:0]        accept_enable;
  logic [WORD_BITS-1:0]          table_data;
  logic [GROUP_SIZE-1:0]         stage_a;
  logic [GROUP_SIZE-1:0]         stage_b;
  logic                          commit_valid;
  logic [CLASS_BITS-1:0]         commit_class;
  logic [GROUPS-1:0]             commit_group;
  logic                          table_clear;

  logic [CLASS_BITS-1:0]         lookup_class0;
  logic [CLASS_BITS-1:0]         lookup_class1;

  logic [CLASS_BITS-1:0]         class_value_a;
  logic [CLASS_BITS-1:0]         class_value_b;
  logic [GROUPS-1:0]             reach_write;
  logic                          broadcast_valid;
  logic                          read_valid;
  logic                          read_first;
  logic                          read_start;
  logic [FLOW_BITS-1:0]          read_flow;
  logic                          decide_free;
  logic                          decide_room;
  logic                          decide_second;
  logic                          decide_target;
  logic                          decide_clear;
  logic                          decide_renew;
  logic                          decide_restore;
  logic                          decide_switch;
  logic                          decide_hold;
  logic                          update_commit;
  logic                          update_first;
  logic                          update_switch;
  logic                          update_load;
  logic                          update_target;
  logic [FLOW_BITS-1:0]          update_flow;
  logic [OFFSET_BITS-1:0]        update_offset;
  logic [1:0]                    update_delta;
  logic                          queue_busy;

  logic [FLOW_BITS-1:0]          current_flow;
  logic [FLOW_BITS-1:0]          restore_flow;
  logic                          restore_usable;
  logic [1:0]                    restore_mode;
  logic                          save_idle;
  logic                          context_enable;
  logic                          context_write;
  logic [5:0]                    context_address;
  logic                          restore_low_next;
  logic                          restore_high_next;
  logic                          restore_forward_next;
  logic                          save_write_next;
  logic                          save_busy;

  logic [2*TAG_BITS-1:0]         slot_tag;
  logic [GROUPS-1:0]             drain;
  logic                          tags_free;
  logic                          slot_room;
  logic                          hits_busy;
  logic                          credits_outstanding;

  logic [GROUPS*CLASS_BITS-1:0]  reach_address_a;
  logic [GROUPS*CLASS_BITS-1:0]  reach_address_b;
  logic [GROUPS-1:0]             reach_enable;
  logic [GROUPS-1:0]             reach_write_enable;
  logic [GROUPS*GROUP_SIZE-1:0]  reach_a_data;
  logic [GROUPS*GROUP_SIZE-1:0]  reach_b_data;
  logic [GROUPS*GROUP_SIZE-1:0]  context_data;
  logic [GROUPS*GROUP_SIZE-1:0]  context_write_data;
  // The last group's top bits have no neighbour.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0]               entry_chain;
  logic [GROUPS:0]               step_chain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS*CHUNKS-1:0]      flags;
  logic [GROUPS-1:0]             room;
  logic [GROUPS-1:0]             head_valid;
  logic [GROUPS*4-1:0]           head_word;
  logic [GROUPS*4-1:0]           head_bit;
  logic [GROUPS-1:0]             rank_valid;
  logic [GROUPS*TAG_BITS-1:0]    rank_tag;
  logic [GROUPS-1:0]             rank_second;

  // Open the root clock gates
  nfa_slice_gate u_gate (
    .clock(clk),
    .reset(reset),
    .wake(wake),
    .busy(busy_register),
    .credits_outstanding(credits_outstanding),
    .outputs_active(pair_credit | event_next | event_valid | busy_register),
    .reset_central(reset_central),
    .reset_group(reset_group),
    .enable(gate_enable)
  );

  nfa_clock_gate u_register_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(register_clock)
  );

  // Clock the macros from their own gate, so that their branch can run early
  nfa_clock_gate u_memory_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .clk_gated(memory_clock)
  );

  // Decode table writes
  nfa_slice_config u_config (
    .clock(register_clock),
    .reset(reset_central),
    .test_enable(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_clear(cfg_clear),
    .class_enable(class_enable),
    .start_enable(start_enable),
    .self_enable(self_enable),
    .accept_enable(accept_enable),
    .table_data(table_data),
    .stage_a(stage_a),
    .stage_b(stage_b),
    .commit_valid(commit_valid),
    .commit_class(commit_class),
    .commit_group(commit_group),
    .table_clear(table_clear)
  );

  // Map bytes to classes
  nfa_slice_class u_class (
    .clock(register_clock),
    .test_enable(scan_en),
    .class_enable(class_enable),
    .table_data(table_data),
    .pair_byte0(pair_byte0),
    .pair_byte1(pair_byte1),
    .class0(lookup_class0),
    .class1(lookup_class1)
  );

  // Queue and issue the pairs
  nfa_slice_queue u_queue (
    .clock(register_clock),
    .reset(reset_central),
    .test_enable(scan_en),
    .pair_valid(pair_valid),
    .pair_first(pair_first),
    .pair_start(pair_start),
    .pair_count(pair_count),
    .pair_delta(pair_delta),
    .pair_flow(pair_flow),
    .pair_offset(pair_offset),
    .pair_credit(pair_credit),
    .lookup_class0(lookup_class0),
    .lookup_class1(lookup_class1),
    .table_clear(table_clear),
    .commit_valid(commit_valid),
    .commit_class(commit_class),
    .commit_group(commit_group),
    .current_flow(current_flow),
    .restore_flow(restore_flow),
    .restore_usable(restore_usable),
    .restore_mode(restore_mode),
    .save_idle(save_idle),
    .slot_room(slot_room),
    .tags_free(tags_free),
    .class_value_a(class_value_a),
    .class_value_b(class_value_b),
    .reach_write(reach_write),
    .broadcast_valid(broadcast_valid),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_start(read_start),
    .read_flow(read_flow),
    .decide_free(decide_free),
    .decide_room(decide_room),
    .decide_second(decide_second),
    .decide_target(decide_target),
    .decide_clear(decide_clear),
    .decide_renew(decide_renew),
    .decide_restore(decide_restore),
    .decide_switch(decide_switch),
    .decide_hold(decide_hold),
    .update_commit(update_commit),
    .update_first(update_first),
    .update_switch(update_switch),
    .update_load(update_load),
    .update_target(update_target),
    .update_flow(update_flow),
    .update_offset(update_offset),
    .update_delta(update_delta),
    .queue_busy(queue_busy)
  );

  // Switch flow vectors
  nfa_slice_context u_context (
    .clock(register_clock),
    .reset(reset_central),
    .table_clear(table_clear),
    .next_valid(next_valid),
    .next_flow(next_flow),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_start(read_start),
    .read_flow(read_flow),
    .update_commit(update_commit),
    .update_first(update_first),
    .update_switch(update_switch),
    .update_flow(update_flow),
    .current_flow(current_flow),
    .restore_flow(restore_flow),
    .restore_usable(restore_usable),
    .restore_mode(restore_mode),
    .save_idle(save_idle),
    .context_enable(context_enable),
    .context_write(context_write),
    .context_address(context_address),
    .restore_low_next(restore_low_next),
    .restore_high_next(restore_high_next),
    .restore_forward_next(restore_forward_next),
    .save_write_next(save_write_next),
    .save_busy(save_busy)
  );

  // Order the hits into events
  nfa_slice_hits #(
    .TAG_BITS(TAG_BITS)
  ) u_hits (
    .clock(register_clock),
    .reset(reset_central),
    .test_enable(scan_en),
    .update_load(update_load),
    .update_target(update_target),
    .update_flow(update_flow),
    .update_offset(update_offset),
    .update_delta(update_delta),
    .flags(flags),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_bit(head_bit),
    .rank_valid(rank_valid),
    .rank_tag(rank_tag),
    .rank_second(rank_second),
    .slot_tag(slot_tag),
    .drain(drain),
    .tags_free(tags_free),
    .event_credit(event_credit),
    .event_next(event_next),
    .event_valid(event_valid),
    .event_flow(event_flow),
    .event_position(event_position),
    .event_offset(event_offset),
    .hits_busy(hits_busy),
    .credits_outstanding(credits_outstanding)
  );

  // Admit a pair with bytes while every group has room
  assign slot_room = &room;

  // Start position 0 from nothing
  assign entry_chain[0] = 1'b0;
  assign step_chain[0] = 1'b0;

  // Build one stripe per position group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    nfa_slice_group #(
      .TAG_BITS(TAG_BITS)
    ) u_group (
      .clock(register_clock),
      .reset(reset_group[group]),
      .test_enable(scan_en),
      .start_enable(start_enable[GROUP_WORDS * group +: GROUP_WORDS]),
      .self_enable(self_enable[GROUP_WORDS * group +: GROUP_WORDS]),
      .accept_enable(accept_enable[GROUP_WORDS * group +: GROUP_WORDS]),
      .table_data(table_data),
      .class_value_a(class_value_a),
      .class_value_b(class_value_b),
      .reach_write(reach_write[group]),
      .reach_address_a(reach_address_a[CLASS_BITS * group +: CLASS_BITS]),
      .reach_address_b(reach_address_b[CLASS_BITS * group +: CLASS_BITS]),
      .reach_enable(reach_enable[group]),
      .reach_write_enable(reach_write_enable[group]),
      .reach_a_data(reach_a_data[GROUP_SIZE * group +: GROUP_SIZE]),
      .reach_b_data(reach_b_data[GROUP_SIZE * group +: GROUP_SIZE]),
      .room_all(room),
      .broadcast_valid(broadcast_valid),
      .read_valid(read_valid),
      .decide_free(decide_free),
      .decide_room(decide_room),
      .decide_second(decide_second),
      .decide_target(decide_target),
      .decide_clear(decide_clear),
      .decide_renew(decide_renew),
      .decide_restore(decide_restore),
      .decide_switch(decide_switch),
      .decide_hold(decide_hold),
      .entry_below(entry_chain[group]),
      .step_below(step_chain[group]),
      .entry_top(entry_chain[group + 1]),
      .step_top(step_chain[group + 1]),
      .restore_low_next(restore_low_next),
      .restore_high_next(restore_high_next),
      .restore_forward_next(restore_forward_next),
      .save_write_next(save_write_next),
      .context_data(context_data[GROUP_SIZE * group +: GROUP_SIZE]),
      .context_write_data(context_write_data[GROUP_SIZE * group +: GROUP_SIZE]),
      .slot_tag(slot_tag),
      .drain(drain[group]),
      .flags(flags[CHUNKS * group +: CHUNKS]),
      .room(room[group]),
      .head_valid(head_valid[group]),
      .head_word(head_word[4 * group +: 4]),
      .head_bit(head_bit[4 * group +: 4]),
      .rank_valid(rank_valid[group]),
      .rank_tag(rank_tag[TAG_BITS * group +: TAG_BITS]),
      .rank_second(rank_second[group])
    );
  end

  // Place the reach masks and the context store
  nfa_sram_64x256 u_reach_a_g [GROUPS-1:0] (
    .clk(memory_clock),
    .ce_in(reach_enable),
    .we_in(reach_write_enable),
    .addr_in(reach_address_a),
    .wd_in(stage_a),
    .rd_out(reach_a_data)
  );

  nfa_sram_64x256 u_reach_b_g [GROUPS-1:0] (
    .clk(memory_clock),
    .ce_in(reach_enable),
    .we_in(reach_write_enable),
    .addr_in(reach_address_b),
    .wd_in(stage_b),
    .rd_out(reach_b_data)
  );

  nfa_sram_64x256 u_context_g [GROUPS-1:0] (
    .clk(memory_clock),
    .ce_in({GROUPS{context_enable}}),
    .we_in({GROUPS{context_write}}),
    .addr_in({GROUPS{context_address}}),
    .wd_in(context_write_data),
    .rd_out(context_data)
  );

  // Report the busy flag
  always_ff @(posedge register_clock) begin
    if (reset_central) begin
      busy_register <= 1'b0;
    end else begin
      busy_register <= queue_busy | save_busy | hits_busy | credits_outstanding;
    end
  end

  assign busy = busy_register;
  assign scan_out = '0;

endmodule
