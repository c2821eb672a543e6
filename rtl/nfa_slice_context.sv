// Flow switch and context store control

module nfa_slice_context
  import nfa_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 table_clear,

  input  logic                 next_valid,
  input  logic [FLOW_BITS-1:0] next_flow,

  input  logic                 read_valid,
  input  logic                 read_first,
  input  logic                 read_start,
  input  logic [FLOW_BITS-1:0] read_flow,
  input  logic                 update_commit,
  input  logic                 update_first,
  input  logic                 update_switch,
  input  logic [FLOW_BITS-1:0] update_flow,

  output logic [FLOW_BITS-1:0] current_flow,
  output logic [FLOW_BITS-1:0] restore_flow,
  output logic                 restore_usable,
  output logic [1:0]           restore_mode,
  output logic                 save_idle,

  output logic                 context_enable,
  output logic                 context_write,
  output logic [5:0]           context_address,
  output logic                 restore_low_next,
  output logic                 restore_high_next,
  output logic                 restore_forward_next,
  output logic                 save_write_next,

  output logic                 save_busy
);

  typedef enum logic [2:0] {
    RESTORE_EMPTY,
    RESTORE_LOW,
    RESTORE_HIGH,
    RESTORE_COPY,
    RESTORE_READY
  } restore_state_t;

  typedef enum logic {
    SAVE_IDLE,
    SAVE_WRITE
  } save_state_t;

  logic                           announce_valid;
  logic [FLOW_BITS-1:0]           announce_flow;
  logic [FLOW_BITS-1:0]           announce_entries [ANNOUNCE_DEPTH];
  logic [ANNOUNCE_INDEX_BITS-1:0] announce_write;
  logic [ANNOUNCE_INDEX_BITS-1:0] announce_read;
  logic [ANNOUNCE_INDEX_BITS:0]   announce_count;
  logic [FLOW_BITS-1:0]           announce_head;
  logic                           announce_waiting;
  logic                           announce_push;
  logic                           announce_pop;

  restore_state_t                 restore_state;
  restore_state_t                 restore_next;
  save_state_t                    save_state;
  save_state_t                    save_next;
  logic [FLOWS-1:0]               flow_valid;
  logic                           save_valid;
  logic [FLOW_BITS-1:0]           save_flow;

  logic                           first_commit;
  logic                           wanted;
  logic                           held;
  logic                           mismatch;
  logic                           abort;
  logic                           release_restore;
  logic                           normal_valid;
  logic [FLOW_BITS-1:0]           normal_flow;
  logic                           demand;
  logic                           target_valid;
  logic [FLOW_BITS-1:0]           target_flow;
  logic                           forward;
  logic                           zero;
  logic                           save_write;
  logic                           start;

  // Capture the announcement
  always_ff @(posedge clock) begin
    announce_valid <= next_valid;
    announce_flow <= next_flow;
  end

  // Queue announcements until their segments begin
  // Each segment's entry leaves the queue at the commit of its first pair, on every path, so the head always
  // names the next segment to begin and the prefetch cannot fall behind.
  assign announce_waiting = announce_count != 0;

  always_ff @(posedge clock) begin
    if (announce_push) begin
      announce_entries[announce_write] <= announce_flow;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      announce_write <= '0;
      announce_read <= '0;
      announce_count <= '0;
    end else begin
      if (announce_push) begin
        announce_write <= announce_write + 1'b1;
      end
      if (announce_pop) begin
        announce_read <= announce_read + 1'b1;
      end
      announce_count <= announce_count
                      + (ANNOUNCE_INDEX_BITS + 1)'(announce_push)
                      - (ANNOUNCE_INDEX_BITS + 1)'(announce_pop);
    end
  end

  // Keep the oldest announcement in a register of its own
  always_ff @(posedge clock) begin
    if (announce_pop) begin
      if (announce_count > 1) begin
        announce_head <= announce_entries[announce_read + 1'b1];
      end else if (announce_push) begin
        announce_head <= announce_flow;
      end
    end else if (announce_push & ~announce_waiting) begin
      announce_head <= announce_flow;
    end
  end

  // Find the flow to fetch
  // A switching pair whose flow the restore register does not hold fetches its own flow, so a
  // missing announcement costs a stall and not a wrong vector.
  assign first_commit = update_commit & update_first;
  assign wanted = read_valid & read_first & ~read_start & (read_flow != current_flow) & ~first_commit;
  assign held = (restore_state != RESTORE_EMPTY) & (restore_flow == read_flow);
  assign mismatch = wanted & ~held;
  assign abort = mismatch & (restore_state != RESTORE_EMPTY);

  // Release the restore register at every first commit
  // A fetch that starts in the same cycle is for the segment that begins, so it is dropped too.
  assign release_restore = first_commit;

  assign normal_valid = announce_waiting | announce_valid;
  assign normal_flow = announce_waiting ? announce_head : announce_flow;
  assign demand = mismatch & ~(normal_valid & (normal_flow == read_flow));
  assign target_valid = demand | normal_valid;
  assign target_flow = demand ? read_flow : normal_flow;

  // Share the context port
  // Every fetch reads the store, and the source is decided beside the read. A save never meets the restore's
  // low half. The switch that starts it commits while the restore register holds or starts a fetch, and no
  // fetch starts while it writes.
  assign save_write = save_state == SAVE_WRITE;
  assign start = (restore_state == RESTORE_EMPTY) & target_valid & (save_state != SAVE_WRITE) & ~table_clear;

  assign announce_pop = first_commit & announce_waiting;
  assign announce_push = announce_valid;

  // Check that a save never meets the restore's low half
  // A save does not wait for the restore, so the two would meet on the port. The rule on the switch is the
  // one that keeps them apart.
  // Checks start after the first reset, since registers power up at random.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clock) begin
    reset_seen <= reset_seen | reset;
    if (reset_seen && !reset) begin
      assert (!((save_state == SAVE_WRITE) & (restore_state == RESTORE_LOW)))
        else $error("slice context: save of flow %0d while the restore of flow %0d reads its low half",
                    save_flow, restore_flow);
      assert (!(update_switch & (restore_state == RESTORE_EMPTY)))
        else $error("slice context: flow switch from flow %0d with the restore register empty", current_flow);
    end
  end

  // Check that each segment takes its own announcement
  // The normalizer announces a segment before its first pair leaves, so the entry is queued by its commit.
  always @(posedge clock) begin
    if (reset_seen && !reset) begin
      assert (!(first_commit & ~announce_waiting))
        else $error("slice context: first pair of flow %0d commits with no announcement queued", update_flow);
      assert (!(first_commit & announce_waiting & (announce_head != update_flow)))
        else $error("slice context: first pair of flow %0d commits against the announcement of flow %0d",
                    update_flow, announce_head);
      assert (!(announce_push & (announce_count == (ANNOUNCE_INDEX_BITS + 1)'(ANNOUNCE_DEPTH))))
        else $error("slice context: announcement of flow %0d meets a full queue", announce_flow);
    end
  end
`endif

  assign context_enable = save_write | start;
  assign context_write = save_write;
  assign context_address = save_write ? save_flow : target_flow;

  // Choose the restore source
  assign forward = save_valid & (save_flow == target_flow);
  assign zero = ~forward & ~flow_valid[target_flow];

  always_ff @(posedge clock) begin
    if (start) begin
      restore_flow <= target_flow;
      restore_mode <= zero ? RESTORE_ZERO : forward ? RESTORE_FORWARD : RESTORE_STORE;
    end
  end

  // Step the restore register
  always_comb begin
    restore_next = restore_state;
    if (reset | table_clear | release_restore | abort) begin
      restore_next = RESTORE_EMPTY;
    end else begin
      case (restore_state)
        RESTORE_EMPTY: begin
          if (start) begin
            restore_next = RESTORE_LOW;
          end
        end
        RESTORE_LOW: begin
          case (restore_mode)
            RESTORE_STORE: restore_next = RESTORE_HIGH;
            RESTORE_FORWARD: restore_next = RESTORE_COPY;
            default: restore_next = RESTORE_READY;
          endcase
        end
        default: begin
          restore_next = RESTORE_READY;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    restore_state <= restore_next;
  end

  // Usable once the register is complete at the end of this cycle
  assign restore_usable = (restore_state == RESTORE_HIGH)
                        | (restore_state == RESTORE_COPY)
                        | (restore_state == RESTORE_READY)
                        | ((restore_state == RESTORE_LOW) & (restore_mode == RESTORE_ZERO));
  assign restore_low_next = restore_next == RESTORE_LOW;
  assign restore_high_next = restore_next == RESTORE_HIGH;
  assign restore_forward_next = restore_next == RESTORE_COPY;

  // Step the save register
  always_comb begin
    save_next = save_state;
    if (reset | table_clear) begin
      save_next = SAVE_IDLE;
    end else if (save_state == SAVE_IDLE) begin
      if (update_switch) begin
        save_next = SAVE_WRITE;
      end
    end else begin
      save_next = SAVE_IDLE;
    end
  end

  always_ff @(posedge clock) begin
    save_state <= save_next;
  end

  always_ff @(posedge clock) begin
    if (reset | table_clear) begin
      save_valid <= 1'b0;
    end else if (update_switch) begin
      save_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (update_switch) begin
      save_flow <= current_flow;
    end
  end

  assign save_idle = save_state == SAVE_IDLE;
  assign save_write_next = save_next == SAVE_WRITE;
  assign save_busy = save_state != SAVE_IDLE;

  // Mark saved flows
  always_ff @(posedge clock) begin
    if (reset | table_clear) begin
      flow_valid <= '0;
    end else if (update_switch) begin
      flow_valid[current_flow] <= 1'b1;
    end
  end

  // Follow the live flow
  always_ff @(posedge clock) begin
    if (reset) begin
      current_flow <= '0;
    end else if (first_commit) begin
      current_flow <= update_flow;
    end
  end

endmodule
