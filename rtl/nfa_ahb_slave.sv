// AHB-Lite slave

module nfa_ahb_slave (
  input  logic        hclk,
  // hresetn inverted: AHB-Lite releases it synchronously after a rising edge of hclk
  input  logic        reset,
  input  logic        scan_en,

  // Bus
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  // IDLE and BUSY differ only in bit 0, and both are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Crossing to the core
  output logic        request,
  output logic [15:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_async,
  input  logic        response_ok_async,
  input  logic [31:0] response_rdata_async,
  input  logic        core_reset_n_async
);

  localparam logic [31:0] ID_VALUE = 32'h4E46_4131;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] BRIDGE_ADDRESS = 16'h001C;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    DATA,
    HOLD,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        acknowledge_seen;
  logic        core_running;

  logic        take;
  logic        local_address;
  logic        address_clock;
  logic        data_clock;
  logic        rdata_clock;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        request_next;

  // Synchronize the acknowledge and the core reset
  nfa_sync u_acknowledge_sync (
    .clk        (hclk),
    .data_async (acknowledge_async),
    .data_sync  (acknowledge_seen)
  );

  nfa_sync u_core_reset_sync (
    .clk        (hclk),
    .data_async (core_reset_n_async),
    .data_sync  (core_running)
  );

  // Take a transfer while no data phase of ours is pending and the slave is out of reset
  // The request's address and direction then stay as they are through a reset, while the core may still see the request.
  assign take = ~reset & ahb_sel & ahb_trans[1] & ahb_ready & ahb_readyout;
  assign local_address = (ahb_addr == ID_ADDRESS) | (ahb_addr == BRIDGE_ADDRESS);

  // Capture the address phase
  nfa_clock_gate u_gate_address (
    .clk         (hclk),
    .enable      (take),
    .test_enable (scan_en),
    .clk_gated   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= ahb_addr[15:2];
    request_write <= ahb_write;
  end

  // Capture the write data in the first data phase cycle
  nfa_clock_gate u_gate_data (
    .clk         (hclk),
    .enable      (state == DATA),
    .test_enable (scan_en),
    .clk_gated   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_wdata <= ahb_wdata;
  end

  // Choose the next state
  // A request rises only while the returned acknowledge is low, so a stale acknowledge never completes an access.
  always_comb begin
    state_next = state;
    request_next = request;
    rdata_load = 1'b0;
    rdata_next = response_rdata_async;

    case (state)
      LOCAL: begin
        state_next = IDLE;
        rdata_load = 1'b1;
        rdata_next = ({request_address, 2'b00} == ID_ADDRESS) ? ID_VALUE : {31'd0, core_running};
      end
      DATA,
      HOLD: begin
        if (~core_running) begin
          state_next = ERROR_FIRST;
        end else if (~acknowledge_seen) begin
          state_next = WAIT;
          request_next = 1'b1;
        end else begin
          state_next = HOLD;
        end
      end
      WAIT: begin
        if (~core_running) begin
          state_next = ERROR_FIRST;
          request_next = 1'b0;
        end else if (acknowledge_seen) begin
          request_next = 1'b0;
          if (response_ok_async) begin
            state_next = IDLE;
            rdata_load = ~request_write;
          end else begin
            state_next = ERROR_FIRST;
          end
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase

    if (take) begin
      if ((ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00)) begin
        state_next = ERROR_FIRST;
      end else if (local_address) begin
        state_next = ahb_write ? ERROR_FIRST : LOCAL;
      end else if (~core_running) begin
        state_next = ERROR_FIRST;
      end else begin
        state_next = DATA;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else begin
      state <= state_next;
      request <= request_next;
      ahb_readyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      ahb_resp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // Return read data
  nfa_clock_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (rdata_load | reset),
    .test_enable (scan_en),
    .clk_gated   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      ahb_rdata <= 32'd0;
    end else begin
      ahb_rdata <= rdata_next;
    end
  end

endmodule
