// Core registers and configuration sequencer

module nfa_core_regs
  import nfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Request from the fabric side
  input  logic                     request_async,
  input  logic [15:2]              request_address,
  input  logic                     request_write,
  input  logic [31:0]              request_wdata,
  output logic                     acknowledge,
  output logic                     response_ok,
  output logic [31:0]              response_rdata,

  // Engine status
  input  logic                     enable_applied,
  input  logic                     engine_idle,
  input  logic                     segment_accepted,
  input  logic                     event_taken,
  output logic                     control_enable,

  // Configuration bus
  output logic                     cfg_wake,
  input  logic                     transfer_allowed,
  output logic [SLICES-1:0]        cfg_valid,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]              cfg_wdata,
  output logic                     cfg_clear
);

  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(SLICES), 16'(POSITIONS)};
  localparam int MASK_WORDS = POSITIONS / 32;

  typedef enum logic [2:0] {
    ARMING,
    READY,
    EXECUTE,
    CONFIGURE,
    RESPOND,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        request_seen;

  logic        capture;
  logic        capture_clock;
  logic [15:2] address;
  logic        write;
  logic [31:0] wdata;

  logic [1:0]  idle_age;
  logic        status_idle;
  logic [31:0] segments;
  logic [31:0] events;
  logic        segments_clock;
  logic        events_clock;
  logic        event_counted;

  logic        table_access;
  logic [1:0]  table_slice;
  logic [9:0]  table_word;
  logic        table_address_valid;
  logic        table_write_legal;
  logic        read_ok;
  logic [31:0] read_value;
  logic        write_ok;

  logic        response_load;
  logic        response_clock;
  logic        response_ok_next;
  logic [31:0] response_rdata_next;
  logic        cfg_load;
  logic        cfg_clock;

  // Synchronize the request
  nfa_sync u_request_sync (
    .clk        (clk),
    .data_async (request_async),
    .data_sync  (request_seen)
  );

  // Capture the request while it is held stable
  assign capture = (state == READY) & request_seen;

  nfa_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_gated   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    address <= request_address;
    write <= request_write;
    wdata <= request_wdata;
  end

  // Debounce the idle condition
  // The slices' busy flags and credits arrive through registers, so idle must hold for a few cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_age <= 2'd3;
    end else if (~engine_idle) begin
      idle_age <= 2'd0;
    end else if (idle_age != 2'd3) begin
      idle_age <= idle_age + 2'd1;
    end
  end

  assign status_idle = (idle_age == 2'd3);

  // Count segments and events
  nfa_clock_gate u_gate_segments (
    .clk         (clk),
    .enable      (segment_accepted | reset),
    .test_enable (scan_en),
    .clk_gated   (segments_clock)
  );

  always_ff @(posedge segments_clock) begin
    if (reset) begin
      segments <= 32'd0;
    end else begin
      segments <= segments + 32'd1;
    end
  end

  // Count an event a cycle after it is taken
  // The handshake comes late from the match port, so it is registered ahead
  // of the counter's clock gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_counted <= 1'b0;
    end else begin
      event_counted <= event_taken;
    end
  end

  nfa_clock_gate u_gate_events (
    .clk         (clk),
    .enable      (event_counted | reset),
    .test_enable (scan_en),
    .clk_gated   (events_clock)
  );

  always_ff @(posedge events_clock) begin
    if (reset) begin
      events <= 32'd0;
    end else begin
      events <= events + 32'd1;
    end
  end

  // Decode a table address
  assign table_access = (address[15:14] == 2'b01);
  assign table_slice = address[13:12];
  assign table_word = address[11:2];

  always_comb begin
    table_address_valid = 1'b0;
    if (table_word[9] == 1'b0) begin
      case (table_word[8:6])
        3'd0:    table_address_valid = 1'b1;
        3'd1,
        3'd2,
        3'd3:    table_address_valid = (table_word[5:0] < 6'(MASK_WORDS));
        3'd4:    table_address_valid = (table_word[5:0] < 6'd8)
                                     | ((table_word[5:0] == 6'd8) & (wdata[10:8] < 3'(GROUPS)));
        default: table_address_valid = 1'b0;
      endcase
    end
  end

  assign table_write_legal = table_access & write & table_address_valid
                           & ~control_enable & ~enable_applied & status_idle;

  // Decode a register access
  always_comb begin
    read_ok = 1'b0;
    read_value = 32'd0;
    write_ok = 1'b0;
    case ({address[15:2], 2'b00})
      16'h0004: begin
        read_ok = 1'b1;
        read_value = PARAMS_VALUE;
      end
      16'h0008: begin
        read_ok = 1'b1;
        read_value = {31'd0, control_enable};
        write_ok = 1'b1;
      end
      16'h000C: begin
        read_ok = 1'b1;
        read_value = {30'd0, status_idle, enable_applied};
      end
      16'h0010: begin
        read_ok = 1'b1;
        read_value = segments;
      end
      16'h0014: begin
        read_ok = 1'b1;
        read_value = events;
      end
      default: begin
        read_ok = 1'b0;
      end
    endcase
  end

  // Step through one access
  // A request is served only once it has been seen low since the last reset or acknowledge, so one that the
  // fabric side raised before a core reset, and ends with ERROR, is never performed. A fabric reset drops the
  // request, which ends any access in progress here.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ARMING;
      acknowledge <= 1'b0;
      control_enable <= 1'b0;
    end else begin
      case (state)
        ARMING: begin
          if (~request_seen) begin
            state <= READY;
          end
        end
        READY: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (table_write_legal) begin
            state <= CONFIGURE;
          end else begin
            if (write & write_ok) begin
              control_enable <= wdata[0];
            end
            state <= RESPOND;
          end
        end
        CONFIGURE: begin
          if (transfer_allowed) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGED;
        end
        default: begin
          if (~request_seen) begin
            acknowledge <= 1'b0;
            state <= READY;
          end
        end
      endcase
    end
  end

  // Hold the verdict and read data from the load before the acknowledge until the next access
  // The fabric side reads them only while it sees the acknowledge, and every acknowledge follows a load, so they
  // have no reset: a core reset must not change them while the fabric side may still see the acknowledge.
  assign response_load = ((state == EXECUTE) & ~table_write_legal)
                       | ((state == CONFIGURE) & transfer_allowed);
  assign response_ok_next = (state == CONFIGURE) | (write ? write_ok : read_ok);
  assign response_rdata_next = read_value;

  nfa_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .clk_gated   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_ok <= response_ok_next;
    response_rdata <= response_rdata_next;
  end

  // Check that the response stands still while the acknowledge is high
  // A load at an edge at which the acknowledge was high could change the response under the fabric side's sampling.
  // Checks start after the first reset, since registers power up at random.
`ifndef SYNTHESIS
  bit          response_reset_seen = 1'b0;
  logic        acknowledge_before;
  logic        response_ok_before;
  logic [31:0] response_rdata_before;

  always @(posedge clk) begin
    response_reset_seen <= response_reset_seen | reset;
    acknowledge_before <= acknowledge;
    response_ok_before <= response_ok;
    response_rdata_before <= response_rdata;
  end

  always @(negedge clk) begin
    if (response_reset_seen && acknowledge_before === 1'b1) begin
      assert (response_ok === response_ok_before && response_rdata === response_rdata_before)
        else $error("core registers: response changed at an edge with the acknowledge high (ok %b to %b, data 0x%08h to 0x%08h)",
                    response_ok_before, response_ok, response_rdata_before, response_rdata);
    end
  end
`endif

  // Send an accepted table write to its slice and clear every slice's vectors
  assign cfg_wake = (state == CONFIGURE);
  assign cfg_load = (state == CONFIGURE) & transfer_allowed;

  nfa_clock_gate u_gate_cfg (
    .clk         (clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .clk_gated   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    cfg_addr <= table_word[CFG_ADDR_BITS-1:0];
    cfg_wdata <= wdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
      cfg_clear <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        cfg_valid[s] <= cfg_load & (table_slice == 2'(s));
      end
      cfg_clear <= cfg_load;
    end
  end

endmodule
