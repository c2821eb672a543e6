// Ingress stream source

`timescale 1ns/1ps

`include "tb/nfa_stimulus.sv"

module nfa_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tlast,
  output logic [6:0]  tuser,
  output logic        tvalid,
  input  logic        tready
);

  import nfa_stimulus::*;

  // Segments waiting to be sent
  nfa_segment queue [$];

  // Idle cycles between beats, in percent
  int gap_percent = 0;

  // Random values in the fields that the engine must ignore
  bit garbage = 1'b1;

  // Hold the current segment after its first beats
  bit hold = 1'b0;

  nfa_random random = new(11);
  nfa_segment current = null;
  int position = 0;
  longint dropped = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
    tvalid = 1'b0;
  end

  function automatic bit idle();
    return queue.size() == 0 && current == null && !tvalid;
  endfunction

  function automatic bit [7:0] keep_pattern(int count);
    bit [7:0] pattern;
    int placed;
    if (!garbage || count == 0 || count == 8)
      return 8'((1 << count) - 1);
    pattern = '0;
    placed = 0;
    while (placed < count) begin
      int bit_index;
      bit_index = random.below(8);
      if (!pattern[bit_index]) begin
        pattern[bit_index] = 1'b1;
        placed++;
      end
    end
    return pattern;
  endfunction

  // Present the next beat of the current segment
  task automatic present();
    int remaining;
    int count;
    bit [63:0] data;
    remaining = current.bytes.size() - position;
    count = remaining < 8 ? remaining : 8;
    data = {random.next(), random.next()};
    for (int i = 0; i < count; i++)
      data[8 * i +: 8] = current.bytes[position + i];
    tdata <= data;
    tlast <= remaining <= 8;
    if (remaining <= 8)
      tkeep <= keep_pattern(count);
    else
      tkeep <= garbage ? 8'(random.next()) : 8'hFF;
    if (position == 0)
      tuser <= {current.start, 6'(current.flow)};
    else
      tuser <= garbage ? 7'(random.next()) : {current.start, 6'(current.flow)};
    tvalid <= 1'b1;
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (current != null)
        dropped++;
      current = null;
      position = 0;
      tvalid <= 1'b0;
    end else begin
      bit taken;
      taken = tvalid && tready;

      // Step past the beat just taken
      if (taken) begin
        position += 8;
        if (position >= current.bytes.size()) begin
          current = null;
          position = 0;
        end
      end

      // Offer the next beat unless a gap is due
      if (!tvalid || taken) begin
        if (current == null && queue.size() > 0 && !random.chance(gap_percent)) begin
          current = queue.pop_front();
          position = 0;
        end
        if (current != null && (position == 0 || (!hold && !random.chance(gap_percent))))
          present();
        else
          tvalid <= 1'b0;
      end
    end
  end

endmodule
