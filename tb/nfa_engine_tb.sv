// Engine testbench

`timescale 1ns/1ps

`include "tb/nfa_model.sv"
`include "tb/nfa_stimulus.sv"
`include "tb/nfa_scoreboard.sv"

module nfa_engine_tb;

  import nfa_model::*;
  import nfa_stimulus::*;
  import nfa_scoreboard::*;

  localparam real HCLK_PERIOD = 1.25;
  localparam real HCLK_PHASE = 0.313;
  localparam real FABRIC_RELEASE_DELAY = 0.05;
  localparam real CLK_FRACTION = 0.2;
  localparam int COUNT_POSITION = 5;
  localparam int COUNT_BYTES = 96;
  localparam int RESET_EDGES = 16;
  localparam int RATE_SLACK = 16;
  // The engine holds 516 beats while the segment buffer is full, the buffer's 512 and two in each queue beside it
  localparam int HELD_BEATS = 516;
  localparam int SWITCH_LENGTHS [2] = '{64, 128};
  localparam int IDLE_SETTLE = 100;
  localparam int IDLE_CYCLES = 20000;
  localparam int PACE_SEGMENTS = 400;
  localparam int PACE_LENGTH = 10;
  localparam int PACE_CYCLES = 5;
  localparam int PACE_EDGE = 40;
  localparam int PACE_FLOWS = 8;
  localparam int SPACED_PAIRS = 12;
  localparam int SPACED_LEAD = 8;

  // Clocks and resets
  real period_ns = 0.694;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Ingress
  logic [63:0] s_tdata;
  logic [7:0] s_tkeep;
  logic s_tlast;
  logic [6:0] s_tuser;
  logic s_tvalid;
  logic s_tready;

  // Match events
  logic [63:0] m_tdata;
  logic m_tvalid;
  logic m_tready;

  // AHB-Lite
  logic ahb_sel;
  logic [31:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_ready;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  // Scan, held in functional mode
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
    .ahb_size      (ahb_size),
    .ahb_burst     (ahb_burst),
    .ahb_prot      (ahb_prot),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_ready),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp),
    .scan_en       (1'b0),
    .scan_in       (36'b0),
    .scan_out      (scan_out)
  );

  nfa_ahb_master ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  nfa_stream_source source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (s_tdata),
    .tkeep  (s_tkeep),
    .tlast  (s_tlast),
    .tuser  (s_tuser),
    .tvalid (s_tvalid),
    .tready (s_tready)
  );

  nfa_stream_sink sink (
    .clk    (clk),
    .tready (m_tready)
  );

  // Run settings
  string test = "workload";
  int seed = 1;
  real limit_ns = 400000.0;

  // Bench state
  nfa_scoreboard board = new();
  nfa_engine_model model = null;
  nfa_random random = null;
  nfa_text words = null;
  nfa_traffic traffic = null;
  int positions = 0;
  int slices = 0;
  int groups = 0;
  longint cycle = 0;
  string step = "power-up";
  bit checks = 1'b0;
  bit core_up = 1'b0;
  int rise_edges = 0;
  int stall_run = 0;
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  bit [63:0] last_data = '0;
  int last_resets = 0;
  longint accesses = 0;
  bit burst_active = 1'b0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint shared_first = -1;
  longint shared_last = -1;
  int shared_events = 0;
  realtime fall_time = 0.0;
  longint release_edge = 0;
  bit pace_active = 1'b0;
  longint pace_starts [$];
  longint pace_ends [$];
  bit spaced_active = 1'b0;
  longint spaced_times [$];

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  function automatic void fail(string message);
    board.now = $realtime;
    board.cycle = cycle;
    board.fail(message);
  endfunction

  function automatic void note(string message);
    $display("%s", message);
  endfunction

  // Watchdog on time and on progress
  initial begin
    longint seen;
    realtime quiet_since;
    #1;
    seen = 0;
    quiet_since = $realtime;
    forever begin
      #100;
      if (board.beats_taken + board.events_taken + accesses != seen) begin
        seen = board.beats_taken + board.events_taken + accesses;
        quiet_since = $realtime;
      end
      if ($realtime - quiet_since > 20000.0) begin
        fail($sformatf("watchdog: nothing moved for 20 us in step '%s'", step));
        $finish;
      end
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: run passed %.0f ns in step '%s'", limit_ns, step));
        $finish;
      end
    end
  end

  // Core reset, seen at once on the gated outputs
  always @(negedge rst_n) begin
    fall_time = $realtime;
    core_up = 1'b0;
    board.now = $realtime;
    board.core_fall(ahb.edges);
    #0.005;
    if (checks && (s_tready !== 1'b0 || m_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b just after rst_n fell", s_tready, m_tvalid));
  end

  always @(posedge hclk)
    board.hclk_edge(ahb.edges + 1);

  // Ingress and egress at every core edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    board.cycle = cycle;
    board.now = $realtime;
    if (!rst_n)
      rise_edges = 0;
    else if (rise_edges < 1000)
      rise_edges++;
    if (rst_n && rise_edges == 2 && !core_up) begin
      core_up = 1'b1;
      board.core_rise(ahb.edges);
    end

    if (checks) begin
      if (!rst_n && $realtime != fall_time && (s_tready || m_tvalid))
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_n is low", s_tready, m_tvalid));
      if (rst_n && rise_edges <= 2 && s_tready)
        fail($sformatf("s_axis_tready high at core edge %0d after rst_n rose", rise_edges));

      // Count back-pressure for the rate figure
      if (board.rate_beats_left > 0 && s_tvalid && !s_tready) begin
        stall_run++;
        if (stall_run >= 2)
          board.rate_full = 1'b1;
      end else begin
        stall_run = 0;
      end

      if (rst_n && rise_edges > 2 && s_tvalid && s_tready) begin
        if (pace_active && !model.segment_open)
          pace_starts.push_back(cycle);
        board.take_beat(s_tdata, s_tkeep, s_tlast, s_tuser);
      end

      // Check the egress handshake
      if (rst_n && last_valid && !last_ready && last_resets == board.core_resets) begin
        if (!m_tvalid)
          fail($sformatf("m_axis_tvalid fell before the event was taken (%s)", event_text(last_data)));
        else if (m_tdata != last_data)
          fail($sformatf("m_axis_tdata changed from %016h to %016h while waiting", last_data, m_tdata));
      end
      last_valid = rst_n && m_tvalid;
      last_ready = m_tready;
      last_data = m_tdata;
      last_resets = board.core_resets;

      if (rst_n && m_tvalid && m_tready) begin
        if (burst_active)
          time_burst_event();
        if (pace_active)
          pace_ends.push_back(cycle);
        if (spaced_active)
          spaced_times.push_back(cycle);
        board.take_event(m_tdata);
      end
    end
  end

  // Register access tasks
  function automatic access_t make_access(bit [31:0] address, bit write, bit [31:0] data, bit [2:0] size = 3'b010);
    access_t item;
    item = '{default: '0};
    item.address = address;
    item.write = write;
    item.size = size;
    item.trans = 2'b10;
    item.prot = 4'(random.next());
    item.wdata = data;
    return item;
  endfunction

  function automatic string outcome_text(access_t item);
    if (item.aborted)
      return "cut";
    if (item.response)
      return "ERROR";
    return "OKAY";
  endfunction

  // Run a pipelined batch; the model's view of idle holds for all of it
  access_t pending_batch [$];

  task automatic perform_batch();
    state_t idle;
    longint beats_before;
    int resets_before;
    target_t target;
    int slice;
    int index;
    idle = board.idle_state();
    beats_before = board.beats_taken;
    resets_before = board.core_resets;
    foreach (pending_batch[i])
      if (pending_batch[i].write && model.decode(pending_batch[i].address, slice, index) == TARGET_CONTROL)
        board.control_in_flight = 1'b1;
    ahb.batch = pending_batch;
    ahb.start = 1'b1;
    wait (ahb.start == 1'b0);
    pending_batch = ahb.batch;
    board.now = $realtime;
    foreach (pending_batch[i])
      board.judge(pending_batch[i], idle, beats_before, resets_before);
    board.control_in_flight = 1'b0;
    accesses += pending_batch.size();
  endtask

  task automatic perform(inout access_t item);
    pending_batch.delete();
    pending_batch.push_back(item);
    perform_batch();
    item = pending_batch[0];
  endtask

  task automatic write_register(bit [31:0] address, bit [31:0] data);
    access_t item;
    item = make_access(address, 1'b1, data);
    perform(item);
  endtask

  task automatic read_register(bit [31:0] address, output bit [31:0] data, output bit response);
    access_t item;
    item = make_access(address, 1'b0, '0);
    perform(item);
    data = item.rdata;
    response = item.response;
  endtask

  task automatic expect_access(bit [31:0] address, bit write, bit [31:0] data, bit [2:0] size, bit error);
    access_t item;
    item = make_access(address, write, data, size);
    perform(item);
    if (!item.aborted && item.response != error)
      fail($sformatf("%s 0x%08h size %0d ended with %s, the case wants %s", write ? "write" : "read", address, size,
                     item.response ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
  endtask

  function automatic bit [31:0] table_address(int slice, int offset);
    return 32'(ADDRESS_TABLES) + 32'h1000 * 32'(slice) + 32'(offset);
  endfunction

  // Wait for the fabric side to see the core out of reset
  task automatic wait_bridge();
    bit [31:0] value;
    bit response;
    int tries;
    wait (hresetn === 1'b1);
    @(posedge hclk);
    tries = 0;
    do begin
      read_register(32'(ADDRESS_BRIDGE), value, response);
      tries++;
      if (tries > 200) begin
        fail("BRIDGE stayed 0");
        return;
      end
    end while (response || !value[0]);
  endtask

  task automatic set_enable(bit on);
    write_register(32'(ADDRESS_CONTROL), {31'b0, on});
  endtask

  // Wait until every segment is taken, every event is out and the engine reads idle
  task automatic wait_idle(int timeout = 20000, bit source_too = 1'b1);
    bit [31:0] value;
    bit response;
    longint start;
    start = cycle;
    while ((source_too && !source.idle()) || model.segment_open || model.pending() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("not drained after %0d cycles: %0d events pending, source %s", timeout, model.pending(),
                       source.idle() ? "idle" : "busy"));
        return;
      end
    end
    do begin
      read_register(32'(ADDRESS_STATUS), value, response);
      if (cycle - start > timeout) begin
        fail($sformatf("STATUS.IDLE still 0 after %0d cycles", timeout));
        return;
      end
    end while (response || !value[1] || !board.idle_confirmed);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int timeout = 50000);
    longint start;
    start = cycle;
    while (!source.idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("source still has beats after %0d cycles", timeout));
        return;
      end
    end
  endtask

  // Load a pattern set, touching every slice so that every vector is cleared
  task automatic load(nfa_pattern_set set, int every_word_slice = -1);
    if (set.error != "")
      fail({"bench: ", set.error});
    if (model.enable != STATE_FALSE)
      set_enable(1'b0);
    wait_idle(20000, 1'b0);
    for (int s = 0; s < slices; s++) begin
      pending_batch.delete();
      set.writes(model, s, s == every_word_slice, pending_batch);
      if (pending_batch.size() == 0) begin
        bit [31:0] word;
        word = '0;
        for (int i = 0; i < 4; i++)
          word[8 * i +: 6] = model.matcher[s].class_map[252 + i];
        pending_batch.push_back(make_access(table_address(s, OFFSET_CLASS + 4 * 63), 1'b1, word));
      end
      foreach (pending_batch[i])
        pending_batch[i].prot = 4'(random.next());
      note($sformatf("  slice %0d: %0d table writes", s, pending_batch.size()));
      perform_batch();
    end
  endtask

  function automatic void send(int flow, bit start, string text);
    nfa_segment segment;
    segment = new(flow, start, text);
    source.queue.push_back(segment);
  endfunction

  // Queue segments of random flows and lengths; returns the beats queued
  function automatic int queue_traffic(int total, int flow_count, int min_length, int max_length, string needles [$],
                                       int needle_percent, int escape_percent, int start_percent, bit even);
    int beats;
    beats = traffic.make(total, flow_count, min_length, max_length, needles, needle_percent, escape_percent,
                         start_percent, even);
    while (traffic.segments.size() > 0)
      source.queue.push_back(traffic.segments.pop_front());
    return beats;
  endfunction

  // Step off any clock edge, so that a reset edge never shares a time step with a clock edge
  task automatic clear_of_edges();
    longint now_ps;
    longint clk_half_ps;
    longint hclk_half_ps;
    longint phase_ps;
    clk_half_ps = longint'(period_ns * 500.0);
    hclk_half_ps = longint'(HCLK_PERIOD * 500.0);
    phase_ps = longint'(HCLK_PHASE * 1000.0);
    forever begin
      real now_ns;
      now_ns = $realtime;
      now_ps = longint'(now_ns * 1000.0);
      if (now_ps % clk_half_ps >= 4 && now_ps % clk_half_ps <= clk_half_ps - 4
          && (now_ps - phase_ps) % hclk_half_ps >= 4 && (now_ps - phase_ps) % hclk_half_ps <= hclk_half_ps - 4)
        return;
      #0.003;
    end
  endtask

  // Release hresetn just after a rising edge of hclk, as AHB-Lite does
  task automatic release_fabric();
    @(posedge hclk);
    #(FABRIC_RELEASE_DELAY);
    clear_of_edges();
    hresetn = 1'b1;
    release_edge = ahb.edges;
  endtask

  // Apply the resets for at least the given edges of both clocks
  task automatic reset_pulse(bit core, bit fabric, int edges = RESET_EDGES, real stagger = 0.0);
    clear_of_edges();
    if (core)
      rst_n = 1'b0;
    if (fabric)
      hresetn = 1'b0;
    fork
      repeat (edges) @(posedge clk);
      repeat (edges) @(posedge hclk);
    join
    #0.05;
    clear_of_edges();
    if (stagger >= 0.0) begin
      if (core)
        rst_n = 1'b1;
      #(stagger);
      if (fabric)
        release_fabric();
    end else begin
      if (fabric)
        release_fabric();
      #(-stagger);
      clear_of_edges();
      if (core)
        rst_n = 1'b1;
    end
  endtask

  task automatic power_up(int edges);
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (edges) @(posedge clk);
      repeat (edges) @(posedge hclk);
    join
    #0.07;
    rst_n = 1'b1;
    release_fabric();
    checks = 1'b1;
    ahb.checking = 1'b1;
  endtask

  // Run one access before the model exists
  task automatic raw_access(inout access_t item);
    ahb.batch.delete();
    ahb.batch.push_back(item);
    ahb.start = 1'b1;
    wait (ahb.start == 1'b0);
    item = ahb.batch[0];
    accesses++;
  endtask

  // Read the constant registers and build the model
  task automatic discover();
    access_t item;
    bit [31:0] value;
    bit response;

    // Read ID at the first hclk edge after hresetn rises
    wait (hresetn === 1'b1);
    item = make_access(32'(ADDRESS_ID), 1'b0, '0);
    raw_access(item);
    if (item.aborted || item.response || item.waits == 0 || item.rdata != ID_VALUE)
      fail($sformatf("ID read at hclk edge %0d after hresetn rose: %s after %0d wait states, 0x%08h",
                     item.address_edge - release_edge, outcome_text(item), item.waits, item.rdata));

    // Read PARAMS once the core is out of reset
    do begin
      item = make_access(32'(ADDRESS_PARAMS), 1'b0, '0);
      raw_access(item);
    end while ((item.aborted || item.response) && accesses < 100);
    if (item.aborted || item.response) begin
      fail("PARAMS read failed");
      $finish;
    end
    board.params_value = item.rdata;
    positions = int'(item.rdata[15:0]);
    slices = int'(item.rdata[23:16]);
    groups = positions / 256;
    if (slices != SLICES || positions < MIN_POSITIONS || positions > MAX_POSITIONS || positions % 256 != 0) begin
      fail($sformatf("PARAMS reads 0x%08h, the bench takes 4 slices of %0d to %0d positions", item.rdata,
                     MIN_POSITIONS, MAX_POSITIONS));
      $finish;
    end
    note($sformatf("PARAMS 0x%08h: %0d slices of %0d positions, %0d groups", item.rdata, slices, positions, groups));
    model = new(positions, slices);
    board.model = model;
    board.positions = positions;
    wait_bridge();
    read_register(32'(ADDRESS_ID), value, response);
  endtask

  // Check the counters against the ports
  task automatic check_counters();
    bit [31:0] value;
    bit response;
    read_register(32'(ADDRESS_SEGMENTS), value, response);
    read_register(32'(ADDRESS_EVENTS), value, response);
  endtask

  // Wait until the engine has stopped taking beats that the source offers
  task automatic wait_stopped(int quiet = 400, int timeout = 40000);
    longint start;
    longint seen;
    longint since;
    start = cycle;
    seen = board.beats_taken;
    since = cycle;
    while (cycle - since < quiet) begin
      @(posedge clk);
      if (board.beats_taken != seen) begin
        seen = board.beats_taken;
        since = cycle;
      end
      if (source.idle()) begin
        fail("source ran dry before the engine stopped taking beats");
        return;
      end
      if (cycle - start > timeout) begin
        fail("engine kept taking beats with m_axis_tready low");
        return;
      end
    end
  endtask

  function automatic string repeat_text(string unit, int count);
    string text;
    text = "";
    for (int i = 0; i < count; i++)
      text = {text, unit};
    return text;
  endfunction

  // Patterns of the workload, spread over every slice and group
  function automatic nfa_pattern_set workload_patterns();
    nfa_pattern_set set;
    set = new(positions);
    void'(set.add(0, 5, "/etc/passwd"));
    void'(set.add(0, 256 + 40, "cat /etc"));
    void'(set.add(0, 768 - 3, "passwd"));
    void'(set.add(0, positions - 6, "wdata"));
    void'(set.add(1, 0, "select"));
    void'(set.add(1, 512 + 250, "delete"));
    void'(set.add(1, 768 + 17, "token=[0-9]+"));
    void'(set.add(1, positions - 6, "cookie"));
    void'(set.add(2, 30, "alert("));
    void'(set.add(2, 256 * (groups / 2) - 4, "onerror="));
    void'(set.add(2, 256 * (groups - 1) + 100, "eval("));
    void'(set.add(3, 64, "gzip"));
    void'(set.add(3, 512 + 33, "cookie"));
    void'(set.add(3, 256 * (groups - 2) + 254, "zip"));
    void'(set.add(3, positions - 3, "kiz"));
    set.compile();
    return set;
  endfunction

  function automatic void workload_needles(ref string needles [$]);
    needles = '{"/etc/passwd", "cat /etc", "select", "DELETE", "token=42", "alert(", "onerror=", "eval(",
                "gzip", "Cookie", "wdata"};
  endfunction

  // A small set for runs that test other things, so that its load is short
  function automatic nfa_pattern_set compact_patterns();
    nfa_pattern_set set;
    set = new(positions);
    void'(set.add(0, positions - 5, "eval("));
    void'(set.add(1, 254, "select"));
    void'(set.add(2, 30, "alert("));
    void'(set.add(3, 256 * (groups - 2) + 9, "gzip"));
    set.compile();
    return set;
  endfunction

  function automatic void compact_needles(ref string needles [$]);
    needles = '{"eval(", "select", "alert(", "GZIP", "gzip"};
  endfunction

  // Sustained traffic, the figures and the activity for power
  task automatic test_workload();
    nfa_pattern_set set;
    string needles [$];
    string probes [4];
    int rate_beats;
    longint phase_start;
    longint phase_bytes;
    realtime traffic_start;
    real rate;
    limit_ns = 400000.0;

    step = "workload: load";
    note("workload: loading the tables of every slice");
    set = workload_patterns();
    workload_needles(needles);
    load(set);
    set_enable(1'b1);

    // Probe the latency from one beat on a new flow into an idle engine
    step = "workload: latency";
    note("workload: latency probes");
    probes = '{"go eval(", "a select", "x passwd", "use gzip"};
    board.latency_active = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_idle();
      wait_cycles(200);
      send(60 + i, 1'b1, probes[i]);
      wait_idle();
    end
    board.latency_active = 1'b0;
    $display("FIGURE match_latency_cycles %0d", board.latency_max);
    if (board.latency_max > 20)
      fail($sformatf("match latency %0d cycles, more than 20", board.latency_max));

    // Time a new flow's 1,024-byte segment into an idle engine
    step = "workload: segment time";
    note("workload: segment probe");
    wait_idle();
    wait_cycles(200);
    board.segment_probe_flow = 59;
    board.segment_probe_start = -1;
    board.segment_probe_cycles = -1;
    send(59, 1'b1, {words.filler(1019, needles, 1), "eval("});
    wait_idle();
    if (board.segment_probe_cycles < 0)
      fail("segment probe: no event for the last byte");
    $display("FIGURE segment_cycles %0d", board.segment_probe_cycles);
    if (board.segment_probe_cycles > 540)
      fail($sformatf("segment time %0d cycles, more than 540", board.segment_probe_cycles));
    board.segment_probe_flow = -1;

    // Saturate ingress with unescaped text, then go on with mixed traffic
    step = "workload: sustained";
    note("workload: sustained traffic on 48 flows");
    traffic_start = $realtime;
    phase_start = cycle;
    phase_bytes = board.bytes_taken;
    sink.mode = SINK_ALWAYS;
    source.gap_percent = 0;
    board.rate_full = 1'b0;
    board.rate_first_cycle = -1;
    board.rate_last_cycle = -1;
    board.rate_bytes = 0;
    board.rate_beats = 0;
    board.rate_lag = HELD_BEATS;
    board.rate_held.delete();
    rate_beats = queue_traffic(20000, 48, 576, 1500, needles, 2, 0, 3, 1'b1);
    rate_beats += queue_traffic(2100, 1, 2100, 2100, needles, 2, 0, 0, 1'b1);
    rate_beats += queue_traffic(12000, 48, 576, 1500, needles, 2, 0, 3, 1'b1);
    board.rate_beats_left = rate_beats;
    void'(queue_traffic(5000, 48, 576, 1500, needles, 2, 0, 3, 1'b1));
    while (board.rate_beats_left > 0)
      @(posedge clk);

    step = "workload: mixed";
    note("workload: mixed traffic with escapes and back-pressure");
    sink.mode = SINK_RANDOM;
    sink.percent = 85;
    source.gap_percent = 5;
    void'(queue_traffic(9000, 64, 0, 1500, needles, 3, 2, 5, 1'b0));
    wait_idle(60000);
    if (board.rate_last_cycle <= board.rate_first_cycle) begin
      fail("rate window: the buffer never filled");
      rate = 0.0;
    end else begin
      rate = real'(board.rate_bytes) / real'(board.rate_last_cycle - board.rate_first_cycle);
    end
    $display("FIGURE bytes_per_cycle %.5f", rate);
    note($sformatf("workload: %0d bytes of %0d beats decoded in %0d cycles with the buffer full", board.rate_bytes,
                   board.rate_beats, board.rate_last_cycle - board.rate_first_cycle));

    // Check two bytes a cycle over the whole window
    if (2 * (board.rate_last_cycle - board.rate_first_cycle) > board.rate_bytes)
      fail($sformatf("the engine decoded %0d bytes in %0d cycles with the buffer full, fewer than two a cycle",
                     board.rate_bytes, board.rate_last_cycle - board.rate_first_cycle));
    note($sformatf("workload: whole run average %.3f bytes a cycle (%0d bytes in %0d cycles)",
                   real'(board.bytes_taken - phase_bytes) / real'(board.last_event_cycle - phase_start),
                   board.bytes_taken - phase_bytes, board.last_event_cycle - phase_start));
    note($sformatf("workload: traffic from %.1f ns to %.1f ns", traffic_start, $realtime));
    sink.mode = SINK_ALWAYS;
    source.gap_percent = 0;
  endtask

  // Patterns for the table tests
  function automatic nfa_pattern_set table_patterns();
    nfa_pattern_set set;
    set = new(positions);
    void'(set.add(0, 0, "unicorn"));
    void'(set.add(0, 255, "[0-9]+x"));
    void'(set.add(0, positions - 4, "tail"));
    void'(set.add(1, 300, "pony"));
    void'(set.add(2, 20, "w"));
    void'(set.add(2, 100, "q"));
    void'(set.add(3, 1000, "zebra"));
    set.compile();
    return set;
  endfunction

  // Registers, tables and every row of the access outcomes
  task automatic test_tables();
    nfa_pattern_set set;
    access_t item;
    bit [31:0] value;
    bit response;
    int words_per_table;
    int class_q;
    bit [31:0] unmapped [9];
    bit [15:0] read_only [6];
    bit [15:0] burst_reads [4];
    limit_ns = 300000.0;
    words_per_table = positions / 32;

    step = "tables: registers";
    note("tables: register reads");
    expect_access(32'(ADDRESS_ID), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_PARAMS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_STATUS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_SEGMENTS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_EVENTS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_BRIDGE), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'hABCD0004, 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'h8000001C, 1'b0, '0, 3'b010, 1'b0);
    write_register(32'h12340008, 32'hFFFFFFFF);
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    write_register(32'(ADDRESS_CONTROL), 32'h0);

    // Try unmapped addresses
    step = "tables: unmapped";
    note("tables: unmapped addresses");
    unmapped = '{32'h0018, 32'h0020, 32'h0100, 32'h3FFC, 32'h8000, 32'hFFFC, 32'h4424, 32'h4FFC, 32'h7800};
    foreach (unmapped[i]) begin
      expect_access(unmapped[i], 1'b0, '0, 3'b010, 1'b1);
      expect_access(unmapped[i], 1'b1, 32'hFFFFFFFF, 3'b010, 1'b1);
    end
    expect_access(table_address(0, OFFSET_START + 4 * words_per_table), 1'b1, 32'h1, 3'b010, 1'b1);
    expect_access(table_address(1, OFFSET_SELF + 4 * 63), 1'b1, 32'h1, 3'b010, 1'b1);
    expect_access(table_address(2, OFFSET_ACCEPT + 4 * words_per_table), 1'b1, 32'h1, 3'b010, 1'b1);
    expect_access(table_address(3, OFFSET_COMMIT), 1'b1, {21'b0, 3'(groups), 8'd1}, 3'b010, groups < 8);
    expect_access(table_address(3, OFFSET_COMMIT), 1'b1, {21'b0, 3'd7, 8'd0}, 3'b010, groups < 8);

    // Try every size and alignment
    step = "tables: sizes";
    note("tables: sizes and alignment");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_access(32'(ADDRESS_ID), 1'b0, '0, 3'(size), 1'b1);
      expect_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1, 3'(size), 1'b1);
      expect_access(table_address(0, OFFSET_START), 1'b1, 32'h1, 3'(size), 1'b1);
    end
    for (int low = 1; low < 4; low++) begin
      expect_access(32'(ADDRESS_BRIDGE) + 32'(low), 1'b0, '0, 3'b010, 1'b1);
      expect_access(32'(ADDRESS_CONTROL) + 32'(low), 1'b1, 32'h1, 3'b010, 1'b1);
      expect_access(table_address(1, OFFSET_CLASS + low), 1'b1, 32'h1, 3'b010, 1'b1);
    end
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);

    // Write read-only registers, read tables
    step = "tables: read-only";
    note("tables: writes to read-only registers, reads of tables");
    read_only = '{ADDRESS_ID, ADDRESS_PARAMS, ADDRESS_STATUS, ADDRESS_SEGMENTS, ADDRESS_EVENTS, ADDRESS_BRIDGE};
    foreach (read_only[i]) begin
      expect_access(32'(read_only[i]), 1'b1, 32'hFFFFFFFF, 3'b010, 1'b1);
      expect_access(32'(read_only[i]), 1'b0, '0, 3'b010, 1'b0);
    end
    for (int s = 0; s < slices; s++) begin
      expect_access(table_address(s, OFFSET_CLASS + 4 * s), 1'b0, '0, 3'b010, 1'b1);
      expect_access(table_address(s, OFFSET_START + 4 * s), 1'b0, '0, 3'b010, 1'b1);
      expect_access(table_address(s, OFFSET_SELF), 1'b0, '0, 3'b010, 1'b1);
      expect_access(table_address(s, OFFSET_ACCEPT + 4 * (words_per_table - 1)), 1'b0, '0, 3'b010, 1'b1);
      expect_access(table_address(s, OFFSET_STAGE + 4 * 7), 1'b0, '0, 3'b010, 1'b1);
      expect_access(table_address(s, OFFSET_COMMIT), 1'b0, '0, 3'b010, 1'b1);
    end

    // Send idle, busy, unselected and held transfers
    step = "tables: idle transfers";
    note("tables: IDLE, BUSY, unselected and held transfers");
    pending_batch.delete();
    item = make_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1);
    item.trans = 2'b00;
    pending_batch.push_back(item);
    item.trans = 2'b01;
    pending_batch.push_back(item);
    item.trans = 2'b10;
    item.deselect = 1'b1;
    pending_batch.push_back(item);
    item = make_access(32'(ADDRESS_ID), 1'b0, '0);
    pending_batch.push_back(item);
    item.trans = 2'b00;
    pending_batch.push_back(item);
    perform_batch();
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    fork
      begin
        #0.05;
        ahb.foreign_wait = 1'b1;
        repeat (5) @(posedge hclk);
        #0.05;
        ahb.foreign_wait = 1'b0;
      end
      begin
        #0.1;
        expect_access(32'(ADDRESS_STATUS), 1'b0, '0, 3'b010, 1'b0);
      end
    join

    // Send bursts
    step = "tables: bursts";
    note("tables: bursts");
    pending_batch.delete();
    burst_reads = '{ADDRESS_ID, ADDRESS_PARAMS, ADDRESS_CONTROL, ADDRESS_STATUS};
    foreach (burst_reads[i]) begin
      item = make_access(32'(burst_reads[i]), 1'b0, '0);
      item.trans = i == 0 ? 2'b10 : 2'b11;
      item.burst = 3'b011;
      pending_batch.push_back(item);
    end
    for (int i = 0; i < 4; i++) begin
      item = make_access(table_address(1, OFFSET_START + 4 * i), 1'b1, 32'h0);
      item.trans = i == 0 ? 2'b10 : 2'b11;
      item.burst = 3'b001;
      pending_batch.push_back(item);
    end
    item = make_access(table_address(1, OFFSET_START + 2), 1'b1, 32'h0);
    item.trans = 2'b11;
    item.burst = 3'b001;
    pending_batch.push_back(item);
    item = make_access(32'(ADDRESS_EVENTS), 1'b0, '0);
    pending_batch.push_back(item);
    perform_batch();

    // Load every word of slice 0 and what the others need, after a long idle time
    step = "tables: full load";
    note("tables: full load after a long idle time");
    wait_cycles(1500);
    set = table_patterns();
    load(set, 0);
    set_enable(1'b1);
    send(1, 1'b1, "a unicorn, 123x and 9x, a pony, a zebra, w q and the tail");
    send(2, 1'b1, "UNICORN 77X PONY ZEBRA W Q TAIL");
    wait_idle();

    // Refuse writes while enabled
    step = "tables: refused while enabled";
    note("tables: table writes refused while ENABLE is 1");
    send(3, 1'b1, "a uni");
    wait_idle();
    expect_access(table_address(0, OFFSET_START), 1'b1, 32'h0, 3'b010, 1'b1);
    expect_access(table_address(0, OFFSET_CLASS + 4 * 28), 1'b1, 32'h0, 3'b010, 1'b1);
    expect_access(table_address(0, OFFSET_STAGE), 1'b1, 32'h0, 3'b010, 1'b1);
    expect_access(table_address(0, OFFSET_COMMIT), 1'b1, 32'h0, 3'b010, 1'b1);
    expect_access(table_address(3, OFFSET_ACCEPT), 1'b1, 32'hFFFFFFFF, 3'b010, 1'b1);
    send(3, 1'b0, "corn");
    wait_idle();

    // Refuse writes during a segment
    step = "tables: refused while busy";
    note("tables: table writes refused while IDLE is 0");
    source.hold = 1'b1;
    send(4, 1'b1, "this segment waits mid-way while the engine is disabled, unicorn");
    while (!model.segment_open)
      @(posedge clk);
    set_enable(1'b0);
    read_register(32'(ADDRESS_STATUS), value, response);
    if (!response && value[1])
      fail("STATUS.IDLE is 1 with a segment half received");
    expect_access(table_address(2, OFFSET_START), 1'b1, 32'h0, 3'b010, 1'b1);
    source.hold = 1'b0;
    wait_idle();

    // Refuse writes while an event waits
    sink.mode = SINK_LOW;
    set_enable(1'b1);
    send(5, 1'b1, "zebra");
    wait_sent();
    set_enable(1'b0);
    wait_cycles(300);
    expect_access(table_address(3, OFFSET_SELF), 1'b1, 32'h0, 3'b010, 1'b1);
    read_register(32'(ADDRESS_STATUS), value, response);
    if (!response && value[1])
      fail("STATUS.IDLE is 1 with an event waiting on m_axis");
    sink.mode = SINK_ALWAYS;
    wait_idle();

    // Access while the core is in reset
    step = "tables: core in reset";
    note("tables: accesses while the core is in reset");
    fork
      reset_pulse(1'b1, 1'b0, 60);
      begin
        repeat (6) @(posedge hclk);
        expect_access(32'(ADDRESS_ID), 1'b0, '0, 3'b010, 1'b0);
        expect_access(32'(ADDRESS_BRIDGE), 1'b0, '0, 3'b010, 1'b0);
        expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b1);
        expect_access(32'(ADDRESS_PARAMS), 1'b0, '0, 3'b010, 1'b1);
        expect_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1, 3'b010, 1'b1);
        expect_access(table_address(1, OFFSET_START), 1'b1, 32'h1, 3'b010, 1'b1);
        expect_access(32'(ADDRESS_ID), 1'b1, 32'h1, 3'b010, 1'b1);
      end
    join
    wait_bridge();
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_STATUS), 1'b0, '0, 3'b010, 1'b0);

    // Scan cleared tables, keep the reach table
    step = "tables: after reset";
    note("tables: cleared tables, kept reach table");
    set_enable(1'b1);
    send(6, 1'b0, "unicorn pony zebra tail w q");
    wait_idle();
    set = table_patterns();
    load(set);
    set_enable(1'b1);
    send(6, 1'b0, "unicorn pony zebra tail w q");
    wait_idle();

    // Commit after the reset with one stage word
    step = "tables: stage after reset";
    note("tables: staged word cleared by the core reset");
    set_enable(1'b0);
    wait_idle();
    class_q = set.class_map[2]["q"];
    pending_batch.delete();
    for (int k = 0; k < 8; k++)
      pending_batch.push_back(make_access(table_address(2, OFFSET_STAGE + 4 * k), 1'b1, 32'hFFFFFFFF));
    pending_batch.push_back(make_access(table_address(2, OFFSET_COMMIT), 1'b1, {21'b0, 3'd0, 2'b0, 6'(class_q)}));
    perform_batch();
    reset_pulse(1'b1, 1'b0, 30);
    wait_bridge();
    pending_batch.delete();
    pending_batch.push_back(make_access(table_address(2, OFFSET_STAGE + 4 * 3), 1'b1, 32'h00000010));
    pending_batch.push_back(make_access(table_address(2, OFFSET_COMMIT), 1'b1, {21'b0, 3'd0, 2'b0, 6'(class_q)}));
    pending_batch.push_back(make_access(table_address(2, OFFSET_COMMIT), 1'b1, {21'b0, 3'd0, 2'b0, 6'(class_q)}));
    perform_batch();
    load(set);
    set_enable(1'b1);
    send(7, 1'b1, "qqq www q w");
    wait_idle();
  endtask

  // Dense patterns in every slice
  function automatic nfa_pattern_set streams_patterns();
    nfa_pattern_set set;
    set = new(positions);
    void'(set.add(0, 0, "x"));
    void'(set.add(0, 10, "aa"));
    void'(set.add(0, 20, "q+"));
    void'(set.add(0, 255, "ab"));
    void'(set.add(1, 700, "x"));
    void'(set.add(1, 256 * groups - 1, "k"));
    void'(set.add(2, 256 * (groups - 3) + 76, "x"));
    void'(set.add(2, 40, "kk"));
    void'(set.add(3, positions - 1, "x"));
    void'(set.add(3, 511, "[a-k]+z"));
    set.compile();
    return set;
  endfunction

  // Tables for the event rate and the hit slots
  // Slice 0 has an accepting start position in every 16-position word of every group, and letter w of
  // SLOT_LETTERS reaches only the one in word w of each group. v and w reach all of them, and w reaches 16
  // positions in each other slice.
  localparam string SLOT_LETTERS = "abcdefghijklmnop";

  function automatic nfa_pattern_set slot_tables();
    nfa_pattern_set set;
    set = new(positions);
    clear_tables(set);
    for (int s = 0; s < SLICES; s++) begin
      set.class_used[s][0] = 1'b1;
      set.class_used[s][1] = 1'b1;
    end
    set.class_map[0]["v"] = 6'd17;
    set.class_map[0]["w"] = 6'd17;
    set.class_used[0][17] = 1'b1;
    for (int w = 0; w < 16; w++) begin
      set.class_map[0][SLOT_LETTERS[w]] = 6'(w + 1);
      set.class_used[0][w + 1] = 1'b1;
      for (int g = 0; g < groups; g++) begin
        int position;
        position = 256 * g + 16 * w + (5 * w + 3) % 16;
        set.start_bits[0][position] = 1'b1;
        set.accept_bits[0][position] = 1'b1;
        set.reach[0][w + 1][position] = 1'b1;
        set.reach[0][17][position] = 1'b1;
      end
    end
    for (int s = 1; s < SLICES; s++) begin
      set.class_map[s]["w"] = 6'd1;
      for (int i = 0; i < 16; i++) begin
        set.start_bits[s][600 + 20 * s + i] = 1'b1;
        set.accept_bits[s][600 + 20 * s + i] = 1'b1;
        set.reach[s][1][600 + 20 * s + i] = 1'b1;
      end
    end
    return set;
  endfunction

  // Back-pressure on both streams and dense hits
  task automatic test_streams();
    nfa_pattern_set set;
    string needles [$];
    string text;
    bit [31:0] value;
    bit response;
    limit_ns = 300000.0;

    step = "streams: load";
    note("streams: dense patterns in every slice");
    set = streams_patterns();
    load(set);
    set_enable(1'b1);
    needles = '{"xxxx", "aaaa", "qqqqq", "abab", "kkk", "abcz"};

    // Send dense hits to one slice
    step = "streams: one slice";
    note("streams: dense hits in one slice, m_axis_tready toggling");
    sink.mode = SINK_TOGGLE;
    for (int i = 0; i < 16; i++)
      send(i % 6, i < 6, repeat_text(i % 2 ? "qq" : "aa", random.range(1, 40)));
    wait_idle();

    // Send dense hits to four slices
    step = "streams: four slices";
    note("streams: dense hits in four slices, m_axis_tready random");
    sink.mode = SINK_RANDOM;
    sink.percent = 50;
    for (int i = 0; i < 10; i++)
      send(8 + i % 5, 1'b0, repeat_text("x", random.range(1, 60)));
    wait_idle();

    // Hold ready low until ingress stops
    step = "streams: ready held low";
    note("streams: m_axis_tready low until ingress stops");
    sink.mode = SINK_LOW;
    for (int i = 0; i < 24; i++)
      send(16 + i % 7, 1'b0, repeat_text("xk", 30));
    wait_stopped();
    note($sformatf("  ingress stopped with %0d events waiting and %0d beats taken", model.pending(), board.beats_taken));
    read_register(32'(ADDRESS_STATUS), value, response);
    if (!response && value[1])
      fail("STATUS.IDLE is 1 while ingress is stopped");
    read_register(32'(ADDRESS_EVENTS), value, response);
    sink.mode = SINK_ALWAYS;
    wait_idle(60000);

    // Add ingress gaps and a periodic ready
    step = "streams: gaps";
    note("streams: ingress gaps, periodic m_axis_tready");
    source.gap_percent = 30;
    sink.mode = SINK_PERIODIC;
    sink.high_cycles = 3;
    sink.low_cycles = 5;
    void'(queue_traffic(2500, 12, 1, 300, needles, 20, 0, 5, 1'b0));
    wait_idle(60000);

    // Send event bursts from four slices
    step = "streams: bursts";
    note("streams: event bursts from four slices");
    source.gap_percent = 0;
    sink.mode = SINK_TOGGLE;
    for (int i = 0; i < 8; i++) begin
      send(30 + i % 3, 1'b0, repeat_text("x", 8 * random.range(1, 8)));
      send(33, 1'b0, words.filler(random.range(20, 200), needles, 5));
    end
    wait_idle(60000);

    // Randomize both sides
    step = "streams: random";
    note("streams: random gaps and random ready");
    source.gap_percent = 50;
    sink.mode = SINK_RANDOM;
    sink.percent = 70;
    void'(queue_traffic(2500, 20, 0, 200, needles, 15, 3, 5, 1'b0));
    wait_idle(60000);
    source.gap_percent = 0;
    sink.mode = SINK_ALWAYS;

    // Time bursts of events
    step = "streams: event rate";
    event_rate();

    // Time pairs that hit two words in every group
    step = "streams: spaced pairs";
    spaced_pairs();

    // Hit one word a group with both bytes of a pair, in both slots
    step = "streams: hit slots";
    note("streams: one hit word in every group of slice 0, pairs in both slots");
    sink.mode = SINK_RANDOM;
    sink.percent = 70;
    for (int w = 0; w < 16; w++)
      send(40 + w % 4, 1'b0, repeat_text(string'(SLOT_LETTERS[w]), 8));
    text = "";
    for (int i = 0; i < 96; i++)
      text = {text, string'(SLOT_LETTERS[random.below(16)])};
    send(44, 1'b1, text);
    wait_idle();
    sink.mode = SINK_ALWAYS;
  endtask

  // Time an event of a burst, and count it as shared while two or more slices owe events
  function automatic void time_burst_event();
    int owing;
    if (burst_first < 0)
      burst_first = cycle;
    burst_last = cycle;
    owing = 0;
    for (int s = 0; s < SLICES; s++)
      if (model.expected[s].size() > 0)
        owing++;
    if (owing < 2)
      return;
    if (shared_first < 0)
      shared_first = cycle;
    shared_last = cycle;
    shared_events++;
  endfunction

  // Send one byte that completes 16 patterns in every group of slice 0, or those and 48 in the other slices, and
  // time the events leaving
  // With m_axis_tready high the merge queue stays empty, so one event must leave every cycle. A window runs
  // from the cycle of its first event taken to that of its last, both counted. The window of one slice holds
  // all its events and must be exactly as many cycles long. That of four slices holds the events taken while two
  // or more slices owe events (at least 48), and may exceed its event count by 2 cycles for its ends.
  task automatic event_rate();
    longint target;
    longint window;
    int count;
    int single;
    single = 16 * groups;
    load(slot_tables());
    set_enable(1'b1);
    for (int round = 0; round < 4; round++) begin
      wait_idle();
      wait_cycles(100);
      count = round % 2 ? single + 48 : single;
      target = board.events_taken + count;
      burst_first = -1;
      burst_last = -1;
      shared_first = -1;
      shared_last = -1;
      shared_events = 0;
      burst_active = 1'b1;
      send(50 + round, 1'b1, round % 2 ? "w" : "v");
      wait (board.events_taken >= target);
      burst_active = 1'b0;
      window = burst_last - burst_first + 1;

      // Check one slice's burst
      if (round % 2 == 0) begin
        note($sformatf("streams: %0d events of one slice in %0d cycles", count, window));
        if (window > count)
          fail($sformatf("event rate: %0d events of one slice in %0d cycles with the merge queue empty, fewer than one a cycle",
                         count, window));
        continue;
      end

      // Check the shared part of a four-slice burst
      note($sformatf("streams: %0d events of four slices in %0d cycles, %0d in %0d cycles with two or more owing",
                     count, window, shared_events, shared_last - shared_first + 1));
      if (shared_events < 48)
        fail($sformatf("event rate: only %0d events with two or more slices owing", shared_events));
      else if (shared_last - shared_first + 1 > shared_events + 2)
        fail($sformatf("event rate: %0d events in %0d cycles with the merge queue empty, fewer than one a cycle",
                       shared_events, shared_last - shared_first + 1));
    end
    wait_idle();
  endtask

  // Send pairs whose bytes hit two different words in every group of slice 0, with filler pairs between, in one
  // segment, and time their events
  // The slice takes one pair a cycle while the buffer holds bytes, and each hit pair gives a burst of two events a
  // group that leave one a cycle with the merge queue empty. A hit pair comes every 2 * groups + 3 pairs, so every
  // group's head and tail are empty again when the next one arrives, and then the slots have room for the pairs
  // behind it. Each burst must therefore start exactly that many cycles after the one before and hold its events in
  // consecutive cycles. The spacing is odd, so the hit pairs fill both slots in turn.
  task automatic spaced_pairs();
    int spacing;
    int burst;
    int first_word;
    int second_word;
    string filler;
    string text;
    longint expected;

    spacing = 2 * groups + 3;
    burst = 2 * groups;
    filler = "qrstuxyz";
    note($sformatf("streams: %0d pairs that hit two words in every group of slice 0, one every %0d pairs",
                   SPACED_PAIRS, spacing));
    text = "";
    for (int i = 0; i < 2 * SPACED_LEAD; i++)
      text = {text, string'(filler[random.below(8)])};
    for (int j = 0; j < SPACED_PAIRS; j++) begin
      first_word = (5 * j + 2) % 16;
      second_word = (first_word + 1 + (7 * j) % 15) % 16;
      text = {text, string'(SLOT_LETTERS[first_word]), string'(SLOT_LETTERS[second_word])};
      for (int i = 0; i < 2 * spacing - 2; i++)
        text = {text, string'(filler[random.below(8)])};
    end

    // Send the segment with every event taken at once
    sink.mode = SINK_ALWAYS;
    source.gap_percent = 0;
    spaced_times.delete();
    spaced_active = 1'b1;
    send(46, 1'b1, text);
    wait_idle();
    spaced_active = 1'b0;

    // Check the bursts against the pair spacing
    note($sformatf("streams: %0d events in %0d cycles", spaced_times.size(),
                   spaced_times.size() > 0 ? spaced_times[$] - spaced_times[0] + 1 : 0));
    if (spaced_times.size() != SPACED_PAIRS * burst) begin
      fail($sformatf("spaced pairs: %0d events taken, %0d expected", spaced_times.size(), SPACED_PAIRS * burst));
      return;
    end
    foreach (spaced_times[i]) begin
      expected = spaced_times[0] + spacing * (i / burst) + i % burst;
      if (spaced_times[i] != expected) begin
        fail($sformatf("spaced pairs: event %0d of hit pair %0d taken in cycle %0d, expected in %0d, %s",
                       i % burst, i / burst, spaced_times[i], expected,
                       spaced_times[i] > expected ? "fewer than two bytes a cycle" : "after a late first burst"));
        return;
      end
    end
  endtask

  // Patterns for decoding and scan order
  function automatic nfa_pattern_set decode_patterns();
    nfa_pattern_set set;
    set = new(positions);
    void'(set.add(0, 0, "ab"));
    void'(set.add(0, 300, "100%"));
    void'(set.add(0, 600, "0%4"));
    void'(set.add(0, 254, "abc"));
    void'(set.add(1, 3, "b"));
    void'(set.add(1, 900, "xa"));
    void'(set.add(1, 256 * (groups - 3) + 176, "j"));
    void'(set.add(2, 40, "az"));
    void'(set.add(2, 700, "%4z"));
    void'(set.add(2, 767, "a+b"));
    void'(set.add(3, 1000, "ba"));
    void'(set.add(3, 5, "q"));
    set.compile();
    return set;
  endfunction

  // Decoding, offsets, escapes across segments and restarts
  task automatic test_decode();
    nfa_pattern_set set;
    string text;
    string none [$];
    limit_ns = 250000.0;

    step = "decode: load";
    note("decode: loading");
    set = decode_patterns();
    load(set);
    set_enable(1'b1);

    // Report payload offsets of escaped text
    step = "decode: offsets";
    note("decode: escaped text and payload offsets");
    send(1, 1'b1, "%61b");
    send(2, 1'b1, "%4z");
    send(3, 1'b1, "x%%41b");
    send(4, 1'b1, "%41%42 %4a %4A %6a%5A AB");
    wait_idle();

    // Split escapes across segments
    step = "decode: split escapes";
    note("decode: escapes split across segments");
    send(5, 1'b1, "zz%");
    send(6, 1'b1, "q");
    send(5, 1'b0, "6");
    send(7, 1'b1, "%4");
    send(5, 1'b0, "1b");
    send(7, 1'b0, "z");
    send(8, 1'b1, "%");
    send(8, 1'b0, "%");
    send(8, 1'b0, "41");
    send(8, 1'b0, "b");
    wait_idle();

    // Restart flows that hold an escape
    step = "decode: restart after escape";
    note("decode: restart after a trailing percent sign");
    send(9, 1'b1, "100%");
    send(9, 1'b1, "yy");
    send(10, 1'b1, "10%4");
    send(11, 1'b1, "q");
    send(10, 1'b1, "ab");
    send(12, 1'b1, "100%");
    send(12, 1'b1, "");
    send(12, 1'b0, "ab");
    wait_idle();

    // Start with a segment that decodes to nothing
    step = "decode: empty start";
    note("decode: start segment with no decoded byte");
    send(13, 1'b1, "za");
    send(13, 1'b1, "%");
    send(13, 1'b0, "62");
    send(14, 1'b1, "za");
    send(14, 1'b1, "%");
    send(15, 1'b1, "ab");
    send(14, 1'b0, "62");
    send(15, 1'b0, "ab");
    send(14, 1'b0, "ab");
    wait_idle();

    // Send one-byte segments under stalls
    step = "decode: short segments";
    note("decode: one-byte segments under stalls");
    sink.mode = SINK_TOGGLE;
    send(16, 1'b1, "a");
    send(17, 1'b1, "%61");
    send(16, 1'b0, "b");
    send(17, 1'b0, "%62");
    for (int i = 0; i < 40; i++)
      send(18 + i % 2, 1'b0, repeat_text("a", random.range(1, 7)));
    for (int i = 0; i < 30; i++)
      send(20, 1'b0, random.chance(50) ? "ab" : "a");
    wait_idle();
    sink.mode = SINK_ALWAYS;

    // Check scan order within a pair
    step = "decode: scan order";
    note("decode: scan order within a pair");
    send(21, 1'b1, "?xab");
    send(21, 1'b0, "xabxa");
    send(22, 1'b1, "axab%62");
    wait_idle();

    // Alternate short segments of two flows
    step = "decode: A, B, A";
    note("decode: short segments from flows in turn");
    for (int i = 0; i < 60; i++) begin
      string pieces [6];
      pieces = '{"a", "b", "ab", "10", "0%", "4"};
      send(23 + i % 2, 1'b0, pieces[random.below(6)]);
    end
    for (int i = 0; i < 40; i++)
      send(25 + (i % 3 == 1), 1'b0, i % 3 == 2 ? "b" : "a");
    wait_idle();

    // Send empty segments
    step = "decode: empty segments";
    note("decode: empty segments");
    send(27, 1'b0, "");
    send(27, 1'b1, "");
    send(27, 1'b0, "a");
    send(28, 1'b1, "");
    send(27, 1'b0, "");
    send(27, 1'b0, "b");
    send(29, 1'b0, "");
    wait_idle();

    // Send segments beyond 256 beats
    step = "decode: long segment";
    note("decode: segment of 263 beats");
    text = {words.filler(2047, none, 0), "%61", "b", words.filler(47, none, 0)};
    send(30, 1'b1, text);
    text = {words.filler(2046, none, 0), "ab", "%6", "2", words.filler(97, none, 0)};
    send(31, 1'b1, text);
    wait_idle(20000);

    // Fill the segment list
    step = "decode: segment list";
    note("decode: many tiny segments");
    sink.mode = SINK_RANDOM;
    sink.percent = 60;
    for (int i = 0; i < 80; i++)
      send(32 + i % 9, random.chance(10), traffic.escape(repeat_text(i % 2 ? "ab" : "ba", random.range(0, 2)), 20));
    wait_idle();
    sink.mode = SINK_ALWAYS;

    // Sweep every byte value through every lane
    step = "decode: byte lanes";
    note("decode: every byte value after a percent sign in every lane");
    load(nibble_tables());
    set_enable(1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      nfa_segment segment;
      segment = new(44, lane == 0);
      repeat (lane)
        segment.bytes.push_back("x");
      for (int value = 0; value < 256; value++) begin
        segment.bytes.push_back(PERCENT);
        segment.bytes.push_back(8'(value));
        segment.bytes.push_back("0");
      end
      source.queue.push_back(segment);
    end
    wait_idle(40000);
  endtask

  // Tables that name every decoded byte by its two nibbles, low nibble in slice 0 and high in slice 1
  function automatic nfa_pattern_set nibble_tables();
    nfa_pattern_set set;
    set = new(positions);
    clear_tables(set);
    for (int s = 0; s < SLICES; s++)
      set.class_used[s][0] = 1'b1;
    for (int b = 0; b < 256; b++) begin
      set.class_map[0][b] = 6'(b % 16);
      set.class_map[1][b] = 6'(4 * (b / 16) + 3);
    end
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 16; n++) begin
        int class_id;
        int position;
        class_id = s == 0 ? n : 4 * n + 3;
        position = 256 * ((n + 3 * s) % groups) + 128 + 16 * s + n;
        set.class_used[s][class_id] = 1'b1;
        set.start_bits[s][position] = 1'b1;
        set.accept_bits[s][position] = 1'b1;
        set.reach[s][class_id][position] = 1'b1;
      end
    end
    return set;
  endfunction

  function automatic void clear_tables(nfa_pattern_set set);
    for (int s = 0; s < SLICES; s++) begin
      set.class_used[s] = '0;
      set.class_count[s] = 0;
      for (int b = 0; b < 256; b++)
        set.class_map[s][b] = '0;
      set.start_bits[s] = '0;
      set.self_bits[s] = '0;
      set.accept_bits[s] = '0;
      for (int c = 0; c < CLASSES; c++)
        set.reach[s][c] = '0;
    end
  endfunction

  // The compact set, and jq+jj in one quarter of each half of every group of every slice
  function automatic nfa_pattern_set flow_patterns();
    nfa_pattern_set set;
    set = compact_patterns();
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < groups; g++) begin
        void'(set.add(s, 256 * g + 64 * (s % 2) + 21 + 2 * s, "jq+jj"));
        void'(set.add(s, 256 * g + 128 + 64 * (s / 2) + 37 + 2 * s, "jq+jj"));
      end
    end
    set.compile();
    return set;
  endfunction

  // All flows interleaved, vectors kept across many other flows
  task automatic test_flows();
    nfa_pattern_set set;
    string needles [$];
    string held [4][2];
    limit_ns = 250000.0;

    step = "flows: load";
    note("flows: loading");
    set = flow_patterns();
    compact_needles(needles);
    load(set);
    set_enable(1'b1);

    // Hold part of a match in every flow
    step = "flows: held matches";
    note("flows: every flow holds part of a match");
    for (int flow = 0; flow < FLOWS; flow++)
      send(flow, 1'b1, flow % 2 ? "xx sel" : "ev");
    for (int flow = FLOWS - 1; flow >= 0; flow--)
      send(flow, 1'b0, flow % 2 ? "ect" : "al(");
    wait_idle();

    // Switch in every state of jq+jj, and resume in another order
    step = "flows: held in every group";
    note("flows: 32 flows switch in the middle of jq+jj, which every group of every slice holds");
    held = '{'{"jqqj", "j"}, '{"jq", "qjj"}, '{"j", "qqjj"}, '{"jqq", "jj"}};
    for (int i = 0; i < FLOWS / 2; i++)
      send(2 * i, 1'b1, held[i % 4][0]);
    for (int i = 0; i < FLOWS / 2; i++) begin
      int pick;
      pick = (13 * i + 5) % (FLOWS / 2);
      send(2 * pick, 1'b0, held[pick % 4][1]);
    end
    wait_idle();

    // Interleave all flows at random
    step = "flows: interleaved";
    note("flows: random interleaving of 64 flows");
    sink.mode = SINK_RANDOM;
    sink.percent = 80;
    void'(queue_traffic(5000, 64, 0, 64, needles, 20, 2, 4, 1'b0));
    void'(queue_traffic(4200, 64, 2000, 2600, needles, 3, 1, 50, 1'b0));
    void'(queue_traffic(3000, 8, 1, 400, needles, 10, 3, 2, 1'b0));
    wait_idle(80000);
    sink.mode = SINK_ALWAYS;

    // Measure the scan rate with a flow switch every few beats
    step = "flows: switch rate";
    foreach (SWITCH_LENGTHS[i])
      switch_rate(SWITCH_LENGTHS[i], needles);

    // Measure the scan rate after short start segments, from a core reset
    step = "flows: core reset";
    note("flows: core reset before the prefetch steps");
    reset_pulse(1'b1, 1'b0);
    recover_core(null, 1'b0);
    prefetch_rate();
  endtask

  // Keep the buffer full with short unescaped segments of many flows and count the bytes taken
  task automatic switch_rate(int length, string needles [$]);
    longint cycles;
    note($sformatf("flows: scan rate with %0d-byte segments", length));
    wait_idle();
    source.gap_percent = 0;
    sink.mode = SINK_ALWAYS;
    stall_run = 0;
    board.rate_full = 1'b0;
    board.rate_first_cycle = -1;
    board.rate_last_cycle = -1;
    board.rate_bytes = 0;
    board.rate_beats = 0;
    board.rate_beats_left = queue_traffic(6000, 48, length, length, needles, 2, 0, 0, 1'b1);
    while (board.rate_beats_left > 0)
      @(posedge clk);
    cycles = board.rate_last_cycle - board.rate_first_cycle;
    note($sformatf("flows: %0d bytes in %0d cycles, %.3f bytes a cycle", board.rate_bytes, cycles,
                   cycles > 0 ? real'(board.rate_bytes) / real'(cycles) : 0.0));
    if (cycles < 400)
      fail($sformatf("switch rate: the buffer stayed full for only %0d cycles", cycles));
    else if (2 * cycles > board.rate_bytes + RATE_SLACK)
      fail($sformatf("scan rate with %0d-byte segments: %0d bytes in %0d cycles, fewer than two a cycle", length,
                     board.rate_bytes, cycles));
    wait_idle();
  endtask

  // Table reloads between segments of live flows
  task automatic test_reload();
    nfa_pattern_set first;
    nfa_pattern_set second;
    nfa_pattern_set third;
    int upper;
    limit_ns = 250000.0;

    step = "reload: first tables";
    note("reload: first tables");
    upper = 256 * (groups - 1) - 36;
    first = new(positions);
    void'(first.add(0, 0, "ab"));
    void'(first.add(0, 10, "ab"));
    void'(first.add(1, 500, "ab"));
    void'(first.add(2, 900, "mn"));
    void'(first.add(3, upper, "mn"));
    first.compile();
    second = new(positions);
    void'(second.add(0, 0, "dc"));
    void'(second.add(0, 10, "xy"));
    void'(second.add(1, 500, "yc"));
    void'(second.add(2, 900, "nn"));
    void'(second.add(3, upper, "mc"));
    second.compile();
    third = new(positions);
    void'(third.add(0, 0, "ab"));
    void'(third.add(0, 10, "ab"));
    void'(third.add(1, 500, "ab"));
    void'(third.add(2, 900, "mm"));
    void'(third.add(3, upper, "mn"));
    third.compile();
    load(first);
    set_enable(1'b1);

    // Reload under flow 3's live vector
    step = "reload: live vector";
    note("reload: flow 3 ends in a, dc loaded, flow 3 goes on with c");
    send(3, 1'b1, "xxa");
    send(4, 1'b1, "zzm");
    wait_idle();
    load(second);
    set_enable(1'b1);
    send(3, 1'b0, "c");
    send(4, 1'b0, "n");
    wait_idle();

    // Scan another flow before flow 3 goes on
    step = "reload: other flow first";
    note("reload: flow 8 comes before flow 3 goes on");
    load(first);
    set_enable(1'b1);
    send(3, 1'b1, "xxa");
    wait_idle();
    load(second);
    set_enable(1'b1);
    send(8, 1'b1, "qq");
    send(3, 1'b0, "c");
    send(3, 1'b0, "dc");
    wait_idle();

    // Reload over a saved vector
    step = "reload: saved vector";
    note("reload: saved vector of flow 5");
    load(first);
    set_enable(1'b1);
    send(5, 1'b1, "a");
    send(6, 1'b1, "m");
    send(7, 1'b1, "qq");
    wait_idle();
    load(second);
    set_enable(1'b1);
    send(5, 1'b0, "y");
    send(6, 1'b0, "n");
    send(5, 1'b0, "xy");
    wait_idle();

    // Carry offsets and escapes over a reload
    step = "reload: offsets";
    note("reload: offsets and escapes carry over");
    load(first);
    set_enable(1'b1);
    send(9, 1'b1, "zzzz%6");
    send(10, 1'b1, "zz%");
    send(11, 1'b1, "mm");
    wait_idle();
    load(third);
    set_enable(1'b1);
    send(9, 1'b0, "1b");
    send(10, 1'b0, "61%62");
    send(11, 1'b0, "m");
    wait_idle();

    // Refuse a write, keep the vectors
    step = "reload: refused write";
    note("reload: refused write keeps the vectors");
    send(12, 1'b1, "a");
    wait_idle();
    expect_access(table_address(0, OFFSET_START), 1'b1, 32'h0, 3'b010, 1'b1);
    expect_access(table_address(1, OFFSET_COMMIT), 1'b1, 32'h0, 3'b010, 1'b1);
    send(12, 1'b0, "b");
    wait_idle();

    // Reload between bursts of traffic
    step = "reload: under traffic";
    note("reload: reloads between bursts of traffic");
    for (int round = 0; round < 4; round++) begin
      string needles [$];
      needles = '{"ab", "mn", "dc", "xy", "yc", "nn", "mc", "mm"};
      void'(queue_traffic(1500, 16, 1, 80, needles, 30, 3, 5, 1'b0));
      wait_sent();
      load(round % 2 ? first : second);
      set_enable(1'b1);
    end
    wait_idle();
  endtask

  // Events sent while m_axis_tready is low, idle periods, then more traffic
  task automatic test_idle_events();
    nfa_pattern_set set;
    string needles [$];
    bit [31:0] value;
    bit response;
    limit_ns = 250000.0;

    step = "idle events: load";
    note("idle events: loading");
    set = compact_patterns();
    compact_needles(needles);
    load(set);
    set_enable(1'b1);

    for (int round = 0; round < 3; round++) begin
      step = $sformatf("idle events: round %0d", round);
      note($sformatf("idle events: round %0d, events held while the slices go idle", round));
      sink.mode = SINK_LOW;
      send(round, 1'b1, "eval( select alert( gzip");
      send(round + 8, 1'b1, "gzip alert( select eval(");
      wait_sent();
      wait_cycles(400 + 200 * round);
      read_register(32'(ADDRESS_STATUS), value, response);
      if (!response && value[1])
        fail("STATUS.IDLE is 1 with events held");
      if (round % 2) begin
        sink.mode = SINK_TOGGLE;
        wait_cycles(7);
      end
      sink.mode = SINK_ALWAYS;
      wait_idle();
      wait_cycles(300);
    end

    // Resume traffic
    step = "idle events: resume";
    note("idle events: traffic resumes");
    sink.mode = SINK_RANDOM;
    sink.percent = 90;
    void'(queue_traffic(2500, 16, 8, 300, needles, 40, 0, 5, 1'b0));
    wait_idle(60000);
    sink.mode = SINK_LOW;
    send(40, 1'b1, "eval( eval( select select alert( alert( gzip gzip gzip");
    wait_sent();
    wait_cycles(600);
    sink.mode = SINK_ALWAYS;
    void'(queue_traffic(2000, 16, 8, 300, needles, 40, 0, 5, 1'b0));
    wait_idle(60000);
  endtask

  // Read registers one after another until told to stop
  bit polling = 1'b0;

  task automatic poll_registers();
    bit [15:0] address [5];
    address = '{ADDRESS_STATUS, ADDRESS_SEGMENTS, ADDRESS_EVENTS, ADDRESS_BRIDGE, ADDRESS_CONTROL};
    while (polling) begin
      access_t item;
      if (!hresetn) begin
        @(posedge hresetn);
        @(posedge hclk);
        continue;
      end
      item = make_access(32'(address[random.below(5)]), 1'b0, '0);
      perform(item);
    end
  endtask

  // Recover from a core reset: first access at once, then reload and enable
  task automatic recover_core(nfa_pattern_set set, bit first_cycle_access);
    if (first_cycle_access) begin
      wait (core_up);
      @(posedge hclk);
      write_register(32'(ADDRESS_CONTROL), 32'h0);
    end
    wait_bridge();
    expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_SEGMENTS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_EVENTS), 1'b0, '0, 3'b010, 1'b0);
    expect_access(32'(ADDRESS_STATUS), 1'b0, '0, 3'b010, 1'b0);
    if (set != null) begin
      load(set);
      set_enable(1'b1);
    end
  endtask

  // Core reset alone, in traffic and from idle
  task automatic test_core_reset();
    nfa_pattern_set set;
    string needles [$];
    limit_ns = 300000.0;

    step = "core reset: load";
    note("core reset: loading");
    set = compact_patterns();
    compact_needles(needles);
    load(set);
    set_enable(1'b1);

    // Reset in mid-traffic with register reads running
    for (int round = 0; round < 3; round++) begin
      step = $sformatf("core reset: traffic %0d", round);
      note($sformatf("core reset: rst_n in mid-traffic, round %0d", round));
      sink.mode = SINK_RANDOM;
      sink.percent = 60;
      void'(queue_traffic(2500, 16, 8, 600, needles, 20, 2, 5, 1'b0));
      wait_cycles(random.range(300, 900));
      polling = 1'b1;
      fork
        poll_registers();
        begin
          wait_cycles(random.range(5, 40));
          #(random.below(600) / 1000.0);
          reset_pulse(1'b1, 1'b0, 24 + 8 * round);
          polling = 1'b0;
        end
      join
      note($sformatf("  reset at cycle %0d, %0d segments dropped so far", cycle, source.dropped));
      recover_core(set, 1'b1);
      wait_idle(60000);
    end

    // Check cleared tables and flows
    step = "core reset: cleared state";
    note("core reset: tables and flows cleared, reach table kept");
    sink.mode = SINK_ALWAYS;
    send(50, 1'b1, "sel");
    send(51, 1'b1, "xx%");
    send(52, 1'b1, "e");
    wait_idle();
    reset_pulse(1'b1, 1'b0, 30);
    recover_core(null, 1'b0);
    set_enable(1'b1);
    send(50, 1'b0, "ect eval( gzip select");
    wait_idle();
    set_enable(1'b0);
    load(set);
    set_enable(1'b1);
    send(50, 1'b0, "ect gzip");
    send(51, 1'b0, "61lert(");
    send(52, 1'b0, "val(");
    wait_idle();

    // Reset from idle with the slices' clocks gated
    step = "core reset: from idle";
    note("core reset: from a long idle time");
    wait_cycles(2000);
    reset_pulse(1'b1, 1'b0, 24);
    recover_core(set, 1'b1);
    void'(queue_traffic(1500, 8, 8, 300, needles, 30, 0, 5, 1'b0));
    wait_idle(40000);

    // Reset while events wait on m_axis
    step = "core reset: events waiting";
    note("core reset: events waiting on m_axis");
    sink.mode = SINK_LOW;
    void'(queue_traffic(9000, 8, 8, 300, needles, 60, 0, 5, 1'b0));
    wait_stopped();
    note($sformatf("  %0d events waiting at the reset", model.pending()));
    reset_pulse(1'b1, 1'b0, 24);
    sink.mode = SINK_ALWAYS;
    wait_cycles(50);
    recover_core(set, 1'b1);
    void'(queue_traffic(2000, 8, 8, 300, needles, 60, 0, 5, 1'b0));
    wait_idle(60000);
  endtask

  // Pulse hresetn alone and place one transfer's address phase at the given edge after the release
  task automatic access_after_release(inout access_t item, input int edge_index);
    reset_pulse(1'b0, 1'b1);
    repeat (edge_index - 1)
      @(posedge hclk);
    perform(item);
    if (item.address_edge != release_edge + edge_index)
      fail($sformatf("bench: address phase at hclk edge %0d after hresetn rose, meant for edge %0d",
                     item.address_edge - release_edge, edge_index));
  endtask

  // Require a transfer after the release to be performed
  function automatic bit served_after_release(access_t item, int edge_index);
    string name;
    string result;
    name = item.write ? "write" : "read";
    name = $sformatf("%s 0x%04h at hclk edge %0d after hresetn rose", name, item.address[15:0], edge_index);
    if (item.aborted) begin
      fail({name, ": cut"});
      return 1'b0;
    end
    result = $sformatf("%s after %0d wait states", outcome_text(item), item.waits);
    if (!item.write)
      result = $sformatf("%s, 0x%08h", result, item.rdata);
    note($sformatf("  %s: %s", name, result));
    if (item.response || item.waits == 0) begin
      fail($sformatf("%s: %s after %0d wait states, the core is up and the transfer must be performed", name,
                     outcome_text(item), item.waits));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fabric reset alone and both resets, in traffic and in accesses
  task automatic test_fabric_reset();
    nfa_pattern_set set;
    string needles [$];
    longint events_before;
    access_t item;
    bit [15:0] second_edge_reads [3];
    limit_ns = 300000.0;

    step = "fabric reset: load";
    note("fabric reset: loading");
    set = compact_patterns();
    compact_needles(needles);
    load(set);
    set_enable(1'b1);

    // Reset the fabric side in mid-traffic
    for (int round = 0; round < 4; round++) begin
      step = $sformatf("fabric reset: round %0d", round);
      note($sformatf("fabric reset: hresetn in mid-traffic, round %0d", round));
      sink.mode = SINK_RANDOM;
      sink.percent = 70;
      void'(queue_traffic(1500, 16, 8, 600, needles, 20, 2, 5, 1'b0));
      wait_cycles(random.range(100, 400));
      events_before = board.events_taken;
      polling = 1'b1;
      fork
        begin
          if (round % 3 == 2) begin
            while (polling) begin
              write_register(32'(ADDRESS_CONTROL), 32'h1);
              if (!hresetn)
                wait (hresetn === 1'b1);
            end
          end else begin
            poll_registers();
          end
        end
        begin
          repeat (random.range(3, 30)) @(posedge hclk);
          #(random.below(1200) / 1000.0);
          reset_pulse(1'b0, 1'b1, 20 + 4 * round);
          polling = 1'b0;

          // Read at the first edge after the release
          // The read starts here, before this branch yields, so the poller sees polling low and never competes.
          expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
        end
      join
      expect_access(32'(ADDRESS_SEGMENTS), 1'b0, '0, 3'b010, 1'b0);
      if (model.enable != STATE_TRUE)
        set_enable(1'b1);
      wait_idle(60000);
      if (board.events_taken == events_before)
        fail("no event was taken across the fabric reset");
    end

    // Cut a CONTROL write by hresetn
    step = "fabric reset: control write";
    note("fabric reset: CONTROL write cut by hresetn");
    for (int round = 0; round < 6; round++) begin
      fork
        write_register(32'(ADDRESS_CONTROL), 32'(round % 2));
        begin
          repeat (1 + round) @(posedge hclk);
          #0.3;
          reset_pulse(1'b0, 1'b1, 16);
        end
      join
      expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
    end

    // Write CONTROL and read ID at the first and the second edge after the release
    step = "fabric reset: first edges";
    note("fabric reset: transfers at the first and second hclk edge after hresetn rises");
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      set_enable(1'b0);
      wait_idle();
      item = make_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1);
      access_after_release(item, edge_index);
      void'(served_after_release(item, edge_index));
      item = make_access(32'(ADDRESS_CONTROL), 1'b0, '0);
      perform(item);
      if (item.aborted || item.response || item.rdata != 32'h1) begin
        fail($sformatf("CONTROL read %s 0x%08h after a write of 1 at hclk edge %0d after hresetn rose",
                       outcome_text(item), item.rdata, edge_index));
      end else begin
        send(45 + edge_index, 1'b1, "gzip after the release");
        wait_idle();
      end

      item = make_access(32'(ADDRESS_ID), 1'b0, '0);
      access_after_release(item, edge_index);
      if (served_after_release(item, edge_index) && item.rdata != ID_VALUE)
        fail($sformatf("ID reads 0x%08h at hclk edge %0d after hresetn rose", item.rdata, edge_index));
    end

    // Read core-side registers at the second edge
    second_edge_reads = '{ADDRESS_STATUS, ADDRESS_PARAMS, ADDRESS_SEGMENTS};
    foreach (second_edge_reads[i]) begin
      item = make_access(32'(second_edge_reads[i]), 1'b0, '0);
      access_after_release(item, 2);
      void'(served_after_release(item, 2));
    end
    set_enable(1'b1);

    // Apply both resets, released in either order
    for (int round = 0; round < 2; round++) begin
      step = $sformatf("fabric reset: both, round %0d", round);
      note($sformatf("fabric reset: both resets in mid-traffic, round %0d", round));
      sink.mode = SINK_RANDOM;
      sink.percent = 70;
      void'(queue_traffic(1500, 16, 8, 600, needles, 20, 2, 5, 1'b0));
      wait_cycles(random.range(100, 400));
      polling = 1'b1;
      fork
        poll_registers();
        begin
          repeat (random.range(3, 30)) @(posedge hclk);
          #(random.below(1200) / 1000.0);
          reset_pulse(1'b1, 1'b1, 20, round % 2 ? 9.5 : -13.1);
          polling = 1'b0;
        end
      join
      if (!hresetn)
        @(posedge hresetn);
      @(posedge hclk);
      expect_access(32'(ADDRESS_BRIDGE), 1'b0, '0, 3'b010, 1'b0);
      recover_core(set, 1'b0);
      wait_idle(60000);
    end
  endtask

  // Resets at their minimum length from the power-up state
  task automatic test_reset_minimum();
    nfa_pattern_set set;
    string needles [$];
    limit_ns = 250000.0;

    step = "minimum reset: load";
    note("minimum reset: loading after a minimum power-up reset");
    set = compact_patterns();
    compact_needles(needles);
    load(set);
    set_enable(1'b1);
    sink.mode = SINK_RANDOM;
    sink.percent = 80;

    for (int round = 0; round < 4; round++) begin
      step = $sformatf("minimum reset: round %0d", round);
      void'(queue_traffic(1500, 16, 8, 600, needles, 20, 2, 5, 1'b0));
      wait_cycles(random.range(200, 700));
      polling = 1'b1;
      fork
        poll_registers();
        begin
          #(random.below(900) / 1000.0);
          case (round)
            0: begin
              note("minimum reset: rst_n alone");
              reset_pulse(1'b1, 1'b0, RESET_EDGES);
            end
            1: begin
              note("minimum reset: hresetn alone");
              reset_pulse(1'b0, 1'b1, RESET_EDGES);
            end
            2: begin
              note("minimum reset: both together");
              reset_pulse(1'b1, 1'b1, RESET_EDGES, 0.0);
            end
            default: begin
              note("minimum reset: both, hresetn released first");
              reset_pulse(1'b1, 1'b1, RESET_EDGES, -2.2);
            end
          endcase
          polling = 1'b0;

          // Read at the first edge after hresetn alone rises
          if (round == 1)
            expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
        end
      join
      if (round != 1)
        recover_core(set, 1'b1);
      wait_idle(60000);
    end
  endtask

  // Tables in which every decoded byte completes one pattern in slice 0
  function automatic nfa_pattern_set counting_tables();
    nfa_pattern_set set;
    set = new(positions);
    clear_tables(set);
    for (int s = 0; s < SLICES; s++)
      set.class_used[s][0] = 1'b1;
    set.start_bits[0][COUNT_POSITION] = 1'b1;
    set.accept_bits[0][COUNT_POSITION] = 1'b1;
    set.reach[0][0][COUNT_POSITION] = 1'b1;
    return set;
  endfunction

  // Send a segment of one event a byte and wait for its first event
  task automatic start_counting(int flow);
    longint events_before;
    longint start;
    events_before = board.events_taken;
    start = cycle;
    send(flow, 1'b1, repeat_text("z", COUNT_BYTES));
    while (board.events_taken == events_before) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("bench: no event within 2,000 cycles of a counting segment");
        return;
      end
    end
  endtask

  // Fill the batch of one sweep step: an EVENTS read, or a CONTROL write of 1 and its read-back
  function automatic void sweep_batch(bit write);
    pending_batch.delete();
    if (write) begin
      pending_batch.push_back(make_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1));
      pending_batch.push_back(make_access(32'(ADDRESS_CONTROL), 1'b0, '0));
    end else begin
      pending_batch.push_back(make_access(32'(ADDRESS_EVENTS), 1'b0, '0));
    end
  endfunction

  // Time one unbroken batch in clk cycles, from its first address phase to the end of its last data phase
  task automatic time_batch(bit write, output int cycles);
    longint events_before;
    realtime length;
    string name;
    events_before = board.events_taken;
    sweep_batch(write);
    @(posedge hclk);
    perform_batch();
    length = pending_batch[pending_batch.size() - 1].done_time - pending_batch[0].address_time;
    cycles = int'(length / period_ns) + 1;
    name = write ? "a CONTROL write and read" : "an EVENTS read";
    note($sformatf("reset sweep: timed %s at %.3f ns (%0d clk cycles) with %0d events taken", name, length, cycles,
                   board.events_taken - events_before));
    if (!write && board.events_taken == events_before)
      fail("bench: no event was taken during the timed EVENTS read");
  endtask

  // Start rst_n's fall in each clk cycle of a batch, from its first address phase to the end of its last data phase
  // A CONTROL write is followed by a CONTROL read. The core performs accesses in bus order and serves no request
  // raised before its reset, so a read that ends with OKAY after an OKAY write must return 1.
  task automatic sweep_clk_cycles(bit write, int cycles, nfa_pattern_set counting);
    for (int offset = -1; offset <= cycles; offset++) begin
      access_t first;
      string outcome;
      if (write && model.enable != STATE_FALSE)
        set_enable(1'b0);
      if (!write)
        start_counting(20 + (offset + 1) % 40);
      sweep_batch(write);

      // Run the batch with rst_n falling in cycle offset after the address phase
      @(posedge hclk);
      fork
        perform_batch();
        begin
          #(HCLK_PERIOD + period_ns * offset + CLK_FRACTION);
          reset_pulse(1'b1, 1'b0);
        end
      join
      first = pending_batch[0];
      outcome = outcome_text(first);
      if (!write && !first.aborted && !first.response)
        outcome = $sformatf("OKAY %0d", first.rdata);
      if (write)
        outcome = {outcome, ", read-back ", outcome_text(pending_batch[1])};
      if (write && !pending_batch[1].aborted && !pending_batch[1].response)
        outcome = $sformatf("%s %0d", outcome, pending_batch[1].rdata);
      note($sformatf("  fall in clk cycle %0d: %s", offset, outcome));
      if (write && !first.aborted && !first.response && !pending_batch[1].aborted && !pending_batch[1].response
          && pending_batch[1].rdata != 32'h1)
        fail($sformatf("CONTROL read 0x%08h after an OKAY write of 1, rst_n falling in clk cycle %0d",
                       pending_batch[1].rdata, offset));

      // Recover, checking that the write was not performed after the reset
      wait_bridge();
      expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
      if (!write) begin
        load(counting);
        set_enable(1'b1);
      end
    end
  endtask

  // A reset started in each cycle of one core-side access
  task automatic test_reset_sweep();
    nfa_pattern_set set;
    nfa_pattern_set counting;
    access_t item;
    int length;
    int read_cycles;
    int write_cycles;
    string kinds [3];
    limit_ns = 350000.0;
    kinds = '{"rst_n", "hresetn", "both"};

    step = "reset sweep: load";
    set = new(positions);
    void'(set.add(0, 0, "ab"));
    set.compile();
    load(set);

    // Measure one unbroken access
    item = make_access(32'(ADDRESS_STATUS), 1'b0, '0);
    perform(item);
    length = int'(item.done_edge - item.address_edge);
    note($sformatf("reset sweep: a STATUS read takes %0d hclk cycles", length));

    for (int kind = 0; kind < 3; kind++) begin
      for (int kind_of_access = 0; kind_of_access < 3; kind_of_access++) begin
        step = $sformatf("reset sweep: %s, access %0d", kinds[kind], kind_of_access);
        note($sformatf("reset sweep: %s over a %s", kinds[kind],
                       kind_of_access == 0 ? "STATUS read" : kind_of_access == 1 ? "CONTROL write" : "REACH_COMMIT write"));
        for (int offset = 0; offset < length + 4; offset++) begin
          if (kind_of_access == 0)
            item = make_access(32'(offset % 2 ? ADDRESS_STATUS : ADDRESS_SEGMENTS), 1'b0, '0);
          else if (kind_of_access == 1)
            item = make_access(32'(ADDRESS_CONTROL), 1'b1, 32'h1);
          else
            item = make_access(table_address(offset % slices, OFFSET_COMMIT), 1'b1, {21'b0, 3'd0, 2'b0, 6'd63});
          @(posedge hclk);
          fork
            perform(item);
            begin
              #(HCLK_PERIOD * offset + 0.17 * (offset % 7));
              reset_pulse(kind != 1, kind != 0, RESET_EDGES, kind == 2 ? ((offset % 3) - 1) * 1.9 : 0.0);
            end
          join
          if (kind != 1) begin
            wait_bridge();
            expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
          end else begin
            expect_access(32'(ADDRESS_CONTROL), 1'b0, '0, 3'b010, 1'b0);
            if (model.enable != STATE_FALSE)
              set_enable(1'b0);
          end
          wait_idle();
        end
      end
    end

    // Sweep rst_n over the clk cycles of an EVENTS read while events are counted, and of a CONTROL write
    step = "reset sweep: clk cycles";
    note("reset sweep: rst_n in each clk cycle of an access");
    counting = counting_tables();
    load(counting);
    set_enable(1'b1);
    start_counting(2);
    time_batch(1'b0, read_cycles);
    set_enable(1'b0);
    wait_idle();
    time_batch(1'b1, write_cycles);
    note("reset sweep: rst_n over an EVENTS read with events counted");
    sweep_clk_cycles(1'b0, read_cycles, counting);
    note("reset sweep: rst_n over a CONTROL write followed by a CONTROL read");
    sweep_clk_cycles(1'b1, write_cycles, counting);

    // Run traffic after the sweep
    step = "reset sweep: traffic";
    note("reset sweep: traffic after the sweep");
    load(set);
    set_enable(1'b1);
    send(1, 1'b1, "xxab abab");
    wait_idle();
  endtask

  // Every letter in a class of its own in slice 0, and z alone at one of its positions
  // The other slices keep every byte in class 0, so that the load stays short. Their contexts still switch flows.
  function automatic nfa_pattern_set letter_tables();
    nfa_pattern_set set;
    int position;
    set = new(positions);
    clear_tables(set);
    for (int s = 0; s < SLICES; s++)
      set.class_used[s][0] = 1'b1;
    for (int letter = 0; letter < 26; letter++) begin
      set.class_map[0]["a" + letter] = 6'(letter + 1);
      set.class_used[0][letter + 1] = 1'b1;
    end
    position = 256 * (groups - 1) + 40;
    set.start_bits[0][position] = 1'b1;
    set.accept_bits[0][position] = 1'b1;
    set.reach[0][26][position] = 1'b1;
    return set;
  endfunction

  function automatic string random_letters(int length);
    string text;
    text = "";
    repeat (length)
      text = {text, string'(8'("a" + random.below(25)))};
    return text;
  endfunction

  function automatic int next_flow(ref int turn);
    turn++;
    return turn % PACE_FLOWS;
  endfunction

  // Queue 10-byte segments that end in z, on flows in turn
  function automatic void queue_pace(ref int turn);
    for (int i = 0; i < PACE_SEGMENTS; i++)
      send(next_flow(turn), 1'b0, {random_letters(PACE_LENGTH - 1), "z"});
  endfunction

  // Time one group of 10-byte segments in steady state, by their first beats and by their events
  // The first and last PACE_EDGE segments of the group are left out. The lead-in holds the fill of the segment list
  // and the end of the traffic before, and the tail the list's drain and the start of the traffic after.
  function automatic void check_pace(string label, int first_segment, int first_event);
    int first;
    int last;
    longint taken_cycles;
    longint event_cycles;
    real taken_pace;
    real event_pace;
    first = PACE_EDGE;
    last = PACE_SEGMENTS - PACE_EDGE - 1;
    taken_cycles = pace_starts[first_segment + last] - pace_starts[first_segment + first];
    event_cycles = pace_ends[first_event + last] - pace_ends[first_event + first];
    taken_pace = real'(taken_cycles) / real'(last - first);
    event_pace = real'(event_cycles) / real'(last - first);
    note($sformatf("prefetch %s: segments %0d to %0d taken in %0d cycles, %.2f cycles a segment, %.3f bytes a cycle",
                   label, first, last, taken_cycles, taken_pace, PACE_LENGTH / taken_pace));
    note($sformatf("prefetch %s: their events %0d cycles apart, %.2f cycles a segment, %.3f bytes a cycle", label,
                   event_cycles, event_pace, PACE_LENGTH / event_pace));
    if (board.rate_first_cycle < 0 || board.rate_first_cycle > pace_starts[first_segment + first])
      fail($sformatf("prefetch %s: the engine had not yet held ingress back at segment %0d", label, first));
    if (taken_cycles > PACE_CYCLES * (last - first))
      fail($sformatf("prefetch %s: %0d segments taken in %0d cycles (%.2f a segment), %.3f bytes a cycle, fewer than two",
                     label, last - first, taken_cycles, taken_pace, PACE_LENGTH / taken_pace));
    if (event_cycles > PACE_CYCLES * (last - first))
      fail($sformatf("prefetch %s: events of %0d segments %0d cycles apart (%.2f a segment), %.3f bytes a cycle, %s",
                     label, last - first, event_cycles, event_pace, PACE_LENGTH / event_pace, "fewer than two"));
  endfunction

  // Scan rate of 10-byte segments before and after short segments with the start flag, all back to back
  task automatic prefetch_rate();
    int turn;
    int short_segments;
    longint start;

    step = "prefetch: load";
    note("prefetch: every letter in its own class in slice 0, z at one of its positions");
    load(letter_tables());
    set_enable(1'b1);
    source.garbage = 1'b0;
    source.gap_percent = 0;
    sink.mode = SINK_ALWAYS;
    turn = 0;
    short_segments = 110;

    // Open the rate window over all the traffic, two beats a 10-byte segment and one a short one
    pace_starts.delete();
    pace_ends.delete();
    stall_run = 0;
    board.rate_full = 1'b0;
    board.rate_first_cycle = -1;
    board.rate_last_cycle = -1;
    board.rate_bytes = 0;
    board.rate_beats = 0;
    board.rate_lag = 0;
    board.rate_held.delete();
    board.rate_beats_left = 2 * (2 * PACE_SEGMENTS) + short_segments;
    pace_active = 1'b1;

    step = "prefetch: before";
    note($sformatf("prefetch: %0d segments of %0d bytes on flows in turn", PACE_SEGMENTS, PACE_LENGTH));
    queue_pace(turn);

    // Send pairs of 2-byte segments on one flow, the second with the start flag, then start segments in turn
    note("prefetch: then five pairs of 2-byte segments, the second with the start flag, and 100 with the start flag");
    for (int pair = 0; pair < 5; pair++) begin
      int flow;
      flow = next_flow(turn);
      send(flow, 1'b0, random_letters(2));
      send(flow, 1'b1, random_letters(2));
    end
    repeat (short_segments - 10)
      send(next_flow(turn), 1'b1, random_letters(2));
    note($sformatf("prefetch: then %0d segments of %0d bytes again", PACE_SEGMENTS, PACE_LENGTH));
    queue_pace(turn);

    // Check each group of 10-byte segments once its events are out
    start = cycle;
    while (pace_ends.size() < PACE_SEGMENTS) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("prefetch: %0d of %0d events after 20,000 cycles", pace_ends.size(), PACE_SEGMENTS));
        return;
      end
    end
    check_pace("before", 0, 0);
    step = "prefetch: after";
    wait_idle();
    pace_active = 1'b0;
    if (pace_starts.size() != 2 * PACE_SEGMENTS + short_segments || pace_ends.size() != 2 * PACE_SEGMENTS)
      fail($sformatf("prefetch: %0d segments and %0d events seen, %0d and %0d sent", pace_starts.size(),
                     pace_ends.size(), 2 * PACE_SEGMENTS + short_segments, 2 * PACE_SEGMENTS));
    else
      check_pace("after", PACE_SEGMENTS + short_segments, PACE_SEGMENTS);
    source.garbage = 1'b1;
  endtask

  task automatic test_prefetch();
    limit_ns = 100000.0;
    prefetch_rate();
  endtask

  // Loaded and enabled, then no traffic and no accesses, for the idle power
  task automatic test_idle();
    nfa_pattern_set set;
    longint beats_before;
    longint events_before;
    realtime quiet_start;
    bit event_seen;
    limit_ns = 100000.0;

    step = "idle: load";
    note("idle: loading the tables of every slice");
    set = workload_patterns();
    load(set);
    set_enable(1'b1);
    wait_cycles(IDLE_SETTLE);

    // Hold every input still and watch the match stream
    step = "idle: quiet";
    note($sformatf("idle: %0d cycles without traffic or accesses", IDLE_CYCLES));
    beats_before = board.beats_taken;
    events_before = board.events_taken;
    event_seen = 1'b0;
    quiet_start = $realtime;
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (m_tvalid && !event_seen) begin
        fail($sformatf("idle: m_axis_tvalid high with no traffic (%s)", event_text(m_tdata)));
        event_seen = 1'b1;
      end
    end
    if (board.beats_taken != beats_before || board.events_taken != events_before)
      fail($sformatf("idle: %0d beats and %0d events taken with no traffic", board.beats_taken - beats_before,
                     board.events_taken - events_before));
    note($sformatf("idle: quiet from %.3f ns to %.3f ns", quiet_start, $realtime));
  endtask

  // Random patterns, traffic, reloads and control
  function automatic nfa_pattern_set random_patterns(ref string needles [$]);
    nfa_pattern_set set;
    string alphabet;
    alphabet = "abcde%01";
    set = new(positions);
    needles.delete();
    for (int s = 0; s < SLICES; s++) begin
      int count;
      count = random.range(2, 8);
      for (int i = 0; i < count; i++) begin
        string pattern;
        string needle;
        int length;
        int position;
        length = random.range(1, 6);
        pattern = "";
        needle = "";
        for (int k = 0; k < length; k++) begin
          string symbol;
          symbol = string'(alphabet[random.below(alphabet.len())]);
          pattern = {pattern, symbol};
          needle = {needle, symbol};
          if (random.chance(15)) begin
            pattern = {pattern, "+"};
            needle = {needle, symbol};
          end
        end
        position = random.chance(30) ? 256 * random.range(1, groups - 1) - random.range(0, length - 1)
                                     : random.below(positions - length);
        void'(set.add(s, position, pattern));
        needles.push_back(needle);
      end
    end
    set.compile();
    return set;
  endfunction

  // Random words in every table of every slice, five classes a slice
  function automatic nfa_pattern_set random_tables();
    nfa_pattern_set set;
    set = new(positions);
    clear_tables(set);
    for (int s = 0; s < SLICES; s++) begin
      int used [$];
      bit [255:0] word;
      while (used.size() < 5) begin
        int class_id;
        class_id = random.below(CLASSES);
        if (!set.class_used[s][class_id]) begin
          set.class_used[s][class_id] = 1'b1;
          used.push_back(class_id);
        end
      end
      for (int b = 0; b < 256; b++)
        set.class_map[s][b] = 6'(used[random.below(used.size())]);

      // Keep the state sparse, so that the events stay near one a byte
      for (int w = 0; w < positions / 32; w++) begin
        set.start_bits[s][32 * w +: 32] = random.next() & random.next() & random.next() & random.next()
                                          & random.next();
        set.self_bits[s][32 * w +: 32] = random.next() & random.next() & random.next();
        if (random.chance(50))
          set.accept_bits[s][32 * w + random.below(32)] = 1'b1;
      end

      // Change two stage words from one reach word to the next, in the order of the writes, to keep the load short
      used.sort();
      for (int k = 0; k < 8; k++)
        word[32 * k +: 32] = random.next() & random.next();
      for (int g = 0; g < groups; g++) begin
        foreach (used[i]) begin
          repeat (2)
            word[32 * random.below(8) +: 32] = random.next() & random.next();
          set.reach[s][used[i]][256 * g +: 256] = word;
        end
      end
    end
    return set;
  endfunction

  // Load a set with its words in a random order across slices
  // Reach stage words and their commit stay together and in order within a slice, because the writes are
  // planned against the staged word. Some class words are first written with other values.
  task automatic load_shuffled(nfa_pattern_set set);
    access_t writes [$];
    access_t early [$];
    access_t order [$];
    int unit_first [$];
    int unit_count [$];
    int free_units [$];
    int reach_units [SLICES][$];
    int remaining;

    if (model.enable != STATE_FALSE)
      set_enable(1'b0);
    wait_idle(20000, 1'b0);

    // Cut every slice's writes into units
    for (int s = 0; s < slices; s++) begin
      access_t list [$];
      int first;
      set.writes(model, s, 1'b0, list);
      first = -1;
      foreach (list[i]) begin
        int offset;
        offset = int'(list[i].address & 32'hFFF);
        writes.push_back(list[i]);
        if (offset >= OFFSET_STAGE) begin
          if (first < 0)
            first = writes.size() - 1;
          if (offset == OFFSET_COMMIT) begin
            unit_first.push_back(first);
            unit_count.push_back(writes.size() - first);
            reach_units[s].push_back(unit_first.size() - 1);
            first = -1;
          end
        end else begin
          unit_first.push_back(writes.size() - 1);
          unit_count.push_back(1);
          free_units.push_back(unit_first.size() - 1);
          if (offset < OFFSET_START && random.chance(25)) begin
            access_t other;
            other = list[i];
            other.wdata = random.next() & 32'h3F3F3F3F;
            early.push_back(other);
          end
        end
      end
    end

    // Merge the units at random
    order = early;
    remaining = free_units.size();
    for (int s = 0; s < slices; s++)
      remaining += reach_units[s].size();
    while (remaining > 0) begin
      int pick;
      int unit;
      pick = random.below(remaining);
      if (pick < free_units.size()) begin
        unit = free_units[pick];
        free_units.delete(pick);
      end else begin
        pick -= free_units.size();
        for (int s = 0; s < slices; s++) begin
          if (pick >= 0 && pick < reach_units[s].size()) begin
            unit = reach_units[s].pop_front();
            pick = -1;
          end else if (pick >= 0) begin
            pick -= reach_units[s].size();
          end
        end
      end
      for (int i = 0; i < unit_count[unit]; i++)
        order.push_back(writes[unit_first[unit] + i]);
      remaining--;
    end
    note($sformatf("  %0d table writes in random order, %0d of them early class words", order.size(), early.size()));

    // Write in batches
    while (order.size() > 0) begin
      pending_batch.delete();
      while (order.size() > 0 && pending_batch.size() < 128)
        pending_batch.push_back(order.pop_front());
      foreach (pending_batch[i])
        pending_batch[i].prot = 4'(random.next());
      perform_batch();
    end
  endtask

  // Random bytes of every value with percent escapes
  function automatic nfa_segment random_segment(int flow, bit start, int length);
    nfa_segment segment;
    string hex;
    hex = "0123456789abcdefABCDEF";
    segment = new(flow, start);
    while (segment.bytes.size() < length) begin
      if (random.chance(6)) begin
        segment.bytes.push_back(PERCENT);
        repeat (random.below(3))
          segment.bytes.push_back(hex[random.below(hex.len())]);
      end else begin
        segment.bytes.push_back(8'(random.next()));
      end
    end
    while (segment.bytes.size() > length)
      void'(segment.bytes.pop_back());
    return segment;
  endfunction

  // Probe tables over the random start bits
  // Every accept bit is set, the probe byte has the last class, which reaches every position, and every other
  // byte has a class that reaches none. On a new flow the first probe byte then sends one event for each start
  // bit, and no other byte value sends any. A start word left at zero gets one bit, so that every word is read.
  localparam bit [7:0] PROBE_BYTE = "~";
  localparam int PROBE_CLASS = CLASSES - 1;

  function automatic void probe_tables(nfa_pattern_set set);
    for (int s = 0; s < SLICES; s++) begin
      int empty_class;
      empty_class = 0;
      while (set.class_used[s][empty_class] || empty_class == PROBE_CLASS)
        empty_class++;
      set.class_used[s] = '0;
      set.class_used[s][empty_class] = 1'b1;
      set.class_used[s][PROBE_CLASS] = 1'b1;
      for (int b = 0; b < 256; b++)
        set.class_map[s][b] = 6'(empty_class);
      set.class_map[s][PROBE_BYTE] = 6'(PROBE_CLASS);
      set.reach[s][empty_class] = '0;
      set.reach[s][PROBE_CLASS] = '0;
      for (int p = 0; p < positions; p++) begin
        set.accept_bits[s][p] = 1'b1;
        set.reach[s][PROBE_CLASS][p] = 1'b1;
      end
      for (int w = 0; w < positions / 32; w++)
        if (set.start_bits[s][32 * w +: 32] == '0)
          set.start_bits[s][32 * w + random.below(32)] = 1'b1;
    end
  endfunction

  // Every byte value but the probe byte, with the percent sign escaped
  function automatic nfa_segment all_but_probe(int flow);
    nfa_segment segment;
    segment = new(flow, 1'b1, "");
    for (int b = 0; b < 256; b++) begin
      if (8'(b) == PERCENT) begin
        segment.bytes.push_back(PERCENT);
        segment.bytes.push_back("2");
        segment.bytes.push_back("5");
      end else if (8'(b) != PROBE_BYTE) begin
        segment.bytes.push_back(8'(b));
      end
    end
    return segment;
  endfunction

  task automatic test_random();
    nfa_pattern_set set;
    nfa_pattern_set tables;
    string needles [$];
    limit_ns = 300000.0;

    // Scan random bytes through random tables over every position
    step = "random: random tables";
    note("random: random tables over every position");
    tables = random_tables();
    load_shuffled(tables);
    set_enable(1'b1);
    for (int part = 0; part < 2; part++) begin
      int sent;
      note($sformatf("random: random bytes on every flow, part %0d", part));
      sink.mode = part == 0 ? SINK_ALWAYS : SINK_RANDOM;
      sink.percent = 80;
      source.gap_percent = 5 * part;
      sent = 0;
      while (sent < 2000) begin
        int length;
        length = random.range(0, 48);
        source.queue.push_back(random_segment(traffic.pick_flow(FLOWS), random.chance(4), length));
        sent += length;
      end
      wait_sent(80000);
      check_counters();
      wait_idle(80000);
    end

    // Read every start bit and class back through the probe tables
    step = "random: start bits and classes";
    note("random: every start bit through two probe bytes, every other byte value without an event");
    probe_tables(tables);
    load(tables);
    set_enable(1'b1);
    send(63, 1'b1, {string'(PROBE_BYTE), string'(PROBE_BYTE)});
    wait_idle();
    source.queue.push_back(all_but_probe(62));
    wait_idle();

    // Read every accept bit of slice 0 back through both bytes of a pair
    // The other slices keep their random start bits, which holds the events near 4,000 at 1,792 positions.
    step = "random: accept bits";
    note("random: every start bit of slice 0 set, every accept bit through two probe bytes");
    for (int p = 0; p < positions; p++)
      tables.start_bits[0][p] = 1'b1;
    load(tables);
    set_enable(1'b1);
    send(61, 1'b1, {string'(PROBE_BYTE), string'(PROBE_BYTE)});
    wait_idle();

    for (int round = 0; round < 1; round++) begin
      step = $sformatf("random: round %0d", round);
      note($sformatf("random: round %0d", round));
      set = random_patterns(needles);
      load(set);
      set_enable(1'b1);
      sink.mode = random.below(5);
      sink.percent = random.range(30, 95);
      sink.high_cycles = random.range(1, 6);
      sink.low_cycles = random.range(1, 6);
      source.gap_percent = random.below(40);
      void'(queue_traffic(random.range(1500, 3000), random.range(2, 64), 0, random.range(4, 700), needles,
                          random.range(5, 40), random.below(8), random.below(10), 1'b0));

      // Disable in mid-segment, then enable again
      if (round % 2 == 0) begin
        while (!model.segment_open)
      @(posedge clk);
        set_enable(1'b0);
        wait_cycles(random.range(50, 500));
        set_enable(1'b1);
      end
      if (sink.mode == SINK_LOW) begin
        wait_cycles(random.range(200, 2000));
        sink.mode = SINK_RANDOM;
      end
      wait_sent(80000);
      check_counters();
      wait_idle(80000);
    end
    source.gap_percent = 0;
    sink.mode = SINK_ALWAYS;
  endtask

  // Run the chosen test
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    words = new(random);
    traffic = new(random, words);
    note($sformatf("test %s, seed %0d, clk %.3f ns, hclk %.3f ns", test, seed, period_ns, HCLK_PERIOD));
    power_up(test == "reset_minimum" ? RESET_EDGES : 24);
    step = "discover";
    discover();
    case (test)
      "workload": test_workload();
      "tables": test_tables();
      "streams": test_streams();
      "decode": test_decode();
      "flows": test_flows();
      "reload": test_reload();
      "idle_events": test_idle_events();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_minimum": test_reset_minimum();
      "reset_sweep": test_reset_sweep();
      "random": test_random();
      "prefetch": test_prefetch();
      "idle": test_idle();
      default: fail($sformatf("no test named %s", test));
    endcase

    // Drain and close
    step = "final drain";
    sink.mode = SINK_ALWAYS;
    source.hold = 1'b0;
    wait_idle(40000);
    check_counters();
    board.collect_model_problems();
    note($sformatf("%0d beats, %0d payload bytes, %0d decoded bytes, %0d events, %0d cycles",
                   board.beats_taken, board.bytes_taken, model.decoded_bytes, board.events_taken, cycle));
    if (board.errors + ahb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", board.errors + ahb.errors);
    $finish;
  end

endmodule
