// ============================================================================
// uoc_model.sv : reference model and scoreboard of the micro-op cache
// ============================================================================

package uoc_model_pkg;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

  localparam int SETS        = 64;
  localparam int WAYS        = 8;
  localparam int SLOTS       = 8;
  localparam int REGIONS     = 16;
  localparam int WRITE_BOUND = 32;
  localparam int WALK_CYCLES = 64;

  // A closed line this young is still buffered whatever the traffic.
  localparam int SURE_BUFFERED = 2;

  // Under a lookup stream and a buffer that is not full, a line waits eight
  // cycles before it may take an SRAM cycle.
  localparam int HELD_BUFFERED = 6;

  // A hit's pseudo-LRU update is taken to be done this many cycles after
  // the lookup was accepted.
  localparam int HIT_UPDATE = 8;

  // Way priority among several matching entries
  localparam int PRIORITY [WAYS] = '{3, 2, 1, 0, 7, 6, 5, 4};

  // ==========================================================================
  // Line
  // ==========================================================================

  class uoc_line;
    bit [63:0] key;
    int        count;
    bit [63:0] uop    [SLOTS];
    bit [5:0]  offset [SLOTS];
    bit        eoi    [SLOTS];
    longint    closed;
    longint    deadline;
    int        id;
    bit        maybe;

    function new(bit [63:0] key);
      this.key = key;
      count    = 0;
      closed   = 0;
      deadline = 0;
      id       = -1;
      maybe    = 0;
      for (int i = 0; i < SLOTS; i++) begin
        uop[i]    = '0;
        offset[i] = '0;
        eoi[i]    = 1'b0;
      end
    endfunction

    function int set_index();
      return int'(key[11:6]);
    endfunction

    function bit [34:0] region();
      return key[63:29];
    endfunction

    function bit equals_response(bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      if (mask != 8'((9'd1 << count) - 9'd1)) return 1'b0;
      for (int i = 0; i < count; i++) begin
        if (data[64*i +: 64] != uop[i]) return 1'b0;
        if (offsets[6*i +: 6] != offset[i]) return 1'b0;
        if (eois[i] != eoi[i]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string describe();
      return $sformatf("line %0d key %016h count %0d closed %0d", id, key, count, closed);
    endfunction
  endclass

  // ==========================================================================
  // Set state
  // ==========================================================================

  class uoc_set;
    uoc_line  entry0 [WAYS];
    uoc_line  entry1 [WAYS];
    int       used   [WAYS];
    bit [6:0] lru;
    bit       lru_unsure;
    bit       loose;

    function new();
      clear();
    endfunction

    function void clear();
      for (int w = 0; w < WAYS; w++) begin
        entry0[w] = null;
        entry1[w] = null;
        used[w]   = 0;
      end
      lru        = '0;
      lru_unsure = 1'b0;
      loose      = 1'b0;
    endfunction

    function uoc_set copy();
      uoc_set c = new();
      for (int w = 0; w < WAYS; w++) begin
        c.entry0[w] = entry0[w];
        c.entry1[w] = entry1[w];
        c.used[w]   = used[w];
      end
      c.lru        = lru;
      c.lru_unsure = lru_unsure;
      c.loose      = loose;
      return c;
    endfunction

    function int entries(int w);
      return int'(entry0[w] != null) + int'(entry1[w] != null);
    endfunction

    // Tree bits point at the half, pair and way to replace next.
    function void touch(int w);
      lru[0]           = (w < 4);
      lru[1 + w / 4]   = ((w / 2) % 2 == 0);
      lru[3 + w / 2]   = (w % 2 == 0);
    endfunction

    function int victim();
      int half = int'(lru[0]);
      int pair = int'(lru[1 + half]);
      int way  = int'(lru[3 + 2 * half + pair]);
      return 4 * half + 2 * pair + way;
    endfunction

    // Kind: 0 merged, 1 installed in an empty way, 2 installed in the victim
    function int place(uoc_line line, output int kind);
      for (int w = 0; w < WAYS; w++) begin
        if (entries(w) == 1 && SLOTS - used[w] >= line.count) begin
          entry1[w] = line;
          used[w]  += line.count;
          touch(w);
          kind = 0;
          return w;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (entries(w) == 0) begin
          entry0[w] = line;
          entry1[w] = null;
          used[w]   = line.count;
          touch(w);
          kind = 1;
          return w;
        end
      end
      begin
        int w = victim();
        entry0[w] = line;
        entry1[w] = null;
        used[w]   = line.count;
        touch(w);
        kind = 2;
        return w;
      end
    endfunction

    function int match(bit [63:0] key, output uoc_line line);
      line = null;
      for (int i = 0; i < WAYS; i++) begin
        int w = PRIORITY[i];
        if (entry0[w] != null && entry0[w].key == key) begin
          line = entry0[w];
          return w;
        end
        if (entry1[w] != null && entry1[w].key == key) begin
          line = entry1[w];
          return w;
        end
      end
      return -1;
    endfunction

    function string describe();
      string s = $sformatf("lru %07b%s%s", lru, lru_unsure ? " unsure" : "", loose ? " loose" : "");
      for (int w = 0; w < WAYS; w++) begin
        if (entry0[w] != null) s = {s, $sformatf("\n      way %0d used %0d: %016h/%0d", w, used[w], entry0[w].key, entry0[w].count)};
        if (entry1[w] != null) s = {s, $sformatf(" + %016h/%0d", entry1[w].key, entry1[w].count)};
      end
      return s;
    endfunction
  endclass

  // ==========================================================================
  // Expected response of one accepted lookup
  // ==========================================================================

  class uoc_expect;
    longint    accepted;
    longint    due;
    bit [63:0] key;
    int        set;
    bit        loose;
    int        want;
    bit [63:0] lane0;
    bit        hit  [$];
    int        way  [$];
    uoc_line   line [$];
    int        upto [$];

    function new(bit [63:0] key, longint accepted);
      this.key      = key;
      this.accepted = accepted;
      due           = 0;
      set           = int'(key[11:6]);
      loose         = 1'b0;
      want          = 0;
      lane0         = '0;
    endfunction

    // A later prefix with the same outcome proves no more lines written.
    function void add(bit hit, int way, uoc_line line, int upto);
      if (this.hit.size() > 0 && this.hit[$] == hit && this.line[$] == line && this.way[$] == way) return;
      this.hit.push_back(hit);
      this.way.push_back(way);
      this.line.push_back(line);
      this.upto.push_back(upto);
    endfunction

    function string describe();
      string s = $sformatf("lookup %016h accepted at %0d, outcomes:", key, accepted);
      if (loose) s = {s, " any line of this key"};
      for (int i = 0; i < hit.size(); i++) begin
        if (way[i] < 0) s = {s, " [miss]"};
        else            s = {s, $sformatf(" [hit way %0d line %0d key %016h count %0d closed %0d]",
                                           way[i], line[i].id, line[i].key, line[i].count, line[i].closed)};
      end
      return s;
    endfunction
  endclass

  // ==========================================================================
  // Cache model
  // ==========================================================================

  class uoc_model;
    uoc_set    sets    [SETS];
    bit [34:0] regions [$];
    uoc_line   pending [$];
    uoc_line   placed  [$];
    uoc_line   open;
    bit        enable;
    bit        discard;
    bit        discard_to_end;
    bit        flushing;

    // Counters
    longint    hits;
    longint    misses;
    longint    installs;
    longint    merges;
    longint    unsure;
    longint    placed_loosely;

    // Bookkeeping
    longint    now;
    longint    last_idle;
    longint    last_crowded;
    longint    last_hit   [SETS];
    longint    last_close [SETS];
    int        next_id;
    int        dropped;
    int        evictions;
    int        loose_sets;
    int        loose_lookups;
    int        lines_closed;
    bit        verbose;

    function new();
      for (int s = 0; s < SETS; s++) sets[s] = new();
      open           = null;
      enable         = 1'b1;
      now            = 0;
      next_id        = 0;
      dropped        = 0;
      evictions      = 0;
      loose_sets     = 0;
      loose_lookups  = 0;
      lines_closed   = 0;
      verbose        = 1'b0;
      reset_all();
    endfunction

    // ------------------------------------------------------------------------
    // Walks and resets
    // ------------------------------------------------------------------------

    function void clear_cache();
      for (int s = 0; s < SETS; s++) sets[s].clear();
      regions.delete();
      placed.delete();
    endfunction

    // Lines in the buffer at a flush or BIST may still be written before
    // the walk, so the counters allow for each of them.
    function void drop_pending();
      foreach (pending[i]) if (!pending[i].maybe) unsure++;
      pending.delete();
    endfunction

    function void walk_clear();
      if (verbose) $display("model %0d: walk", now);
      drop_pending();
      open           = null;
      discard        = 1'b0;
      discard_to_end = 1'b1;
      flushing       = 1'b0;
      clear_cache();
      for (int s = 0; s < SETS; s++) begin
        last_hit[s]   = -1000;
        last_close[s] = -1000;
      end
    endfunction

    function void reset_all();
      walk_clear();
      hits     = 0;
      misses   = 0;
      installs = 0;
      merges   = 0;
      unsure   = 0;
      placed_loosely = 0;
      last_idle    = -1000;
      last_crowded = -1000;
    endfunction

    // Lines closed before a flush or BIST request stay visible to lookups
    // until the walk, but need not be written.
    function void hold_pending();
      foreach (pending[i]) begin
        if (!pending[i].maybe) begin
          pending[i].maybe = 1'b1;
          unsure++;
        end
      end
    endfunction

    function void flush_start();
      if (verbose) $display("model %0d: flush requested", now);
      hold_pending();
      flushing = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    function void tick(longint edge_index, bit lookup_valid);
      now = edge_index;
      if (!lookup_valid) last_idle = now;
      while (pending.size() > 0 && pending[0].deadline <= now) commit(pending.pop_front());
      if (pending.size() >= 2) last_crowded = now;
    endfunction

    // ------------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------------

    function bit region_known(bit [34:0] region, ref bit [34:0] known[$]);
      foreach (known[i]) if (known[i] == region) return 1'b1;
      return 1'b0;
    endfunction

    function void commit(uoc_line line);
      int     set = line.set_index();
      int     kind;
      int     way;
      if (!region_known(line.region(), regions)) begin
        if (regions.size() == REGIONS) clear_cache();
        regions.push_back(line.region());
      end
      way = sets[set].place(line, kind);
      if (kind == 2) begin
        evictions++;
        if (sets[set].lru_unsure && !sets[set].loose) begin
          sets[set].loose = 1'b1;
          loose_sets++;
        end
      end
      placed.push_back(line);
      if (verbose) $display("model %0d: placed %s in way %0d (kind %0d)", now, line.describe(), way, kind);
      // in a loosely judged set only the sum of installs and merges is known
      if (!line.maybe) begin
        if (sets[set].loose) placed_loosely++;
        else if (kind == 0)  merges++;
        else                 installs++;
      end
    endfunction

    function void commit_upto(int id);
      while (pending.size() > 0 && pending[0].id <= id) commit(pending.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Line building
    // ------------------------------------------------------------------------

    function bit sure_buffered(uoc_line earlier, longint t);
      longint age = t - earlier.closed;
      if (age <= SURE_BUFFERED) return 1'b1;
      return age <= HELD_BUFFERED && last_idle < earlier.closed - 1 && last_crowded < earlier.closed;
    endfunction

    function void close_line(uoc_line line);
      int        set;
      uoc_line   twin;
      bit        sure;
      bit [34:0] known [$];
      longint    walk_end;
      if (line == null || line.count == 0) return;
      set = line.set_index();
      line.closed = now;
      line.id     = next_id++;
      lines_closed++;

      // Same key buffered or in flight. A twin that may itself have been
      // dropped leaves the new line in doubt as well.
      twin = null;
      sure = 1'b0;
      foreach (pending[i]) begin
        if (pending[i].key == line.key) begin
          twin = pending[i];
          if (!pending[i].maybe && sure_buffered(pending[i], now)) sure = 1'b1;
        end
      end
      if (twin != null) begin
        if (sure) begin
          dropped++;
          if (verbose) $display("model %0d: dropped %s, same key as line %0d", now, line.describe(), twin.id);
          return;
        end
        line.maybe = 1'b1;
        unsure++;
        if (!sets[set].loose) begin
          sets[set].loose = 1'b1;
          loose_sets++;
        end
      end

      // a region walk ahead of the line delays it
      line.deadline = now + WRITE_BOUND;
      walk_end = -1;
      known = regions;
      foreach (pending[i]) begin
        if (!region_known(pending[i].region(), known)) begin
          if (known.size() == REGIONS) begin
            known.delete();
            walk_end = pending[i].closed + 2 * WRITE_BOUND + WALK_CYCLES + 8;
          end
          known.push_back(pending[i].region());
        end
      end
      if (!region_known(line.region(), known) && known.size() == REGIONS) walk_end = now + 2 * WRITE_BOUND + WALK_CYCLES + 8;
      if (walk_end > line.deadline) line.deadline = walk_end;
      if (pending.size() > 0 && pending[$].deadline > line.deadline) line.deadline = pending[$].deadline;

      if (last_hit[set] >= now - HIT_UPDATE) sets[set].lru_unsure = 1'b1;
      last_close[set] = now;
      pending.push_back(line);
      if (verbose) $display("model %0d: closed %s%s", now, line.describe(), line.maybe ? " maybe" : "");
    endfunction

    function void close_open();
      if (open != null) close_line(open);
      open = null;
    endfunction

    function void beat(bit [63:0] addr, bit [255:0] uops, bit [23:0] offsets, bit [3:0] eois, int count, bit last);
      int committed;
      if (verbose) $display("model %0d: beat %016h count %0d eoi %04b offsets %06h%s%s%s", now, addr, count, eois, offsets,
                            last ? " end" : "", discard ? " (discarding)" : "", discard_to_end ? " (discarding to end)" : "");
      if (!enable) return;
      if (discard_to_end) begin
        if (last) discard_to_end = 1'b0;
        return;
      end
      if (discard) begin
        if (last || (count > 0 && eois[count - 1])) discard = 1'b0;
        return;
      end

      committed = 0;
      for (int i = 0; i < count; i++) if (eois[i]) committed = i + 1;

      if (committed > 0) begin
        if (open != null && (addr[63:6] != open.key[63:6] || open.count + committed > SLOTS)) close_open();
        if (open == null) open = new(addr);
        for (int i = 0; i < committed; i++) begin
          open.uop[open.count]    = uops[64*i +: 64];
          open.offset[open.count] = offsets[6*i +: 6];
          open.eoi[open.count]    = eois[i];
          open.count++;
        end
      end

      if (count > 0 && !eois[count - 1]) begin
        close_open();
        discard = !last;
      end
      if (last) close_open();
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    function void outcome(uoc_expect x, uoc_set state, int upto);
      uoc_line line;
      int      way = state.match(x.key, line);
      x.add(way >= 0, way, line, upto);
    endfunction

    function uoc_expect lookup(bit [63:0] key);
      uoc_expect x = new(key, now);
      uoc_set    state;
      bit [34:0] known [$];
      int        kind;
      if (!enable) begin
        x.add(1'b0, -1, null, -1);
        return x;
      end
      if (sets[x.set].loose) begin
        x.loose = 1'b1;
        loose_lookups++;
        return x;
      end

      // the lookup may read before or after each buffered line is written
      state = sets[x.set].copy();
      known = regions;
      outcome(x, state, -1);
      foreach (pending[i]) begin
        uoc_line line = pending[i];
        bit      changed = 1'b0;
        if (!region_known(line.region(), known)) begin
          if (known.size() == REGIONS) begin
            known.delete();
            state   = new();
            changed = 1'b1;
          end
          known.push_back(line.region());
        end
        if (line.set_index() == x.set) begin
          void'(state.place(line, kind));
          changed = 1'b1;
          if (kind == 2 && state.lru_unsure) begin
            x.loose = 1'b1;
            loose_lookups++;
            return x;
          end
        end
        if (changed) outcome(x, state, line.id);
      end
      if (flushing) x.add(1'b0, -1, null, -1);
      return x;
    endfunction

    function string check(uoc_expect x, bit hit, bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      int chosen = -1;
      if (hit) hits++;
      else     misses++;

      if (x.loose) begin
        if (!hit) return "";
        foreach (placed[i]) if (placed[i].key == x.key && placed[i].equals_response(mask, data, offsets, eois)) return "";
        foreach (pending[i]) if (pending[i].key == x.key && pending[i].equals_response(mask, data, offsets, eois)) return "";
        return $sformatf("hit %016h (mask %02h, lane 0 %016h) returns micro-ops of no line filled for this key", x.key, mask, data[63:0]);
      end

      for (int i = 0; i < x.hit.size(); i++) begin
        if (x.hit[i] == hit && (!hit || x.line[i].equals_response(mask, data, offsets, eois))) begin
          chosen = i;
          break;
        end
      end
      if (chosen < 0) begin
        if (hit && x.hit.size() > 0 && x.hit[0] == 1'b0 && x.hit.size() == 1) return $sformatf("hit where a miss is expected: %s", x.describe());
        return $sformatf("got %s mask %02h: %s\n    set now %s", hit ? "hit" : "miss", mask, x.describe(), sets[x.set].describe());
      end

      if (verbose) $display("model %0d: response to %s: %s, outcome %0d", now, x.describe(), hit ? "hit" : "miss", chosen);
      if (x.upto[chosen] >= 0) commit_upto(x.upto[chosen]);
      if (hit) begin
        uoc_set state = sets[x.set];
        state.touch(x.way[chosen]);
        if (last_close[x.set] >= x.accepted - WRITE_BOUND) state.lru_unsure = 1'b1;
        for (int i = 0; i < x.hit.size(); i++) if (x.hit[i] && x.way[i] != x.way[chosen]) state.lru_unsure = 1'b1;
        last_hit[x.set] = x.accepted;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    function string check_counters(bit [31:0] hit_count, bit [31:0] miss_count, bit [31:0] fill_count, bit [31:0] merge_count);
      longint slack = unsure + pending.size();
      longint lines = longint'(fill_count) + longint'(merge_count);
      string  s = "";
      if (hit_count != 32'(hits))
        s = {s, $sformatf(" HIT_COUNT %0d, expected %0d;", hit_count, hits)};
      if (miss_count != 32'(misses))
        s = {s, $sformatf(" MISS_COUNT %0d, expected %0d;", miss_count, misses)};
      if (fill_count < installs || fill_count > installs + placed_loosely + slack)
        s = {s, $sformatf(" FILL_COUNT %0d, expected %0d to %0d;", fill_count, installs, installs + placed_loosely + slack)};
      if (merge_count < merges || merge_count > merges + placed_loosely + slack)
        s = {s, $sformatf(" MERGE_COUNT %0d, expected %0d to %0d;", merge_count, merges, merges + placed_loosely + slack)};
      if (lines < installs + merges + placed_loosely || lines > installs + merges + placed_loosely + slack)
        s = {s, $sformatf(" FILL_COUNT + MERGE_COUNT %0d, expected %0d to %0d;", lines,
                          installs + merges + placed_loosely, installs + merges + placed_loosely + slack)};
      return s;
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the testbench
    // ------------------------------------------------------------------------

    function bit cached(bit [63:0] key);
      uoc_line line;
      if (!region_known(key[63:29], regions)) return 1'b0;
      return sets[int'(key[11:6])].match(key, line) >= 0;
    endfunction

    function string loose_list();
      string s = "";
      for (int i = 0; i < SETS; i++) if (sets[i].loose) s = {s, $sformatf(" %0d", i)};
      return s;
    endfunction

    function bit quiet();
      return pending.size() == 0;
    endfunction

    function int set_ways_used(int set);
      int n = 0;
      for (int w = 0; w < WAYS; w++) if (sets[set].entries(w) > 0) n++;
      return n;
    endfunction
  endclass

endpackage
