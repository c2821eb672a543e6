// Reset synchronizer

module nfa_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once and release on the second edge
  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_n = second_stage;

endmodule
