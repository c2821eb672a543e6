// Position group of 256

module nfa_slice_group
  import nfa_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic [GROUP_WORDS-1:0] start_enable,
  input  logic [GROUP_WORDS-1:0] self_enable,
  input  logic [GROUP_WORDS-1:0] accept_enable,
  input  logic [WORD_BITS-1:0]   table_data,

  input  logic [CLASS_BITS-1:0]  class_value_a,
  input  logic [CLASS_BITS-1:0]  class_value_b,
  input  logic                   reach_write,
  output logic [CLASS_BITS-1:0]  reach_address_a,
  output logic [CLASS_BITS-1:0]  reach_address_b,
  output logic                   reach_enable,
  output logic                   reach_write_enable,
  input  logic [GROUP_SIZE-1:0]  reach_a_data,
  input  logic [GROUP_SIZE-1:0]  reach_b_data,

  input  logic [GROUPS-1:0]      room_all,
  input  logic                   broadcast_valid,
  input  logic                   read_valid,
  input  logic                   decide_free,
  input  logic                   decide_room,
  input  logic                   decide_second,
  input  logic                   decide_target,
  input  logic                   decide_clear,
  input  logic                   decide_renew,
  input  logic                   decide_restore,
  input  logic                   decide_switch,
  input  logic                   decide_hold,

  input  logic                   entry_below,
  input  logic                   step_below,
  output logic                   entry_top,
  output logic                   step_top,

  input  logic                   restore_low_next,
  input  logic                   restore_high_next,
  input  logic                   restore_forward_next,
  input  logic                   save_write_next,
  input  logic [GROUP_SIZE-1:0]  context_data,
  output logic [GROUP_SIZE-1:0]  context_write_data,

  input  logic [2*TAG_BITS-1:0]  slot_tag,
  input  logic                   drain,
  output logic [CHUNKS-1:0]      flags,
  output logic                   room,
  output logic                   head_valid,
  output logic [3:0]             head_word,
  output logic [3:0]             head_bit,
  output logic                   rank_valid,
  output logic [TAG_BITS-1:0]    rank_tag,
  output logic                   rank_second
);

  // Keep the reach address copy beside this group's macros
  (* keep *) logic [CLASS_BITS-1:0] class_a;
  (* keep *) logic [CLASS_BITS-1:0] class_b;
  (* keep *) logic                  read_enable;
  logic                             write_enable;

  logic [GROUP_SIZE-1:0] hit_first;
  logic [GROUP_SIZE-1:0] hit_second;
  logic [HALF_SIZE-1:0]  restore_bus;
  logic [HALF_SIZE-1:0]  save_bus;

  logic                  pass;
  logic                  proceed;
  logic                  class_load;
  logic                  reach_read;
  logic                  control_count1;
  logic                  control_count2;
  logic                  control_live;
  logic                  control_restore;
  logic                  control_capture;
  logic [1:0]            control_load0;
  logic [1:0]            control_load1;

  // Decide the pair from the room of every group
  assign pass = decide_room & (&room_all);
  assign proceed = decide_free | pass;

  assign control_count1 = pass;
  assign control_count2 = pass & decide_second;
  assign control_load0 = {pass & decide_target, pass & ~decide_target};
  assign control_load1 = {control_count2 & decide_target, control_count2 & ~decide_target};
  assign control_live = ~decide_clear & ~(proceed & decide_renew);
  assign control_restore = proceed & decide_restore;
  assign control_capture = proceed & decide_switch;
  assign class_load = ~decide_hold | proceed;
  assign reach_read = broadcast_valid | (read_valid & ~proceed);

  // Register the reach macro pins
  always_ff @(posedge clock) begin
    if (class_load) begin
      class_a <= class_value_a;
      class_b <= class_value_b;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= reach_read;
      write_enable <= reach_write;
    end
  end

  assign reach_address_a = class_a;
  assign reach_address_b = class_b;
  assign reach_enable = read_enable | write_enable;
  assign reach_write_enable = write_enable;

  // Update the vector
  nfa_slice_vector u_vector (
    .clock(clock),
    .test_enable(test_enable),
    .start_enable(start_enable),
    .self_enable(self_enable),
    .accept_enable(accept_enable),
    .table_data(table_data),
    .control_count1(control_count1),
    .control_count2(control_count2),
    .control_live(control_live),
    .control_restore(control_restore),
    .control_capture(control_capture),
    .reach_a(reach_a_data),
    .reach_b(reach_b_data),
    .entry_below(entry_below),
    .step_below(step_below),
    .entry_top(entry_top),
    .step_top(step_top),
    .restore_bus(restore_bus),
    .restore_low_next(restore_low_next),
    .restore_high_next(restore_high_next),
    .restore_forward_next(restore_forward_next),
    .save_write_next(save_write_next),
    .save_bus(save_bus),
    .hit_first(hit_first),
    .hit_second(hit_second)
  );

  // Hold and extract the hits
  nfa_slice_slot #(
    .TAG_BITS(TAG_BITS)
  ) u_slot (
    .clock(clock),
    .reset(reset),
    .test_enable(test_enable),
    .hit_first(hit_first),
    .hit_second(hit_second),
    .control_load0(control_load0),
    .control_load1(control_load1),
    .slot_tag(slot_tag),
    .drain(drain),
    .flags(flags),
    .room(room),
    .head_valid(head_valid),
    .head_word(head_word),
    .head_bit(head_bit),
    .rank_valid(rank_valid),
    .rank_tag(rank_tag),
    .rank_second(rank_second)
  );

  // Move context words across the A row
  nfa_slice_band u_band (
    .clock(clock),
    .test_enable(test_enable),
    .control_capture(control_capture),
    .restore_high_next(restore_high_next),
    .restore_forward_next(restore_forward_next),
    .context_data(context_data),
    .restore_bus(restore_bus),
    .save_bus(save_bus),
    .context_write_data(context_write_data)
  );

endmodule
