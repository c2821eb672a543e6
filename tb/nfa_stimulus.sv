// Bench stimulus

`ifndef NFA_STIMULUS_SV
`define NFA_STIMULUS_SV

`include "tb/nfa_model.sv"

package nfa_stimulus;

  import nfa_model::*;

  // Ready patterns of the match stream sink
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LOW = 2;
  localparam int SINK_TOGGLE = 3;
  localparam int SINK_PERIODIC = 4;

  // Repeatable random numbers, independent of the simulator's own
  class nfa_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
      if (state == '0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // One ingress segment
  class nfa_segment;
    int flow;
    bit start;
    bit [7:0] bytes [$];

    function new(int flow, bit start, string text = "");
      this.flow = flow;
      this.start = start;
      for (int i = 0; i < text.len(); i++)
        bytes.push_back(text[i]);
    endfunction
  endclass

  // One pattern symbol at one position
  typedef struct {
    int slice;
    int position;
    bit [255:0] members;
    bit self_loop;
    bit first;
    bit last;
  } symbol_t;

  // Patterns compiled into the tables of every slice
  class nfa_pattern_set;
    int positions;
    int groups;
    symbol_t symbols [$];
    bit [5:0] class_map [SLICES][256];
    int class_count [SLICES];
    bit [CLASSES-1:0] class_used [SLICES];
    vector_t start_bits [SLICES];
    vector_t self_bits [SLICES];
    vector_t accept_bits [SLICES];
    vector_t reach [SLICES][CLASSES];
    bit [255:0] class_members [SLICES][CLASSES];
    string error;

    function new(int positions);
      this.positions = positions;
      groups = positions / 256;
      error = "";
    endfunction

    // Parse literals, [set] with ranges, and + for a repeated symbol
    function int add(int slice, int position, string pattern);
      int at;
      int i;
      symbol_t symbol;
      int first_index;
      at = position;
      i = 0;
      first_index = symbols.size();
      while (i < pattern.len()) begin
        symbol.slice = slice;
        symbol.position = at;
        symbol.members = '0;
        symbol.self_loop = 1'b0;
        symbol.first = (at == position);
        symbol.last = 1'b0;
        if (pattern[i] == "[") begin
          i++;
          while (i < pattern.len() && pattern[i] != "]") begin
            if (i + 2 < pattern.len() && pattern[i + 1] == "-" && pattern[i + 2] != "]") begin
              for (int b = pattern[i]; b <= pattern[i + 2]; b++)
                symbol.members[b] = 1'b1;
              i += 3;
            end else begin
              symbol.members[pattern[i]] = 1'b1;
              i++;
            end
          end
          i++;
        end else begin
          symbol.members[pattern[i]] = 1'b1;
          i++;
        end
        if (i < pattern.len() && pattern[i] == "+") begin
          symbol.self_loop = 1'b1;
          i++;
        end
        symbols.push_back(symbol);
        at++;
      end
      if (position < 0)
        error = $sformatf("pattern %s at %0d lies before the start of slice %0d", pattern, position, slice);
      if (at > positions)
        error = $sformatf("pattern %s at %0d crosses the end of slice %0d", pattern, position, slice);
      symbols[symbols.size() - 1].last = 1'b1;
      return at;
    endfunction

    // Build classes by refining all bytes by every symbol set
    function void compile();
      for (int s = 0; s < SLICES; s++) begin
        int next_class;
        bit [255:0] sets [$];
        for (int b = 0; b < 256; b++)
          class_map[s][b] = '0;
        start_bits[s] = '0;
        self_bits[s] = '0;
        accept_bits[s] = '0;
        for (int c = 0; c < CLASSES; c++) begin
          reach[s][c] = '0;
          class_members[s][c] = '0;
        end

        // Collect distinct sets
        foreach (symbols[i]) begin
          bit seen;
          if (symbols[i].slice != s)
            continue;
          seen = 1'b0;
          foreach (sets[j])
            if (sets[j] == symbols[i].members)
              seen = 1'b1;
          if (!seen)
            sets.push_back(symbols[i].members);
        end

        // Give every distinct membership its own class, class 0 to none
        next_class = 1;
        begin
          bit [255:0] signature [256];
          bit [255:0] known [$];
          int known_class [$];
          for (int b = 0; b < 256; b++) begin
            signature[b] = '0;
            foreach (sets[j])
              if (sets[j][b])
                signature[b][j] = 1'b1;
          end
          for (int b = 0; b < 256; b++) begin
            int found;
            if (signature[b] == '0)
              continue;
            found = -1;
            foreach (known[k])
              if (known[k] == signature[b])
                found = known_class[k];
            if (found < 0) begin
              found = next_class;
              known.push_back(signature[b]);
              known_class.push_back(found);
              next_class++;
            end
            if (found >= CLASSES) begin
              error = $sformatf("slice %0d needs more than %0d classes", s, CLASSES);
              return;
            end
            class_map[s][b] = 6'(found);
          end
        end
        class_count[s] = next_class;
        class_used[s] = '0;
        for (int c = 0; c < next_class; c++)
          class_used[s][c] = 1'b1;
        for (int b = 255; b >= 0; b--)
          class_members[s][class_map[s][b]][b] = 1'b1;

        // Fill the bits and reach words
        foreach (symbols[i]) begin
          if (symbols[i].slice != s)
            continue;
          if (symbols[i].first)
            start_bits[s][symbols[i].position] = 1'b1;
          if (symbols[i].self_loop)
            self_bits[s][symbols[i].position] = 1'b1;
          if (symbols[i].last)
            accept_bits[s][symbols[i].position] = 1'b1;
          for (int c = 0; c < next_class; c++)
            if ((class_members[s][c] & symbols[i].members) != '0)
              reach[s][c][symbols[i].position] = 1'b1;
        end
      end
    endfunction

    local function bit [255:0] reach_word(int slice, int unit);
      return reach[slice][unit % CLASSES][256 * (unit / CLASSES) +: 256];
    endfunction

    local function void push_write(ref access_t list [$], input bit [31:0] address, input bit [31:0] data);
      access_t item;
      item = '{default: '0};
      item.address = address;
      item.write = 1'b1;
      item.size = 3'b010;
      item.trans = 2'b10;
      item.wdata = data;
      list.push_back(item);
    endfunction

    // List the writes that bring the model's tables of one slice to this set
    function void writes(nfa_engine_model model, int slice, bit every_word, ref access_t list [$]);
      nfa_matcher target;
      bit [31:0] base;
      bit [255:0] staged;
      bit [255:0] staged_known;
      int order [$];
      target = model.matcher[slice];
      base = 32'(ADDRESS_TABLES) + 32'h1000 * 32'(slice);

      // Class map words
      for (int k = 0; k < 64; k++) begin
        bit [31:0] word;
        bit [31:0] current;
        word = '0;
        current = '0;
        for (int i = 0; i < 4; i++) begin
          word[8 * i +: 6] = class_map[slice][4 * k + i];
          current[8 * i +: 6] = target.class_map[4 * k + i];
        end
        if (every_word || !target.class_known[k] || word != current)
          push_write(list, base + 32'(OFFSET_CLASS + 4 * k), word);
      end

      // Start, self and accept words
      for (int w = 0; w < positions / 32; w++) begin
        if (every_word || !target.start_known[w] || start_bits[slice][32 * w +: 32] != target.start_bits[32 * w +: 32])
          push_write(list, base + 32'(OFFSET_START + 4 * w), start_bits[slice][32 * w +: 32]);
        if (every_word || !target.self_known[w] || self_bits[slice][32 * w +: 32] != target.self_bits[32 * w +: 32])
          push_write(list, base + 32'(OFFSET_SELF + 4 * w), self_bits[slice][32 * w +: 32]);
        if (every_word || !target.accept_known[w] || accept_bits[slice][32 * w +: 32] != target.accept_bits[32 * w +: 32])
          push_write(list, base + 32'(OFFSET_ACCEPT + 4 * w), accept_bits[slice][32 * w +: 32]);
      end

      // Reach words, zero words first so that the stage changes little
      for (int g = 0; g < groups; g++)
        for (int c = 0; c < CLASSES; c++)
          if (class_used[slice][c] && reach[slice][c][256 * g +: 256] == '0)
            order.push_back(g * CLASSES + c);
      for (int g = 0; g < groups; g++)
        for (int c = 0; c < CLASSES; c++)
          if (class_used[slice][c] && reach[slice][c][256 * g +: 256] != '0)
            order.push_back(g * CLASSES + c);

      // Commit equal words back to back, so that the stage is written once for all of them
      begin
        int sorted [$];
        while (order.size() > 0) begin
          bit [255:0] word;
          int j;
          word = reach_word(slice, order[0]);
          j = 0;
          while (j < order.size()) begin
            if (reach_word(slice, order[j]) == word) begin
              sorted.push_back(order[j]);
              order.delete(j);
            end else begin
              j++;
            end
          end
        end
        order = sorted;
      end
      staged = target.stage;
      staged_known = target.stage_known;
      foreach (order[i]) begin
        int g;
        int c;
        bit [255:0] word;
        g = order[i] / CLASSES;
        c = order[i] % CLASSES;
        word = reach[slice][c][256 * g +: 256];
        if (!every_word && target.reach_known[c][256 * g +: 256] == '1 && target.reach[c][256 * g +: 256] == word)
          continue;
        for (int k = 0; k < 8; k++) begin
          if (staged_known[32 * k +: 32] != '1 || staged[32 * k +: 32] != word[32 * k +: 32]) begin
            push_write(list, base + 32'(OFFSET_STAGE + 4 * k), word[32 * k +: 32]);
            staged[32 * k +: 32] = word[32 * k +: 32];
            staged_known[32 * k +: 32] = '1;
          end
        end
        push_write(list, base + 32'(OFFSET_COMMIT), {21'b0, 3'(g), 2'b0, 6'(c)});
      end
    endfunction
  endclass

  // Words for text that looks like web and mail traffic
  class nfa_text;
    nfa_random random;
    string words [$];

    function new(nfa_random random);
      this.random = random;
      words = '{"get", "post", "http", "host", "accept", "content", "length", "type", "text", "html",
                "image", "cookie", "session", "user", "agent", "mozilla", "windows", "linux", "server",
                "cache", "control", "keep", "alive", "connection", "encoding", "gzip", "json", "data",
                "value", "name", "index", "page", "search", "query", "result", "from", "to", "subject",
                "reply", "message", "body", "static", "assets", "style", "main", "api", "v2", "items",
                "account", "login", "token", "expires", "path", "domain", "secure", "origin", "referer"};
    endfunction

    function string word();
      string item;
      item = words[random.below(words.size())];
      if (random.chance(10))
        item = item.toupper();
      return item;
    endfunction

    // Make filler text with inserted needles
    function string filler(int length, string needles [$], int needle_percent);
      string text;
      string separators;
      separators = " /=&:;.,-\n";
      text = "";
      while (text.len() < length) begin
        if (needles.size() > 0 && random.chance(needle_percent))
          text = {text, needles[random.below(needles.size())]};
        else
          text = {text, word()};
        text = {text, string'(separators[random.below(separators.len())])};
        if (random.chance(15))
          text = {text, $sformatf("%0d", random.below(10000))};
      end
      return text.substr(0, length - 1);
    endfunction
  endclass

  // Traffic of many flows, each flow one stream cut into segments
  class nfa_traffic;
    nfa_random random;
    nfa_text words;
    string flow_stream [FLOWS];
    int previous_flows [2];
    nfa_segment segments [$];

    function new(nfa_random random, nfa_text words);
      this.random = random;
      this.words = words;
      previous_flows = '{0, 0};
    endfunction

    // Percent-encode some bytes and add stray percent signs
    function string escape(string text, int percent);
      string out;
      string hex;
      hex = "0123456789abcdefABCDEF";
      if (percent == 0)
        return text;
      out = "";
      for (int i = 0; i < text.len(); i++) begin
        if (random.chance(percent)) begin
          case (random.below(6))
            0: out = {out, "%"};
            1: out = {out, "%", string'(hex[random.below(hex.len())])};
            default: out = {out, $sformatf(random.chance(50) ? "%%%02x" : "%%%02X", text[i])};
          endcase
          if (random.below(6) < 2)
            out = {out, string'(text[i])};
        end else begin
          out = {out, string'(text[i])};
        end
      end
      return out;
    endfunction

    // Take the next bytes of a flow's stream
    function string next_text(int flow, int length, string needles [$], int needle_percent, int escape_percent);
      string text;
      if (length <= 0)
        return "";
      while (flow_stream[flow].len() < length)
        flow_stream[flow] = {flow_stream[flow], escape(words.filler(length + 64, needles, needle_percent), escape_percent)};
      text = flow_stream[flow].substr(0, length - 1);
      flow_stream[flow] = flow_stream[flow].substr(length, flow_stream[flow].len() - 1);
      return text;
    endfunction

    // Pick a flow, often the one before last so that A, B, A switches happen
    function int pick_flow(int flow_count);
      int flow;
      if (random.chance(25) && previous_flows[0] < flow_count)
        flow = previous_flows[0];
      else
        flow = random.below(flow_count);
      if (flow != previous_flows[1]) begin
        previous_flows[0] = previous_flows[1];
        previous_flows[1] = flow;
      end
      return flow;
    endfunction

    // Make segments of random flows and lengths; returns their beats
    function int make(int total, int flow_count, int min_length, int max_length, string needles [$],
                      int needle_percent, int escape_percent, int start_percent, bit even);
      int sent;
      int beats;
      sent = 0;
      beats = 0;
      while (sent < total) begin
        int flow;
        int length;
        nfa_segment segment;
        flow = pick_flow(flow_count);
        length = random.range(min_length, max_length);
        if (even)
          length = (length + 1) & ~1;
        segment = new(flow, random.chance(start_percent), next_text(flow, length, needles, needle_percent, escape_percent));
        segments.push_back(segment);
        sent += length;
        beats += segment.bytes.size() == 0 ? 1 : (segment.bytes.size() + 7) / 8;
      end
      return beats;
    endfunction
  endclass

endpackage

`endif
