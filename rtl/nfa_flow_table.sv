// Flow state table

module nfa_flow_table
  import nfa_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Prefetch of the next segment's record
  input  logic                   request,
  input  logic [FLOW_BITS-1:0]   request_flow,
  input  logic                   request_start,
  output logic                   ready,
  output logic [OFFSET_BITS-1:0] ready_offset,
  output logic [1:0]             ready_phase,
  output logic [3:0]             ready_digit,
  input  logic                   consume,

  // Record of the flow switched away
  input  logic                   writeback_ready,
  input  logic                   writeback_load,
  input  logic [FLOW_BITS-1:0]   writeback_flow,
  input  logic [OFFSET_BITS-1:0] writeback_base,
  input  logic [2:0]             writeback_consumed,
  input  logic [1:0]             writeback_phase,
  input  logic [3:0]             writeback_digit
);

  localparam int LOW_BITS = 28;
  localparam int HIGH_BITS = OFFSET_BITS - LOW_BITS;

  typedef enum logic [1:0] {
    EMPTY,
    READING,
    FULL
  } state_t;

  state_t                 state;
  logic [FLOWS-1:0]       flow_valid;
  logic                   read_valid;

  logic                   pending;
  logic [FLOW_BITS-1:0]   pending_flow;
  logic [OFFSET_BITS-1:0] pending_base;
  logic [2:0]             pending_consumed;
  logic [1:0]             pending_phase;
  logic [3:0]             pending_digit;
  logic [OFFSET_BITS-1:0] pending_offset;

  logic                   wanted;
  logic [FLOW_BITS-1:0]   wanted_flow;
  logic                   wanted_zero;
  logic                   quick;
  logic [FLOWS-1:0]       flow_partial;
  logic                   read;
  logic                   write;
  logic [FLOW_BITS-1:0]   address;
  logic [27:0]            low_word;
  logic [27:0]            high_word;
  logic [27:0]            low_data;
  // The high word has five spare bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]            high_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [OFFSET_BITS-1:0] read_offset;
  logic [1:0]             read_phase;
  logic [3:0]             read_digit;

  logic                   hold_load;
  logic                   hold_clock;
  logic [OFFSET_BITS-1:0] hold_offset;
  logic [1:0]             hold_phase;
  logic [3:0]             hold_digit;

  logic                   pending_clock;

  // Finish the offset of the record being written back
  assign pending_offset = pending_base + {{(OFFSET_BITS-3){1'b0}}, pending_consumed};

  // Register the request
  // The flow comes through the segment list, too late for the macro pins. The copy taken on a consume is
  // dropped because it still names the segment just entered.
  always_ff @(posedge clk) begin
    if (reset) begin
      wanted <= 1'b0;
      wanted_flow <= '0;
      wanted_zero <= 1'b0;
    end else begin
      wanted <= request & ~consume;
      wanted_flow <= request_flow;
      wanted_zero <= ~flow_valid[request_flow] | (request_start & ~flow_partial[request_flow]);
    end
  end

  // Share the port between prefetch and write-back
  // A write-back is pending only in the cycle after a consume, when nothing is wanted, so it is written at
  // once and the next read of its flow sees the new word.
  assign read = wanted & ~wanted_zero & (state == EMPTY);
  assign write = pending & ~read;

  // Check that no read waits on a write-back
  // The port has no forward path, so a record read in this cycle would miss the pending write-back.
  // Checks start after the first reset, since registers power up at random.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | reset;
    if (reset_seen && !reset) begin
      assert (!(pending & wanted))
        else $error("flow table: write-back of flow %0d pending while flow %0d is wanted", pending_flow, wanted_flow);
    end
  end
`endif

  assign address = write ? pending_flow : wanted_flow;
  assign low_word = pending_offset[LOW_BITS-1:0];
  assign high_word = {5'd0, pending_digit, pending_phase, pending_offset[OFFSET_BITS-1:LOW_BITS]};

  nfa_sram_64x28 u_low (
    .rd_out  (low_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (low_word),
    .clk     (clk),
    .ce_in   (read | write)
  );

  nfa_sram_64x28 u_high (
    .rd_out  (high_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (high_word),
    .clk     (clk),
    .ce_in   (read | write)
  );

  // Mask the words of a flow not seen since reset
  assign read_offset = read_valid ? {high_data[HIGH_BITS-1:0], low_data} : '0;
  assign read_phase = read_valid ? high_data[HIGH_BITS+1:HIGH_BITS] : 2'd0;
  assign read_digit = read_valid ? high_data[HIGH_BITS+5:HIGH_BITS+2] : 4'd0;

  // Track the prefetch
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EMPTY;
      read_valid <= 1'b0;
    end else begin
      case (state)
        EMPTY: begin
          if (read) begin
            state <= READING;
            read_valid <= flow_valid[wanted_flow];
          end
        end
        READING: begin
          state <= consume ? EMPTY : FULL;
        end
        default: begin
          if (consume) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  // Hold the prefetched record
  // Open the gate on every returning read, since a consumed record is simply dropped
  assign hold_load = state == READING;

  nfa_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .clk_gated   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_offset <= read_offset;
    hold_phase <= read_phase;
    hold_digit <= read_digit;
  end

  // Answer at once for a flow never written, or one started afresh that holds no escape
  assign quick = (state == EMPTY) & wanted & wanted_zero;
  assign ready = (state == FULL) | (state == READING) | quick;
  assign ready_offset = quick ? '0 : (state == READING) ? read_offset : hold_offset;
  assign ready_phase = quick ? 2'd0 : (state == READING) ? read_phase : hold_phase;
  assign ready_digit = quick ? 4'd0 : (state == READING) ? read_digit : hold_digit;

  // Keep the record being written back
  // The gate opens whenever the normalizer could switch flows, which is known early in the cycle, and the load
  // itself waits for the late decision.
  nfa_clock_gate u_gate_pending (
    .clk         (clk),
    .enable      (writeback_ready),
    .test_enable (scan_en),
    .clk_gated   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    if (writeback_load) begin
      pending_flow <= writeback_flow;
      pending_base <= writeback_base;
      pending_consumed <= writeback_consumed;
      pending_phase <= writeback_phase;
      pending_digit <= writeback_digit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      flow_valid <= '0;
      flow_partial <= '0;
    end else begin
      if (writeback_load) begin
        pending <= 1'b1;
        flow_valid[writeback_flow] <= 1'b1;
        flow_partial[writeback_flow] <= (writeback_phase != 2'd0);
      end else if (write) begin
        pending <= 1'b0;
      end
    end
  end

endmodule
