// ============================================================================
// uoc_way.sv : way partition with six SRAMs
// ============================================================================

module uoc_way (
  input  logic         clk,
  input  logic         rst,

  // request chain
  input  logic         req_valid_in,
  input  logic [5:0]   req_set_in,
  input  logic [5:0]   req_offset_in,
  input  logic [20:0]  req_tag_in,
  input  logic         req_tag_valid_in,
  output logic         req_valid_out,
  output logic [5:0]   req_set_out,
  output logic [5:0]   req_offset_out,
  output logic [20:0]  req_tag_out,
  output logic         req_tag_valid_out,

  // fill bus
  input  logic [5:0]   wr_set_in,
  input  logic         wr_first_in,
  input  logic         wr_last_in,
  input  logic         wr_tag_only_in,
  input  logic         wr_merge_in,
  input  logic [2:0]   wr_slot_in,
  input  logic [2:0]   wr_count_in,
  input  logic [255:0] wr_uop_in,
  input  logic [23:0]  wr_offset_in,
  input  logic [3:0]   wr_eoi_in,
  input  logic [27:0]  wr_tag_in,
  output logic [5:0]   wr_set_out,
  output logic         wr_first_out,
  output logic         wr_last_out,
  output logic         wr_tag_only_out,
  output logic         wr_merge_out,
  output logic [2:0]   wr_slot_out,
  output logic [2:0]   wr_count_out,
  output logic [255:0] wr_uop_out,
  output logic [23:0]  wr_offset_out,
  output logic [3:0]   wr_eoi_out,
  output logic [27:0]  wr_tag_out,

  // select chain
  input  logic         sel_hit_in,
  input  logic [7:0]   sel_mask_in,
  input  logic [511:0] sel_data_in,
  input  logic [47:0]  sel_offset_in,
  input  logic [7:0]   sel_eoi_in,
  output logic         sel_hit_out,
  output logic [7:0]   sel_mask_out,
  output logic [511:0] sel_data_out,
  output logic [47:0]  sel_offset_out,
  output logic [7:0]   sel_eoi_out,

  // control edge
  input  logic         fill_en,
  output logic         hit,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // --------------------------------------------------------------------------
  // Feed-through
  // --------------------------------------------------------------------------

  assign req_valid_out     = req_valid_in;
  assign req_set_out       = req_set_in;
  assign req_offset_out    = req_offset_in;
  assign req_tag_out       = req_tag_in;
  assign req_tag_valid_out = req_tag_valid_in;

  assign wr_set_out      = wr_set_in;
  assign wr_first_out    = wr_first_in;
  assign wr_last_out     = wr_last_in;
  assign wr_tag_only_out = wr_tag_only_in;
  assign wr_merge_out    = wr_merge_in;
  assign wr_slot_out     = wr_slot_in;
  assign wr_count_out    = wr_count_in;
  assign wr_uop_out      = wr_uop_in;
  assign wr_offset_out   = wr_offset_in;
  assign wr_eoi_out      = wr_eoi_in;
  assign wr_tag_out      = wr_tag_in;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // SRAM read data
  // --------------------------------------------------------------------------

  logic [511:0]     data_rd;
  logic [55:0]      meta_rd;
  logic [1:0][27:0] tag_rd;

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------

  logic         read_ce;
  logic [5:0]   read_addr;
  logic [7:0]   lane_hit;
  logic [7:0]   lane_miss;
  logic [7:0]   lane_mask;
  logic [511:0] lane_data;
  logic [47:0]  lane_offset;
  logic [7:0]   lane_eoi;

  uoc_way_read_pipe u_read (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid_in),
    .req_set       (req_set_in),
    .req_offset    (req_offset_in),
    .req_tag       (req_tag_in),
    .req_tag_valid (req_tag_valid_in),
    .read_ce       (read_ce),
    .read_addr     (read_addr),
    .data_rd       (data_rd),
    .meta_rd       (meta_rd),
    .tag_rd        (tag_rd),
    .hit           (hit),
    .lane_hit      (lane_hit),
    .lane_miss     (lane_miss),
    .lane_mask     (lane_mask),
    .lane_data     (lane_data),
    .lane_offset   (lane_offset),
    .lane_eoi      (lane_eoi)
  );

  uoc_way_select u_select (
    .hit            (hit),
    .lane_hit       (lane_hit),
    .lane_miss      (lane_miss),
    .lane_mask      (lane_mask),
    .lane_data      (lane_data),
    .lane_offset    (lane_offset),
    .lane_eoi       (lane_eoi),
    .sel_hit_in     (sel_hit_in),
    .sel_mask_in    (sel_mask_in),
    .sel_data_in    (sel_data_in),
    .sel_offset_in  (sel_offset_in),
    .sel_eoi_in     (sel_eoi_in),
    .sel_hit_out    (sel_hit_out),
    .sel_mask_out   (sel_mask_out),
    .sel_data_out   (sel_data_out),
    .sel_offset_out (sel_offset_out),
    .sel_eoi_out    (sel_eoi_out)
  );

  // --------------------------------------------------------------------------
  // Fill pipeline
  // --------------------------------------------------------------------------

  logic             fill_slot_ce;
  logic             fill_slot_we;
  logic [5:0]       fill_slot_addr;
  logic [511:0]     fill_data_wd;
  logic [55:0]      fill_meta_wd;
  logic             fill_tag_ce;
  logic             fill_tag_we;
  logic [5:0]       fill_tag_addr;
  logic [1:0][27:0] fill_tag_wd;

  uoc_way_write_pipe u_write (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .fill_en     (fill_en),
    .wr_set      (wr_set_in),
    .wr_first    (wr_first_in),
    .wr_last     (wr_last_in),
    .wr_tag_only (wr_tag_only_in),
    .wr_merge    (wr_merge_in),
    .wr_slot     (wr_slot_in),
    .wr_count    (wr_count_in),
    .wr_uop      (wr_uop_in),
    .wr_offset   (wr_offset_in),
    .wr_eoi      (wr_eoi_in),
    .wr_tag      (wr_tag_in),
    .slot_ce     (fill_slot_ce),
    .slot_we     (fill_slot_we),
    .slot_addr   (fill_slot_addr),
    .data_wd     (fill_data_wd),
    .meta_wd     (fill_meta_wd),
    .data_rd     (data_rd),
    .meta_rd     (meta_rd),
    .tag_ce      (fill_tag_ce),
    .tag_we      (fill_tag_we),
    .tag_addr    (fill_tag_addr),
    .tag_wd      (fill_tag_wd),
    .tag0_rd     (tag_rd[0])
  );

  // --------------------------------------------------------------------------
  // Functional SRAM access
  // --------------------------------------------------------------------------

  // The top keeps lookups off every SRAM edge that a fill uses.
  logic       func_slot_ce;
  logic [5:0] func_slot_addr;
  logic       func_tag_ce;
  logic [5:0] func_tag_addr;

  assign func_slot_ce   = read_ce || fill_slot_ce;
  assign func_slot_addr = fill_slot_ce ? fill_slot_addr : read_addr;
  assign func_tag_ce    = read_ce || fill_tag_ce;
  assign func_tag_addr  = fill_tag_ce ? fill_tag_addr : read_addr;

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

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(read_ce && (fill_slot_ce || fill_tag_ce)))
    else $error("lookup read and fill access at one SRAM edge");

  // Scan can load either BIST select, so this check holds in operation only.
  assert property (@(posedge clk) disable iff (rst || !reset_seen || test_mode) !(bist_start && (func_slot_ce || func_tag_ce)))
    else $error("SRAM traffic while BIST owns the macros");

  // --------------------------------------------------------------------------
  // BIST and SRAM pin muxes
  // --------------------------------------------------------------------------

  logic             slot_ce;
  logic             slot_we;
  logic [5:0]       slot_addr;
  logic [511:0]     data_wd;
  logic [55:0]      meta_wd;
  logic             tag_ce;
  logic             tag_we;
  logic [5:0]       tag_addr;
  logic [1:0][27:0] tag_wd;

  logic             bist_select;

  uoc_way_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .bist_select    (bist_select),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .func_slot_ce   (func_slot_ce),
    .func_slot_we   (fill_slot_we),
    .func_slot_addr (func_slot_addr),
    .func_data_wd   (fill_data_wd),
    .func_meta_wd   (fill_meta_wd),
    .func_tag_ce    (func_tag_ce),
    .func_tag_we    (fill_tag_we),
    .func_tag_addr  (func_tag_addr),
    .func_tag_wd    (fill_tag_wd),
    .slot_ce        (slot_ce),
    .slot_we        (slot_we),
    .slot_addr      (slot_addr),
    .data_wd        (data_wd),
    .meta_wd        (meta_wd),
    .tag_ce         (tag_ce),
    .tag_we         (tag_we),
    .tag_addr       (tag_addr),
    .tag_wd         (tag_wd),
    .data_rd        (data_rd),
    .meta_rd        (meta_rd),
    .tag_rd         (tag_rd)
  );

  // --------------------------------------------------------------------------
  // Scan observation and BIST select
  // --------------------------------------------------------------------------

  uoc_way_test u_test (
    .clk         (clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .slot_ce     (slot_ce),
    .slot_we     (slot_we),
    .slot_addr   (slot_addr),
    .tag_ce      (tag_ce),
    .tag_we      (tag_we),
    .tag_addr    (tag_addr),
    .bist_start  (bist_start),
    .bist_select (bist_select)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    uoc_sram_64x256 u_data (
      .clk       (clk),
      .ce_in     (slot_ce),
      .we_in     (slot_we),
      .addr_in   (slot_addr),
      .wd_in     (data_wd[256*bank +: 256]),
      .rd_out    (data_rd[256*bank +: 256]),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    uoc_sram_64x28 u_meta (
      .clk       (clk),
      .ce_in     (slot_ce),
      .we_in     (slot_we),
      .addr_in   (slot_addr),
      .wd_in     (meta_wd[28*bank +: 28]),
      .rd_out    (meta_rd[28*bank +: 28]),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );

    uoc_sram_64x28 u_tag (
      .clk       (clk),
      .ce_in     (tag_ce),
      .we_in     (tag_we),
      .addr_in   (tag_addr),
      .wd_in     (tag_wd[bank]),
      .rd_out    (tag_rd[bank]),
      .test_mode (test_mode),
      .scan_en   (scan_en)
    );
  end

endmodule
