// ============================================================================
// uoc_insert_buffer.sv : three-line insertion buffer with line building
// ============================================================================

module uoc_insert_buffer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_hold,
  input  logic                 cfg_enable,

  // fill port
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [63:0]          fill_addr,
  input  logic [255:0]         fill_uop,
  input  logic [23:0]          fill_offset,
  input  logic [3:0]           fill_eoi,
  input  logic [2:0]           fill_count,
  input  logic                 fill_end,

  // scheduler
  input  logic                 run_next,
  input  logic                 drop,
  output logic                 full,

  // head line
  output logic                 head_valid,
  output logic [1:0]           head_entry,
  output logic [63:6]          head_window,
  output logic [3:0]           head_count,
  output logic                 head_waited,
  output logic [5:0]           head_set_next,
  input  logic                 grant,

  // compaction
  input  logic                 place,
  input  logic [1:0]           place_entry,
  input  logic                 release_line,
  input  logic [1:0]           release_entry,
  input  logic [1:0]           data_entry,
  input  logic                 data_half,
  output logic [3:0][63:0]     data_uop,
  output logic [3:0][5:0]      data_offset,
  output logic [3:0]           data_eoi
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] OPEN    = 2'd1;
  localparam logic [1:0] QUEUED  = 2'd2;
  localparam logic [1:0] PLACING = 2'd3;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [2:0][1:0]            state;
  logic [2:0][1:0]            state_next;
  logic [2:0][63:0]           key;
  logic [2:0][3:0]            count;
  logic [2:0][3:0]            waited;
  logic [2:0][7:0][63:0]      uop;
  logic [2:0][7:0][5:0]       offset;
  logic [2:0][7:0]            eoi;

  // order of closed lines
  logic [2:0][1:0]            queue;
  logic [1:0]                 queue_count;

  // open line and discard modes
  logic                       open_valid;
  logic [1:0]                 open_entry;
  logic                       discard_end;
  logic                       discard_instr;

  // keys of lines on their way to the SRAMs
  logic [2:0][63:0]           flight_key;
  logic [2:0]                 flight_valid;

  // registered key compares
  logic [2:0]                 window_match;
  logic [2:0]                 beat_match;
  logic [2:0]                 beat_flight_match;
  logic [2:0]                 key_equal;
  logic [2:0][2:0]            flight_equal;

  logic                       fill_ready_q;

  assign fill_ready = fill_ready_q & ~rst_hold;

  // --------------------------------------------------------------------------
  // Fill input register
  // --------------------------------------------------------------------------

  // The accepted beat is registered at the port and built into lines one
  // cycle later, which keeps the late fill inputs off the buffer entries.
  // A beat found with no free entry waits here, with fill_ready low, until
  // a placement frees one.
  logic                       accept;
  logic                       beat_valid;
  logic                       beat_take;
  logic                       beat_load;
  logic [2:0]                 free;
  logic                       beat_enable;
  logic [63:0]                beat_addr;
  logic [255:0]               beat_uop;
  logic [23:0]                beat_offset;
  logic [3:0]                 beat_eoi;
  logic [2:0]                 beat_count;
  logic                       beat_end;

  assign accept    = fill_valid & fill_ready;
  assign beat_take = beat_valid & (drop | (|free));
  assign beat_load = ~beat_valid | beat_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~beat_take);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_enable <= cfg_enable;
      beat_addr   <= fill_addr;
      beat_uop    <= fill_uop;
      beat_offset <= fill_offset;
      beat_eoi    <= fill_eoi;
      beat_count  <= fill_count;
      beat_end    <= fill_end;
    end
  end

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic [3:0]                 lane_end;
  logic [2:0]                 committed;
  logic                       last_end;
  logic                       tail_open;
  logic                       building;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_end[i] = beat_eoi[i] & (beat_count > 3'(i));
    end
    if (lane_end[3]) begin
      committed = 3'd4;
    end else if (lane_end[2]) begin
      committed = 3'd3;
    end else if (lane_end[1]) begin
      committed = 3'd2;
    end else if (lane_end[0]) begin
      committed = 3'd1;
    end else begin
      committed = 3'd0;
    end
    case (beat_count)
      3'd0:    last_end = 1'b0;
      3'd1:    last_end = beat_eoi[0];
      3'd2:    last_end = beat_eoi[1];
      3'd3:    last_end = beat_eoi[2];
      default: last_end = beat_eoi[3];
    endcase
  end

  assign tail_open = (beat_count != 3'd0) & ~last_end;
  assign building  = beat_take & beat_enable & ~drop & ~discard_end & ~discard_instr;

  // --------------------------------------------------------------------------
  // Line building
  // --------------------------------------------------------------------------

  logic [3:0]                 open_count;
  logic                       same_window;
  logic                       fits;
  logic                       append;
  logic                       start;
  logic                       ending;
  logic                       close_old;
  logic                       close_new;
  logic                       lose_old;
  logic [1:0]                 new_entry;

  // The beat and every entry are compared a cycle ahead (see below), and
  // the open entry picks its own result. Entry selects below take entry 2
  // for index 3, which never occurs.
  logic                       open_window;

  always_comb begin
    case (open_entry)
      2'd0: begin
        open_window = window_match[0];
        open_count  = count[0];
      end
      2'd1: begin
        open_window = window_match[1];
        open_count  = count[1];
      end
      default: begin
        open_window = window_match[2];
        open_count  = count[2];
      end
    endcase
  end
  assign same_window = open_valid & open_window;
  // Room and new count for each size of the committed part come from
  // flops, so the beat decode only selects among them.
  logic [4:1]                 fits_size;
  logic [4:1][3:0]            append_count;
  logic [3:0]                 grown_count;

  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      fits_size[k]    = open_count <= 4'(8 - k);
      append_count[k] = open_count + 4'(k);
    end
    if (lane_end[3]) begin
      fits        = fits_size[4];
      grown_count = append_count[4];
    end else if (lane_end[2]) begin
      fits        = fits_size[3];
      grown_count = append_count[3];
    end else if (lane_end[1]) begin
      fits        = fits_size[2];
      grown_count = append_count[2];
    end else begin
      fits        = fits_size[1];
      grown_count = append_count[1];
    end
  end

  assign append      = building & (committed != 3'd0) & same_window & fits;
  assign start       = building & (committed != 3'd0) & ~(same_window & fits);
  assign ending      = building & (tail_open | beat_end);
  assign close_old   = open_valid & (start | ending);
  assign close_new   = start & ending;
  assign lose_old    = open_valid & (drop | (beat_take & ~beat_enable));

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      free[e] = state[e] == FREE;
    end
    if (free[0]) begin
      new_entry = 2'd0;
    end else if (free[1]) begin
      new_entry = 2'd1;
    end else begin
      new_entry = 2'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Duplicate keys
  // --------------------------------------------------------------------------

  // A closing line is dropped when its key is buffered or in flight. The
  // open line closing at this edge counts as buffered for the new line.
  // Each entry's key is checked on its own and the open entry's result is
  // picked last, as for the window above.
  logic [2:0]                 held;
  logic [2:0][2:0]            key_match;
  logic [2:0][2:0]            flight_match;
  logic [2:0]                 entry_duplicate;
  logic                       old_duplicate;
  logic                       new_duplicate;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      held[e] = (state[e] == QUEUED) | (state[e] == PLACING);
      for (int f = 0; f < 3; f++) begin
        key_match[e][f]    = (e == f) || key_equal[e + f - 1];
        flight_match[e][f] = flight_valid[f] && flight_equal[e][f];
      end
    end
    for (int e = 0; e < 3; e++) begin
      entry_duplicate[e] = (|(held & key_match[e])) | (|flight_match[e]);
    end
    case (open_entry)
      2'd0:    old_duplicate = entry_duplicate[0];
      2'd1:    old_duplicate = entry_duplicate[1];
      default: old_duplicate = entry_duplicate[2];
    endcase
    new_duplicate = 1'b0;
    for (int e = 0; e < 3; e++) begin
      if ((held[e] || (state[e] == OPEN && close_old)) && beat_match[e]) begin
        new_duplicate = 1'b1;
      end
    end
    for (int f = 0; f < 3; f++) begin
      if (flight_valid[f] && beat_flight_match[f]) begin
        new_duplicate = 1'b1;
      end
    end
  end

  logic                       push_old;
  logic                       push_new;

  assign push_old = close_old & ~old_duplicate;
  assign push_new = close_new & ~new_duplicate;

  // --------------------------------------------------------------------------
  // Entry states
  // --------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      state_next[e] = state[e];
      case (state[e])
        FREE: begin
          if (start && new_entry == 2'(e)) begin
            if (!close_new) begin
              state_next[e] = OPEN;
            end else if (push_new) begin
              state_next[e] = QUEUED;
            end
          end
        end
        OPEN: begin
          if (lose_old) begin
            state_next[e] = FREE;
          end else if (close_old) begin
            state_next[e] = push_old ? QUEUED : FREE;
          end
        end
        QUEUED: begin
          if (drop) begin
            state_next[e] = FREE;
          end else if (grant && queue[0] == 2'(e)) begin
            state_next[e] = PLACING;
          end
        end
        default: begin
          if (release_line && release_entry == 2'(e)) begin
            state_next[e] = FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= '0;
      open_valid   <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      state        <= state_next;
      open_valid   <= start ? ~close_new : (open_valid & ~close_old & ~lose_old);
      fill_ready_q <= run_next & ((state_next[0] == FREE) | (state_next[1] == FREE) | (state_next[2] == FREE));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_entry <= new_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Discard modes
  // --------------------------------------------------------------------------

  // After reset, flush, BIST or a beat taken with ENABLE low, beats are
  // dropped through the next beat_end. A beat that leaves an instruction
  // open drops the rest of that instruction.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_end   <= 1'b1;
      discard_instr <= 1'b0;
    end else if (drop) begin
      discard_end   <= 1'b1;
      discard_instr <= 1'b0;
    end else if (beat_take) begin
      if (!beat_enable) begin
        discard_end   <= ~beat_end;
        discard_instr <= 1'b0;
      end else if (discard_end) begin
        discard_end   <= ~beat_end;
      end else if (discard_instr) begin
        discard_instr <= ~(beat_end | last_end);
      end else begin
        discard_instr <= tail_open & ~beat_end;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue of closed lines
  // --------------------------------------------------------------------------

  logic [2:0][1:0]            queue_next;
  logic [1:0]                 queue_fill;
  logic [1:0]                 queue_count_next;

  always_comb begin
    queue_next = queue;
    queue_fill = queue_count;
    if (grant) begin
      queue_next[0] = queue[1];
      queue_next[1] = queue[2];
      queue_fill    = queue_count - 2'd1;
    end
    for (int i = 0; i < 3; i++) begin
      if (push_old && queue_fill == 2'(i)) begin
        queue_next[i] = open_entry;
      end
    end
    queue_count_next = queue_fill + 2'(push_old);
    for (int i = 0; i < 3; i++) begin
      if (push_new && queue_count_next == 2'(i)) begin
        queue_next[i] = new_entry;
      end
    end
    queue_count_next = queue_count_next + 2'(push_new);
  end

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  assign head_valid  = queue_count != 2'd0;
  assign head_entry  = queue[0];
  always_comb begin
    case (queue[0])
      2'd0: begin
        head_window = key[0][63:6];
        head_count  = count[0];
        head_waited = waited[0][3];
      end
      2'd1: begin
        head_window = key[1][63:6];
        head_count  = count[1];
        head_waited = waited[1][3];
      end
      default: begin
        head_window = key[2][63:6];
        head_count  = count[2];
        head_waited = waited[2][3];
      end
    endcase
  end
  assign full        = ~|free;

  // --------------------------------------------------------------------------
  // Wait counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (state[e] != QUEUED) begin
        waited[e] <= 4'd0;
      end else if (!waited[e][3]) begin
        waited[e] <= waited[e] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line data
  // --------------------------------------------------------------------------

  // The beat is written in every cycle, before the line decision is known,
  // into the slots past the open line's count and into the lowest free
  // entry. Those slots hold no data, so a write that is not taken does no
  // harm, and the write enables come from flops instead of the beat decode.
  logic [3:0][63:0]           rotated_uop;
  logic [3:0][5:0]            rotated_offset;
  logic [3:0]                 rotated_eoi;
  logic [3:0][1:0]            lane;
  logic [2:0][7:0]            slot_write;
  logic [2:0]                 open_target;
  logic [2:0]                 new_target;
  logic [2:0][63:0]           key_next;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane[m]           = 2'(m) - open_count[1:0];
      rotated_uop[m]    = beat_uop[64 * lane[m] +: 64];
      rotated_offset[m] = beat_offset[6 * lane[m] +: 6];
      rotated_eoi[m]    = beat_eoi[lane[m]];
    end
    for (int e = 0; e < 3; e++) begin
      open_target[e] = open_valid & (open_entry == 2'(e));
      new_target[e]  = free[e] & (new_entry == 2'(e));
      key_next[e]    = new_target[e] ? beat_addr : key[e];
      for (int j = 0; j < 8; j++) begin
        slot_write[e][j] = (open_target[e] & (4'(j) >= open_count) & (4'(j) < open_count + 4'd4)) |
                           (new_target[e] & (j < 4));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      for (int j = 0; j < 8; j++) begin
        if (slot_write[e][j]) begin
          uop[e][j]    <= open_target[e] ? rotated_uop[j % 4] : beat_uop[64 * (j % 4) +: 64];
          offset[e][j] <= open_target[e] ? rotated_offset[j % 4] : beat_offset[6 * (j % 4) +: 6];
          eoi[e][j]    <= open_target[e] ? rotated_eoi[j % 4] : beat_eoi[j % 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      key[e] <= key_next[e];
      if (start && new_entry == 2'(e)) begin
        count[e] <= 4'(committed);
      end else if (append && open_entry == 2'(e)) begin
        count[e] <= grown_count;
      end
    end
  end

  logic [7:0][63:0]           line_uop;
  logic [7:0][5:0]            line_offset;
  logic [7:0]                 line_eoi;

  always_comb begin
    case (data_entry)
      2'd0: begin
        line_uop    = uop[0];
        line_offset = offset[0];
        line_eoi    = eoi[0];
      end
      2'd1: begin
        line_uop    = uop[1];
        line_offset = offset[1];
        line_eoi    = eoi[1];
      end
      default: begin
        line_uop    = uop[2];
        line_offset = offset[2];
        line_eoi    = eoi[2];
      end
    endcase
    for (int i = 0; i < 4; i++) begin
      data_uop[i]    = data_half ? line_uop[4 + i] : line_uop[i];
      data_offset[i] = data_half ? line_offset[4 + i] : line_offset[i];
      data_eoi[i]    = data_half ? line_eoi[4 + i] : line_eoi[i];
    end
  end

  // --------------------------------------------------------------------------
  // Set of the next head line
  // --------------------------------------------------------------------------

  // The set state read of F1 is selected by registered copies of the head
  // line's set, loaded from the queue and keys as they are after this edge.
  // The grant and the two pushes settle late, so the head set is found for
  // each of their eight outcomes, indexed {grant, push_old, push_new}, and
  // they only pick one of them in a last 8:1 mux.
  logic [7:0][1:0]            outcome_fill;
  logic [7:0][1:0]            outcome_entry;
  logic [7:0][5:0]            outcome_set;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      outcome_fill[o]  = queue_count - 2'(o / 4);
      outcome_entry[o] = queue[o / 4];
      if (o % 4 >= 2 && outcome_fill[o] == 2'd0) begin
        outcome_entry[o] = open_entry;
      end
      if (o % 2 == 1 && outcome_fill[o] + 2'(o % 4 / 2) == 2'd0) begin
        outcome_entry[o] = new_entry;
      end
      case (outcome_entry[o])
        2'd0:    outcome_set[o] = key_next[0][11:6];
        2'd1:    outcome_set[o] = key_next[1][11:6];
        default: outcome_set[o] = key_next[2][11:6];
      endcase
    end
  end

  assign head_set_next = outcome_set[{grant, push_old, push_new}];

  // --------------------------------------------------------------------------
  // Lines in flight
  // --------------------------------------------------------------------------

  // A placed line stays in flight for three edges, up to its SRAM write.
  // Only the checks read the last flight key, because its compares are
  // registered from the one before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 3'b0;
    end else begin
      flight_valid <= {flight_valid[1:0], place};
    end
  end

  logic [63:0]                place_key;
  logic [2:0][63:0]           flight_key_next;

  always_comb begin
    case (place_entry)
      2'd0:    place_key = key[0];
      2'd1:    place_key = key[1];
      default: place_key = key[2];
    endcase
  end

  assign flight_key_next = {flight_key[1:0], place_key};

  always_ff @(posedge clk) begin
    flight_key <= flight_key_next;
  end

  // --------------------------------------------------------------------------
  // Key compares
  // --------------------------------------------------------------------------

  // Every compare that the line decisions use is registered from the keys,
  // flight keys and beat address as they are after the edge, so that the
  // decisions and the head set start from flops. At most one entry takes
  // the beat address at an edge, and the beat compares of the address that
  // stays are registered already, so the keys are compared as they are and
  // the new entry only selects. The pair of entries e and f is held at
  // key_equal[e + f - 1].
  logic [2:0]                 key_pair_match;
  logic [2:0][2:0]            key_flight_match;
  logic [2:0]                 beat_flight_stay;
  logic                       beat_place_match;

  always_comb begin
    key_pair_match[0] = key[0] == key[1];
    key_pair_match[1] = key[0] == key[2];
    key_pair_match[2] = key[1] == key[2];
    for (int e = 0; e < 3; e++) begin
      for (int f = 0; f < 3; f++) begin
        key_flight_match[e][f] = key[e] == flight_key_next[f];
      end
    end
    case (place_entry)
      2'd0:    beat_place_match = beat_match[0];
      2'd1:    beat_place_match = beat_match[1];
      default: beat_place_match = beat_match[2];
    endcase
  end

  assign beat_flight_stay = {beat_flight_match[1:0], beat_place_match};

  always_ff @(posedge clk) begin
    key_equal[0] <= new_target[0] ? beat_match[1] : (new_target[1] ? beat_match[0] : key_pair_match[0]);
    key_equal[1] <= new_target[0] ? beat_match[2] : (new_target[2] ? beat_match[0] : key_pair_match[1]);
    key_equal[2] <= new_target[1] ? beat_match[2] : (new_target[2] ? beat_match[1] : key_pair_match[2]);
    for (int e = 0; e < 3; e++) begin
      flight_equal[e] <= new_target[e] ? beat_flight_stay : key_flight_match[e];
    end
  end

  // A beat loaded at the edge is compared straight from fill_addr. A beat
  // that stays keeps its results, and each flight key takes the result of
  // the key it leaves. A beat stays only while no entry is free, so no
  // entry takes its address meanwhile.
  logic [2:0]                 fill_window;
  logic [2:0]                 fill_match;
  logic [2:0]                 fill_flight_match;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      fill_window[e]       = fill_addr[63:6] == key_next[e][63:6];
      fill_match[e]        = fill_window[e] & (fill_addr[5:0] == key_next[e][5:0]);
      fill_flight_match[e] = fill_addr == flight_key_next[e];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      window_match      <= fill_window;
      beat_match        <= fill_match;
      beat_flight_match <= fill_flight_match;
    end else begin
      window_match      <= window_match;
      beat_match        <= beat_match;
      beat_flight_match <= beat_flight_stay;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks wait for a full reset, because a random start state is not
  // judged: rst must stay high for four edges in a row. A real reset gives
  // that (rst_n lasts at least 8 cycles), while the random start of the
  // reset synchronizers ahead of rst gives shorter pulses. An unknown rst,
  // as in a four-state start, counts as low. Only the checks read these
  // flags, so synthesis removes them.
  bit       reset_seen = 1'b0;
  bit [1:0] reset_run  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_run != 2'd3)
        reset_run <= reset_run + 2'd1;
      else
        reset_seen <= 1'b1;
    end else begin
      reset_run <= 2'd0;
    end
  end

  property no_overflow;
    @(posedge clk) disable iff (rst || !reset_seen) start |-> |free;
  endproperty
  assert property (no_overflow);

  property beat_register_free;
    @(posedge clk) disable iff (rst || !reset_seen) accept |-> beat_load;
  endproperty
  assert property (beat_register_free);

  property no_open_line_while_discarding;
    @(posedge clk) disable iff (rst || !reset_seen) (discard_end || discard_instr) |-> !open_valid;
  endproperty
  assert property (no_open_line_while_discarding);

  logic [2:0]      window_direct;
  logic [2:0]      beat_direct;
  logic [2:0]      beat_flight_direct;
  logic [2:0]      key_direct;
  logic [2:0][2:0] flight_direct;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      window_direct[e]      = beat_addr[63:6] == key[e][63:6];
      beat_direct[e]        = beat_addr == key[e];
      beat_flight_direct[e] = beat_addr == flight_key[e];
      for (int f = 0; f < 3; f++) begin
        flight_direct[e][f] = key[e] == flight_key[f];
      end
    end
    key_direct[0] = key[0] == key[1];
    key_direct[1] = key[0] == key[2];
    key_direct[2] = key[1] == key[2];
  end

  // The registered compares must equal the compares of the present keys,
  // for every entry whatever its state. Keys never written since the start
  // are unknown in a four-state run, so those cycles are not judged.
  property compares_match_keys;
    @(posedge clk) disable iff (rst || !reset_seen)
      !$isunknown({beat_addr, key, flight_key}) |->
      window_match == window_direct && beat_match == beat_direct &&
      beat_flight_match == beat_flight_direct && key_equal == key_direct &&
      flight_equal == flight_direct;
  endproperty
  assert property (compares_match_keys);

  logic [1:0] queued_entries;

  always_comb begin
    queued_entries = 2'd0;
    for (int e = 0; e < 3; e++) begin
      queued_entries = queued_entries + 2'(state[e] == QUEUED);
    end
  end

  property queue_matches_entries;
    @(posedge clk) disable iff (rst || !reset_seen) queue_count == queued_entries;
  endproperty
  assert property (queue_matches_entries);

endmodule
