// Segment buffer

module nfa_segment_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Beats from ingress
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic [3:0]  beat_bytes,
  output logic        beat_taken,

  // Segment list
  output logic [3:0]  reader_index,
  input  logic [7:0]  reader_last_beat,
  input  logic        reader_complete,
  input  logic [3:0]  reader_last_keep,

  // Beats toward the normalizer
  output logic        window_valid,
  output logic [63:0] window_data,
  output logic [3:0]  window_bytes,
  output logic        window_last,
  input  logic        window_taken,

  output logic        empty
);

  localparam int QUEUE_DEPTH = 2;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic        banks_empty;
  logic        banks_full;

  logic [7:0]  reader_beat;
  logic        stored_last;
  logic [3:0]  stored_bytes;

  logic        read_issue;
  logic        bypass;
  logic        write;

  logic        read_pending;
  logic        read_bank;
  logic [3:0]  read_bytes;
  logic        read_last;
  logic [63:0] bank_data [2];
  logic [63:0] read_data;

  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic [63:0] push_data;
  logic [3:0]  push_bytes;
  logic        push_last;
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [3:0]  queue_bytes [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];

  assign banks_empty = (write_pointer == read_pointer);
  assign banks_full = (write_pointer[8:0] == read_pointer[8:0]) & (write_pointer[9] != read_pointer[9]);
  assign queue_count = queue_write - queue_read;

  // Describe the next beat of the segment being read
  // A stored beat is described by its list entry, and a beat that bypasses the banks by ingress.
  assign stored_last = reader_complete & (reader_beat == reader_last_beat);
  assign stored_bytes = stored_last ? reader_last_keep : 4'd8;

  // Choose this cycle's bank accesses
  // A read has priority, and the beat bypasses the banks only when they are empty.
  assign read_issue = ~banks_empty & ({1'b0, queue_count} + {2'd0, read_pending} < 3'd2);
  assign bypass = beat_valid & banks_empty & ~read_pending & (queue_count < 2'd2);
  assign write = beat_valid & ~bypass & ~banks_full
               & ~(read_issue & (read_pointer[0] == write_pointer[0]));
  assign beat_taken = write | bypass;

  // Access the two banks
  for (genvar b = 0; b < 2; b++) begin : bank
    logic       bank_read;
    logic       bank_write;
    logic [7:0] address;

    assign bank_read = read_issue & (read_pointer[0] == 1'(b));
    assign bank_write = write & (write_pointer[0] == 1'(b));
    assign address = bank_write ? write_pointer[8:1] : read_pointer[8:1];

    nfa_sram_256x64 u_sram (
      .rd_out  (bank_data[b]),
      .addr_in (address),
      .we_in   (bank_write),
      .wd_in   (beat_data),
      .clk     (clk),
      .ce_in   (bank_read | bank_write)
    );
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      reader_index <= 4'd0;
      reader_beat <= 8'd0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      read_bytes <= 4'd0;
      read_last <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (read_issue) begin
        reader_beat <= stored_last ? 8'd0 : reader_beat + 8'd1;
        if (stored_last) begin
          reader_index <= reader_index + 4'd1;
        end
      end else if (bypass) begin
        reader_beat <= beat_last ? 8'd0 : reader_beat + 8'd1;
        if (beat_last) begin
          reader_index <= reader_index + 4'd1;
        end
      end
      read_pending <= read_issue;
      if (read_issue) begin
        read_bank <= read_pointer[0];
        read_bytes <= stored_bytes;
        read_last <= stored_last;
      end
    end
  end

  assign read_data = bank_data[read_bank];

  // Queue beats for the normalizer
  assign queue_push = read_pending | bypass;
  assign push_data = read_pending ? read_data : beat_data;
  assign push_bytes = read_pending ? read_bytes : beat_bytes;
  assign push_last = read_pending ? read_last : beat_last;

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : slot
    logic enable;
    logic clock;

    logic [63:0] data;
    logic [3:0]  bytes;
    logic        last;

    assign enable = queue_push & (queue_write[0] == 1'(j));

    nfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .clk_gated   (clock)
    );

    always_ff @(posedge clock) begin
      data <= push_data;
      bytes <= push_bytes;
      last <= push_last;
    end

    assign queue_data[j] = data;
    assign queue_bytes[j] = bytes;
    assign queue_last[j] = last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (window_taken) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  assign window_valid = (queue_count != 2'd0);
  assign window_data = queue_data[queue_read[0]];
  assign window_bytes = queue_bytes[queue_read[0]];
  assign window_last = queue_last[queue_read[0]];

  assign empty = banks_empty & ~read_pending & (queue_count == 2'd0);

endmodule
