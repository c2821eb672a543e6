// Four-state reset bench

`timescale 1ns/1ps

module nfa_four_state_tb;

  localparam real CLK_PERIOD = 0.694;
  localparam real HCLK_PERIOD = 1.25;
  localparam real HCLK_PHASE = 0.313;
  localparam int RESET_EDGES = 16;
  localparam int IDLE_CYCLES = 500;
  localparam int STREAM_CYCLES = 400;
  localparam int WAIT_LIMIT = 200;

  localparam bit [31:0] ADDRESS_ID = 32'h0000;
  localparam bit [31:0] ADDRESS_PARAMS = 32'h0004;
  localparam bit [31:0] ADDRESS_CONTROL = 32'h0008;
  localparam bit [31:0] ADDRESS_STATUS = 32'h000C;
  localparam bit [31:0] ADDRESS_SEGMENTS = 32'h0010;
  localparam bit [31:0] ADDRESS_EVENTS = 32'h0014;
  localparam bit [31:0] ADDRESS_BRIDGE = 32'h001C;
  localparam bit [31:0] ADDRESS_TABLES = 32'h4000;
  localparam bit [31:0] ID_VALUE = 32'h4E464131;
  localparam int SLICES = 4;

  // Groups a slice, from PARAMS
  int groups;

  // Clocks, and resets that are unknown until they first fall
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  // Ingress
  logic [63:0] s_tdata = '0;
  logic [7:0] s_tkeep = '0;
  logic s_tlast = 1'b0;
  logic [6:0] s_tuser = '0;
  logic s_tvalid = 1'b0;
  logic s_tready;

  // Match events
  logic [63:0] m_tdata;
  logic m_tvalid;
  logic m_tready = 1'b1;

  // AHB-Lite
  logic ahb_sel = 1'b0;
  logic [31:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  logic [35:0] scan_out;

  nfa_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_tdata),
    .s_axis_tkeep  (s_tkeep),
    .s_axis_tlast  (s_tlast),
    .s_axis_tuser  (s_tuser),
    .s_axis_tvalid (s_tvalid),
    .s_axis_tready (s_tready),
    .m_axis_tdata  (m_tdata),
    .m_axis_tvalid (m_tvalid),
    .m_axis_tready (m_tready),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (3'b010),
    .ahb_burst     (3'b000),
    .ahb_prot      (4'b0011),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .scan_en       (1'b0),
    .scan_in       (36'b0),
    .scan_out      (scan_out)
  );

  // Checker state
  bit core_reset_seen = 1'b0;
  bit fabric_reset_seen = 1'b0;
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_edges_after = 0;
  int fabric_edges_after = 0;
  int fabric_edges_low = 0;
  bit read_data_phase = 1'b0;
  longint core_checks = 0;
  longint fabric_checks = 0;
  int unknowns = 0;
  int errors = 0;
  int events = 0;
  int beats = 0;
  string phase = "reset";

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial
    forever #(CLK_PERIOD / 2.0) clk = ~clk;

  function automatic void fail(string message);
    errors++;
    $display("four-state: FAIL %.3f ns, %s: %s", $realtime, phase, message);
  endfunction

  function automatic void report_unknown(string name, string value);
    unknowns++;
    if (unknowns <= 20)
      $display("four-state: UNKNOWN %.3f ns, %s: %s = %s", $realtime, phase, name, value);
  endfunction

  // Track the end of each reset
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_edges_after = 0;
    else if (core_reset_seen && core_edges_after < 2) begin
      core_edges_after++;
      if (core_edges_after == 2) begin
        core_checking = 1'b1;
        $display("four-state: core out of reset at %.3f ns", $realtime);
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      fabric_edges_after = 0;
      fabric_edges_low++;
    end else if (fabric_reset_seen && fabric_edges_after < 1) begin
      fabric_edges_after++;
      if (fabric_edges_after == 1) begin
        fabric_checking = 1'b1;
        $display("four-state: slave out of reset at %.3f ns", $realtime);
      end
    end
  end

  // Check the core outputs at both edges of clk
  always @(clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(s_tready))
        report_unknown("s_axis_tready", $sformatf("%b", s_tready));
      if ($isunknown(m_tvalid))
        report_unknown("m_axis_tvalid", $sformatf("%b", m_tvalid));
      else if (m_tvalid && $isunknown(m_tdata))
        report_unknown("m_axis_tdata", $sformatf("%h", m_tdata));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
    end

    // Require both streams closed while rst_n is low
    if (core_reset_seen && rst_n === 1'b0 && (s_tready !== 1'b0 || m_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_n is low", s_tready, m_tvalid));
  end

  // Check the slave outputs at both edges of hclk
  always @(hclk) begin
    if (fabric_checking) begin
      fabric_checks++;
      if ($isunknown(ahb_readyout))
        report_unknown("ahb_readyout", $sformatf("%b", ahb_readyout));
      if ($isunknown(ahb_resp))
        report_unknown("ahb_resp", $sformatf("%b", ahb_resp));
      if (hclk && read_data_phase && ahb_readyout === 1'b1 && ahb_resp === 1'b0 && $isunknown(ahb_rdata))
        report_unknown("ahb_rdata", $sformatf("%h", ahb_rdata));
    end

    // Require the reset response from the second hclk edge of hresetn on
    if (fabric_reset_seen && hresetn === 1'b0 && fabric_edges_low >= 2 && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
      fail($sformatf("ahb_readyout %b ahb_resp %b while hresetn is low", ahb_readyout, ahb_resp));
  end

  // Count events and beats taken
  always @(posedge clk) begin
    if (core_checking && m_tvalid === 1'b1 && m_tready)
      events++;
    if (core_checking && s_tvalid && s_tready === 1'b1)
      beats++;
  end

  // Run one AHB-Lite transfer
  task automatic transfer(bit write, bit [31:0] address, bit [31:0] data, output bit [31:0] rdata, output bit error);
    int waits;
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < WAIT_LIMIT);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= write ? data : '0;
    read_data_phase <= !write;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_readyout !== 1'b1 && waits < WAIT_LIMIT);
    read_data_phase <= 1'b0;
    if (waits >= WAIT_LIMIT)
      fail($sformatf("no response to the transfer at 0x%08h", address));
    rdata = ahb_rdata;
    error = ahb_resp;
  endtask

  task automatic write_word(bit [31:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    transfer(1'b1, address, data, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%08h ended with ERROR", data, address));
  endtask

  task automatic read_word(bit [31:0] address, output bit [31:0] data);
    bit error;
    transfer(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%08h ended with ERROR", address));
  endtask

  function automatic bit [31:0] table_address(int slice, int offset);
    return ADDRESS_TABLES + 32'h1000 * 32'(slice) + 32'(offset);
  endfunction

  // Commit zero reach words for class 0 everywhere and a pattern "a" at slice 0 position 0
  // The core reset leaves the reach table as it was, so every class in use needs a commit before the engine is
  // enabled, or the scan reads unknown words.
  task automatic load_tables();
    for (int s = 0; s < SLICES; s++)
      for (int g = 0; g < groups; g++)
        write_word(table_address(s, 'h420), {21'd0, 3'(g), 2'b00, 6'd0});
    for (int g = 1; g < groups; g++)
      write_word(table_address(0, 'h420), {21'd0, 3'(g), 2'b00, 6'd1});
    write_word(table_address(0, 'h000 + 4 * ("a" / 4)), 32'h1 << (8 * ("a" % 4)));
    write_word(table_address(0, 'h100), 32'h1);
    write_word(table_address(0, 'h300), 32'h1);
    write_word(table_address(0, 'h400), 32'h1);
    write_word(table_address(0, 'h420), {21'd0, 3'd0, 2'b00, 6'd1});
  endtask

  // Send one segment, byte 0 in the low lane
  task automatic send(int flow, bit start, string text);
    int position;
    int count;
    position = 0;
    do begin
      count = text.len() - position < 8 ? text.len() - position : 8;
      @(posedge clk);
      s_tvalid <= 1'b1;
      s_tdata <= '0;
      for (int i = 0; i < count; i++)
        s_tdata[8 * i +: 8] <= text[position + i];
      s_tlast <= (position + 8 >= text.len());
      s_tkeep <= (position + 8 >= text.len()) ? 8'((1 << count) - 1) : 8'hFF;
      s_tuser <= {start, 6'(flow)};
      do
        @(posedge clk);
      while (s_tready !== 1'b1);
      s_tvalid <= 1'b0;
      position += 8;
    end while (position < text.len());
  endtask

  initial begin
    bit [31:0] value;
    int tries;
    int expected;
    $display("four-state: clk %.3f ns, hclk %.3f ns, resets held for %0d edges of each clock", CLK_PERIOD,
             HCLK_PERIOD, RESET_EDGES);

    // Assert both resets off the clock edges and hold them for the minimum
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_seen = 1'b1;
    fabric_reset_seen = 1'b1;
    fork
      repeat (RESET_EDGES) @(posedge clk);
      repeat (RESET_EDGES) @(posedge hclk);
    join
    #0.07;
    rst_n = 1'b1;
    #0.41;
    hresetn = 1'b1;
    phase = "release";
    $display("four-state: resets released at %.3f ns", $realtime);
    wait (core_checking && fabric_checking);

    // Leave every input idle
    phase = "idle";
    $display("four-state: idle for %0d cycles", IDLE_CYCLES);
    repeat (IDLE_CYCLES) @(posedge clk);

    // Read ID, wait for the bridge, load a pattern and stream a few segments
    phase = "ID read";
    read_word(ADDRESS_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    $display("four-state: ID 0x%08h", value);
    phase = "bridge";
    tries = 0;
    do begin
      read_word(ADDRESS_BRIDGE, value);
      tries++;
    end while (value[0] !== 1'b1 && tries < 50);
    if (value[0] !== 1'b1)
      fail("BRIDGE stayed 0");
    phase = "PARAMS read";
    read_word(ADDRESS_PARAMS, value);
    groups = int'(value[15:0]) / 256;
    if (value[23:16] !== 8'(SLICES) || groups < 4 || groups > 7 || value[7:0] !== 8'd0)
      fail($sformatf("PARAMS reads 0x%08h", value));
    $display("four-state: PARAMS 0x%08h, %0d groups a slice", value, groups);
    phase = "load";
    $display("four-state: loading one pattern");
    load_tables();
    write_word(ADDRESS_CONTROL, 32'h1);

    phase = "stream";
    $display("four-state: streaming");
    fork
      begin
        send(1, 1'b1, "a plain segment");
        send(2, 1'b1, "%61b%4");
        send(1, 1'b0, "nd Again");
        send(3, 1'b1, "");
        send(2, 1'b0, "1");
      end
      begin
        repeat (40) @(posedge clk);
        m_tready <= 1'b0;
        repeat (25) @(posedge clk);
        m_tready <= 1'b1;
      end
    join
    repeat (STREAM_CYCLES) @(posedge clk);
    read_word(ADDRESS_STATUS, value);
    $display("four-state: STATUS 0x%08h", value);
    read_word(ADDRESS_SEGMENTS, value);
    $display("four-state: SEGMENTS %0d", value);
    read_word(ADDRESS_EVENTS, value);
    $display("four-state: EVENTS %0d", value);

    // Count the decoded "a" bytes
    expected = 6;
    phase = "end";
    if (events != expected)
      fail($sformatf("%0d events taken, the stream makes %0d", events, expected));
    $display("four-state: %0d core checks, %0d fabric checks, %0d beats, %0d events, %0d unknowns", core_checks,
             fabric_checks, beats, events, unknowns);
    if (unknowns == 0 && errors == 0)
      $display("four-state: PASS");
    else
      $error("four-state: FAIL, %0d unknowns, %0d errors", unknowns, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $error("four-state: FAIL, watchdog at %.3f ns in %s", $realtime, phase);
    $finish;
  end

endmodule
