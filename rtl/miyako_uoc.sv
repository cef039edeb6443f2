// ============================================================================
// miyako_uoc.sv : micro-op cache top level
// ============================================================================

module miyako_uoc #(
  parameter int WAYS = 8
) (
  // Core clock and reset
  input  logic                 clk,
  input  logic                 rst_n,

  // Lookup
  input  logic                 lookup_valid,
  output logic                 lookup_ready,
  input  logic [63:0]          lookup_addr,

  // Micro-ops
  output logic                 uop_valid,
  output logic                 uop_hit,
  output logic [7:0]           uop_mask,
  output logic [511:0]         uop_data,
  output logic [47:0]          uop_offset,
  output logic [7:0]           uop_eoi,

  // Fill
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [63:0]          fill_addr,
  input  logic [255:0]         fill_uop,
  input  logic [23:0]          fill_offset,
  input  logic [3:0]           fill_eoi,
  input  logic [2:0]           fill_count,
  input  logic                 fill_end,

  // APB
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // TAP
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,

  // Scan
  // The top's own chains (bits 7:0) are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8+8*WAYS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8+8*WAYS-1:0]  scan_out,
  input  logic                 scan_en,
  input  logic                 test_mode
);

  localparam int NORTH = (WAYS + 1) / 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic apb_domain_clk;
  logic       core_hold;
  logic [9:0] core_rst;
  logic       apb_hold;
  logic       apb_rst;

  // The core clock drives the APB domain in test mode, so that one scan
  // clock shifts every scanned flop.
  uoc_clock_mux u_apb_clock_mux (
    .clk_functional (pclk),
    .clk_test       (clk),
    .test_mode      (test_mode),
    .clk_out        (apb_domain_clk)
  );

  // one logic reset register for each unit of the core
  uoc_reset_sync #(
    .COPIES (10)
  ) u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .hold      (core_hold),
    .rst       (core_rst)
  );

  uoc_reset_sync u_apb_reset_sync (
    .clk       (apb_domain_clk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .hold      (apb_hold),
    .rst       (apb_rst)
  );

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic             apb_enable;
  logic             apb_merge_off;
  logic             apb_flush_req;
  logic             apb_snap_req;
  logic             apb_flush_ack;
  logic             apb_snap_ack;
  logic             apb_busy;
  logic             apb_bist_active;
  logic             core_enable;
  logic             core_merge_off;
  logic             core_flush_req;
  logic             core_snap_req;
  logic             core_flush_ack;
  logic             core_snap_ack;
  logic             core_busy;
  logic             core_bist_active;
  logic             core_bist_run;
  logic [31:0]      snap_hit;
  logic [31:0]      snap_miss;
  logic [31:0]      snap_fill;
  logic [31:0]      snap_merge;
  logic             tap_bist_run;
  logic [WAYS-1:0]  way_bist_done;
  logic [WAYS-1:0]  way_bist_fail;
  logic [WAYS-1:0]  tap_bist_done;
  logic [WAYS-1:0]  tap_bist_fail;

  // APB to core
  uoc_sync u_enable_sync (
    .clk (clk),
    .d   (apb_enable),
    .q   (core_enable)
  );

  uoc_sync u_merge_off_sync (
    .clk (clk),
    .d   (apb_merge_off),
    .q   (core_merge_off)
  );

  uoc_sync u_flush_req_sync (
    .clk (clk),
    .d   (apb_flush_req),
    .q   (core_flush_req)
  );

  uoc_sync u_snap_req_sync (
    .clk (clk),
    .d   (apb_snap_req),
    .q   (core_snap_req)
  );

  // Core to APB
  uoc_sync u_flush_ack_sync (
    .clk (apb_domain_clk),
    .d   (core_flush_ack),
    .q   (apb_flush_ack)
  );

  uoc_sync u_snap_ack_sync (
    .clk (apb_domain_clk),
    .d   (core_snap_ack),
    .q   (apb_snap_ack)
  );

  uoc_sync u_busy_sync (
    .clk (apb_domain_clk),
    .d   (core_busy),
    .q   (apb_busy)
  );

  uoc_sync u_bist_active_sync (
    .clk (apb_domain_clk),
    .d   (core_bist_active),
    .q   (apb_bist_active)
  );

  // TAP to core
  uoc_sync u_bist_run_sync (
    .clk (clk),
    .d   (tap_bist_run),
    .q   (core_bist_run)
  );

  // Ways to TAP
  for (genvar way = 0; way < WAYS; way++) begin : g_bist_sync
    uoc_sync u_done_sync (
      .clk (tck),
      .d   (way_bist_done[way]),
      .q   (tap_bist_done[way])
    );

    uoc_sync u_fail_sync (
      .clk (tck),
      .d   (way_bist_fail[way]),
      .q   (tap_bist_fail[way])
    );
  end

  // ==========================================================================
  // APB registers
  // ==========================================================================

  uoc_apb_regs u_apb_regs (
    .clk         (apb_domain_clk),
    .hold        (apb_hold),
    .rst         (apb_rst),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .enable      (apb_enable),
    .merge_off   (apb_merge_off),
    .flush_req   (apb_flush_req),
    .flush_ack   (apb_flush_ack),
    .snap_req    (apb_snap_req),
    .snap_ack    (apb_snap_ack),
    .snap_hit    (snap_hit),
    .snap_miss   (snap_miss),
    .snap_fill   (snap_fill),
    .snap_merge  (snap_merge),
    .busy        (apb_busy),
    .bist_active (apb_bist_active)
  );

  // ==========================================================================
  // TAP
  // ==========================================================================

  uoc_tap #(
    .WAYS (WAYS)
  ) u_tap (
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .bist_run  (tap_bist_run),
    .bist_done (tap_bist_done),
    .bist_fail (tap_bist_fail)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  // The bist_start registers drive the partitions directly, also in scan
  // test, where each partition takes its BIST select from a scanned flop.
  logic [1:0]       way_rst;
  logic [1:0]       bist_start;
  logic [WAYS-1:0]  fill_en;
  logic [WAYS-1:0]  way_hit;

  // Row buses, index 0 north and 1 south
  logic [1:0]          row_req_valid;
  logic [1:0][5:0]     row_req_set;
  logic [1:0][5:0]     row_req_offset;
  logic [1:0][20:0]    row_req_tag;
  logic [1:0]          row_req_tag_valid;
  logic [1:0][5:0]     row_wr_set;
  logic [1:0]          row_wr_first;
  logic [1:0]          row_wr_last;
  logic [1:0]          row_wr_tag_only;
  logic [1:0]          row_wr_merge;
  logic [1:0][2:0]     row_wr_slot;
  logic [1:0][2:0]     row_wr_count;
  logic [1:0][255:0]   row_wr_uop;
  logic [1:0][23:0]    row_wr_offset;
  logic [1:0][3:0]     row_wr_eoi;
  logic [1:0][27:0]    row_wr_tag;
  logic [1:0]          row_sel_hit;
  logic [1:0][7:0]     row_sel_mask;
  logic [1:0][511:0]   row_sel_data;
  logic [1:0][47:0]    row_sel_offset;
  logic [1:0][7:0]     row_sel_eoi;

  uoc_core #(
    .WAYS (WAYS)
  ) u_core (
    .clk           (clk),
    .rst_hold      (core_hold),
    .rst           (core_rst),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_addr   (lookup_addr),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_uop      (fill_uop),
    .fill_offset   (fill_offset),
    .fill_eoi      (fill_eoi),
    .fill_count    (fill_count),
    .fill_end      (fill_end),
    .uop_valid     (uop_valid),
    .uop_hit       (uop_hit),
    .uop_mask      (uop_mask),
    .uop_data      (uop_data),
    .uop_offset    (uop_offset),
    .uop_eoi       (uop_eoi),
    .cfg_enable    (core_enable),
    .cfg_merge_off (core_merge_off),
    .flush_req     (core_flush_req),
    .flush_ack     (core_flush_ack),
    .snap_req      (core_snap_req),
    .snap_ack      (core_snap_ack),
    .snap_hit      (snap_hit),
    .snap_miss     (snap_miss),
    .snap_fill     (snap_fill),
    .snap_merge    (snap_merge),
    .busy          (core_busy),
    .bist_run      (core_bist_run),
    .bist_active   (core_bist_active),
    .way_rst       (way_rst),
    .bist_start    (bist_start),
    .fill_en       (fill_en),
    .way_hit       (way_hit),
    .req_valid      (row_req_valid),
    .req_set        (row_req_set),
    .req_offset     (row_req_offset),
    .req_tag        (row_req_tag),
    .req_tag_valid  (row_req_tag_valid),
    .wr_set         (row_wr_set),
    .wr_first       (row_wr_first),
    .wr_last        (row_wr_last),
    .wr_tag_only    (row_wr_tag_only),
    .wr_merge       (row_wr_merge),
    .wr_slot        (row_wr_slot),
    .wr_count       (row_wr_count),
    .wr_uop         (row_wr_uop),
    .wr_offset      (row_wr_offset),
    .wr_eoi         (row_wr_eoi),
    .wr_tag         (row_wr_tag),
    .sel_hit        (row_sel_hit),
    .sel_mask       (row_sel_mask),
    .sel_data       (row_sel_data),
    .sel_offset     (row_sel_offset),
    .sel_eoi        (row_sel_eoi)
  );

  // ==========================================================================
  // Way partitions
  // ==========================================================================

  // Ways 0 to NORTH-1 form the north row and the rest the south row, each
  // numbered from west to east. Every row is one chain.
  logic [WAYS-1:0]          req_valid_west;
  logic [WAYS-1:0][5:0]     req_set_west;
  logic [WAYS-1:0][5:0]     req_offset_west;
  logic [WAYS-1:0][20:0]    req_tag_west;
  logic [WAYS-1:0]          req_tag_valid_west;
  logic [WAYS-1:0][5:0]     wr_set_west;
  logic [WAYS-1:0]          wr_first_west;
  logic [WAYS-1:0]          wr_last_west;
  logic [WAYS-1:0]          wr_tag_only_west;
  logic [WAYS-1:0]          wr_merge_west;
  logic [WAYS-1:0][2:0]     wr_slot_west;
  logic [WAYS-1:0][2:0]     wr_count_west;
  logic [WAYS-1:0][255:0]   wr_uop_west;
  logic [WAYS-1:0][23:0]    wr_offset_west;
  logic [WAYS-1:0][3:0]     wr_eoi_west;
  logic [WAYS-1:0][27:0]    wr_tag_west;
  logic [WAYS-1:0]          sel_hit_west;
  logic [WAYS-1:0][7:0]     sel_mask_west;
  logic [WAYS-1:0][511:0]   sel_data_west;
  logic [WAYS-1:0][47:0]    sel_offset_west;
  logic [WAYS-1:0][7:0]     sel_eoi_west;

  // The east-most way of each row drives no request or fill bus.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0]          req_valid_east;
  logic [WAYS-1:0][5:0]     req_set_east;
  logic [WAYS-1:0][5:0]     req_offset_east;
  logic [WAYS-1:0][20:0]    req_tag_east;
  logic [WAYS-1:0]          req_tag_valid_east;
  logic [WAYS-1:0][5:0]     wr_set_east;
  logic [WAYS-1:0]          wr_first_east;
  logic [WAYS-1:0]          wr_last_east;
  logic [WAYS-1:0]          wr_tag_only_east;
  logic [WAYS-1:0]          wr_merge_east;
  logic [WAYS-1:0][2:0]     wr_slot_east;
  logic [WAYS-1:0][2:0]     wr_count_east;
  logic [WAYS-1:0][255:0]   wr_uop_east;
  logic [WAYS-1:0][23:0]    wr_offset_east;
  logic [WAYS-1:0][3:0]     wr_eoi_east;
  logic [WAYS-1:0][27:0]    wr_tag_east;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0]          sel_hit_east;
  logic [WAYS-1:0][7:0]     sel_mask_east;
  logic [WAYS-1:0][511:0]   sel_data_east;
  logic [WAYS-1:0][47:0]    sel_offset_east;
  logic [WAYS-1:0][7:0]     sel_eoi_east;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    localparam int ROW = (way < NORTH) ? 0 : 1;

    // Chain links
    if ((way == 0) || (way == NORTH)) begin : g_west_end
      assign req_valid_west[way]      = row_req_valid[ROW];
      assign req_set_west[way]        = row_req_set[ROW];
      assign req_offset_west[way]     = row_req_offset[ROW];
      assign req_tag_west[way]        = row_req_tag[ROW];
      assign req_tag_valid_west[way]  = row_req_tag_valid[ROW];
      assign wr_set_west[way]         = row_wr_set[ROW];
      assign wr_first_west[way]       = row_wr_first[ROW];
      assign wr_last_west[way]        = row_wr_last[ROW];
      assign wr_tag_only_west[way]    = row_wr_tag_only[ROW];
      assign wr_merge_west[way]       = row_wr_merge[ROW];
      assign wr_slot_west[way]        = row_wr_slot[ROW];
      assign wr_count_west[way]       = row_wr_count[ROW];
      assign wr_uop_west[way]         = row_wr_uop[ROW];
      assign wr_offset_west[way]      = row_wr_offset[ROW];
      assign wr_eoi_west[way]         = row_wr_eoi[ROW];
      assign wr_tag_west[way]         = row_wr_tag[ROW];
      assign sel_hit_west[way]        = '0;
      assign sel_mask_west[way]       = '0;
      assign sel_data_west[way]       = '0;
      assign sel_offset_west[way]     = '0;
      assign sel_eoi_west[way]        = '0;
    end else begin : g_link
      assign req_valid_west[way]      = req_valid_east[way-1];
      assign req_set_west[way]        = req_set_east[way-1];
      assign req_offset_west[way]     = req_offset_east[way-1];
      assign req_tag_west[way]        = req_tag_east[way-1];
      assign req_tag_valid_west[way]  = req_tag_valid_east[way-1];
      assign wr_set_west[way]         = wr_set_east[way-1];
      assign wr_first_west[way]       = wr_first_east[way-1];
      assign wr_last_west[way]        = wr_last_east[way-1];
      assign wr_tag_only_west[way]    = wr_tag_only_east[way-1];
      assign wr_merge_west[way]       = wr_merge_east[way-1];
      assign wr_slot_west[way]        = wr_slot_east[way-1];
      assign wr_count_west[way]       = wr_count_east[way-1];
      assign wr_uop_west[way]         = wr_uop_east[way-1];
      assign wr_offset_west[way]      = wr_offset_east[way-1];
      assign wr_eoi_west[way]         = wr_eoi_east[way-1];
      assign wr_tag_west[way]         = wr_tag_east[way-1];
      assign sel_hit_west[way]        = sel_hit_east[way-1];
      assign sel_mask_west[way]       = sel_mask_east[way-1];
      assign sel_data_west[way]       = sel_data_east[way-1];
      assign sel_offset_west[way]     = sel_offset_east[way-1];
      assign sel_eoi_west[way]        = sel_eoi_east[way-1];
    end

    uoc_way u_way (
      .clk                (clk),
      .rst                (way_rst[ROW]),
      .fill_en            (fill_en[way]),
      .hit                (way_hit[way]),
      .bist_start         (bist_start[ROW]),
      .bist_done          (way_bist_done[way]),
      .bist_fail          (way_bist_fail[way]),
      .scan_in            (scan_in[8+8*way+7:8+8*way]),
      .scan_out           (scan_out[8+8*way+7:8+8*way]),
      .scan_en            (scan_en),
      .test_mode          (test_mode),
      .req_valid_in       (req_valid_west[way]),
      .req_set_in         (req_set_west[way]),
      .req_offset_in      (req_offset_west[way]),
      .req_tag_in         (req_tag_west[way]),
      .req_tag_valid_in   (req_tag_valid_west[way]),
      .wr_set_in          (wr_set_west[way]),
      .wr_first_in        (wr_first_west[way]),
      .wr_last_in         (wr_last_west[way]),
      .wr_tag_only_in     (wr_tag_only_west[way]),
      .wr_merge_in        (wr_merge_west[way]),
      .wr_slot_in         (wr_slot_west[way]),
      .wr_count_in        (wr_count_west[way]),
      .wr_uop_in          (wr_uop_west[way]),
      .wr_offset_in       (wr_offset_west[way]),
      .wr_eoi_in          (wr_eoi_west[way]),
      .wr_tag_in          (wr_tag_west[way]),
      .sel_hit_in         (sel_hit_west[way]),
      .sel_mask_in        (sel_mask_west[way]),
      .sel_data_in        (sel_data_west[way]),
      .sel_offset_in      (sel_offset_west[way]),
      .sel_eoi_in         (sel_eoi_west[way]),
      .req_valid_out      (req_valid_east[way]),
      .req_set_out        (req_set_east[way]),
      .req_offset_out     (req_offset_east[way]),
      .req_tag_out        (req_tag_east[way]),
      .req_tag_valid_out  (req_tag_valid_east[way]),
      .wr_set_out         (wr_set_east[way]),
      .wr_first_out       (wr_first_east[way]),
      .wr_last_out        (wr_last_east[way]),
      .wr_tag_only_out    (wr_tag_only_east[way]),
      .wr_merge_out       (wr_merge_east[way]),
      .wr_slot_out        (wr_slot_east[way]),
      .wr_count_out       (wr_count_east[way]),
      .wr_uop_out         (wr_uop_east[way]),
      .wr_offset_out      (wr_offset_east[way]),
      .wr_eoi_out         (wr_eoi_east[way]),
      .wr_tag_out         (wr_tag_east[way]),
      .sel_hit_out        (sel_hit_east[way]),
      .sel_mask_out       (sel_mask_east[way]),
      .sel_data_out       (sel_data_east[way]),
      .sel_offset_out     (sel_offset_east[way]),
      .sel_eoi_out        (sel_eoi_east[way])
    );
  end

  // Row ends to the core
  assign row_sel_hit[0]           = sel_hit_east[NORTH-1];
  assign row_sel_hit[1]           = sel_hit_east[WAYS-1];
  assign row_sel_mask[0]          = sel_mask_east[NORTH-1];
  assign row_sel_mask[1]          = sel_mask_east[WAYS-1];
  assign row_sel_data[0]          = sel_data_east[NORTH-1];
  assign row_sel_data[1]          = sel_data_east[WAYS-1];
  assign row_sel_offset[0]        = sel_offset_east[NORTH-1];
  assign row_sel_offset[1]        = sel_offset_east[WAYS-1];
  assign row_sel_eoi[0]           = sel_eoi_east[NORTH-1];
  assign row_sel_eoi[1]           = sel_eoi_east[WAYS-1];

  assign scan_out[7:0] = '0;

endmodule
