// Bit synchronizer

module nfa_sync (
  input  logic clk,
  input  logic data_async,
  output logic data_sync
);

  logic first_stage;
  logic second_stage;

  // Sample twice on the destination clock
  // The stages have no reset because both clocks run through either reset.
  always_ff @(posedge clk) begin
    first_stage <= data_async;
    second_stage <= first_stage;
  end

  assign data_sync = second_stage;

endmodule
