// Bench scoreboard

`ifndef NFA_SCOREBOARD_SV
`define NFA_SCOREBOARD_SV

`include "tb/nfa_model.sv"

package nfa_scoreboard;

  import nfa_model::*;

  // Margin in hclk edges after a core reset falls by which an access must end with ERROR
  localparam int SEEN_EDGES = 5;

  // Edges after a reset edge at which the fabric view of the core is settled
  localparam int BRIDGE_EDGES = 4;

  class nfa_scoreboard;
    nfa_engine_model model;
    bit [31:0] params_value;
    int positions;
    int errors;
    longint cycle;
    realtime now;

    // Core reset history, in hclk edges
    int core_resets;
    bit core_up;
    longint fall_edge [$];
    longint up_edge [$];
    byte bridge_history [$];

    // Port history since the last core reset, and over the period that it ended
    realtime segment_times [$];
    realtime event_times [$];
    realtime period_start;
    realtime last_fall;
    realtime ended_start;
    realtime ended_segment_times [$];
    realtime ended_event_times [$];
    longint beats_taken;
    longint events_taken;
    longint bytes_taken;
    bit idle_confirmed;
    bit control_in_flight;

    // Figures
    bit latency_active;
    longint latency_max;
    int segment_probe_flow;
    longint segment_probe_start;
    longint segment_probe_cycles;
    longint first_beat_cycle;
    longint last_event_cycle;
    int rate_beats_left;
    bit rate_full;
    longint rate_first_cycle;
    longint rate_last_cycle;
    longint rate_bytes;
    longint rate_beats;
    int rate_lag;
    int rate_held [$];
    bit rate_diverged;

    function new();
      model = null;
      errors = 0;
      core_resets = 0;
      core_up = 1'b0;
      fall_edge.push_back(0);
      bridge_history.push_back(2);
      period_start = 0.0;
      last_fall = -1.0;
      ended_start = -1.0;
      idle_confirmed = 1'b0;
      control_in_flight = 1'b0;
      latency_active = 1'b0;
      latency_max = 0;
      segment_probe_flow = -1;
      segment_probe_start = -1;
      segment_probe_cycles = -1;
      first_beat_cycle = -1;
      last_event_cycle = -1;
      rate_beats_left = 0;
      rate_full = 1'b0;
      rate_first_cycle = -1;
      rate_last_cycle = -1;
      rate_bytes = 0;
      rate_beats = 0;
      rate_lag = 0;
      rate_diverged = 1'b0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %.3f ns cycle %0d: %s", now, cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    function void collect_model_problems();
      string problems [$];
      if (model == null)
        return;
      model.collect_problems(problems);
      foreach (problems[i])
        fail({"bench: ", problems[i]});
    endfunction

    // Reset edges and the fabric view of the core
    function void core_fall(longint edge_count);
      core_resets++;
      core_up = 1'b0;
      fall_edge.push_back(edge_count);
      if (model != null)
        model.core_reset();
      ended_start = period_start;
      ended_segment_times = segment_times;
      ended_event_times = event_times;
      period_start = now;
      last_fall = now;
      segment_times.delete();
      event_times.delete();
      idle_confirmed = 1'b0;
    endfunction

    function void core_rise(longint edge_count);
      core_up = 1'b1;
      up_edge.push_back(edge_count);
    endfunction

    function void hclk_edge(longint here);
      byte state;
      if (core_up)
        state = (here >= up_edge[$] + BRIDGE_EDGES) ? 1 : 2;
      else
        state = (here >= fall_edge[$] + BRIDGE_EDGES) ? 0 : 2;
      while (bridge_history.size() < here)
        bridge_history.push_back(2);
      bridge_history.push_back(state);
    endfunction

    function state_t bridge_state(longint first, longint last);
      byte value;
      if (first <= 0 || last >= bridge_history.size())
        return STATE_UNKNOWN;
      value = bridge_history[first];
      for (longint e = first; e <= last; e++)
        if (bridge_history[e] != value)
          return STATE_UNKNOWN;
      if (value == 1)
        return STATE_TRUE;
      if (value == 0)
        return STATE_FALSE;
      return STATE_UNKNOWN;
    endfunction

    // Core readiness for an access as the fabric side sees it
    function state_t core_state(longint first, longint last);
      if (first > 0 && first < bridge_history.size() && bridge_history[first] == 0)
        return STATE_FALSE;
      return bridge_state(first, last);
    endfunction

    // An access that meets a core reset must end with ERROR once the fabric side has seen the reset
    function bit must_error(longint first, longint last);
      for (int i = 1; i < fall_edge.size(); i++) begin
        longint up;
        up = (i < up_edge.size()) ? up_edge[i] : 64'h7FFFFFFFFFFFFFFF;
        if (first <= up && last > fall_edge[i] && last >= fall_edge[i] + SEEN_EDGES)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit met_core_reset(longint first, longint last);
      for (int i = 1; i < fall_edge.size(); i++) begin
        longint up;
        up = (i < up_edge.size()) ? up_edge[i] : 64'h7FFFFFFFFFFFFFFF;
        if (first <= up + BRIDGE_EDGES && last > fall_edge[i])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function longint count_until(bit events, realtime limit, bit ended = 1'b0);
      longint total;
      total = 0;
      if (ended && events) begin
        foreach (ended_event_times[i])
          if (ended_event_times[i] <= limit)
            total++;
      end else if (ended) begin
        foreach (ended_segment_times[i])
          if (ended_segment_times[i] <= limit)
            total++;
      end else if (events) begin
        foreach (event_times[i])
          if (event_times[i] <= limit)
            total++;
      end else begin
        foreach (segment_times[i])
          if (segment_times[i] <= limit)
            total++;
      end
      return total;
    endfunction

    function state_t idle_state();
      if (model.segment_open || model.pending() > 0)
        return STATE_FALSE;
      if (idle_confirmed)
        return STATE_TRUE;
      return STATE_UNKNOWN;
    endfunction

    // One ingress beat taken
    function void take_beat(bit [63:0] data, bit [7:0] keep, bit last, bit [6:0] user);
      bit first;
      int count;
      int freed;
      first = !model.segment_open;
      if (first && model.enable == STATE_FALSE && !control_in_flight)
        fail($sformatf("segment of flow %0d started while ENABLE is 0", user[5:0]));
      if (first && segment_probe_flow >= 0 && int'(user[5:0]) == segment_probe_flow && segment_probe_start < 0)
        segment_probe_start = cycle;
      model.accept_beat(data, keep, last, user, cycle);
      collect_model_problems();
      count = last ? $countones(keep) : 8;
      beats_taken++;
      bytes_taken += count;
      idle_confirmed = 1'b0;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (last)
        segment_times.push_back(now);

      // Rate window from the first beat taken with the buffer full
      // With a lag, a beat taken in the window counts the bytes of the beat that many places earlier, which the
      // engine finished to make room for it. The count must then keep exactly to two bytes a cycle.
      if (rate_beats_left > 0) begin
        rate_beats_left--;
        rate_held.push_back(count);
        freed = rate_held.size() > rate_lag ? rate_held.pop_front() : 0;
        if (rate_full) begin
          if (rate_first_cycle < 0) begin
            rate_first_cycle = cycle;
            if (rate_held.size() < rate_lag)
              fail($sformatf("rate window opened after only %0d beats, fewer than the %0d that the engine holds",
                             rate_held.size(), rate_lag));
          end else begin
            rate_last_cycle = cycle;
            rate_bytes += freed;
            rate_beats++;
            if (rate_lag > 0 && !rate_diverged && rate_bytes != 2 * (cycle - rate_first_cycle)) begin
              rate_diverged = 1'b1;
              fail($sformatf("rate window: %0d bytes decoded in the %0d cycles since it opened, not two a cycle",
                             rate_bytes, cycle - rate_first_cycle));
            end
          end
        end
      end
    endfunction

    // One match event taken, checked against its slice's queue
    function void take_event(bit [63:0] word);
      int slice;
      int found;
      slice = int'(word[57:56]);
      events_taken++;
      last_event_cycle = cycle;
      event_times.push_back(now);
      if (int'(word[55:45]) >= positions)
        fail($sformatf("event with position %0d beyond the slice: %s", word[55:45], event_text(word)));
      if (model.expected[slice].size() == 0) begin
        fail($sformatf("unexpected event %s", event_text(word)));
        return;
      end
      if (model.expected[slice][0].word == word) begin
        if (latency_active && cycle - model.expected[slice][0].cycle > latency_max)
          latency_max = cycle - model.expected[slice][0].cycle;
        if (segment_probe_flow >= 0 && int'(word[63:58]) == segment_probe_flow && word[44:0] == 45'd1023)
          segment_probe_cycles = cycle - segment_probe_start;
        void'(model.expected[slice].pop_front());
        return;
      end

      // Find the event further down to tell loss from corruption
      found = -1;
      foreach (model.expected[slice][i])
        if (found < 0 && model.expected[slice][i].word == word)
          found = i;
      if (found > 0) begin
        fail($sformatf("slice %0d skipped %0d events: expected %s, seen %s",
                       slice, found, event_text(model.expected[slice][0].word), event_text(word)));
        for (int i = 0; i <= found; i++)
          void'(model.expected[slice].pop_front());
      end else begin
        fail($sformatf("slice %0d expected %s, seen %s", slice, event_text(model.expected[slice][0].word),
                       event_text(word)));
        void'(model.expected[slice].pop_front());
      end
    endfunction

    // Compare one finished access with the model and apply it
    function void judge(access_t item, state_t idle, longint beats_before, int resets_before);
      target_t target;
      int slice;
      int index;
      outcome_t outcome;
      bit met;
      bit core_side;
      string name;

      target = model.decode(item.address, slice, index);
      core_side = !(target inside {TARGET_ID, TARGET_BRIDGE});
      name = $sformatf("%s 0x%08h size %0d", item.write ? "write" : "read", item.address, item.size);

      // Transfers cut by hresetn, and transfers that the slave did not take
      if (item.trans[1] && !item.deselect && !item.aborted && item.waits == 0) begin
        fail($sformatf("%s was not served", name));
        item.aborted = 1'b1;
      end
      if (item.aborted) begin
        if (item.write && item.trans[1] && !item.deselect)
          model.apply_uncertain(item.address, item.wdata);
        return;
      end

      met = met_core_reset(item.address_edge, item.done_edge) || core_resets != resets_before;
      outcome = model.predict(item.address, item.write, item.size, item.wdata, idle,
                              core_state(item.address_edge, item.done_edge));
      if (core_side && must_error(item.address_edge, item.done_edge))
        outcome = OUTCOME_ERROR;
      if (!item.trans[1] || item.deselect)
        outcome = OUTCOME_OKAY;
      if (outcome == OUTCOME_OKAY && item.response)
        fail($sformatf("%s ended with ERROR, expected OKAY", name));
      if (outcome == OUTCOME_ERROR && !item.response)
        fail($sformatf("%s ended with OKAY, expected ERROR", name));
      if (!item.trans[1] || item.deselect)
        return;

      // A write that met a core reset is cleared by it, but a committed reach word may stay
      if (item.write) begin
        if (met) begin
          if (target == TARGET_COMMIT)
            model.apply_uncertain(item.address, item.wdata);
        end else if (!item.response) begin
          model.apply_write(item.address, item.wdata);
        end
        return;
      end

      if (!item.response)
        check_read(item, target, met, beats_before);
    endfunction

    function void check_read(access_t item, target_t target, bit met, longint beats_before);
      bit [31:0] value;
      longint low;
      longint high;
      state_t bridge;
      value = item.rdata;
      case (target)
        TARGET_ID: begin
          if (value != ID_VALUE)
            fail($sformatf("ID read 0x%08h", value));
        end
        TARGET_PARAMS: begin
          if (value != params_value)
            fail($sformatf("PARAMS read 0x%08h, first read 0x%08h", value, params_value));
        end
        TARGET_CONTROL: begin
          if (value[31:1] != '0)
            fail($sformatf("CONTROL read 0x%08h with unlisted bits set", value));
          if (model.enable == STATE_UNKNOWN && !met) begin
            model.enable = value[0] ? STATE_TRUE : STATE_FALSE;
            $display("  CONTROL reads %0d after a write of unknown effect", value[0]);
          end else if (!met && value[0] != (model.enable == STATE_TRUE)) begin
            fail($sformatf("CONTROL read %0d, expected %0d", value[0], model.enable == STATE_TRUE));
          end
        end
        TARGET_STATUS: begin
          if (value[31:2] != '0)
            fail($sformatf("STATUS read 0x%08h with unlisted bits set", value));
          if (!met && beats_taken == beats_before) begin
            if (value[1] && model.segment_open)
              fail("STATUS.IDLE is 1 while a segment is being received");
            if (value[1] && model.pending() > 0)
              fail($sformatf("STATUS.IDLE is 1 with %0d events not yet taken", model.pending()));
            if (value[1])
              idle_confirmed = 1'b1;
            if (!model.segment_open && model.enable != STATE_UNKNOWN && value[0] != (model.enable == STATE_TRUE))
              fail($sformatf("STATUS.ENABLE is %0d, CONTROL.ENABLE %0d, no segment open", value[0],
                             model.enable == STATE_TRUE));
          end
        end
        TARGET_SEGMENTS, TARGET_EVENTS: begin
          if (!met) begin
            low = count_until(target == TARGET_EVENTS, item.address_time);
            high = count_until(target == TARGET_EVENTS, item.done_time);
            if (longint'(value) < (low & 64'hFFFFFFFF) || longint'(value) > (high & 64'hFFFFFFFF))
              fail($sformatf("%s read %0d, expected %0d to %0d", target == TARGET_SEGMENTS ? "SEGMENTS" : "EVENTS",
                             value, low, high));

          // Check a read that the last core reset met in its data phase against the counts before the fall
          // The core serves no request that was raised before its reset, so an OKAY read was performed before the fall.
          end else if (item.address_time > ended_start && item.address_time < last_fall && item.done_time > last_fall) begin
            low = count_until(target == TARGET_EVENTS, item.address_time, 1'b1);
            high = count_until(target == TARGET_EVENTS, last_fall, 1'b1);
            if (longint'(value) < (low & 64'hFFFFFFFF) || longint'(value) > (high & 64'hFFFFFFFF))
              fail($sformatf("%s read %0d across rst_n, expected %0d to %0d as counted before the fall",
                             target == TARGET_SEGMENTS ? "SEGMENTS" : "EVENTS", value, low, high));
          end
        end
        TARGET_BRIDGE: begin
          if (value[31:1] != '0)
            fail($sformatf("BRIDGE read 0x%08h with unlisted bits set", value));
          bridge = bridge_state(item.address_edge, item.done_edge);
          if (bridge != STATE_UNKNOWN && value[0] != (bridge == STATE_TRUE))
            fail($sformatf("BRIDGE read %0d, core %s", value[0], bridge == STATE_TRUE ? "out of reset" : "in reset"));
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage

`endif
