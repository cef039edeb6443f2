// ============================================================================
// compaction_pair.sv : placement loop against its mutant, outputs as used
// ============================================================================

module compaction_pair #(
  parameter int WAYS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 cfg_merge_off,
  input  logic                 grant,
  input  logic [1:0]           head_entry,
  input  logic [5:0]           head_set,
  input  logic [5:0]           head_set_next,
  input  logic [16:0]          head_tag,
  input  logic [3:0]           head_count,
  input  logic [3:0]           head_region,
  input  logic                 hit_update,
  input  logic [5:0]           hit_set,
  input  logic [2:0]           hit_way,
  input  logic                 walk_beat,
  input  logic [5:0]           walk_set,
  input  logic [3:0][63:0]     data_uop,
  input  logic [3:0][5:0]      data_offset,
  input  logic [3:0]           data_eoi
);

  // ==========================================================================
  // Two copies of the set state and the compaction engine
  // ==========================================================================

  logic [1:0][WAYS-1:0][3:0]   row_used;
  logic [1:0][WAYS-1:0]        row_valid0;
  logic [1:0][WAYS-1:0]        row_valid1;
  logic [1:0][6:0]             row_lru;
  logic [1:0][1:0]             data_entry;
  logic [1:0]                  data_half;
  logic [1:0]                  busy;
  logic [1:0]                  first_pending;
  logic [1:0]                  free_next;
  logic [1:0]                  place;
  logic [1:0]                  place_merge;
  logic [1:0][5:0]             place_set;
  logic [1:0][2:0]             place_way;
  logic [1:0][3:0]             place_used;
  logic [1:0][1:0]             place_entry;
  logic [1:0]                  release_line;
  logic [1:0][1:0]             release_entry;
  logic [1:0][WAYS-1:0]        fill_en;
  logic [1:0][1:0][5:0]        wr_set;
  logic [1:0][1:0]             wr_first;
  logic [1:0][1:0]             wr_last;
  logic [1:0][1:0]             wr_tag_only;
  logic [1:0][1:0]             wr_merge;
  logic [1:0][1:0][2:0]        wr_slot;
  logic [1:0][1:0][2:0]        wr_count;
  logic [1:0][1:0][255:0]      wr_uop;
  logic [1:0][1:0][23:0]       wr_offset;
  logic [1:0][1:0][3:0]        wr_eoi;
  logic [1:0][1:0][27:0]       wr_tag;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    uoc_set_state u_set_state (
      .clk           (clk),
      .rst           (rst),
      .clear         (clear),
      .read_set_next (head_set_next),
      .read_used     (row_used[copy]),
      .read_valid0   (row_valid0[copy]),
      .read_valid1   (row_valid1[copy]),
      .read_lru      (row_lru[copy]),
      .place         (place[copy]),
      .place_set     (place_set[copy]),
      .place_way     (place_way[copy]),
      .place_used    (place_used[copy]),
      .place_merge   (place_merge[copy]),
      .hit_update    (hit_update),
      .hit_set       (hit_set),
      .hit_way       (hit_way)
    );
  end

  uoc_compaction u_design (
    .clk           (clk),
    .rst           (rst),
    .cfg_merge_off (cfg_merge_off),
    .grant         (grant),
    .head_entry    (head_entry),
    .head_set      (head_set),
    .head_set_next (head_set_next),
    .head_tag      (head_tag),
    .head_count    (head_count),
    .head_region   (head_region),
    .row_used      (row_used[0]),
    .row_valid0    (row_valid0[0]),
    .row_valid1    (row_valid1[0]),
    .row_lru       (row_lru[0]),
    .hit_update    (hit_update),
    .hit_set       (hit_set),
    .hit_way       (hit_way),
    .walk_beat     (walk_beat),
    .walk_set      (walk_set),
    .data_entry    (data_entry[0]),
    .data_half     (data_half[0]),
    .data_uop      (data_uop),
    .data_offset   (data_offset),
    .data_eoi      (data_eoi),
    .busy          (busy[0]),
    .first_pending (first_pending[0]),
    .free_next     (free_next[0]),
    .place         (place[0]),
    .place_merge   (place_merge[0]),
    .place_set     (place_set[0]),
    .place_way     (place_way[0]),
    .place_used    (place_used[0]),
    .place_entry   (place_entry[0]),
    .release_line  (release_line[0]),
    .release_entry (release_entry[0]),
    .fill_en       (fill_en[0]),
    .wr_set        (wr_set[0]),
    .wr_first      (wr_first[0]),
    .wr_last       (wr_last[0]),
    .wr_tag_only   (wr_tag_only[0]),
    .wr_merge      (wr_merge[0]),
    .wr_slot       (wr_slot[0]),
    .wr_count      (wr_count[0]),
    .wr_uop        (wr_uop[0]),
    .wr_offset     (wr_offset[0]),
    .wr_eoi        (wr_eoi[0]),
    .wr_tag        (wr_tag[0])
  );

  uoc_compaction_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .cfg_merge_off (cfg_merge_off),
    .grant         (grant),
    .head_entry    (head_entry),
    .head_set      (head_set),
    .head_set_next (head_set_next),
    .head_tag      (head_tag),
    .head_count    (head_count),
    .head_region   (head_region),
    .row_used      (row_used[1]),
    .row_valid0    (row_valid0[1]),
    .row_valid1    (row_valid1[1]),
    .row_lru       (row_lru[1]),
    .hit_update    (hit_update),
    .hit_set       (hit_set),
    .hit_way       (hit_way),
    .walk_beat     (walk_beat),
    .walk_set      (walk_set),
    .data_entry    (data_entry[1]),
    .data_half     (data_half[1]),
    .data_uop      (data_uop),
    .data_offset   (data_offset),
    .data_eoi      (data_eoi),
    .busy          (busy[1]),
    .first_pending (first_pending[1]),
    .free_next     (free_next[1]),
    .place         (place[1]),
    .place_merge   (place_merge[1]),
    .place_set     (place_set[1]),
    .place_way     (place_way[1]),
    .place_used    (place_used[1]),
    .place_entry   (place_entry[1]),
    .release_line  (release_line[1]),
    .release_entry (release_entry[1]),
    .fill_en       (fill_en[1]),
    .wr_set        (wr_set[1]),
    .wr_first      (wr_first[1]),
    .wr_last       (wr_last[1]),
    .wr_tag_only   (wr_tag_only[1]),
    .wr_merge      (wr_merge[1]),
    .wr_slot       (wr_slot[1]),
    .wr_count      (wr_count[1]),
    .wr_uop        (wr_uop[1]),
    .wr_offset     (wr_offset[1]),
    .wr_eoi        (wr_eoi[1]),
    .wr_tag        (wr_tag[1])
  );

  // ==========================================================================
  // What the rest of the core guarantees
  // ==========================================================================

  // The scheduler grants only into a free F2, and the insertion buffer
  // never grants an empty line, as its own proof shows.
  always_comb begin
    if (grant) assume (free_next[0]);
    if (grant) assume (head_count >= 4'd1 && head_count <= 4'd8);
  end

  // ==========================================================================
  // Outputs, each where its reader takes it
  // ==========================================================================

  // The insertion buffer takes the entry numbers with a placement, a
  // release or a busy F2, the counters the kind with a placement, and the
  // scheduler the F2 status always.
  always_comb begin
    assert (place[0] == place[1]);
    assert (release_line[0] == release_line[1]);
    assert (busy[0] == busy[1]);
    assert (first_pending[0] == first_pending[1]);
    assert (free_next[0] == free_next[1]);
    if (place[0]) assert (place_merge[0] == place_merge[1] && place_entry[0] == place_entry[1]);
    if (release_line[0]) assert (release_entry[0] == release_entry[1]);
    if (busy[0]) assert (data_entry[0] == data_entry[1] && data_half[0] == data_half[1]);
  end

  // A way loads the fill bus through the clock gate of its own enable, and
  // reads only the set of a walker beat.
  always_comb begin
    assert (fill_en[0] == fill_en[1]);
    if (fill_en[0] != '0) begin
      assert (wr_set[0] == wr_set[1] && wr_tag_only[0] == wr_tag_only[1]);
      for (int row = 0; row < 2; row++) begin
        if (!wr_tag_only[0][row]) begin
          assert (wr_first[0][row] == wr_first[1][row]);
          assert (wr_last[0][row] == wr_last[1][row]);
          assert (wr_merge[0][row] == wr_merge[1][row]);
          assert (wr_slot[0][row] == wr_slot[1][row]);
          assert (wr_count[0][row] == wr_count[1][row]);
          assert (wr_uop[0][row] == wr_uop[1][row]);
          assert (wr_offset[0][row] == wr_offset[1][row]);
          assert (wr_eoi[0][row] == wr_eoi[1][row]);
          assert (wr_tag[0][row] == wr_tag[1][row]);
        end
      end
    end
  end

  // ==========================================================================
  // State that the copies share, for the induction
  // ==========================================================================

  // A way's used count is only read while the way holds one entry, and F2
  // only reads its own copy of it for a way that can take the line. The
  // candidates, the last placement and the pending write count only while
  // F2, the second beat or the write is live.
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      assert (g_copy[0].u_set_state.valid0[s] == g_copy[1].u_set_state.valid0[s]);
      assert (g_copy[0].u_set_state.valid1[s] == g_copy[1].u_set_state.valid1[s]);
      assert (g_copy[0].u_set_state.lru[s] == g_copy[1].u_set_state.lru[s]);
      for (int w = 0; w < WAYS; w++) begin
        if (!g_copy[0].u_set_state.valid1[s][w])
          assert (g_copy[0].u_set_state.used[s][w] == g_copy[1].u_set_state.used[s][w]);
      end
    end
    assert (g_copy[0].u_set_state.read_high == g_copy[1].u_set_state.read_high);
    assert (g_copy[0].u_set_state.read_low == g_copy[1].u_set_state.read_low);
    for (int w = 0; w <= WAYS; w++) begin
      assert ((g_copy[0].u_set_state.read_high[w] & (g_copy[0].u_set_state.read_high[w] - 8'd1)) == 8'd0);
      assert ((g_copy[0].u_set_state.read_low[w] & (g_copy[0].u_set_state.read_low[w] - 8'd1)) == 8'd0);
    end
    assert (g_copy[0].u_set_state.pending == g_copy[1].u_set_state.pending);
    if (g_copy[0].u_set_state.pending) begin
      assert (g_copy[0].u_set_state.pending_set == g_copy[1].u_set_state.pending_set);
      assert (g_copy[0].u_set_state.pending_way == g_copy[1].u_set_state.pending_way);
      assert (g_copy[0].u_set_state.pending_merge == g_copy[1].u_set_state.pending_merge);
      if (!g_copy[0].u_set_state.pending_merge)
        assert (g_copy[0].u_set_state.pending_used == g_copy[1].u_set_state.pending_used);
    end
  end

  always_comb begin
    assert (u_design.f2_valid == u_mutant.f2_valid);
    assert (u_design.f2_second == u_mutant.f2_second);
    assert (u_design.last_place == u_mutant.last_place);
    assert (u_design.f2_entry == u_mutant.f2_entry);
    assert (u_design.f2_set == u_mutant.f2_set);
    assert (u_design.f2_tag == u_mutant.f2_tag);
    assert (u_design.f2_region == u_mutant.f2_region);
    assert (u_design.f2_count == u_mutant.f2_count);
    assert (u_design.f2_two == u_mutant.f2_two);
    assert (u_design.f2_empty == u_mutant.f2_empty);
    assert (u_design.f2_lru == u_mutant.f2_lru);
    assert (u_design.head_set_q == u_mutant.head_set_q);
    for (int w = 0; w < WAYS; w++) begin
      if (u_design.f2_fits[w] || u_mutant.f2_fits[w])
        assert (u_design.f2_used[w] == u_mutant.f2_used[w]);
    end
    if (u_design.f2_valid && !u_design.f2_second)
      assert (u_design.f2_fits == u_mutant.f2_fits);
    if (u_design.last_place || u_design.f2_second)
      assert (u_design.last_way == u_mutant.last_way);
    if (u_design.f2_second)
      assert (u_design.last_merge == u_mutant.last_merge && u_design.last_slot == u_mutant.last_slot);
  end

endmodule
