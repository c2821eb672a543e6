// Match event merge

module nfa_merge
  import nfa_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Slice events
  input  logic [SLICES-1:0]                   event_next,
  input  logic [SLICES-1:0]                   event_valid,
  input  logic [SLICES-1:0][FLOW_BITS-1:0]    event_flow,
  input  logic [SLICES-1:0][POSITION_BITS-1:0] event_position,
  input  logic [SLICES-1:0][OFFSET_BITS-1:0]  event_offset,
  output logic [SLICES-1:0]                   event_credit,

  // Match stream
  output logic                                out_valid,
  output logic [63:0]                         out_data,
  input  logic                                out_ready,
  output logic                                event_taken,

  output logic                                idle
);

  localparam int EVENT_BITS = FLOW_BITS + POSITION_BITS + OFFSET_BITS;
  localparam int QUEUE_WORDS = 256;
  localparam int ENTRY_BITS = $clog2(EVENT_CREDITS);
  localparam int COUNT_BITS = $clog2(EVENT_CREDITS + 1);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(EVENT_CREDITS - 1);

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    next_entry = (entry == LAST_ENTRY) ? '0 : entry + 1'b1;
  endfunction

  logic [EVENT_BITS-1:0] slice_queue [SLICES][EVENT_CREDITS];
  logic [ENTRY_BITS-1:0] slice_write [SLICES];
  logic [ENTRY_BITS-1:0] slice_read [SLICES];
  logic [COUNT_BITS-1:0] slice_count [SLICES];
  logic [SLICES-1:0]     head_valid;
  logic [EVENT_BITS-1:0] head_data [SLICES];

  logic [1:0]            turn;
  logic [1:0]            turn_next;
  logic [SLICES-1:0]     grant;
  logic [SLICES-1:0]     grant_next;
  logic [SLICES-1:0]     head_valid_next;
  logic [SLICES-1:0]     arriving;
  logic [SLICES-1:0]     single;
  logic [1:0]            chosen;
  logic                  any;
  logic [EVENT_BITS-1:0] chosen_data;
  logic [63:0]           chosen_word;

  logic [7:0]            queue_write;
  logic [7:0]            queue_read;
  logic [8:0]            queue_count;
  logic                  read_pending;
  logic [63:0]           queue_data;

  logic [1:0]            out_count;
  logic                  out_room;
  logic                  queue_empty;
  logic                  read_issue;
  logic                  bypass;
  logic                  write;
  logic                  take;
  logic                  push;
  logic [63:0]           push_data;
  logic                  pop;
  logic [1:0]            slot_valid;
  logic [1:0][63:0]      slot_data;
  logic                  head;
  logic                  target;

  // Queue each slice's events
  for (genvar s = 0; s < SLICES; s++) begin : slice
    for (genvar j = 0; j < EVENT_CREDITS; j++) begin : entry
      logic                  enable;
      logic                  clock;
      logic [EVENT_BITS-1:0] content;

      assign enable = event_valid[s] & (slice_write[s] == ENTRY_BITS'(j));

      nfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .clk_gated   (clock)
      );

      always_ff @(posedge clock) begin
        content <= {event_flow[s], event_position[s], event_offset[s]};
      end

      assign slice_queue[s][j] = content;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_write[s] <= '0;
        slice_read[s] <= '0;
        slice_count[s] <= '0;
        event_credit[s] <= 1'b0;
      end else begin
        if (event_valid[s]) begin
          slice_write[s] <= next_entry(slice_write[s]);
        end
        if (take & grant[s]) begin
          slice_read[s] <= next_entry(slice_read[s]);
        end
        slice_count[s] <= slice_count[s] + COUNT_BITS'(event_valid[s]) - COUNT_BITS'(take & grant[s]);
        event_credit[s] <= take & grant[s];
      end
    end

    assign head_valid[s] = (slice_count[s] != '0);
    assign single[s] = (slice_count[s] == COUNT_BITS'(1));

    assign head_data[s] = slice_queue[s][slice_read[s]];
  end

  // Register the slices' announcements
  // A slice raises event_next one cycle ahead of event_valid, so this copy equals event_valid in every cycle
  // and the grant below starts at a register beside it instead of at a slice pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      arriving <= '0;
    end else begin
      arriving <= event_next;
    end
  end

  // Check the copy against the event ports
  // Checks start after the first reset, since registers power up at random.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | reset;
    if (reset_seen && !reset) begin
      assert (arriving == event_valid)
        else $error("merge: arriving %b differs from event_valid %b", arriving, event_valid);
    end
  end
`endif

  // Pick a slice in turn
  // The choice is made one cycle ahead from the next state of the queues, so that it leaves a register.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      head_valid_next[k] = arriving[k] | (head_valid[k] & ~(take & grant[k] & single[k]));
    end
    turn_next = take ? chosen + 2'd1 : turn;
    grant_next = '0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (head_valid_next[2'(turn_next + 2'(k))]) begin
        grant_next = '0;
        grant_next[2'(turn_next + 2'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
      grant <= '0;
    end else begin
      turn <= turn_next;
      grant <= grant_next;
    end
  end

  always_comb begin
    chosen = 2'd0;
    chosen_data = '0;
    for (int k = 0; k < SLICES; k++) begin
      if (grant[k]) begin
        chosen = 2'(k);
      end
      chosen_data = chosen_data | ({EVENT_BITS{grant[k]}} & head_data[k]);
    end
  end

  assign any = |grant;
  assign chosen_word = {chosen_data[EVENT_BITS-1:EVENT_BITS-FLOW_BITS], chosen,
                        chosen_data[EVENT_BITS-FLOW_BITS-1:0]};

  // Share the single port of the match queue
  // The queue reads and writes on alternate cycles at best, and an event skips it when it is empty. No
  // decision here depends on out_ready, which arrives late from the port.
  assign out_room = (out_count != 2'd2);
  assign queue_empty = (queue_count == 9'd0);
  assign read_issue = ~queue_empty & ~read_pending & out_room;
  assign bypass = any & queue_empty & ~read_pending & out_room;
  assign write = any & ~bypass & ~read_issue & (queue_count != 9'(QUEUE_WORDS));
  assign take = bypass | write;

  nfa_sram_256x64 u_queue (
    .rd_out  (queue_data),
    .addr_in (write ? queue_write : queue_read),
    .we_in   (write),
    .wd_in   (chosen_word),
    .clk     (clk),
    .ce_in   (write | read_issue)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 8'd0;
      queue_read <= 8'd0;
      queue_count <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        queue_write <= queue_write + 8'd1;
      end
      if (read_issue) begin
        queue_read <= queue_read + 8'd1;
      end
      queue_count <= queue_count + {8'd0, write} - {8'd0, read_issue};
      read_pending <= read_issue;
    end
  end

  // Keep two offered events in slots taken in turn
  // out_ready reaches only the valid bits and the head pointer, so the slots
  // load on a push alone and the port's ready steers no data register. A push
  // fills the head slot when both are empty, and the other slot otherwise.
  assign push = bypass | read_pending;
  assign push_data = read_pending ? queue_data : chosen_word;
  assign target = slot_valid[head] ? ~head : head;
  assign out_valid = slot_valid[head];
  assign out_data = slot_data[head];
  assign pop = out_valid & out_ready;

  for (genvar i = 0; i < 2; i++) begin : out_slot
    logic load;
    logic clock;

    assign load = push & (target == 1'(i));

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (clock)
    );

    always_ff @(posedge clock) begin
      slot_data[i] <= push_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[i] <= 1'b0;
      end else begin
        slot_valid[i] <= load | (slot_valid[i] & ~(pop & (head == 1'(i))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
    end else begin
      head <= head ^ pop;
    end
  end

  assign out_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};

  assign event_taken = pop;

  assign idle = ~(|head_valid) & queue_empty & ~read_pending & ~(|slot_valid);

endmodule
