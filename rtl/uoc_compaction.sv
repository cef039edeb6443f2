// ============================================================================
// uoc_compaction.sv : replace-or-merge decision and fill bus
// ============================================================================

module uoc_compaction #(
  parameter int WAYS = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // compaction off
  input  logic                 cfg_merge_off,

  // head line, F1
  input  logic                 grant,
  input  logic [1:0]           head_entry,
  input  logic [5:0]           head_set,
  input  logic [5:0]           head_set_next,
  input  logic [16:0]          head_tag,
  input  logic [3:0]           head_count,
  input  logic [3:0]           head_region,
  input  logic [WAYS-1:0][3:0] row_used,
  input  logic [WAYS-1:0]      row_valid0,
  input  logic [WAYS-1:0]      row_valid1,
  input  logic [6:0]           row_lru,

  // hit update written at the coming edge
  input  logic                 hit_update,
  input  logic [5:0]           hit_set,
  input  logic [2:0]           hit_way,

  // walker beat
  input  logic                 walk_beat,
  input  logic [5:0]           walk_set,

  // line data of the entry in F2
  output logic [1:0]           data_entry,
  output logic                 data_half,
  input  logic [3:0][63:0]     data_uop,
  input  logic [3:0][5:0]      data_offset,
  input  logic [3:0]           data_eoi,

  // F2 status
  output logic                 busy,
  output logic                 first_pending,
  output logic                 free_next,

  // placement, written at the coming edge
  output logic                 place,
  output logic                 place_merge,
  output logic [5:0]           place_set,
  output logic [2:0]           place_way,
  output logic [3:0]           place_used,
  output logic [1:0]           place_entry,
  output logic                 release_line,
  output logic [1:0]           release_entry,

  // fill bus registers
  output logic [WAYS-1:0]      fill_en,
  output logic [1:0][5:0]      wr_set,
  output logic [1:0]           wr_first,
  output logic [1:0]           wr_last,
  output logic [1:0]           wr_tag_only,
  output logic [1:0]           wr_merge,
  output logic [1:0][2:0]      wr_slot,
  output logic [1:0][2:0]      wr_count,
  output logic [1:0][255:0]    wr_uop,
  output logic [1:0][23:0]     wr_offset,
  output logic [1:0][3:0]      wr_eoi,
  output logic [1:0][27:0]     wr_tag
);

  // --------------------------------------------------------------------------
  // Tree pseudo-LRU path of one way
  // --------------------------------------------------------------------------

  function automatic logic [6:0] path_mask(input logic [2:1] way);
    path_mask                          = 7'b0;
    path_mask[0]                       = 1'b1;
    path_mask[1 + int'(way[2])]        = 1'b1;
    path_mask[3 + int'(way[2:1])]      = 1'b1;
  endfunction

  function automatic logic [6:0] path_bits(input logic [2:0] way);
    path_bits                          = 7'b0;
    path_bits[0]                       = ~way[2];
    path_bits[1 + int'(way[2])]        = ~way[1];
    path_bits[3 + int'(way[2:1])]      = ~way[0];
  endfunction

  // --------------------------------------------------------------------------
  // F2 registers
  // --------------------------------------------------------------------------

  logic                 f2_valid;
  logic                 f2_second;
  logic [1:0]           f2_entry;
  logic [5:0]           f2_set;
  logic [16:0]          f2_tag;
  logic [3:0]           f2_region;
  logic [3:0]           f2_count;
  logic                 f2_two;
  logic [WAYS-1:0][3:0] f2_used;
  logic [WAYS-1:0]      f2_fits;
  logic [WAYS-1:0]      f2_empty;
  logic [6:0]           f2_lru;

  // way, kind and slot of the last placement
  logic                 last_place;
  logic [2:0]           last_way;
  logic                 last_merge;
  logic [2:0]           last_slot;

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // The ways that can take the line (one entry and room for it) and the
  // empty ways come from F1, so the decision starts from flops.
  logic [WAYS-1:0]      empty;
  logic [WAYS-1:0]      fits;
  logic [7:0][3:0]      merged_used;

  assign empty = f2_empty;
  assign fits  = f2_fits;

  always_comb begin
    merged_used = '0;
    for (int w = 0; w < WAYS; w++) begin
      merged_used[w] = f2_used[w] + f2_count;
    end
  end

  // lowest way that can merge, lowest empty way
  logic       merge_any;
  logic [2:0] merge_way;
  logic       empty_any;
  logic [2:0] empty_way;

  always_comb begin
    merge_way = 3'd0;
    empty_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (fits[w]) begin
        merge_way = 3'(w);
      end
      if (empty[w]) begin
        empty_way = 3'(w);
      end
    end
    merge_any = |fits;
    empty_any = |empty;
  end

  // Ways past WAYS do not exist, so the tree walk is steered away from them.
  logic [2:0] victim;
  logic       victim_pair;
  logic       victim_odd;

  always_comb begin
    victim[2]   = f2_lru[0];
    victim_pair = victim[2] ? (WAYS > 6) : 1'b1;
    victim[1]   = f2_lru[1 + int'(victim[2])] & victim_pair;
    victim_odd  = int'({victim[2:1], 1'b1}) < WAYS;
    victim[0]   = f2_lru[3 + int'(victim[2:1])] & victim_odd;
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic [2:0] pick_way;
  logic       stall;
  logic       hold;
  logic [2:0] first_slot;

  always_comb begin
    if (merge_any) begin
      pick_way = merge_way;
    end else if (empty_any) begin
      pick_way = empty_way;
    end else begin
      pick_way = victim;
    end
  end

  // A way takes one line in two cycles, so a line aimed at the way placed
  // in the cycle before waits one cycle instead of going elsewhere.
  assign stall         = f2_valid & ~f2_second & last_place & (pick_way == last_way);
  assign hold          = stall;
  assign place         = f2_valid & ~f2_second & ~stall;
  assign first_slot    = merge_any ? f2_used[merge_way][2:0] : 3'd0;
  assign place_merge   = merge_any;
  assign place_set     = f2_set;
  assign place_way     = pick_way;
  assign place_used    = merge_any ? merged_used[merge_way] : f2_count;
  assign place_entry   = f2_entry;
  assign release_line  = (place & ~f2_two) | f2_second;
  assign release_entry = f2_entry;
  assign busy          = f2_valid;
  assign first_pending = f2_valid & ~f2_second;
  assign free_next     = ~f2_valid | f2_second | (place & ~f2_two);

  // --------------------------------------------------------------------------
  // F2 row with bypass
  // --------------------------------------------------------------------------

  // The row loaded into F2 takes every update written at the same edge: the
  // placement of the line ahead and the hit update. The placement wins
  // where both write one pseudo-LRU bit, as in the set state.
  //
  // F2 loads the head line's row at every edge at which it does not hold a
  // waiting line, whether or not the line is granted. Without a grant F2 is
  // empty or sends a second beat, and neither reads the row, so the wide
  // load select stays off the grant path.
  logic                 row_place;
  logic                 row_hit;
  logic [5:0]           row_set;
  logic [WAYS-1:0][3:0] next_used;
  logic [WAYS-1:0]      next_fits;
  logic [WAYS-1:0]      next_empty;
  logic [6:0]           next_lru;
  logic [3:0]           head_room;
  logic                 pair_fits;
  logic [6:0]           place_mask;
  logic [6:0]           place_bits;
  logic [6:0]           hit_mask;
  logic [6:0]           hit_bits;
  logic [5:0]           head_set_q;

  always_ff @(posedge clk) begin
    head_set_q <= head_set_next;
  end

  assign row_set    = hold ? f2_set : head_set_q;
  assign row_place  = place & (f2_set == head_set_q);
  assign row_hit    = hit_update & (hit_set == row_set);
  assign place_mask = path_mask(pick_way[2:1]);
  assign place_bits = path_bits(pick_way);
  assign hit_mask   = path_mask(hit_way[2:1]);
  assign hit_bits   = path_bits(hit_way);

  // A way just given an install can take the next line if both fit. A way
  // just given a merge holds two entries.
  assign head_room = 4'd8 - head_count;
  assign pair_fits = (5'(f2_count) + 5'(head_count)) <= 5'd8;

  // Compaction off clears the merge candidates as F2 loads, so that it adds
  // nothing to the decision loop. A waiting line keeps the candidates it was
  // loaded with.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (row_place && pick_way == 3'(w)) begin
        next_used[w]  = place_used;
        next_fits[w]  = ~merge_any & pair_fits & ~cfg_merge_off;
        next_empty[w] = 1'b0;
      end else if (!hold) begin
        next_used[w]  = row_used[w];
        next_fits[w]  = row_valid0[w] & ~row_valid1[w] & (row_used[w] <= head_room) & ~cfg_merge_off;
        next_empty[w] = ~row_valid0[w] & ~row_valid1[w];
      end else begin
        next_used[w]  = f2_used[w];
        next_fits[w]  = f2_fits[w];
        next_empty[w] = f2_empty[w];
      end
    end
    for (int b = 0; b < 7; b++) begin
      if (row_place && place_mask[b]) begin
        next_lru[b] = place_bits[b];
      end else if (row_hit && hit_mask[b]) begin
        next_lru[b] = hit_bits[b];
      end else if (!hold) begin
        next_lru[b] = row_lru[b];
      end else begin
        next_lru[b] = f2_lru[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // F2 control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid   <= 1'b0;
      f2_second  <= 1'b0;
      last_place <= 1'b0;
    end else begin
      last_place <= place;
      if (grant) begin
        f2_valid  <= 1'b1;
        f2_second <= 1'b0;
      end else if (place && f2_two) begin
        f2_second <= 1'b1;
      end else if (place || f2_second) begin
        f2_valid  <= 1'b0;
        f2_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    last_way   <= f2_second ? last_way : pick_way;
    last_merge <= merge_any;
    last_slot  <= first_slot;
    f2_used    <= next_used;
    f2_fits    <= next_fits;
    f2_empty   <= next_empty;
    f2_lru     <= next_lru;
    if (grant) begin
      f2_entry  <= head_entry;
      f2_set    <= head_set;
      f2_tag    <= head_tag;
      f2_region <= head_region;
      f2_count  <= head_count;
      f2_two    <= head_count > 4'd4;
    end
  end

  // --------------------------------------------------------------------------
  // Fill bus
  // --------------------------------------------------------------------------

  logic              beat_line;
  logic [2:0]        beat_way;
  logic [WAYS-1:0]   fill_en_next;
  logic [5:0]        wr_set_next;
  logic              wr_merge_next;
  logic [2:0]        wr_slot_next;
  logic [2:0]        wr_count_next;
  logic [2:0]        line_slot;
  logic [2:0]        count_last;
  logic [27:0]       wr_tag_next;

  assign beat_line     = place | f2_second;
  assign beat_way      = f2_second ? last_way : pick_way;
  assign wr_set_next   = walk_beat ? walk_set : f2_set;
  assign wr_merge_next = f2_second ? last_merge : merge_any;
  assign line_slot     = f2_second ? last_slot : first_slot;
  assign wr_slot_next  = f2_second ? last_slot + 3'd4 : first_slot;
  assign count_last    = f2_count[2:0] - 3'd1;
  assign wr_tag_next   = {1'b1, line_slot, count_last, f2_region, f2_tag};
  assign data_entry    = f2_entry;
  assign data_half     = f2_second;

  always_comb begin
    if (f2_second) begin
      wr_count_next = 3'(f2_count - 4'd4);
    end else if (f2_two) begin
      wr_count_next = 3'd4;
    end else begin
      wr_count_next = f2_count[2:0];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_en_next[w] = walk_beat | (beat_line & (beat_way == 3'(w)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_en <= '0;
    end else begin
      fill_en <= fill_en_next;
    end
  end

  // one register set per row, kept apart for the 140 um between the rows
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      wr_set[row]      <= wr_set_next;
      wr_first[row]    <= place;
      wr_last[row]     <= (place & ~f2_two) | f2_second;
      wr_tag_only[row] <= walk_beat;
      wr_merge[row]    <= wr_merge_next;
      wr_slot[row]     <= wr_slot_next;
      wr_count[row]    <= wr_count_next;
      wr_uop[row]      <= data_uop;
      wr_offset[row]   <= data_offset;
      wr_eoi[row]      <= data_eoi;
      wr_tag[row]      <= wr_tag_next;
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

  property no_repeat_way;
    @(posedge clk) disable iff (rst || !reset_seen) !(place && last_place && pick_way == last_way);
  endproperty
  assert property (no_repeat_way);

  property no_walk_under_line;
    @(posedge clk) disable iff (rst || !reset_seen) !(walk_beat && (f2_valid || last_place));
  endproperty
  assert property (no_walk_under_line);

  property head_set_copy;
    @(posedge clk) disable iff (rst || !reset_seen) grant |-> head_set_q == head_set;
  endproperty
  assert property (head_set_copy);

  property grant_into_free;
    @(posedge clk) disable iff (rst || !reset_seen) grant |-> free_next;
  endproperty
  assert property (grant_into_free);

endmodule
