// Scan flush bench

`timescale 1ns/10ps

module scan_flush_tb;

  // Chain count, shift length, period and file names
  `include "scan_flush_setup.svh"

  logic shift_clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  logic [SCAN_WIDTH-1:0] stimulus [SHIFT_CYCLES];
  int   chain_length [SCAN_WIDTH];
  bit   chain_inverts [SCAN_WIDTH];
  int   mismatches [SCAN_WIDTH];
  int   unknowns [SCAN_WIDTH];
  int   first_known [SCAN_WIDTH];
  int   failures;
  int   dump;

  // Device with every clock on the shift clock
  `include "scan_flush_dut.svh"

  always #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;

  // Read the expected length and polarity of each chain
  task automatic read_chains();
    int file;
    int port;
    int length;
    int inverts;
    file = $fopen(CHAINS_FILE, "r");
    if (file == 0) $fatal(1, "scan flush: cannot open %s", CHAINS_FILE);
    for (int line = 0; line < SCAN_WIDTH; line++) begin
      if ($fscanf(file, "%d %d %d\n", port, length, inverts) != 3 || port != line)
        $fatal(1, "scan flush: %s line %0d is not 'port length inverts'", CHAINS_FILE, line + 1);
      chain_length[port] = length;
      chain_inverts[port] = inverts != 0;
    end
    $fclose(file);
  endtask

  // Compare one sample of every scan output with the bit shifted in a chain length earlier
  task automatic check_sample(int cycle);
    logic expected;
    for (int port = 0; port < SCAN_WIDTH; port++) begin
      if (first_known[port] < 0 && !$isunknown(scan_out[port]))
        first_known[port] = cycle;
      if (cycle < chain_length[port])
        continue;
      if ($isunknown(scan_out[port])) begin
        if (unknowns[port] == 0)
          $display("scan flush: scan_out[%0d] is %b at cycle %0d, after the chain has filled", port, scan_out[port], cycle);
        unknowns[port]++;
        continue;
      end
      expected = stimulus[cycle - chain_length[port]][port] ^ chain_inverts[port];
      if (scan_out[port] !== expected) begin
        if (mismatches[port] == 0)
          $display("scan flush: scan_out[%0d] is %b at cycle %0d, expected %b", port, scan_out[port], cycle, expected);
        mismatches[port]++;
      end
    end
  endtask

  initial begin
    $readmemb(STIMULUS_FILE, stimulus);
    read_chains();
    foreach (first_known[port]) first_known[port] = -1;
    dump = $fopen(DUMP_FILE, "w");
    if (dump == 0) $fatal(1, "scan flush: cannot write %s", DUMP_FILE);
    $display("scan flush: %0d chains, %0d shift cycles of %0.1f ns", SCAN_WIDTH, SHIFT_CYCLES, SHIFT_PERIOD);

    // Sample and drive a quarter period ahead of each rising edge
    #(SHIFT_PERIOD / 4.0);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      $fwrite(dump, "%b\n", scan_out);
      check_sample(cycle);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0)
        $display("scan flush: cycle %0d of %0d", cycle, SHIFT_CYCLES);
      #(SHIFT_PERIOD);
    end
    $fwrite(dump, "end\n");
    $fclose(dump);

    // Report each chain
    failures = 0;
    for (int port = 0; port < SCAN_WIDTH; port++) begin
      $display("scan flush: scan_out[%0d] length %0d, first known at cycle %0d, %0d mismatches, %0d unknown samples",
               port, chain_length[port], first_known[port], mismatches[port], unknowns[port]);
      if (mismatches[port] != 0 || unknowns[port] != 0 || first_known[port] != chain_length[port])
        failures++;
    end
    if (failures != 0)
      $error("scan flush: %0d of %0d chains failed", failures, SCAN_WIDTH);
    else
      $display("scan flush: every chain passed");
    $finish;
  end

endmodule
