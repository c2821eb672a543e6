// Ingress port and segment list

module nfa_ingress
  import nfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Ingress stream
  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic [6:0]           s_axis_tuser,
  input  logic                 s_axis_tvalid,
  output logic                 ready,

  // Control and status
  input  logic                 control_enable,
  output logic                 enable_applied,
  output logic                 segment_accepted,
  output logic                 idle,

  // Beats toward the segment buffer
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic                 beat_last,
  output logic [3:0]           beat_bytes,
  input  logic                 beat_taken,

  // Segment list, reader port
  input  logic [3:0]           reader_index,
  output logic [7:0]           reader_last_beat,
  output logic                 reader_complete,
  output logic [3:0]           reader_last_keep,

  // Segment list, decoder port
  input  logic                 decoder_inside,
  output logic                 decoder_exists,
  output logic [FLOW_BITS-1:0] decoder_flow,
  output logic                 decoder_start,
  input  logic                 decoder_release,
  output logic                 list_empty
);

  localparam int ENTRIES = 16;
  localparam int QUEUE_DEPTH = 2;

  logic                 accept;
  logic                 receiving;

  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [1:0]           queue_count;
  logic [63:0]          queue_data [QUEUE_DEPTH];
  logic [7:0]           queue_keep [QUEUE_DEPTH];
  logic                 queue_last [QUEUE_DEPTH];
  logic [6:0]           queue_user [QUEUE_DEPTH];

  logic [7:0]           head_keep;
  logic [6:0]           head_user;
  logic [3:0]           head_keep_count;
  logic                 beat_last_flag;

  logic                 segment_open;
  logic                 split_pending;
  logic [FLOW_BITS-1:0] current_flow;
  logic                 current_start;
  logic [7:0]           current_last_beat;

  logic                 create;
  logic                 head_exists;
  logic [7:0]           entry_last_beat;
  logic                 reaches_split;
  logic [FLOW_BITS-1:0] entry_flow;
  logic                 entry_start;
  logic                 entry_complete;
  logic [3:0]           entry_last_keep;
  logic [3:0]           target;

  logic [4:0]           list_write;
  logic [4:0]           list_head;
  logic [4:0]           head_after;
  logic [4:0]           list_count;
  logic                 list_full;

  logic [FLOW_BITS-1:0] list_flow [ENTRIES];
  logic                 list_start [ENTRIES];
  logic [7:0]           list_last_beat [ENTRIES];
  logic                 list_complete [ENTRIES];
  logic [3:0]           list_last_keep [ENTRIES];

  logic [1:0]           queue_count_idle;
  logic [1:0]           queue_count_taken;
  logic                 ready_idle;
  logic                 ready_last;
  logic                 ready_more;

  // Take a beat into the ingress queue
  // Only the queue and the ready register see the port, because the inputs arrive late in the cycle.
  assign accept = s_axis_tvalid & ready;

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : slot
    logic        write;
    logic        clock;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [6:0]  user;

    assign write = accept & (queue_write[0] == 1'(j));

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (clock)
    );

    always_ff @(posedge clock) begin
      data <= s_axis_tdata;
      keep <= s_axis_tkeep;
      last <= s_axis_tlast;
      user <= s_axis_tuser;
    end

    assign queue_data[j] = data;
    assign queue_keep[j] = keep;
    assign queue_last[j] = last;
    assign queue_user[j] = user;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      receiving <= 1'b0;
    end else begin
      if (accept) begin
        queue_write <= queue_write + 2'd1;
        receiving <= ~s_axis_tlast;
      end
      if (beat_taken) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  assign queue_count = queue_write - queue_read;

  // Predict room for the next beat
  // The ready output is a register, so it must already cover the beat that this edge may take. The three
  // cases are prepared from registers and chosen by the late port signals.
  assign queue_count_idle = queue_count - {1'b0, beat_taken};
  assign queue_count_taken = queue_count + 2'd1 - {1'b0, beat_taken};
  assign ready_idle = (queue_count_idle <= 2'd1) & (receiving | control_enable);
  assign ready_last = (queue_count_taken <= 2'd1) & control_enable;
  assign ready_more = (queue_count_taken <= 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ~accept ? ready_idle : s_axis_tlast ? ready_last : ready_more;
    end
  end

  // Apply the enable between segments
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_applied <= 1'b0;
    end else if (~receiving) begin
      enable_applied <= control_enable;
    end
  end

  // Describe the head beat
  // A new entry starts a segment or continues one past 256 beats.
  assign head_keep = queue_keep[queue_read[0]];
  assign head_user = queue_user[queue_read[0]];
  assign beat_data = queue_data[queue_read[0]];
  assign beat_last_flag = queue_last[queue_read[0]];

  always_comb begin
    head_keep_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      head_keep_count = head_keep_count + {3'd0, head_keep[i]};
    end
  end

  assign create = ~segment_open | split_pending;
  assign entry_last_beat = create ? 8'd0 : current_last_beat + 8'd1;
  assign reaches_split = ~beat_last_flag & ~create & (current_last_beat == 8'd254);
  assign entry_flow = segment_open ? current_flow : head_user[FLOW_BITS-1:0];
  assign entry_start = create ? (~segment_open & head_user[6]) : current_start;
  assign entry_complete = beat_last_flag | reaches_split;
  assign entry_last_keep = beat_last_flag ? head_keep_count : 4'd8;
  assign target = create ? list_write[3:0] : list_write[3:0] - 4'd1;

  // Hold a beat back while it needs a list entry that is not free
  assign list_count = list_write - list_head;
  assign list_full = (list_count == 5'(ENTRIES));
  assign head_exists = (queue_count != 2'd0);
  assign beat_valid = head_exists & ~(create & list_full);
  assign beat_last = entry_complete;
  assign beat_bytes = beat_last_flag ? head_keep_count : 4'd8;

  // Count a segment when the port takes its last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_accepted <= 1'b0;
    end else begin
      segment_accepted <= accept & s_axis_tlast;
    end
  end

  // Track the segment being written
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_open <= 1'b0;
      split_pending <= 1'b0;
      current_flow <= '0;
      current_start <= 1'b0;
      current_last_beat <= 8'd0;
      list_write <= 5'd0;
    end else if (beat_taken) begin
      segment_open <= ~beat_last_flag;
      split_pending <= reaches_split;
      current_flow <= entry_flow;
      current_start <= entry_start;
      current_last_beat <= entry_last_beat;
      if (create) begin
        list_write <= list_write + 5'd1;
      end
    end
  end

  // Store list entries
  // An entry is written while its beat waits at the head, which repeats the same values until the beat is
  // taken and keeps the late decision of the buffer away from the clock gates.
  for (genvar j = 0; j < ENTRIES; j++) begin : entry
    logic                 write;
    logic                 clock;
    logic [FLOW_BITS-1:0] flow;
    logic                 start;
    logic [7:0]           last_beat;
    logic                 complete;
    logic [3:0]           last_keep;

    assign write = beat_valid & (target == 4'(j));

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .clk_gated   (clock)
    );

    always_ff @(posedge clock) begin
      flow <= entry_flow;
      start <= entry_start;
      last_beat <= entry_last_beat;
      complete <= entry_complete;
      last_keep <= entry_last_keep;
    end

    assign list_flow[j] = flow;
    assign list_start[j] = start;
    assign list_last_beat[j] = last_beat;
    assign list_complete[j] = complete;
    assign list_last_keep[j] = last_keep;
  end

  // Release entries that the decoder has finished
  always_ff @(posedge clk) begin
    if (reset) begin
      list_head <= 5'd0;
    end else if (decoder_release) begin
      list_head <= list_head + 5'd1;
    end
  end

  assign list_empty = (list_write == list_head);

  // Read the list for the buffer reader
  assign reader_last_beat = list_last_beat[reader_index];
  assign reader_complete = list_complete[reader_index];
  assign reader_last_keep = list_last_keep[reader_index];

  // Read the list for the decoder
  // Its next segment is the head, or the entry after the head while it decodes the head. Both are read from
  // registers and chosen last.
  assign head_after = list_head + 5'd1;
  assign decoder_exists = decoder_inside ? (head_after != list_write) : (list_head != list_write);
  assign decoder_flow = decoder_inside ? list_flow[head_after[3:0]] : list_flow[list_head[3:0]];
  assign decoder_start = decoder_inside ? list_start[head_after[3:0]] : list_start[list_head[3:0]];

  assign idle = ~receiving & ~head_exists & ~segment_open;

endmodule
