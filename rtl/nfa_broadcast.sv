// Pair broadcast to the slices

module nfa_broadcast
  import nfa_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // Wake requests
  input  logic                                work_pending,
  input  logic                                cfg_wake,
  output logic                                transfer_allowed,
  output logic                                cfg_allowed,
  output logic                                pair_allowed,

  // Pair stream from the normalizer
  input  logic                                pair_load,
  input  logic                                pair_emit,
  input  logic                                pair_first,
  input  logic                                pair_start,
  input  logic [1:0]                          pair_count,
  input  logic [7:0]                          pair_byte0,
  input  logic [7:0]                          pair_byte1,
  input  logic [1:0]                          pair_delta,
  input  logic [FLOW_BITS-1:0]                pair_flow,
  input  logic [OFFSET_BITS-1:0]              pair_offset,
  input  logic                                announce,
  input  logic [FLOW_BITS-1:0]                announce_flow,

  // Slice ports
  output logic [SLICES-1:0]                   slice_reset,
  output logic [SLICES-1:0]                   slice_wake,
  output logic                                slice_pair_valid,
  output logic                                slice_pair_first,
  output logic                                slice_pair_start,
  output logic [1:0]                          slice_pair_count,
  output logic [7:0]                          slice_pair_byte0,
  output logic [7:0]                          slice_pair_byte1,
  output logic [1:0]                          slice_pair_delta,
  output logic [FLOW_BITS-1:0]                slice_pair_flow,
  output logic [OFFSET_BITS-1:0]              slice_pair_offset,
  input  logic [SLICES-1:0]                   slice_pair_credit,
  output logic                                slice_next_valid,
  output logic [FLOW_BITS-1:0]                slice_next_flow,
  input  logic [SLICES-1:0]                   slice_busy,

  // Status
  output logic                                idle
);

  localparam int WAKE_HOLD = 8;

  logic [SLICES-1:0]    credit_return;
  logic [SLICES-1:0]    busy_seen;
  logic [SLICES-1:0]    credit_free;
  logic [SLICES-1:0]    credit_home;
  logic [3:0]           credits [SLICES];

  logic                 wake_request;
  logic                 wake_next;
  logic                 wake_previous;
  logic [3:0]           wake_hold;
  logic                 pair_clock;
  logic                 next_clock;

  // Keep the wake high around every transfer
  assign wake_request = work_pending | cfg_wake | slice_pair_valid | slice_next_valid;
  assign wake_next = wake_request | (wake_hold != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      wake_hold <= 4'd0;
      wake_previous <= 1'b0;
    end else begin
      if (wake_request) begin
        wake_hold <= 4'(WAKE_HOLD);
      end else if (wake_hold != 4'd0) begin
        wake_hold <= wake_hold - 4'd1;
      end
      wake_previous <= slice_wake[0];
    end
  end

  // Allow transfers once the wake is high
  // A decision of the normalizer reaches the ports two cycles later, so the wake it sees is early enough, while
  // a configuration write is driven on the next cycle and waits for a second cycle of wake.
  assign transfer_allowed = slice_wake[0];
  assign cfg_allowed = slice_wake[0] & wake_previous;
  assign pair_allowed = transfer_allowed & (&credit_free);

  // Drive the pair and the announcement to every slice
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_pair_valid <= 1'b0;
      slice_next_valid <= 1'b0;
    end else begin
      slice_pair_valid <= pair_emit;
      slice_next_valid <= announce;
    end
  end

  nfa_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .clk_gated   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    slice_pair_first <= pair_first;
    slice_pair_start <= pair_start;
    slice_pair_count <= pair_count;
    slice_pair_byte0 <= pair_byte0;
    slice_pair_byte1 <= pair_byte1;
    slice_pair_delta <= pair_delta;
    slice_pair_flow <= pair_flow;
    slice_pair_offset <= pair_offset;
  end

  nfa_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (announce),
    .test_enable (scan_en),
    .clk_gated   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    slice_next_flow <= announce_flow;
  end

  // Give each slice its own reset and wake
  for (genvar s = 0; s < SLICES; s++) begin : slice
    always_ff @(posedge clk) begin
      slice_reset[s] <= reset;
      if (reset) begin
        slice_wake[s] <= 1'b0;
      end else begin
        slice_wake[s] <= wake_next;
      end
    end

    // Count the pair credits of the slice
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_return[s] <= 1'b0;
        busy_seen[s] <= 1'b0;
        credits[s] <= 4'(PAIR_CREDITS);
      end else begin
        credit_return[s] <= slice_pair_credit[s];
        busy_seen[s] <= slice_busy[s];
        credits[s] <= credits[s] - {3'd0, pair_emit} + {3'd0, credit_return[s]};
      end
    end

    // Count a pair against the credits when it reaches the ports, keep one back for a pair decided but not
    // yet sent, and use a returned credit at once, which keeps the spine's share of the credit loop short.
    assign credit_free[s] = ({1'b0, credits[s]} + {4'd0, credit_return[s]}) > {4'd0, pair_emit};
    assign credit_home[s] = (credits[s] == 4'(PAIR_CREDITS));
  end

  assign idle = (&credit_home) & ~(|busy_seen) & ~(|credit_return) & ~slice_pair_valid & ~slice_next_valid;

endmodule
