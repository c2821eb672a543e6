// Hit slot order and event output

module nfa_slice_hits
  import nfa_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         update_load,
  input  logic                         update_target,
  input  logic [FLOW_BITS-1:0]         update_flow,
  input  logic [OFFSET_BITS-1:0]       update_offset,
  input  logic [1:0]                   update_delta,

  input  logic [GROUPS*CHUNKS-1:0]     flags,
  input  logic [GROUPS-1:0]            out_valid,
  input  logic [GROUPS-1:0]            out_single,
  input  logic [GROUPS*4-1:0]          out_word,
  input  logic [GROUPS*16-1:0]         out_bits,
  input  logic [GROUPS-1:0]            out_slot,
  input  logic [GROUPS-1:0]            out_byte,

  output logic [GROUPS-1:0]            select_active,
  output logic                         select_slot,
  output logic                         select_byte,
  output logic                         extract_enable,
  output logic                         move_out,
  output logic [1:0]                   slot_free,

  input  logic                         event_credit,
  output logic                         event_valid,
  output logic [FLOW_BITS-1:0]         event_flow,
  output logic [POSITION_BITS-1:0]     event_position,
  output logic [OFFSET_BITS-1:0]       event_offset,

  output logic                         hits_busy,
  output logic                         credits_outstanding
);

  localparam int RANKS = CHUNKS * GROUPS;
  localparam int CREDIT_BITS = $clog2(EVENT_CREDITS + 1);

  logic                        older;
  logic [1:0][FLOW_BITS-1:0]   meta_flow;
  logic [1:0][OFFSET_BITS-1:0] meta_offset0;
  logic [1:0][OFFSET_BITS-1:0] meta_offset1;

  logic [RANKS-1:0]            ordered;
  logic                        chosen;
  logic [1:0]                  slot_any;

  logic                        out_any;
  logic                        any_single;
  logic                        emptying;
  logic [GROUP_BITS-1:0]       out_group;
  logic [3:0]                  gathered_word;
  logic [15:0]                 gathered_bits;
  logic [3:0]                  low_index;
  logic                        bits_seen;
  logic                        gathered_slot;
  logic                        gathered_byte;

  logic                        credit_in;
  logic [CREDIT_BITS-1:0]      credits;
  logic                        credit_ok;

  // Track which slot is older
  always_ff @(posedge clock) begin
    if (reset) begin
      older <= 1'b0;
    end else if (update_load) begin
      older <= ~update_target;
    end
  end

  // Record flow and offsets of each loaded pair
  for (genvar slot = 0; slot < 2; slot++) begin : g_meta
    logic                   meta_clock;
    logic [FLOW_BITS-1:0]   flow;
    logic [OFFSET_BITS-1:0] offset0;
    logic [OFFSET_BITS-1:0] offset1;

    nfa_clock_gate u_gate (
      .clk(clock),
      .enable(update_load & (update_target == 1'(slot))),
      .test_enable(test_enable),
      .clk_gated(meta_clock)
    );

    always_ff @(posedge meta_clock) begin
      flow <= update_flow;
      offset0 <= update_offset;
      offset1 <= update_offset + OFFSET_BITS'(update_delta);
    end

    assign meta_flow[slot] = flow;
    assign meta_offset0[slot] = offset0;
    assign meta_offset1[slot] = offset1;
  end

  // Choose the next chunk in scan order
  // The order is the older slot first, then the first byte, then the group.
  always_comb begin
    for (int rank = 0; rank < 2 * GROUPS; rank++) begin
      ordered[rank] = older ? flags[CHUNKS * (rank % GROUPS) + 2 + rank / GROUPS]
                            : flags[CHUNKS * (rank % GROUPS) + rank / GROUPS];
      ordered[2 * GROUPS + rank] = older ? flags[CHUNKS * (rank % GROUPS) + rank / GROUPS]
                                         : flags[CHUNKS * (rank % GROUPS) + 2 + rank / GROUPS];
    end
  end

  always_comb begin
    chosen = 1'b0;
    select_active = '0;
    select_slot = 1'b0;
    select_byte = 1'b0;
    for (int rank = 0; rank < RANKS; rank++) begin
      if (!chosen && ordered[rank]) begin
        chosen = 1'b1;
        select_active[rank % GROUPS] = 1'b1;
        select_slot = (rank < 2 * GROUPS) ? older : ~older;
        select_byte = 1'((rank / GROUPS) % 2);
      end
    end
  end

  // Gather the taken hit
  // At most one group holds a hit, and the others hold zeros.
  always_comb begin
    out_any = |out_valid;
    any_single = |out_single;
    out_group = '0;
    gathered_word = '0;
    gathered_bits = '0;
    gathered_slot = |out_slot;
    gathered_byte = |out_byte;
    for (int group = 0; group < GROUPS; group++) begin
      if (out_valid[group]) begin
        out_group = out_group | GROUP_BITS'(group);
      end
      gathered_word = gathered_word | out_word[4 * group +: 4];
      gathered_bits = gathered_bits | out_bits[16 * group +: 16];
    end
  end

  // Encode the lowest bit of the word
  always_comb begin
    low_index = '0;
    bits_seen = 1'b0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (gathered_bits[bit_index] && !bits_seen) begin
        low_index = 4'(bit_index);
      end
      bits_seen = bits_seen | gathered_bits[bit_index];
    end
  end

  // Count the event credits
  always_ff @(posedge clock) begin
    credit_in <= event_credit;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= CREDIT_BITS'(EVENT_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(move_out) + CREDIT_BITS'(credit_in);
    end
  end

  // Let a group take a word only while no other word is held
  assign credit_ok = credits != 0;
  assign move_out = out_any & credit_ok;
  assign emptying = any_single & move_out;
  assign extract_enable = ~out_any | emptying;

  // Free a slot once its hits have left
  always_comb begin
    slot_any = '0;
    for (int group = 0; group < GROUPS; group++) begin
      slot_any[0] = slot_any[0] | flags[CHUNKS * group] | flags[CHUNKS * group + 1];
      slot_any[1] = slot_any[1] | flags[CHUNKS * group + 2] | flags[CHUNKS * group + 3];
    end
  end

  assign slot_free[0] = ~slot_any[0] & ~(out_any & ~gathered_slot & ~emptying);
  assign slot_free[1] = ~slot_any[1] & ~(out_any & gathered_slot & ~emptying);

  // Send one event a cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_flow <= '0;
      event_position <= '0;
      event_offset <= '0;
    end else begin
      event_valid <= move_out;
      event_flow <= move_out ? meta_flow[gathered_slot] : '0;
      event_position <= move_out ? {out_group, gathered_word, low_index} : '0;
      event_offset <= ~move_out ? '0
                    : gathered_byte ? meta_offset1[gathered_slot]
                    : meta_offset0[gathered_slot];
    end
  end

  assign hits_busy = (|slot_any) | out_any | event_valid;
  assign credits_outstanding = credits != CREDIT_BITS'(EVENT_CREDITS);

endmodule
