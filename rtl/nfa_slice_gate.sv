// Slice clock gate enable

module nfa_slice_gate
  import nfa_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic wake,
  input  logic busy,
  input  logic credits_outstanding,
  input  logic outputs_active,
  output logic reset_central,
  output logic [GROUPS-1:0] reset_group,
  output logic enable
);

  logic wake_captured;
  logic reset_captured;
  logic [3:0] tail_count;

  // Capture the spine requests
  always_ff @(posedge clock) begin
    reset_captured <= reset;
    wake_captured <= wake;
  end

  // Capture the reset once more for each stripe and for the central units
  // All copies take the port in the same cycle, so every unit leaves reset together.
  (* keep *) logic central_copy;

  always_ff @(posedge clock) begin
    central_copy <= reset;
  end

  assign reset_central = central_copy;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) logic group_copy;

    always_ff @(posedge clock) begin
      group_copy <= reset;
    end

    assign reset_group[group] = group_copy;
  end

  // Hold the gate open after reset
  always_ff @(posedge clock) begin
    if (reset_captured) begin
      tail_count <= 4'(RESET_TAIL);
    end else if (tail_count != 0) begin
      tail_count <= tail_count - 1'b1;
    end
  end

  // Register the enable on the free clock
  always_ff @(posedge clock) begin
    enable <= wake_captured
            | reset_captured
            | (tail_count != 0)
            | busy
            | credits_outstanding
            | outputs_active;
  end

endmodule
