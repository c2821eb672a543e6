// Hit order and event output

module nfa_slice_hits
  import nfa_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,

  input  logic                         update_load,
  input  logic                         update_target,
  input  logic [FLOW_BITS-1:0]         update_flow,
  input  logic [OFFSET_BITS-1:0]       update_offset,
  input  logic [1:0]                   update_delta,

  input  logic [GROUPS*CHUNKS-1:0]     flags,
  input  logic [GROUPS-1:0]            head_valid,
  input  logic [GROUPS*4-1:0]          head_word,
  input  logic [GROUPS*4-1:0]          head_bit,
  input  logic [GROUPS-1:0]            rank_valid,
  input  logic [GROUPS*TAG_BITS-1:0]   rank_tag,
  input  logic [GROUPS-1:0]            rank_second,

  output logic [2*TAG_BITS-1:0]        slot_tag,
  output logic [GROUPS-1:0]            drain,
  output logic                         tags_free,

  input  logic                         event_credit,
  output logic                         event_next,
  output logic                         event_valid,
  output logic [FLOW_BITS-1:0]         event_flow,
  output logic [POSITION_BITS-1:0]     event_position,
  output logic [OFFSET_BITS-1:0]       event_offset,

  output logic                         hits_busy,
  output logic                         credits_outstanding
);

  localparam int TAGS = 2 ** TAG_BITS;
  localparam int CREDIT_BITS = $clog2(EVENT_CREDITS + 1);
  // Pairs that can still take a tag after the check at the class stage
  localparam int TAGS_AHEAD = 3;

  typedef struct packed {
    logic [FLOW_BITS-1:0]   flow;
    logic [OFFSET_BITS-1:0] offset;
    logic [1:0]             delta;
  } meta_t;

  logic                        shown_valid;
  logic                        shown_slot;
  meta_t                       shown_meta;
  logic                        meta_clock;
  logic [1:0]                  slot_any;
  logic                        allocate;
  logic [TAG_BITS:0]           write_tag;
  logic [TAG_BITS:0]           oldest_tag;
  logic [TAG_BITS:0]           live_tags;
  logic [1:0][TAG_BITS-1:0]    stored_tag;
  meta_t [TAGS-1:0]            ring;

  logic [TAG_BITS-1:0]         current_tag;
  logic [TAG_BITS-1:0]         following_tag;
  logic [3:0][GROUPS-1:0]      rank;
  logic [3:0]                  rank_any;
  logic [GROUPS-1:0]           candidates;
  logic [GROUPS-1:0]           winner;
  logic                        found;
  logic                        chosen_following;
  logic                        chosen_second;
  logic                        winner_following;
  logic                        winner_second;
  logic [GROUP_BITS-1:0]       winner_group;
  logic [3:0]                  winner_word;
  logic [3:0]                  winner_bit;
  meta_t                       current_meta;
  meta_t                       following_meta;
  logic [OFFSET_BITS-1:0]      current_offset;
  logic [OFFSET_BITS-1:0]      following_offset;
  logic                        idle_now;

  logic                        credit_in;
  logic [CREDIT_BITS-1:0]      credits;
  logic [CREDIT_BITS-1:0]      credits_next;
  logic                        move_out;
  logic [GROUPS-1:0]           drain_next;

  // Keep the pair whose hits become visible
  always_ff @(posedge clock) begin
    if (reset) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= update_load;
    end
  end

  nfa_clock_gate u_gate_meta (
    .clk(clock),
    .enable(update_load),
    .test_enable(test_enable),
    .clk_gated(meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    shown_slot <= update_target;
    shown_meta.flow <= update_flow;
    shown_meta.offset <= update_offset;
    shown_meta.delta <= update_delta;
  end

  // Find the slots that hold hits
  always_comb begin
    slot_any = '0;
    for (int group = 0; group < GROUPS; group++) begin
      slot_any[0] = slot_any[0] | flags[CHUNKS * group] | flags[CHUNKS * group + 1];
      slot_any[1] = slot_any[1] | flags[CHUNKS * group + 2] | flags[CHUNKS * group + 3];
    end
  end

  // Give a tag to each pair with hits
  // The record is written for every shown pair, and the tag is kept only when the pair has hits.
  assign allocate = shown_valid & slot_any[shown_slot];

  for (genvar tag = 0; tag < TAGS; tag++) begin : g_ring
    logic  ring_clock;
    meta_t record;

    nfa_clock_gate u_gate (
      .clk(clock),
      .enable(shown_valid & (write_tag[TAG_BITS-1:0] == TAG_BITS'(tag))),
      .test_enable(test_enable),
      .clk_gated(ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      record <= shown_meta;
    end

    assign ring[tag] = record;
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (shown_valid && shown_slot == 1'(slot)) begin
        stored_tag[slot] <= write_tag[TAG_BITS-1:0];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_tag
    assign slot_tag[TAG_BITS * slot +: TAG_BITS] = (shown_valid && shown_slot == 1'(slot))
                                                 ? write_tag[TAG_BITS-1:0] : stored_tag[slot];
  end

  // Rank the heads of the next cycle
  // Only the oldest live tag and the one after it can hold the next event, and then the first byte goes
  // first and the lower group first. The winner is registered, so that each group drains its head on a
  // register and no path goes out to the groups and back.
  assign current_tag = oldest_tag[TAG_BITS-1:0] + TAG_BITS'(move_out & winner_following);
  assign following_tag = current_tag + 1'b1;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic current;
      logic following;
      current = rank_valid[group] & (rank_tag[TAG_BITS * group +: TAG_BITS] == current_tag);
      following = rank_valid[group] & (rank_tag[TAG_BITS * group +: TAG_BITS] == following_tag);
      rank[0][group] = current & ~rank_second[group];
      rank[1][group] = current & rank_second[group];
      rank[2][group] = following & ~rank_second[group];
      rank[3][group] = following & rank_second[group];
    end
    for (int level = 0; level < 4; level++) begin
      rank_any[level] = |rank[level];
    end
  end

  always_comb begin
    candidates = rank_any[0] ? rank[0] : rank_any[1] ? rank[1] : rank_any[2] ? rank[2] : rank[3];
    chosen_following = ~rank_any[0] & ~rank_any[1];
    chosen_second = rank_any[0] ? 1'b0 : rank_any[1] ? 1'b1 : ~rank_any[2];
    found = |rank_any;
  end

  always_comb begin
    winner = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (candidates[group]) begin
        winner = '0;
        winner[group] = 1'b1;
      end
    end
  end

  // Count the event credits
  always_ff @(posedge clock) begin
    credit_in <= event_credit;
  end

  assign credits_next = credits - CREDIT_BITS'(move_out) + CREDIT_BITS'(credit_in);
  assign drain_next = winner & {GROUPS{found & (credits_next != 0)}};

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= CREDIT_BITS'(EVENT_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // Register the drain of the winning head
  always_ff @(posedge clock) begin
    if (reset) begin
      drain <= '0;
    end else begin
      drain <= drain_next;
    end
  end

  // Announce the event port one cycle ahead
  // The merge unit picks its next grant from this copy, so that the grant never starts at the event port.
  always_ff @(posedge clock) begin
    if (reset) begin
      event_next <= 1'b0;
    end else begin
      event_next <= |drain_next;
    end
  end

  always_ff @(posedge clock) begin
    winner_following <= chosen_following;
    winner_second <= chosen_second;
  end

  assign move_out = |drain;

  // Gather the drained head
  always_comb begin
    winner_group = '0;
    winner_word = '0;
    winner_bit = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (drain[group]) begin
        winner_group = winner_group | GROUP_BITS'(group);
      end
      winner_word = winner_word | (head_word[4 * group +: 4] & {4{drain[group]}});
      winner_bit = winner_bit | (head_bit[4 * group +: 4] & {4{drain[group]}});
    end
  end

  // Read both candidate records
  assign current_meta = ring[oldest_tag[TAG_BITS-1:0]];
  assign following_meta = ring[oldest_tag[TAG_BITS-1:0] + 1'b1];
  assign current_offset = current_meta.offset + OFFSET_BITS'(current_meta.delta);
  assign following_offset = following_meta.offset + OFFSET_BITS'(following_meta.delta);

  // Advance the tags
  // The oldest tag follows the events out and catches up with the write tag whenever nothing is left.
  assign idle_now = ~|head_valid & ~|slot_any;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_tag <= '0;
      oldest_tag <= '0;
    end else begin
      write_tag <= write_tag + (TAG_BITS + 1)'(allocate);
      if (move_out) begin
        oldest_tag <= oldest_tag + (TAG_BITS + 1)'(winner_following);
      end else if (idle_now) begin
        oldest_tag <= write_tag;
      end
    end
  end

  assign live_tags = write_tag - oldest_tag;
  assign tags_free = live_tags <= (TAG_BITS + 1)'(TAGS - TAGS_AHEAD);

  // Send one event a cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      event_valid <= 1'b0;
      event_flow <= '0;
      event_position <= '0;
      event_offset <= '0;
    end else begin
      event_valid <= move_out;
      event_flow <= ~move_out ? '0
                  : winner_following ? following_meta.flow
                  : current_meta.flow;
      event_position <= move_out ? {winner_group, winner_word, winner_bit} : '0;
      event_offset <= ~move_out ? '0
                    : winner_following ? (winner_second ? following_offset : following_meta.offset)
                    : (winner_second ? current_offset : current_meta.offset);
    end
  end

  assign hits_busy = shown_valid | (|slot_any) | (|head_valid) | event_valid;
  assign credits_outstanding = credits != CREDIT_BITS'(EVENT_CREDITS);

endmodule
