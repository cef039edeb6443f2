// ============================================================================
// uoc_core.sv : core-clock logic of the micro-op cache top
// ============================================================================

module uoc_core #(
  parameter int WAYS = 8
) (
  input  logic                    clk,
  input  logic                    rst_hold,
  input  logic [9:0]              rst,

  // lookup
  input  logic                    lookup_valid,
  output logic                    lookup_ready,
  input  logic [63:0]             lookup_addr,

  // fill
  input  logic                    fill_valid,
  output logic                    fill_ready,
  input  logic [63:0]             fill_addr,
  input  logic [255:0]            fill_uop,
  input  logic [23:0]             fill_offset,
  input  logic [3:0]              fill_eoi,
  input  logic [2:0]              fill_count,
  input  logic                    fill_end,

  // micro-ops
  output logic                    uop_valid,
  output logic                    uop_hit,
  output logic [7:0]              uop_mask,
  output logic [511:0]            uop_data,
  output logic [47:0]             uop_offset,
  output logic [7:0]              uop_eoi,

  // control and status
  input  logic                    cfg_enable,
  input  logic                    cfg_merge_off,
  input  logic                    flush_req,
  output logic                    flush_ack,
  input  logic                    snap_req,
  output logic                    snap_ack,
  output logic [31:0]             snap_hit,
  output logic [31:0]             snap_miss,
  output logic [31:0]             snap_fill,
  output logic [31:0]             snap_merge,
  output logic                    busy,
  input  logic                    bist_run,
  output logic                    bist_active,

  // partitions
  output logic [1:0]              way_rst,
  output logic [1:0]              bist_start,
  output logic [WAYS-1:0]         fill_en,
  input  logic [WAYS-1:0]         way_hit,
  output logic [1:0]              req_valid,
  output logic [1:0][5:0]         req_set,
  output logic [1:0][5:0]         req_offset,
  output logic [1:0][20:0]        req_tag,
  output logic [1:0]              req_tag_valid,
  output logic [1:0][5:0]         wr_set,
  output logic [1:0]              wr_first,
  output logic [1:0]              wr_last,
  output logic [1:0]              wr_tag_only,
  output logic [1:0]              wr_merge,
  output logic [1:0][2:0]         wr_slot,
  output logic [1:0][2:0]         wr_count,
  output logic [1:0][255:0]       wr_uop,
  output logic [1:0][23:0]        wr_offset,
  output logic [1:0][3:0]         wr_eoi,
  output logic [1:0][27:0]        wr_tag,
  input  logic [1:0]              sel_hit,
  input  logic [1:0][7:0]         sel_mask,
  input  logic [1:0][511:0]       sel_data,
  input  logic [1:0][47:0]        sel_offset,
  input  logic [1:0][7:0]         sel_eoi
);

  // --------------------------------------------------------------------------
  // Unit resets
  // --------------------------------------------------------------------------

  // Each unit takes its own register of the logic reset. All ten are
  // loaded together, so every unit enters and leaves reset at one edge.
  logic rst_core;
  logic rst_scheduler;
  logic rst_walker;
  logic rst_lookup_port;
  logic rst_region_table;
  logic rst_insert_buffer;
  logic rst_set_state;
  logic rst_compaction;
  logic rst_row_select;
  logic rst_counters;

  assign {rst_counters, rst_row_select, rst_compaction, rst_set_state, rst_insert_buffer,
          rst_region_table, rst_lookup_port, rst_walker, rst_scheduler, rst_core} = rst;

  // --------------------------------------------------------------------------
  // Partition resets and BIST select
  // --------------------------------------------------------------------------

  logic bist_start_next;

  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      way_rst[row] <= rst_core;
    end

    always_ff @(posedge clk) begin
      if (rst_core) begin
        bist_start[row] <= 1'b0;
      end else begin
        bist_start[row] <= bist_start_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  // scheduler
  logic                 grant;
  logic                 drop;
  logic                 run_next;
  logic                 lookup_ready_next;
  logic                 walk_start;
  logic                 walk_stop;

  // walker
  logic                 walk_active;
  logic [5:0]           walk_set;
  logic                 walk_last;

  // insertion buffer
  logic                 buffer_full;
  logic                 head_valid;
  logic [1:0]           head_entry;
  logic [63:6]          head_window;
  logic [3:0]           head_count;
  logic                 head_waited;
  logic [5:0]           head_set_next;
  logic [3:0][63:0]     data_uop;
  logic [3:0][5:0]      data_offset;
  logic [3:0]           data_eoi;

  // region table
  logic                 region_room;
  logic                 region_found;
  logic [3:0]           region_index;
  logic [15:0]          region_live;
  logic [15:0][34:0]    region_entry;

  // set state
  logic [WAYS-1:0][3:0] row_used;
  logic [WAYS-1:0]      row_valid0;
  logic [WAYS-1:0]      row_valid1;
  logic [6:0]           row_lru;

  // compaction
  logic                 f2_busy;
  logic                 f2_first;
  logic                 f2_free_next;
  logic [1:0]           data_entry;
  logic                 data_half;
  logic                 place;
  logic                 place_merge;
  logic [5:0]           place_set;
  logic [2:0]           place_way;
  logic [3:0]           place_used;
  logic [1:0]           place_entry;
  logic                 release_line;
  logic [1:0]           release_entry;

  // row select
  logic                 hit_update;
  logic [5:0]           hit_set;
  logic [2:0]           hit_way;
  logic                 hit_event;
  logic                 miss_event;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  uoc_scheduler u_scheduler (
    .clk               (clk),
    .rst               (rst_scheduler),
    .way_rst           (way_rst),
    .lookup_valid      (lookup_valid),
    .flush_req         (flush_req),
    .flush_ack         (flush_ack),
    .bist_run          (bist_run),
    .bist_active       (bist_active),
    .bist_start_next   (bist_start_next),
    .busy              (busy),
    .head_valid        (head_valid),
    .head_waited       (head_waited),
    .buffer_full       (buffer_full),
    .region_room       (region_room),
    .grant             (grant),
    .drop              (drop),
    .f2_busy           (f2_busy),
    .f2_first          (f2_first),
    .f2_free_next      (f2_free_next),
    .walk_last         (walk_last),
    .walk_start        (walk_start),
    .walk_stop         (walk_stop),
    .run_next          (run_next),
    .lookup_ready_next (lookup_ready_next)
  );

  uoc_walker u_walker (
    .clk    (clk),
    .rst    (rst_walker),
    .start  (walk_start),
    .stop   (walk_stop),
    .active (walk_active),
    .set    (walk_set),
    .last   (walk_last)
  );

  uoc_lookup_port u_lookup_port (
    .clk           (clk),
    .rst           (rst_lookup_port),
    .rst_hold      (rst_hold),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_addr   (lookup_addr),
    .ready_next    (lookup_ready_next),
    .entry_live    (region_live),
    .entry_region  (region_entry),
    .req_valid     (req_valid),
    .req_set       (req_set),
    .req_offset    (req_offset),
    .req_tag       (req_tag),
    .req_tag_valid (req_tag_valid)
  );

  uoc_region_table u_region_table (
    .clk          (clk),
    .rst          (rst_region_table),
    .clear        (walk_start),
    .cfg_enable   (cfg_enable),
    .fill_region  (head_window[63:29]),
    .fill_room    (region_room),
    .fill_found   (region_found),
    .fill_index   (region_index),
    .allocate     (grant & ~region_found),
    .entry_live   (region_live),
    .entry_region (region_entry)
  );

  uoc_insert_buffer u_insert_buffer (
    .clk           (clk),
    .rst           (rst_insert_buffer),
    .rst_hold      (rst_hold),
    .cfg_enable    (cfg_enable),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_uop      (fill_uop),
    .fill_offset   (fill_offset),
    .fill_eoi      (fill_eoi),
    .fill_count    (fill_count),
    .fill_end      (fill_end),
    .run_next      (run_next),
    .drop          (drop),
    .full          (buffer_full),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_window   (head_window),
    .head_count    (head_count),
    .head_waited   (head_waited),
    .head_set_next (head_set_next),
    .grant         (grant),
    .place         (place),
    .place_entry   (place_entry),
    .release_line  (release_line),
    .release_entry (release_entry),
    .data_entry    (data_entry),
    .data_half     (data_half),
    .data_uop      (data_uop),
    .data_offset   (data_offset),
    .data_eoi      (data_eoi)
  );

  uoc_set_state #(
    .WAYS (WAYS)
  ) u_set_state (
    .clk           (clk),
    .rst           (rst_set_state),
    .clear         (walk_start),
    .read_set_next (head_set_next),
    .read_used     (row_used),
    .read_valid0   (row_valid0),
    .read_valid1   (row_valid1),
    .read_lru      (row_lru),
    .place         (place),
    .place_set     (place_set),
    .place_way     (place_way),
    .place_used    (place_used),
    .place_merge   (place_merge),
    .hit_update    (hit_update),
    .hit_set       (hit_set),
    .hit_way       (hit_way)
  );

  uoc_compaction #(
    .WAYS (WAYS)
  ) u_compaction (
    .clk           (clk),
    .rst           (rst_compaction),
    .cfg_merge_off (cfg_merge_off),
    .grant         (grant),
    .head_entry    (head_entry),
    .head_set      (head_window[11:6]),
    .head_set_next (head_set_next),
    .head_tag      (head_window[28:12]),
    .head_count    (head_count),
    .head_region   (region_index),
    .row_used      (row_used),
    .row_valid0    (row_valid0),
    .row_valid1    (row_valid1),
    .row_lru       (row_lru),
    .hit_update    (hit_update),
    .hit_set       (hit_set),
    .hit_way       (hit_way),
    .walk_beat     (walk_active),
    .walk_set      (walk_set),
    .data_entry    (data_entry),
    .data_half     (data_half),
    .data_uop      (data_uop),
    .data_offset   (data_offset),
    .data_eoi      (data_eoi),
    .busy          (f2_busy),
    .first_pending (f2_first),
    .free_next     (f2_free_next),
    .place         (place),
    .place_merge   (place_merge),
    .place_set     (place_set),
    .place_way     (place_way),
    .place_used    (place_used),
    .place_entry   (place_entry),
    .release_line  (release_line),
    .release_entry (release_entry),
    .fill_en       (fill_en),
    .wr_set        (wr_set),
    .wr_first      (wr_first),
    .wr_last       (wr_last),
    .wr_tag_only   (wr_tag_only),
    .wr_merge      (wr_merge),
    .wr_slot       (wr_slot),
    .wr_count      (wr_count),
    .wr_uop        (wr_uop),
    .wr_offset     (wr_offset),
    .wr_eoi        (wr_eoi),
    .wr_tag        (wr_tag)
  );

  uoc_row_select #(
    .WAYS (WAYS)
  ) u_row_select (
    .clk          (clk),
    .rst          (rst_row_select),
    .rst_hold     (rst_hold),
    .request      (req_valid[0]),
    .request_set  (req_set[0]),
    .way_hit      (way_hit),
    .sel_hit      (sel_hit),
    .sel_mask     (sel_mask),
    .sel_data     (sel_data),
    .sel_offset   (sel_offset),
    .sel_eoi      (sel_eoi),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_mask     (uop_mask),
    .uop_data     (uop_data),
    .uop_offset   (uop_offset),
    .uop_eoi      (uop_eoi),
    .hit_update   (hit_update),
    .hit_set      (hit_set),
    .hit_way      (hit_way),
    .hit_event    (hit_event),
    .miss_event   (miss_event)
  );

  uoc_counters u_counters (
    .clk        (clk),
    .rst        (rst_counters),
    .hit_event  (hit_event),
    .miss_event (miss_event),
    .install    (place & ~place_merge),
    .merge      (place & place_merge),
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_hit   (snap_hit),
    .snap_miss  (snap_miss),
    .snap_fill  (snap_fill),
    .snap_merge (snap_merge)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A lookup accepted at E0 reads at E0+2. A line beat first loaded at L
  // holds the way's SRAMs at L+2 and L+3, and a walker beat at L+2.
  logic lookup_accept;
  logic line_first_q;

  assign lookup_accept = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      line_first_q <= 1'b0;
    end else begin
      line_first_q <= place;
    end
  end

  // The checks wait for a full reset, because a random start state is not
  // judged: rst must stay high for four edges in a row. A real reset gives
  // that (rst_n lasts at least 8 cycles), while the random start of the
  // reset synchronizers ahead of rst gives shorter pulses. An unknown rst,
  // as in a four-state start, counts as low. Only the checks read these
  // flags, so synthesis removes them.
  bit       reset_seen = 1'b0;
  bit [1:0] reset_run  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      if (reset_run != 2'd3)
        reset_run <= reset_run + 2'd1;
      else
        reset_seen <= 1'b1;
    end else begin
      reset_run <= 2'd0;
    end
  end

  property no_lookup_at_fill_edge;
    @(posedge clk) disable iff (rst_core || !reset_seen) lookup_accept |-> !(place || line_first_q || walk_active);
  endproperty
  assert property (no_lookup_at_fill_edge);

endmodule
