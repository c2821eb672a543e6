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
  input  logic [1:0]             slot_free,

  output logic                   class_load,
  output logic [CLASS_BITS-1:0]  class_value_a,
  output logic [CLASS_BITS-1:0]  class_value_b,
  output logic                   reach_read,
  output logic [GROUPS-1:0]      reach_write,

  output logic                   read_valid,
  output logic                   read_first,
  output logic                   read_start,
  output logic [FLOW_BITS-1:0]   read_flow,

  output logic                   control_count1,
  output logic                   control_count2,
  output logic                   control_live,
  output logic                   control_restore,
  output logic                   control_capture,
  output logic [1:0]             control_load0,
  output logic [1:0]             control_load1,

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
  logic                        target;
  logic                        slot_ok;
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
  // cycle, which re-reads its reach words, while the pairs behind it wait in the queue.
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

  // Load the class stage
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (~hold) begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clock) begin
    if (~hold) begin
      read_record.first <= issued.first;
      read_record.start <= issued.start;
      read_record.count <= issued.count;
      read_record.delta <= issued.delta;
      read_record.flow <= issued.flow;
      read_record.offset <= issued.offset;
    end
  end

  assign read_first = read_record.first;
  assign read_start = read_record.start;
  assign read_flow = read_record.flow;

  // Drive the reach addresses
  assign class_load = ~hold | commit_valid;
  assign class_value_a = commit_valid ? commit_class : issued.class0;
  assign class_value_b = commit_valid ? commit_class : issued.class1;
  assign reach_read = hold | issue;
  assign reach_write = commit_group;

  // Check the flow switch
  assign zero_vector = reset | table_clear;
  assign same_flow = read_record.flow == current_flow;
  assign switch_flow = read_record.first & ~same_flow;
  assign first_blocked = update_commit & update_first;
  assign restore_ready = restore_usable & (restore_flow == read_record.flow);
  assign switch_ok = ~read_record.first
                   | (~first_blocked & (same_flow | (save_idle & (read_record.start | restore_ready))));

  // Reserve a hit slot
  // A pair in the update may still fill its slot, so the next pair needs the other one.
  assign count1 = |read_record.count;
  assign count2 = read_record.count[1];
  assign target = update_load ? ~update_target : ~slot_free[0];
  assign slot_ok = ~count1 | (update_load ? slot_free[~update_target] : |slot_free);

  assign proceed = read_valid & switch_ok & slot_ok & ~zero_vector;

  // Set the update controls
  assign control_count1 = proceed & count1;
  assign control_count2 = proceed & count2;
  assign control_live = ~zero_vector & ~(proceed & (read_record.start | switch_flow));
  assign control_restore = proceed & switch_flow & ~read_record.start & (restore_mode != RESTORE_ZERO);
  assign control_capture = proceed & switch_flow;
  assign control_load0[0] = proceed & count1 & ~target;
  assign control_load0[1] = proceed & count1 & target;
  assign control_load1[0] = proceed & count2 & ~target;
  assign control_load1[1] = proceed & count2 & target;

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
