// AHB-Lite master and response monitor

`timescale 1ns/1ps

`include "tb/nfa_model.sv"

module nfa_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_sel,
  output logic [31:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [2:0]  ahb_burst,
  output logic [3:0]  ahb_prot,
  output logic [31:0] ahb_wdata,
  output logic        ahb_ready,
  input  logic        ahb_readyout,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_resp
);

  import nfa_model::*;

  // Rising edges of hclk so far
  longint edges = 0;

  // Transfers of the current batch
  access_t batch [$];

  // Batch handshake with the bench
  bit start = 1'b0;

  // Another slave holding the bus in its data phase
  logic foreign_wait = 1'b0;

  // Monitor state
  bit checking = 1'b0;
  int errors = 0;
  int reset_edges = 0;
  bit data_active = 1'b0;
  bit data_first = 1'b0;
  bit error_first = 1'b0;

  assign ahb_ready = ahb_readyout & ~foreign_wait;

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
  end

  always @(posedge hclk)
    edges <= edges + 1;

  function automatic void complain(string message);
    errors++;
    $display("BENCH FAIL %.3f ns hclk edge %0d: %s", $realtime, edges + 1, message);
  endfunction

  // Check every response the slave gives
  // The slave's outputs are registers that take hresetn at an edge, so the reset values are checked from the
  // second edge at which hresetn is low.
  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_edges++;
      if (checking && reset_edges >= 2 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        complain($sformatf("readyout %b resp %b while hresetn is low", ahb_readyout, ahb_resp));
      data_active = 1'b0;
      data_first = 1'b0;
      error_first = 1'b0;
    end else begin
      reset_edges = 0;
      if (checking) begin
        if (data_active) begin
          if (data_first && ahb_readyout)
            complain("transfer completed without a wait state");
          if (error_first && !(ahb_readyout && ahb_resp))
            complain($sformatf("second ERROR cycle has readyout %b resp %b", ahb_readyout, ahb_resp));
          if (!error_first && ahb_readyout && ahb_resp)
            complain("ERROR response of one cycle");
        end else if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
          complain($sformatf("readyout %b resp %b with no transfer in its data phase", ahb_readyout, ahb_resp));
        end
      end
      error_first = data_active && !ahb_readyout && ahb_resp;
      data_first = 1'b0;
      if (data_active && ahb_ready)
        data_active = 1'b0;
      if (ahb_sel && ahb_ready && ahb_trans[1]) begin
        data_active = 1'b1;
        data_first = 1'b1;
      end
    end
  end

  // Outputs change a little after the edge, so that no process sees them at the edge itself
  task automatic drive_idle();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_addr = '0;
    ahb_write = 1'b0;
  endtask

  task automatic drive_address(access_t item);
    ahb_sel = !item.deselect;
    ahb_addr = item.address;
    ahb_trans = item.trans;
    ahb_write = item.write;
    ahb_size = item.size;
    ahb_burst = item.burst;
    ahb_prot = item.prot;
  endtask

  // Run each batch that the bench hands over
  initial begin
    forever begin
      wait (start);
      run();
      start = 1'b0;
    end
  end

  // Run the batch, pipelined, until every transfer is done or hresetn falls
  task automatic run();
    int presented;
    int in_data;
    int next;
    longint here;
    bit ready;
    bit response;
    bit [31:0] rdata;
    presented = -1;
    in_data = -1;
    next = 0;
    foreach (batch[i]) begin
      batch[i].aborted = 1'b1;
      batch[i].waits = 0;
      batch[i].response = 1'b0;
      batch[i].rdata = '0;
    end
    if (batch.size() == 0 || !hresetn)
      return;

    // Present the first address phase at once, even in the cycle in which hresetn rose
    #0.01;
    drive_address(batch[0]);
    presented = 0;
    next = 1;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        #0.01;
        drive_idle();
        return;
      end
      here = edges + 1;
      ready = ahb_ready;
      response = ahb_resp;
      rdata = ahb_rdata;
      #0.01;

      // Data phase
      if (in_data >= 0) begin
        if (ready) begin
          batch[in_data].response = response;
          batch[in_data].rdata = rdata;
          batch[in_data].aborted = 1'b0;
          batch[in_data].done_edge = here;
          batch[in_data].done_time = $realtime - 0.01;
          in_data = -1;
        end else begin
          batch[in_data].waits++;
        end
      end

      // Address phase
      if (presented >= 0 && ready) begin
        in_data = presented;
        batch[in_data].address_edge = here;
        batch[in_data].address_time = $realtime - 0.01;
        ahb_wdata = batch[in_data].wdata;
        if (next < batch.size()) begin
          drive_address(batch[next]);
          presented = next;
          next++;
        end else begin
          drive_idle();
          presented = -1;
        end
      end

      if (presented < 0 && in_data < 0)
        return;
    end
  endtask

endmodule
