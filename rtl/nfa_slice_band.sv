// Context band of one position group

module nfa_slice_band
  import nfa_pkg::*;
(
  input  logic                  clock,
  input  logic                  test_enable,
  input  logic                  control_capture,
  input  logic                  restore_high_next,
  input  logic                  restore_forward_next,
  input  logic [GROUP_SIZE-1:0] context_data,
  output logic [HALF_SIZE-1:0]  restore_bus,
  input  logic [HALF_SIZE-1:0]  save_bus,
  output logic [GROUP_SIZE-1:0] context_write_data
);

  (* keep *) logic      capture;
  (* keep *) logic      restore_phase_high;
  (* keep *) logic      restore_phase_forward;
  logic [HALF_SIZE-1:0] save_low;
  logic                 save_clock;

  // Keep a copy of the controls in the context band
  always_ff @(posedge clock) begin
    capture <= control_capture;
    restore_phase_high <= restore_high_next;
    restore_phase_forward <= restore_forward_next;
  end

  // Send the read word or the saved half across the A row
  assign restore_bus = restore_phase_forward ? save_low
                     : restore_phase_high ? context_data[GROUP_SIZE-1:HALF_SIZE]
                     : context_data[HALF_SIZE-1:0];

  // Take the lower half of the old vector at a switch
  nfa_clock_gate u_gate_save (
    .clk(clock),
    .enable(capture),
    .test_enable(test_enable),
    .clk_gated(save_clock)
  );

  always_ff @(posedge save_clock) begin
    save_low <= save_bus;
  end

  assign context_write_data = {save_bus, save_low};

endmodule
