// Match stream ready pattern

`timescale 1ns/1ps

`include "tb/nfa_stimulus.sv"

module nfa_stream_sink (
  input  logic clk,
  output logic tready
);

  import nfa_stimulus::*;

  int mode = SINK_ALWAYS;
  int percent = 50;
  int high_cycles = 1;
  int low_cycles = 1;

  nfa_random random = new(23);
  int phase = 0;

  initial
    tready = 1'b1;

  always @(posedge clk) begin
    case (mode)
      SINK_ALWAYS: tready <= 1'b1;
      SINK_RANDOM: tready <= random.chance(percent);
      SINK_LOW: tready <= 1'b0;
      SINK_TOGGLE: tready <= ~tready;
      default: begin
        phase = (phase + 1) % (high_cycles + low_cycles);
        tready <= phase < high_cycles;
      end
    endcase
  end

endmodule
