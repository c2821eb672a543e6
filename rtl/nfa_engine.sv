// Content scanning engine

module nfa_engine
  import nfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Ingress stream
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [6:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Match stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // AHB-Lite slave
  input  logic        ahb_sel,
  // The slave decodes the low half of the address only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  // Bursts are served as single transfers, and protection is ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_burst,
  input  logic [3:0]  ahb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Scan
  input  logic        scan_en,
  // The spine's own chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  // Resets
  logic                                core_reset_n;
  logic                                core_reset;
  logic                                ingress_reset_n;
  logic                                match_reset_n;
  logic                                fabric_reset;

  // Ingress and segment list
  logic                                ingress_ready;
  logic                                enable_applied;
  logic                                segment_accepted;
  logic                                ingress_idle;
  logic                                beat_valid;
  logic [63:0]                         beat_data;
  logic                                beat_last;
  logic [3:0]                          beat_bytes;
  logic                                beat_taken;
  logic [3:0]                          reader_index;
  logic [7:0]                          reader_last_beat;
  logic                                reader_complete;
  logic [3:0]                          reader_last_keep;
  logic                                next_inside;
  logic                                next_exists;
  logic [FLOW_BITS-1:0]                next_flow;
  logic                                next_start;
  logic                                list_release;
  logic                                list_empty;

  // Segment buffer
  logic                                window_valid;
  logic [63:0]                         window_data;
  logic [3:0]                          window_bytes;
  logic                                window_last;
  logic                                window_taken;
  logic                                buffer_empty;

  // Normalizer and flow table
  logic                                record_request;
  logic                                record_ready;
  logic [OFFSET_BITS-1:0]              record_offset;
  logic [1:0]                          record_phase;
  logic [3:0]                          record_digit;
  logic                                record_consume;
  logic                                writeback_ready;
  logic                                writeback_load;
  logic [FLOW_BITS-1:0]                writeback_flow;
  logic [OFFSET_BITS-1:0]              writeback_base;
  logic [2:0]                          writeback_consumed;
  logic [1:0]                          writeback_phase;
  logic [3:0]                          writeback_digit;
  logic                                normalizer_busy;

  // Pair stream
  logic                                pair_allowed;
  logic                                transfer_allowed;
  logic                                cfg_allowed;
  logic                                pair_load;
  logic                                pair_emit;
  logic                                pair_first;
  logic                                pair_start;
  logic [1:0]                          pair_count;
  logic [7:0]                          pair_byte0;
  logic [7:0]                          pair_byte1;
  logic [1:0]                          pair_delta;
  logic [FLOW_BITS-1:0]                pair_flow;
  logic [OFFSET_BITS-1:0]              pair_offset;
  logic                                announce;
  logic [FLOW_BITS-1:0]                announce_flow;
  logic                                broadcast_idle;
  logic                                work_pending;

  // Slice ports
  logic [SLICES-1:0]                   slice_reset;
  logic [SLICES-1:0]                   slice_wake;
  logic                                slice_pair_valid;
  logic                                slice_pair_first;
  logic                                slice_pair_start;
  logic [1:0]                          slice_pair_count;
  logic [7:0]                          slice_pair_byte0;
  logic [7:0]                          slice_pair_byte1;
  logic [1:0]                          slice_pair_delta;
  logic [FLOW_BITS-1:0]                slice_pair_flow;
  logic [OFFSET_BITS-1:0]              slice_pair_offset;
  logic [SLICES-1:0]                   slice_pair_credit;
  logic                                slice_next_valid;
  logic [FLOW_BITS-1:0]                slice_next_flow;
  logic [SLICES-1:0]                   slice_busy;
  logic [SLICES-1:0]                   slice_event_next;
  logic [SLICES-1:0]                   slice_event_valid;
  logic [SLICES-1:0][FLOW_BITS-1:0]    slice_event_flow;
  logic [SLICES-1:0][POSITION_BITS-1:0] slice_event_position;
  logic [SLICES-1:0][OFFSET_BITS-1:0]  slice_event_offset;
  logic [SLICES-1:0]                   slice_event_credit;

  // Configuration bus
  logic                                cfg_wake;
  logic [SLICES-1:0]                   cfg_valid;
  logic [CFG_ADDR_BITS-1:0]            cfg_addr;
  logic [31:0]                         cfg_wdata;
  logic                                cfg_clear;

  // Merge and registers
  logic                                merge_valid;
  logic                                event_taken;
  logic                                merge_idle;
  logic                                control_enable;
  logic                                engine_idle;

  // Crossing
  logic                                request;
  logic [15:2]                         request_address;
  logic                                request_write;
  logic [31:0]                         request_wdata;
  logic                                acknowledge;
  logic                                response_ok;
  logic [31:0]                         response_rdata;

  // Synchronize the resets in their own domains
  nfa_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (core_reset_n)
  );

  // Gate each stream port from a copy that drives nothing else
  // The ports stand on opposite edges of the die, so each gets its own copy beside it.
  nfa_reset_sync u_ingress_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (ingress_reset_n)
  );

  nfa_reset_sync u_match_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n       (match_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // Take the fabric reset as AHB-Lite gives it
  // hresetn is released synchronously after a rising edge of hclk, so the slave is out of reset in the first cycle
  // in which a master may start a transfer. The core does not see the fabric reset: the request and acknowledge
  // levels alone order the accesses across it.
  assign fabric_reset = ~hresetn;

  // Close both streams at once when the core reset asserts
  assign s_axis_tready = ingress_ready & ingress_reset_n;
  assign m_axis_tvalid = merge_valid & match_reset_n;

  nfa_ingress u_ingress (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tvalid    (s_axis_tvalid),
    .ready            (ingress_ready),
    .control_enable   (control_enable),
    .enable_applied   (enable_applied),
    .segment_accepted (segment_accepted),
    .idle             (ingress_idle),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_bytes       (beat_bytes),
    .beat_taken       (beat_taken),
    .reader_index     (reader_index),
    .reader_last_beat (reader_last_beat),
    .reader_complete  (reader_complete),
    .reader_last_keep (reader_last_keep),
    .decoder_inside   (next_inside),
    .decoder_exists   (next_exists),
    .decoder_flow     (next_flow),
    .decoder_start    (next_start),
    .decoder_release  (list_release),
    .list_empty       (list_empty)
  );

  nfa_segment_buffer u_buffer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_bytes       (beat_bytes),
    .beat_taken       (beat_taken),
    .reader_index     (reader_index),
    .reader_last_beat (reader_last_beat),
    .reader_complete  (reader_complete),
    .reader_last_keep (reader_last_keep),
    .window_valid     (window_valid),
    .window_data      (window_data),
    .window_bytes     (window_bytes),
    .window_last      (window_last),
    .window_taken     (window_taken),
    .empty            (buffer_empty)
  );

  nfa_normalizer u_normalizer (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .beat_valid         (window_valid),
    .beat_data          (window_data),
    .beat_bytes         (window_bytes),
    .beat_last          (window_last),
    .beat_taken         (window_taken),
    .next_inside        (next_inside),
    .next_exists        (next_exists),
    .next_flow          (next_flow),
    .next_start         (next_start),
    .list_release       (list_release),
    .record_request     (record_request),
    .record_ready       (record_ready),
    .record_offset      (record_offset),
    .record_phase       (record_phase),
    .record_digit       (record_digit),
    .record_consume     (record_consume),
    .writeback_ready    (writeback_ready),
    .writeback_load     (writeback_load),
    .writeback_flow     (writeback_flow),
    .writeback_base     (writeback_base),
    .writeback_consumed (writeback_consumed),
    .writeback_phase    (writeback_phase),
    .writeback_digit    (writeback_digit),
    .pair_allowed       (pair_allowed),
    .transfer_allowed   (transfer_allowed),
    .pair_load          (pair_load),
    .pair_emit          (pair_emit),
    .pair_first         (pair_first),
    .pair_start         (pair_start),
    .pair_count         (pair_count),
    .pair_byte0         (pair_byte0),
    .pair_byte1         (pair_byte1),
    .pair_delta         (pair_delta),
    .pair_flow          (pair_flow),
    .pair_offset        (pair_offset),
    .announce           (announce),
    .announce_flow      (announce_flow),
    .busy               (normalizer_busy)
  );

  nfa_flow_table u_flow_table (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .request            (record_request),
    .request_flow       (next_flow),
    .request_start      (next_start),
    .ready              (record_ready),
    .ready_offset       (record_offset),
    .ready_phase        (record_phase),
    .ready_digit        (record_digit),
    .consume            (record_consume),
    .writeback_ready    (writeback_ready),
    .writeback_load     (writeback_load),
    .writeback_flow     (writeback_flow),
    .writeback_base     (writeback_base),
    .writeback_consumed (writeback_consumed),
    .writeback_phase    (writeback_phase),
    .writeback_digit    (writeback_digit)
  );

  // Wake the slices while anything ahead of them holds work
  assign work_pending = ~ingress_idle | ~list_empty | ~buffer_empty | normalizer_busy;

  nfa_broadcast u_broadcast (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .work_pending      (work_pending),
    .cfg_wake          (cfg_wake),
    .transfer_allowed  (transfer_allowed),
    .cfg_allowed       (cfg_allowed),
    .pair_allowed      (pair_allowed),
    .pair_load         (pair_load),
    .pair_emit         (pair_emit),
    .pair_first        (pair_first),
    .pair_start        (pair_start),
    .pair_count        (pair_count),
    .pair_byte0        (pair_byte0),
    .pair_byte1        (pair_byte1),
    .pair_delta        (pair_delta),
    .pair_flow         (pair_flow),
    .pair_offset       (pair_offset),
    .announce          (announce),
    .announce_flow     (announce_flow),
    .slice_reset       (slice_reset),
    .slice_wake        (slice_wake),
    .slice_pair_valid  (slice_pair_valid),
    .slice_pair_first  (slice_pair_first),
    .slice_pair_start  (slice_pair_start),
    .slice_pair_count  (slice_pair_count),
    .slice_pair_byte0  (slice_pair_byte0),
    .slice_pair_byte1  (slice_pair_byte1),
    .slice_pair_delta  (slice_pair_delta),
    .slice_pair_flow   (slice_pair_flow),
    .slice_pair_offset (slice_pair_offset),
    .slice_pair_credit (slice_pair_credit),
    .slice_next_valid  (slice_next_valid),
    .slice_next_flow   (slice_next_flow),
    .slice_busy        (slice_busy),
    .idle              (broadcast_idle)
  );

  // Slices in the order NW, NE, SW, SE
  nfa_slice u_slice0 (
    .clk            (clk),
    .reset          (slice_reset[0]),
    .wake           (slice_wake[0]),
    .pair_valid     (slice_pair_valid),
    .pair_first     (slice_pair_first),
    .pair_start     (slice_pair_start),
    .pair_count     (slice_pair_count),
    .pair_byte0     (slice_pair_byte0),
    .pair_byte1     (slice_pair_byte1),
    .pair_delta     (slice_pair_delta),
    .pair_flow      (slice_pair_flow),
    .pair_offset    (slice_pair_offset),
    .pair_credit    (slice_pair_credit[0]),
    .next_valid     (slice_next_valid),
    .next_flow      (slice_next_flow),
    .cfg_valid      (cfg_valid[0]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .event_next     (slice_event_next[0]),
    .event_valid    (slice_event_valid[0]),
    .event_flow     (slice_event_flow[0]),
    .event_position (slice_event_position[0]),
    .event_offset   (slice_event_offset[0]),
    .event_credit   (slice_event_credit[0]),
    .busy           (slice_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  nfa_slice u_slice1 (
    .clk            (clk),
    .reset          (slice_reset[1]),
    .wake           (slice_wake[1]),
    .pair_valid     (slice_pair_valid),
    .pair_first     (slice_pair_first),
    .pair_start     (slice_pair_start),
    .pair_count     (slice_pair_count),
    .pair_byte0     (slice_pair_byte0),
    .pair_byte1     (slice_pair_byte1),
    .pair_delta     (slice_pair_delta),
    .pair_flow      (slice_pair_flow),
    .pair_offset    (slice_pair_offset),
    .pair_credit    (slice_pair_credit[1]),
    .next_valid     (slice_next_valid),
    .next_flow      (slice_next_flow),
    .cfg_valid      (cfg_valid[1]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .event_next     (slice_event_next[1]),
    .event_valid    (slice_event_valid[1]),
    .event_flow     (slice_event_flow[1]),
    .event_position (slice_event_position[1]),
    .event_offset   (slice_event_offset[1]),
    .event_credit   (slice_event_credit[1]),
    .busy           (slice_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  nfa_slice u_slice2 (
    .clk            (clk),
    .reset          (slice_reset[2]),
    .wake           (slice_wake[2]),
    .pair_valid     (slice_pair_valid),
    .pair_first     (slice_pair_first),
    .pair_start     (slice_pair_start),
    .pair_count     (slice_pair_count),
    .pair_byte0     (slice_pair_byte0),
    .pair_byte1     (slice_pair_byte1),
    .pair_delta     (slice_pair_delta),
    .pair_flow      (slice_pair_flow),
    .pair_offset    (slice_pair_offset),
    .pair_credit    (slice_pair_credit[2]),
    .next_valid     (slice_next_valid),
    .next_flow      (slice_next_flow),
    .cfg_valid      (cfg_valid[2]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .event_next     (slice_event_next[2]),
    .event_valid    (slice_event_valid[2]),
    .event_flow     (slice_event_flow[2]),
    .event_position (slice_event_position[2]),
    .event_offset   (slice_event_offset[2]),
    .event_credit   (slice_event_credit[2]),
    .busy           (slice_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  nfa_slice u_slice3 (
    .clk            (clk),
    .reset          (slice_reset[3]),
    .wake           (slice_wake[3]),
    .pair_valid     (slice_pair_valid),
    .pair_first     (slice_pair_first),
    .pair_start     (slice_pair_start),
    .pair_count     (slice_pair_count),
    .pair_byte0     (slice_pair_byte0),
    .pair_byte1     (slice_pair_byte1),
    .pair_delta     (slice_pair_delta),
    .pair_flow      (slice_pair_flow),
    .pair_offset    (slice_pair_offset),
    .pair_credit    (slice_pair_credit[3]),
    .next_valid     (slice_next_valid),
    .next_flow      (slice_next_flow),
    .cfg_valid      (cfg_valid[3]),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .event_next     (slice_event_next[3]),
    .event_valid    (slice_event_valid[3]),
    .event_flow     (slice_event_flow[3]),
    .event_position (slice_event_position[3]),
    .event_offset   (slice_event_offset[3]),
    .event_credit   (slice_event_credit[3]),
    .busy           (slice_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  nfa_merge u_merge (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .event_next     (slice_event_next),
    .event_valid    (slice_event_valid),
    .event_flow     (slice_event_flow),
    .event_position (slice_event_position),
    .event_offset   (slice_event_offset),
    .event_credit   (slice_event_credit),
    .out_valid      (merge_valid),
    .out_data       (m_axis_tdata),
    .out_ready      (m_axis_tready),
    .event_taken    (event_taken),
    .idle           (merge_idle)
  );

  // Report idle when nothing is received, held, decoded, scanned or offered
  assign engine_idle = ~work_pending & broadcast_idle & merge_idle;

  nfa_core_regs u_core_regs (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .request_async        (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge          (acknowledge),
    .response_ok          (response_ok),
    .response_rdata       (response_rdata),
    .enable_applied       (enable_applied),
    .engine_idle          (engine_idle),
    .segment_accepted     (segment_accepted),
    .event_taken          (event_taken),
    .control_enable       (control_enable),
    .cfg_wake             (cfg_wake),
    .transfer_allowed     (cfg_allowed),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_clear            (cfg_clear)
  );

  nfa_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .reset                (fabric_reset),
    .scan_en              (scan_en),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr[15:0]),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_size             (ahb_size),
    .ahb_wdata            (ahb_wdata),
    .ahb_ready            (ahb_ready),
    .ahb_readyout         (ahb_readyout),
    .ahb_rdata            (ahb_rdata),
    .ahb_resp             (ahb_resp),
    .request              (request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_wdata        (request_wdata),
    .acknowledge_async    (acknowledge),
    .response_ok_async    (response_ok),
    .response_rdata_async (response_rdata),
    .core_reset_n_async   (core_reset_n)
  );

  // Tie the spine's own chains until they are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
