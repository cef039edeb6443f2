// ============================================================================
// uoc_way_read_pipe.sv : lookup pipeline of one way
// ============================================================================

module uoc_way_read_pipe (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             req_valid,
  input  logic [5:0]       req_set,
  input  logic [5:0]       req_offset,
  input  logic [20:0]      req_tag,
  input  logic             req_tag_valid,

  output logic             read_ce,
  output logic [5:0]       read_addr,
  input  logic [511:0]     data_rd,
  input  logic [55:0]      meta_rd,
  input  logic [1:0][27:0] tag_rd,

  output logic             hit,
  output logic [7:0]       lane_hit,
  output logic [7:0]       lane_miss,
  output logic [7:0]       lane_mask,
  output logic [511:0]     lane_data,
  output logic [47:0]      lane_offset,
  output logic [7:0]       lane_eoi
);

  // --------------------------------------------------------------------------
  // E1 request register
  // --------------------------------------------------------------------------

  logic        lookup_e1;
  logic [5:0]  set_e1;
  logic [5:0]  offset_e1;
  logic [20:0] tag_e1;

  // A lookup without a region entry can never hit, so it leaves the SRAMs idle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_e1 <= 1'b0;
    end else begin
      lookup_e1 <= req_valid && req_tag_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_e1    <= req_set;
    offset_e1 <= req_offset;
    tag_e1    <= req_tag;
  end

  assign read_ce   = lookup_e1;
  assign read_addr = set_e1;

  // --------------------------------------------------------------------------
  // E2 SRAM read
  // --------------------------------------------------------------------------

  logic        lookup_e2;
  logic [5:0]  offset_e2;
  logic [20:0] tag_e2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_e2 <= 1'b0;
    end else begin
      lookup_e2 <= lookup_e1;
    end
  end

  always_ff @(posedge clk) begin
    offset_e2 <= offset_e1;
    tag_e2    <= tag_e1;
  end

  // start offset compare, shared by both entries
  logic [7:0] offset_equal;

  for (genvar slot = 0; slot < 8; slot++) begin : g_offset
    assign offset_equal[slot] = meta_rd[7*slot +: 6] == offset_e2;
  end

  // entry match
  logic [1:0]      entry_match;
  logic [1:0][2:0] entry_first;
  logic [1:0][2:0] entry_last;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        valid;
    logic [20:0] tag;

    assign valid              = tag_rd[entry][27];
    assign entry_first[entry] = tag_rd[entry][26:24];
    assign entry_last[entry]  = tag_rd[entry][23:21];
    assign tag                = tag_rd[entry][20:0];

    assign entry_match[entry] = lookup_e2 && valid && tag == tag_e2 && offset_equal[entry_first[entry]];
  end

  // --------------------------------------------------------------------------
  // E3 line register
  // --------------------------------------------------------------------------

  logic [1:0]      match_e3;
  logic [1:0][2:0] first_e3;
  logic [1:0][2:0] last_e3;
  logic [511:0]    data_e3;
  logic [55:0]     meta_e3;
  logic            line_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_e3 <= 2'b00;
    end else begin
      match_e3 <= entry_match;
    end
  end

  uoc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (lookup_e2),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    first_e3 <= entry_first;
    last_e3  <= entry_last;
    data_e3  <= data_rd;
    meta_e3  <= meta_rd;
  end

  // --------------------------------------------------------------------------
  // Rotation into lanes
  // --------------------------------------------------------------------------

  // entry 0 wins when both match
  logic       hit_e3;
  logic [2:0] hit_first;
  logic [2:0] hit_last;

  assign hit_e3    = match_e3[0] || match_e3[1];
  assign hit_first = match_e3[0] ? first_e3[0] : first_e3[1];
  assign hit_last  = match_e3[0] ? last_e3[0] : last_e3[1];

  logic [7:1]   rotated_mask;
  logic [511:0] rotated_data;
  logic [47:0]  rotated_offset;
  logic [7:0]   rotated_eoi;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] slot;

    assign slot = hit_first + 3'(lane);

    assign rotated_data[64*lane +: 64] = data_e3[64*slot +: 64];
    assign rotated_offset[6*lane +: 6] = meta_e3[7*slot +: 6];
    assign rotated_eoi[lane]           = meta_e3[7*slot + 6];
  end

  // Every hit entry holds at least one micro-op, so lane 0 needs no mask flop.
  for (genvar lane = 1; lane < 8; lane++) begin : g_mask
    assign rotated_mask[lane] = hit_last >= 3'(lane);
  end

  // --------------------------------------------------------------------------
  // E4 way output register
  // --------------------------------------------------------------------------

  logic out_clk;

  assign lane_mask[0] = 1'b1;

  // Each lane of the select chain has its own copy of the hit bit and of its
  // inverse, so that no flop drives more than 72 mux selects of one polarity.
  // The copies must stay separate registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit       <= 1'b0;
      lane_hit  <= 8'h00;
      lane_miss <= 8'hff;
    end else begin
      hit       <= hit_e3;
      lane_hit  <= {8{hit_e3}};
      lane_miss <= {8{!hit_e3}};
    end
  end

  uoc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hit_e3),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_mask[7:1] <= rotated_mask;
    lane_data      <= rotated_data;
    lane_offset    <= rotated_offset;
    lane_eoi       <= rotated_eoi;
  end

endmodule
