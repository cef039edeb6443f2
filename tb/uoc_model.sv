// ============================================================================
// uoc_model.sv : reference model and scoreboard of the micro-op cache
// ============================================================================

package uoc_model_pkg;

  // ==========================================================================
  // Sizes and bounds
  // ==========================================================================

`ifdef UOC_WAYS
  localparam int WAYS        = `UOC_WAYS;
`else
  localparam int WAYS        = 8;
`endif

  localparam int SETS        = 64;
  localparam int NORTH       = (WAYS + 1) / 2;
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

  // Placement worlds kept at once; a DUT that no world explains would let
  // them grow without bound, so the rest are cut and the cut is reported.
  localparam int WORLDS_MOST = 48;

  // Way priority among several matching entries, with the north row (ways
  // 0 to NORTH-1) ahead of the south row and the higher way first in a row
  function automatic int priority_way(int rank);
    return (rank < NORTH) ? NORTH - 1 - rank : WAYS - 1 - (rank - NORTH);
  endfunction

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
    longint    earliest;
    int        id;
    bit        maybe;
    int        step_low;
    int        step_high;

    function new(bit [63:0] key);
      this.key  = key;
      count     = 0;
      closed    = 0;
      deadline  = 0;
      earliest  = 0;
      id        = -1;
      maybe     = 0;
      step_low  = -1;
      step_high = -1;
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

    // A loosely judged set is not read for any outcome, so its lines do
    // not tell two worlds apart.
    function bit same(uoc_set other);
      if (loose != other.loose) return 1'b0;
      if (loose) return 1'b1;
      if (lru != other.lru || lru_unsure != other.lru_unsure) return 1'b0;
      for (int w = 0; w < WAYS; w++)
        if (entry0[w] != other.entry0[w] || entry1[w] != other.entry1[w] || used[w] != other.used[w]) return 1'b0;
      return 1'b1;
    endfunction

    function int entries(int w);
      return int'(entry0[w] != null) + int'(entry1[w] != null);
    endfunction

    function bit can_merge(uoc_line line);
      for (int w = 0; w < WAYS; w++) if (entries(w) == 1 && SLOTS - used[w] >= line.count) return 1'b1;
      return 1'b0;
    endfunction

    // Tree bits point at the half, pair and way to replace next.
    function void touch(int w);
      lru[0]           = (w < 4);
      lru[1 + w / 4]   = ((w / 2) % 2 == 0);
      lru[3 + w / 2]   = (w % 2 == 0);
    endfunction

    // The walk is steered away from ways that are not built
    function int victim();
      int half = int'(lru[0]);
      int pair = (half == 1 && WAYS <= 6) ? 0 : int'(lru[1 + half]);
      int way  = (4 * half + 2 * pair + 1 < WAYS) ? int'(lru[3 + 2 * half + pair]) : 0;
      return 4 * half + 2 * pair + way;
    endfunction

    // Kind: 0 merged, 1 installed in an empty way, 2 installed in the victim
    function int place(uoc_line line, bit merge_off, output int kind);
      for (int w = 0; w < WAYS && !merge_off; w++) begin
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
        int w = priority_way(i);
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

  // Each outcome belongs to one placement world (tag), or to all of them
  // (tag -1). An outcome that needs a MERGE_OFF write whose core edge was
  // not known at acceptance names that write (pending_change).
  class uoc_expect;
    longint    accepted;
    longint    due;
    bit [63:0] key;
    int        set;
    bit        loose;
    int        want;
    bit [63:0] lane0;
    int        worlds;
    int        loose_tags [$];
    int        tag  [$];
    bit        hit  [$];
    int        way  [$];
    uoc_line   line [$];
    int        upto [$];
    int        pending_change [$];

    function new(bit [63:0] key, longint accepted);
      this.key      = key;
      this.accepted = accepted;
      due           = 0;
      set           = int'(key[11:6]);
      loose         = 1'b0;
      want          = 0;
      lane0         = '0;
      worlds        = 1;
    endfunction

    // A later prefix with the same outcome proves no more lines written.
    function void add(int tag, bit hit, int way, uoc_line line, int upto, int pending_change = -1);
      foreach (this.hit[i])
        if (this.tag[i] == tag && this.hit[i] == hit && this.line[i] == line && this.way[i] == way &&
            (this.pending_change[i] < 0 || this.pending_change[i] == pending_change)) return;
      this.tag.push_back(tag);
      this.hit.push_back(hit);
      this.way.push_back(way);
      this.line.push_back(line);
      this.upto.push_back(upto);
      this.pending_change.push_back(pending_change);
    endfunction

    // A world that splits after the lookup was accepted leaves its outcomes
    // to both halves, and one that is merged into another to that one.
    function void copy_tag(int from, int to);
      int count = hit.size();
      for (int i = 0; i < count; i++) if (tag[i] == from) add(to, hit[i], way[i], line[i], upto[i], pending_change[i]);
      foreach (loose_tags[i]) if (loose_tags[i] == from) begin
        loose_tags.push_back(to);
        break;
      end
    endfunction

    function void move_tag(int from, int to);
      foreach (tag[i]) if (tag[i] == from) tag[i] = to;
      foreach (loose_tags[i]) if (loose_tags[i] == from) loose_tags[i] = to;
    endfunction

    function bit loose_for(int id);
      if (loose) return 1'b1;
      foreach (loose_tags[i]) if (loose_tags[i] == id) return 1'b1;
      return 1'b0;
    endfunction

    function string describe();
      string s = $sformatf("lookup %016h accepted at %0d, outcomes:", key, accepted);
      if (loose) s = {s, " any line of this key"};
      for (int i = 0; i < hit.size(); i++) begin
        string where = (worlds > 1 && tag[i] >= 0) ? $sformatf("placement %0d: ", tag[i]) : "";
        if (way[i] < 0) s = {s, $sformatf(" [%smiss]", where)};
        else            s = {s, $sformatf(" [%shit way %0d line %0d key %016h count %0d closed %0d]",
                                           where, way[i], line[i].id, line[i].key, line[i].count, line[i].closed)};
      end
      if (worlds > 1 && loose_tags.size() > 0) s = {s, $sformatf(" (any line of this key in %0d placements)", loose_tags.size())};
      return s;
    endfunction
  endclass

  // ==========================================================================
  // MERGE_OFF as the core domain sees it
  // ==========================================================================

  // A change of the value from the core edge C on. The edge stays unknown
  // from the start of the APB write until the core edge after it completes.
  class uoc_change;
    bit     value;
    bit     known;
    longint core_edge;
    int     serial;
  endclass

  // ==========================================================================
  // Placement world
  // ==========================================================================

  // Lines placed while a change reaches the core may see either value. Each
  // world is one choice for those that could merge, taken in line order, so
  // step never goes back.
  class uoc_world;
    uoc_set sets [SETS];
    longint installs;
    longint merges;
    longint placed_loosely;
    int     step;
    int     id;

    function new(int id);
      for (int s = 0; s < SETS; s++) sets[s] = new();
      installs       = 0;
      merges         = 0;
      placed_loosely = 0;
      step           = 0;
      this.id        = id;
    endfunction

    function uoc_world copy(int id);
      uoc_world c = new(id);
      for (int s = 0; s < SETS; s++) c.sets[s] = sets[s].copy();
      c.installs       = installs;
      c.merges         = merges;
      c.placed_loosely = placed_loosely;
      c.step           = step;
      return c;
    endfunction

    function bit same(uoc_world other);
      if (installs != other.installs || merges != other.merges || placed_loosely != other.placed_loosely) return 1'b0;
      for (int s = 0; s < SETS; s++) if (!sets[s].same(other.sets[s])) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ==========================================================================
  // Cache model
  // ==========================================================================

  class uoc_model;
    uoc_world  worlds  [$];
    uoc_set    sets    [SETS];
    uoc_change changes [$];
    bit [34:0] regions [$];
    uoc_line   pending [$];
    uoc_line   placed  [$];
    uoc_expect inflight [$];
    uoc_line   open;
    bit        enable;
    bit        discard;
    bit        discard_to_end;
    bit        flushing;
    bit        regions_sure;

    // Counters
    longint    hits;
    longint    misses;
    longint    unsure;

    // Bookkeeping
    longint    now;
    longint    last_idle;
    longint    last_crowded;
    longint    last_hit   [SETS];
    longint    last_close [SETS];
    int        next_id;
    int        next_world;
    int        next_change;
    int        dropped;
    int        evictions;
    int        loose_sets;
    int        loose_lookups;
    int        lines_closed;
    int        worlds_most;
    int        worlds_cut;
    bit        verbose;

    function new();
      uoc_change initial_value = new();
      initial_value.value     = 1'b0;
      initial_value.known     = 1'b1;
      initial_value.core_edge = -1000000;
      initial_value.serial    = 0;
      changes.push_back(initial_value);
      next_change    = 1;
      next_world     = 0;
      open           = null;
      enable         = 1'b1;
      now            = 0;
      next_id        = 0;
      dropped        = 0;
      evictions      = 0;
      loose_sets     = 0;
      loose_lookups  = 0;
      lines_closed   = 0;
      worlds_most    = 1;
      worlds_cut     = 0;
      verbose        = 1'b0;
      reset_all();
    endfunction

    // The testbench reads the set state of the first world.
    function void view();
      sets = worlds[0].sets;
      if (worlds.size() > worlds_most) worlds_most = worlds.size();
    endfunction

    // ------------------------------------------------------------------------
    // Walks and resets
    // ------------------------------------------------------------------------

    function void clear_cache();
      foreach (worlds[i]) for (int s = 0; s < SETS; s++) worlds[i].sets[s].clear();
      regions.delete();
      placed.delete();
      regions_sure = 1'b1;
      merge_worlds();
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

    // rst_n leaves MERGE_OFF and its changes as they are.
    function void reset_all();
      uoc_world fresh = new(next_world++);
      inflight.delete();
      worlds.delete();
      worlds.push_back(fresh);
      view();
      walk_clear();
      hits     = 0;
      misses   = 0;
      unsure   = 0;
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
    // MERGE_OFF
    // ------------------------------------------------------------------------

    function bit merge_off();
      return changes[$].value;
    endfunction

    // A CTRL write is on the bus; its core edge is not known yet.
    function void merge_off_request(bit value);
      uoc_change c;
      if (value == changes[$].value) return;
      c           = new();
      c.value     = value;
      c.known     = 1'b0;
      c.core_edge = 0;
      c.serial    = next_change++;
      changes.push_back(c);
      if (verbose) $display("model %0d: MERGE_OFF write of %0b started", now, value);
    endfunction

    function void merge_off_cancel();
      if (!changes[$].known) void'(changes.pop_back());
    endfunction

    // The write completed, or presetn took effect, before core edge C.
    function void merge_off_reached(bit value, longint core_edge);
      uoc_change c;
      if (!changes[$].known) begin
        if (changes[$].value == value) begin
          changes[$].known     = 1'b1;
          changes[$].core_edge = core_edge;
          if (verbose) $display("model %0d: MERGE_OFF %0b from core edge C = %0d", now, value, core_edge);
          return;
        end
        void'(changes.pop_back());
      end
      if (value == changes[$].value) return;
      c           = new();
      c.value     = value;
      c.known     = 1'b1;
      c.core_edge = core_edge;
      c.serial    = next_change++;
      changes.push_back(c);
      if (verbose) $display("model %0d: MERGE_OFF %0b from core edge C = %0d", now, value, core_edge);
    endfunction

    // Last change that a line decided at edge d >= earliest has seen for sure
    function int step_forced(longint earliest);
      int s = 0;
      for (int j = 1; j < changes.size(); j++) if (changes[j].known && changes[j].core_edge + 4 <= earliest) s = j;
      return s;
    endfunction

    // Changes that a line may have seen, from low to high: no earlier than
    // the world's last one and the one in force at its earliest edge, no
    // later than the last one whose edge C+3 is at or before its latest
    // edge. A write whose edge is not known yet counts where tentative is
    // set, as for a lookup that reads after the edge may become known.
    function void step_range(uoc_line line, int from, longint latest, bit tentative, output int low, output int high);
      low = step_forced(line.earliest);
      if (from > low) low = from;
      high = low;
      while (high + 1 < changes.size()) begin
        uoc_change c = changes[high + 1];
        if (c.known ? c.core_edge + 3 > latest : !tentative) break;
        high++;
      end
    endfunction

    function int change_index(int serial);
      foreach (changes[j]) if (changes[j].serial == serial) return j;
      return -1;
    endfunction

    // Worlds that reached one state are one; the earlier step leaves the
    // wider choice to the lines that follow.
    function void merge_worlds();
      for (int i = 0; i < worlds.size(); i++) begin
        for (int j = worlds.size() - 1; j > i; j--) begin
          if (worlds[i].same(worlds[j])) begin
            if (worlds[j].step < worlds[i].step) worlds[i].step = worlds[j].step;
            foreach (inflight[k]) inflight[k].move_tag(worlds[j].id, worlds[i].id);
            worlds.delete(j);
          end
        end
      end
      view();
    endfunction

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------

    function void tick(longint edge_index, bit lookup_valid);
      now = edge_index;
      if (!lookup_valid) last_idle = now;
      while (pending.size() > 0 && pending[0].deadline <= now) commit(pending.pop_front(), now);
      if (pending.size() >= 2) last_crowded = now;
    endfunction

    // ------------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------------

    function bit region_known(bit [34:0] region, ref bit [34:0] known[$]);
      foreach (known[i]) if (known[i] == region) return 1'b1;
      return 1'b0;
    endfunction

    function void place_line(uoc_world w, uoc_line line, bit merge_off);
      int set = line.set_index();
      int kind;
      int way = w.sets[set].place(line, merge_off, kind);
      if (kind == 2) begin
        if (w == worlds[0]) evictions++;
        if (w.sets[set].lru_unsure && !w.sets[set].loose) begin
          w.sets[set].loose = 1'b1;
          loose_sets++;
        end
      end
      if (verbose) $display("model %0d: placed %s in way %0d (kind %0d, MERGE_OFF %0b, placement %0d)",
                            now, line.describe(), way, kind, merge_off, w.id);
      // in a loosely judged set only the sum of installs and merges is
      // known, but with MERGE_OFF set every line is an install
      if (!line.maybe) begin
        if (merge_off)              w.installs++;
        else if (w.sets[set].loose) w.placed_loosely++;
        else if (kind == 0)         w.merges++;
        else                        w.installs++;
      end
    endfunction

    // A line placed by edge latest. Where it could merge and may have seen
    // either value, its world splits.
    function void commit(uoc_line line, longint latest);
      int       set = line.set_index();
      uoc_world born [$];
      if (!region_known(line.region(), regions)) begin
        if (regions.size() == REGIONS) clear_cache();
        regions.push_back(line.region());
        if (line.maybe) regions_sure = 1'b0;
      end
      line.step_low  = changes.size();
      line.step_high = -1;
      foreach (worlds[i]) begin
        uoc_world w = worlds[i];
        int       low;
        int       high;
        step_range(line, w.step, latest, 1'b0, low, high);
        if (low < line.step_low) line.step_low = low;
        if (high > line.step_high) line.step_high = high;
        if (high > low && w.sets[set].can_merge(line)) begin
          uoc_world other = w.copy(next_world++);
          other.step = low + 1;
          place_line(other, line, changes[low + 1].value);
          foreach (inflight[k]) inflight[k].copy_tag(w.id, other.id);
          born.push_back(other);
        end
        w.step = low;
        place_line(w, line, changes[low].value);
      end
      foreach (born[i]) worlds.push_back(born[i]);
      placed.push_back(line);
      if (born.size() > 0) merge_worlds();
      while (worlds.size() > WORLDS_MOST) begin
        void'(worlds.pop_back());
        worlds_cut++;
      end
      view();
    endfunction

    function void commit_upto(int id, longint latest);
      while (pending.size() > 0 && pending[0].id <= id) commit(pending.pop_front(), latest);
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
      bit        walk_sure;
      bit [34:0] known [$];
      longint    walk_end;
      longint    walk_from;
      if (line == null || line.count == 0) return;
      set = line.set_index();
      line.closed   = now;
      line.earliest = now + 2;
      line.id       = next_id++;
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
        foreach (worlds[i]) begin
          if (!worlds[i].sets[set].loose) begin
            worlds[i].sets[set].loose = 1'b1;
            loose_sets++;
          end
        end
      end

      // A region walk ahead of the line delays it. The walk clears a set a
      // cycle after the line that needs it has closed, so no line behind
      // that one is placed earlier, unless a line in doubt may have left the
      // region table other than the model holds it.
      line.deadline = now + WRITE_BOUND;
      walk_end  = -1;
      walk_from = -1;
      walk_sure = regions_sure && !flushing;
      known = regions;
      foreach (pending[i]) begin
        if (pending[i].maybe) walk_sure = 1'b0;
        if (!region_known(pending[i].region(), known)) begin
          if (known.size() == REGIONS) begin
            known.delete();
            walk_end = pending[i].closed + 2 * WRITE_BOUND + WALK_CYCLES + 8;
            if (walk_sure) walk_from = pending[i].closed;
          end
          known.push_back(pending[i].region());
        end
      end
      if (!region_known(line.region(), known) && known.size() == REGIONS) begin
        walk_end = now + 2 * WRITE_BOUND + WALK_CYCLES + 8;
        if (walk_sure && !line.maybe) walk_from = now;
      end
      if (walk_end > line.deadline) line.deadline = walk_end;
      if (pending.size() > 0 && pending[$].deadline > line.deadline) line.deadline = pending[$].deadline;
      if (walk_from >= 0 && walk_from + WALK_CYCLES > line.earliest) line.earliest = walk_from + WALK_CYCLES;

      if (last_hit[set] >= now - HIT_UPDATE) foreach (worlds[i]) worlds[i].sets[set].lru_unsure = 1'b1;
      last_close[set] = now;
      pending.push_back(line);
      if (verbose) $display("model %0d: closed %s%s, placed from edge %0d", now, line.describe(), line.maybe ? " maybe" : "", line.earliest);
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

    function void outcome(uoc_expect x, int tag, uoc_set state, int upto, int step);
      uoc_line line;
      int      way = state.match(x.key, line);
      int      pending_change = -1;
      if (step > 0 && !changes[step].known) pending_change = changes[step].serial;
      x.add(tag, way >= 0, way, line, upto, pending_change);
    endfunction

    // The lookup may read before or after each buffered line is written,
    // and a line that could merge takes each value it may see, so one
    // world gives several states of the set.
    function void explore(uoc_expect x, uoc_world w);
      uoc_set    state [$];
      int        step  [$];
      bit [34:0] known [$];
      longint    latest = now + 5;
      int        kind;
      if (w.sets[x.set].loose) begin
        x.loose_tags.push_back(w.id);
        loose_lookups++;
        return;
      end
      state.push_back(w.sets[x.set].copy());
      step.push_back(w.step);
      known = regions;
      outcome(x, w.id, state[0], -1, w.step);
      foreach (pending[i]) begin
        uoc_line line    = pending[i];
        bit      changed = 1'b0;
        if (line.earliest > latest) break;
        if (!region_known(line.region(), known)) begin
          if (known.size() == REGIONS) begin
            known.delete();
            foreach (state[b]) state[b] = new();
            changed = 1'b1;
          end
          known.push_back(line.region());
        end
        if (line.set_index() == x.set) begin
          int branches = state.size();
          for (int b = 0; b < branches; b++) begin
            int low;
            int high;
            bit victim;
            step_range(line, step[b], latest, 1'b1, low, high);
            victim = 1'b0;
            if (high > low && state[b].can_merge(line)) begin
              uoc_set other = state[b].copy();
              void'(other.place(line, changes[low + 1].value, kind));
              victim = kind == 2 && other.lru_unsure;
              state.push_back(other);
              step.push_back(low + 1);
            end
            step[b] = low;
            void'(state[b].place(line, changes[low].value, kind));
            if (victim || (kind == 2 && state[b].lru_unsure)) begin
              x.loose_tags.push_back(w.id);
              loose_lookups++;
              return;
            end
          end
          changed = 1'b1;
        end
        if (changed) foreach (state[b]) outcome(x, w.id, state[b], line.id, step[b]);
      end
    endfunction

    function uoc_expect lookup(bit [63:0] key);
      uoc_expect x = new(key, now);
      x.worlds = worlds.size();
      if (!enable) begin
        x.add(-1, 1'b0, -1, null, -1);
        return x;
      end
      foreach (worlds[i]) explore(x, worlds[i]);
      if (x.loose_tags.size() == worlds.size()) begin
        x.loose = 1'b1;
        return x;
      end
      if (flushing) x.add(-1, 1'b0, -1, null, -1);
      inflight.push_back(x);
      return x;
    endfunction

    // A response that the testbench judges itself is still counted
    function void count_response(bit hit);
      if (hit) hits++;
      else     misses++;
    endfunction

    // A lookup whose response is not judged
    function void forget(uoc_expect x);
      foreach (inflight[i]) if (inflight[i] == x) begin
        inflight.delete(i);
        return;
      end
    endfunction

    function bit filled_for(bit [63:0] key, bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      foreach (placed[i]) if (placed[i].key == key && placed[i].equals_response(mask, data, offsets, eois)) return 1'b1;
      foreach (pending[i]) if (pending[i].key == key && pending[i].equals_response(mask, data, offsets, eois)) return 1'b1;
      return 1'b0;
    endfunction

    function bit outcome_holds(uoc_expect x, int k, bit hit, bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      int j;
      if (x.hit[k] != hit) return 1'b0;
      if (hit && !x.line[k].equals_response(mask, data, offsets, eois)) return 1'b0;
      if (x.pending_change[k] < 0) return 1'b1;
      j = change_index(x.pending_change[k]);
      return j > 0 && changes[j].known && changes[j].core_edge + 3 <= x.accepted + 5;
    endfunction

    // First outcome of a world that the response shows, -1 where the world
    // judges loosely and the response is a line of the key, -2 for none
    function int first_holding(uoc_expect x, int id, bit hit, bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      if (x.loose_for(id)) return (!hit || filled_for(x.key, mask, data, offsets, eois)) ? -1 : -2;
      for (int k = 0; k < x.hit.size(); k++)
        if ((x.tag[k] < 0 || x.tag[k] == id) && outcome_holds(x, k, hit, mask, data, offsets, eois)) return k;
      return -2;
    endfunction

    function string check(uoc_expect x, bit hit, bit [7:0] mask, bit [511:0] data, bit [47:0] offsets, bit [7:0] eois);
      uoc_world kept   [$];
      int       chosen [int];
      int       upto;
      bit       exact;
      if (hit) hits++;
      else     misses++;

      // Worlds that this response rules out are dropped. In a loosely
      // judged world any line filled for the key may answer.
      foreach (worlds[i]) begin
        int pick = first_holding(x, worlds[i].id, hit, mask, data, offsets, eois);
        if (pick > -2) begin
          kept.push_back(worlds[i]);
          chosen[worlds[i].id] = pick;
        end
      end

      if (kept.size() == 0) begin
        forget(x);
        if (x.loose) return $sformatf("hit %016h (mask %02h, lane 0 %016h) returns micro-ops of no line filled for this key", x.key, mask, data[63:0]);
        if (hit && x.hit.size() == 1 && x.hit[0] == 1'b0) return $sformatf("hit where a miss is expected: %s", x.describe());
        return $sformatf("got %s mask %02h: %s\n    set now %s%s", hit ? "hit" : "miss", mask, x.describe(), sets[x.set].describe(),
                         worlds.size() > 1 ? $sformatf("\n    (first of %0d placements that MERGE_OFF allows)", worlds.size()) : "");
      end
      worlds = kept;
      view();

      // Lines that every remaining world saw written
      upto  = 32'h7FFF_FFFF;
      exact = 1'b0;
      foreach (chosen[id]) begin
        int k = chosen[id];
        int u = k >= 0 ? x.upto[k] : -1;
        if (u < upto) upto = u;
      end
      if (verbose) $display("model %0d: response to %s: %s, %0d placements left", now, x.describe(), hit ? "hit" : "miss", worlds.size());
      if (upto >= 0) commit_upto(upto, x.accepted + 5);
      forget(x);

      // A world born of the commit holds copies of its parent's outcomes.
      if (hit) begin
        foreach (worlds[i]) begin
          uoc_world w = worlds[i];
          int       k;
          uoc_set   state;
          k = chosen.exists(w.id) ? chosen[w.id] : first_holding(x, w.id, hit, mask, data, offsets, eois);
          if (k < 0) continue;
          exact = 1'b1;
          state = w.sets[x.set];
          state.touch(x.way[k]);
          if (last_close[x.set] >= x.accepted - WRITE_BOUND) state.lru_unsure = 1'b1;
          for (int j = 0; j < x.hit.size(); j++)
            if ((x.tag[j] < 0 || x.tag[j] == w.id) && x.hit[j] && x.way[j] != x.way[k]) state.lru_unsure = 1'b1;
        end
        if (exact) last_hit[x.set] = x.accepted;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    function string counter_mismatch(uoc_world w, bit [31:0] hit_count, bit [31:0] miss_count, bit [31:0] fill_count, bit [31:0] merge_count);
      longint slack   = unsure + pending.size();
      longint lines   = longint'(fill_count) + longint'(merge_count);
      longint loosely = w.placed_loosely;
      string  s       = "";
      if (hit_count != 32'(hits))
        s = {s, $sformatf(" HIT_COUNT %0d, expected %0d;", hit_count, hits)};
      if (miss_count != 32'(misses))
        s = {s, $sformatf(" MISS_COUNT %0d, expected %0d;", miss_count, misses)};
      if (fill_count < w.installs || fill_count > w.installs + loosely + slack)
        s = {s, $sformatf(" FILL_COUNT %0d, expected %0d to %0d;", fill_count, w.installs, w.installs + loosely + slack)};
      if (merge_count < w.merges || merge_count > w.merges + loosely + slack)
        s = {s, $sformatf(" MERGE_COUNT %0d, expected %0d to %0d;", merge_count, w.merges, w.merges + loosely + slack)};
      if (lines < w.installs + w.merges + loosely || lines > w.installs + w.merges + loosely + slack)
        s = {s, $sformatf(" FILL_COUNT + MERGE_COUNT %0d, expected %0d to %0d;", lines,
                          w.installs + w.merges + loosely, w.installs + w.merges + loosely + slack)};
      return s;
    endfunction

    // Worlds whose counts differ from the snapshot are dropped.
    function string check_counters(bit [31:0] hit_count, bit [31:0] miss_count, bit [31:0] fill_count, bit [31:0] merge_count);
      uoc_world kept [$];
      string    first = "";
      foreach (worlds[i]) begin
        string s = counter_mismatch(worlds[i], hit_count, miss_count, fill_count, merge_count);
        if (s == "") kept.push_back(worlds[i]);
        else if (i == 0) first = s;
      end
      if (kept.size() == 0) return worlds.size() > 1 ? {first, $sformatf(" (first of %0d placements that MERGE_OFF allows)", worlds.size())} : first;
      worlds = kept;
      view();
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the testbench
    // ------------------------------------------------------------------------

    function bit [127:0] counts();
      return {32'(hits), 32'(misses), 32'(worlds[0].installs), 32'(worlds[0].merges)};
    endfunction

    function bit cached(bit [63:0] key);
      uoc_line line;
      if (!region_known(key[63:29], regions)) return 1'b0;
      return sets[int'(key[11:6])].match(key, line) >= 0;
    endfunction

    // Changes that a placed line may have seen, by the index of a change
    function void seen_by(bit [63:0] key, bit [63:0] lane0, output int low, output int high);
      low  = -1;
      high = -1;
      foreach (placed[i]) begin
        if (placed[i].key == key && placed[i].uop[0] == lane0) begin
          low  = placed[i].step_low;
          high = placed[i].step_high;
        end
      end
    endfunction

    function int change_count();
      return changes.size();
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
