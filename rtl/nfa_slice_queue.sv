// Slice input queue and issue

module nfa_slice_queue
  import nfa_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  input  logic                   pair_valid,
  input  logic                   pair_first,
  input  logic                   pair_start,
  input  logic [1:0]             pair_count,
  input  logic [1:0]             pair_delta,
  input  logic [FLOW_BITS-1:0]   pair_flow,
  input  logic [OFFSET_BITS-1:0] pair_offset,
  output logic                   pair_credit,

  input  logic [CLASS_BITS-1:0]  lookup_class0,
  input  logic [CLASS_BITS-1:0]  lookup_class1,

  input  logic                   table_clear,
  input  logic                   commit_valid,
  input  logic [CLASS_BITS-1:0]  commit_class,
  input  logic [GROUPS-1:0]      commit_group,

  input  logic [FLOW_BITS-1:0]   current_flow,
  input  logic [FLOW_BITS-1:0]   restore_flow,
  input  logic                   restore_usable,
  input  logic [1:0]             restore_mode,
  input  logic                   save_idle,
  input  logic                   slot_room,
  input  logic                   tags_free,

  output logic [CLASS_BITS-1:0]  class_value_a,
  output logic [CLASS_BITS-1:0]  class_value_b,
  output logic [GROUPS-1:0]      reach_write,

  output logic                   broadcast_valid,
  output logic                   read_valid,
  output logic                   read_first,
  output logic                   read_start,
  output logic [FLOW_BITS-1:0]   read_flow,

  output logic                   decide_free,
  output logic                   decide_room,
  output logic                   decide_second,
  output logic                   decide_target,
  output logic                   decide_clear,
  output logic                   decide_renew,
  output logic                   decide_restore,
  output logic                   decide_switch,
  output logic                   decide_hold,

  output logic                   update_commit,
  output logic                   update_first,
  output logic                   update_switch,
  output logic                   update_load,
  output logic                   update_target,
  output logic [FLOW_BITS-1:0]   update_flow,
  output logic [OFFSET_BITS-1:0] update_offset,
  output logic [1:0]             update_delta,

  output logic                   queue_busy
);

  typedef struct packed {
    logic                   first;
    logic                   start;
    logic [1:0]             count;
    logic [CLASS_BITS-1:0]  class0;
    logic [CLASS_BITS-1:0]  class1;
    logic [1:0]             delta;
    logic [FLOW_BITS-1:0]   flow;
    logic [OFFSET_BITS-1:0] offset;
  } record_t;

  typedef struct packed {
    logic                   first;
    logic                   start;
    logic [1:0]             count;
    logic [1:0]             delta;
    logic [FLOW_BITS-1:0]   flow;
    logic [OFFSET_BITS-1:0] offset;
  } stage_t;

  localparam logic [QUEUE_INDEX_BITS-1:0] LAST_INDEX = QUEUE_INDEX_BITS'(PAIR_CREDITS - 1);

  function automatic logic [QUEUE_INDEX_BITS-1:0] next_index(input logic [QUEUE_INDEX_BITS-1:0] index);
    next_index = (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  logic                        in_valid;
  logic                        in_first;
  logic                        in_start;
  logic [1:0]                  in_count;
  logic [1:0]                  in_delta;
  logic [FLOW_BITS-1:0]        in_flow;
  logic [OFFSET_BITS-1:0]      in_offset;

  record_t                     fresh;
  record_t [PAIR_CREDITS-1:0]  entries;
  record_t                     waiting;
  record_t                     issued;
  record_t                     broadcast_record;
  stage_t                      read_record;
  logic [QUEUE_INDEX_BITS-1:0] write_index;
  logic [QUEUE_INDEX_BITS-1:0] issue_index;
  logic [QUEUE_INDEX_BITS-1:0] occupancy;
  logic                        pending;
  logic                        issue;
  logic                        hold;
  logic                        proceed;

  logic                        zero_vector;
  logic                        same_flow;
  logic                        switch_flow;
  logic                        first_blocked;
  logic                        restore_ready;
  logic                        switch_ok;
  logic                        count1;
  logic                        count2;
  logic                        assigned;
  logic                        target;
  logic                        go;
  logic                        credit;

  // Capture the pair port
  // The spine holds pair_valid low during reset, so a pair in the first cycle after it is kept.
  always_ff @(posedge clock) begin
    in_valid <= pair_valid;
    in_first <= pair_first;
    in_start <= pair_start;
    in_count <= pair_count;
    in_delta <= pair_delta;
    in_flow <= pair_flow;
    in_offset <= pair_offset;
  end

  assign fresh.first = in_first;
  assign fresh.start = in_start;
  assign fresh.count = in_count;
  assign fresh.class0 = lookup_class0;
  assign fresh.class1 = lookup_class1;
  assign fresh.delta = in_delta;
  assign fresh.flow = in_flow;
  assign fresh.offset = in_offset;

  // Write every arriving pair
  for (genvar entry = 0; entry < PAIR_CREDITS; entry++) begin : g_entry
    logic    entry_clock;
    record_t record;

    nfa_clock_gate u_gate (
      .clk(clock),
      .enable(in_valid & (write_index == QUEUE_INDEX_BITS'(entry))),
      .test_enable(test_enable),
      .clk_gated(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record <= fresh;
    end

    assign entries[entry] = record;
  end

  // Issue the oldest pair not yet issued
  assign pending = issue_index != write_index;

  always_comb begin
    waiting = '0;
    for (int entry = 0; entry < PAIR_CREDITS; entry++) begin
      if (issue_index == QUEUE_INDEX_BITS'(entry)) begin
        waiting = entries[entry];
      end
    end
  end

  assign issued = pending ? waiting : fresh;

  // Hold a squashed pair in the class stage
  // The pair enters the update as a count of zero and is issued again from here in the next
  // cycle, which re-reads its reach words, while the pair behind it waits in the broadcast stage
  // and the rest in the queue.
  assign hold = read_valid & ~proceed;
  assign issue = ~hold & (pending | in_valid);

  // Count entries until their pair commits
  always_ff @(posedge clock) begin
    if (reset) begin
      write_index <= '0;
      issue_index <= '0;
      occupancy <= '0;
    end else begin
      if (in_valid) begin
        write_index <= next_index(write_index);
      end
      if (issue) begin
        issue_index <= next_index(issue_index);
      end
      occupancy <= occupancy + QUEUE_INDEX_BITS'(in_valid) - QUEUE_INDEX_BITS'(update_commit);
    end
  end

  // Load the broadcast stage
  // The classes leave a register here on their way to every stripe.
  always_ff @(posedge clock) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end else if (~hold) begin
      broadcast_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (~hold & issue) begin
      broadcast_record <= issued;
    end
  end

  // Load the class stage
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (~hold) begin
      read_valid <= broadcast_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (~hold & broadcast_valid) begin
      read_record.first <= broadcast_record.first;
      read_record.start <= broadcast_record.start;
      read_record.count <= broadcast_record.count;
      read_record.delta <= broadcast_record.delta;
      read_record.flow <= broadcast_record.flow;
      read_record.offset <= broadcast_record.offset;
    end
  end

  assign read_first = read_record.first;
  assign read_start = read_record.start;
  assign read_flow = read_record.flow;

  // Drive the reach addresses
  assign class_value_a = commit_valid ? commit_class : broadcast_record.class0;
  assign class_value_b = commit_valid ? commit_class : broadcast_record.class1;
  assign reach_write = commit_group;

  // Check the flow switch
  assign zero_vector = reset | table_clear;
  assign same_flow = read_record.flow == current_flow;
  assign switch_flow = read_record.first & ~same_flow;
  assign first_blocked = update_commit & update_first;
  assign restore_ready = restore_usable & (restore_flow == read_record.flow);
  assign switch_ok = ~read_record.first
                   | (~first_blocked & (same_flow | (save_idle & (read_record.start | restore_ready))));

  // Take turns on the hit slots
  // Each pair with bytes loads the slot that the one before it did not. The groups report room when every
  // word left in both slots leaves in time.
  assign count1 = |read_record.count;
  assign count2 = read_record.count[1];
  assign target = ~assigned;

  always_ff @(posedge clock) begin
    if (reset) begin
      assigned <= 1'b1;
    end else if (proceed & count1) begin
      assigned <= target;
    end
  end

  // Decide the pair
  // A pair with bytes also needs room in every group. Each group repeats this decision from the room of
  // all groups and the terms below, so that the room crosses the slice once on its way to the controls.
  assign go = read_valid & switch_ok & ~zero_vector;
  assign decide_free = go & ~count1;
  assign decide_room = go & count1 & tags_free;
  assign proceed = decide_free | (decide_room & slot_room);

  assign decide_second = count2;
  assign decide_target = target;
  assign decide_clear = zero_vector;
  assign decide_renew = read_record.start | switch_flow;
  assign decide_restore = switch_flow & ~read_record.start & (restore_mode != RESTORE_ZERO);
  assign decide_switch = switch_flow;
  assign decide_hold = read_valid & ~commit_valid;

  // Load the update stage
  always_ff @(posedge clock) begin
    if (reset) begin
      update_commit <= 1'b0;
      update_first <= 1'b0;
      update_switch <= 1'b0;
      update_load <= 1'b0;
      credit <= 1'b0;
    end else begin
      update_commit <= proceed;
      update_first <= proceed & read_record.first;
      update_switch <= proceed & switch_flow;
      update_load <= proceed & count1;
      credit <= update_commit;
    end
  end

  always_ff @(posedge clock) begin
    update_target <= target;
    update_flow <= read_record.flow;
    update_offset <= read_record.offset;
    update_delta <= read_record.delta;
  end

  assign pair_credit = credit;
  assign queue_busy = in_valid | (occupancy != 0);

endmodule
