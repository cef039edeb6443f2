// ============================================================================
// uoc_way_write_pipe.sv : fill pipeline of one way
// ============================================================================

module uoc_way_write_pipe (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             fill_en,
  input  logic [5:0]       wr_set,
  input  logic             wr_first,
  input  logic             wr_last,
  input  logic             wr_tag_only,
  input  logic             wr_merge,
  input  logic [2:0]       wr_slot,
  input  logic [2:0]       wr_count,
  input  logic [255:0]     wr_uop,
  input  logic [23:0]      wr_offset,
  input  logic [3:0]       wr_eoi,
  input  logic [27:0]      wr_tag,

  output logic             slot_ce,
  output logic             slot_we,
  output logic [5:0]       slot_addr,
  output logic [511:0]     data_wd,
  output logic [55:0]      meta_wd,
  input  logic [511:0]     data_rd,
  input  logic [55:0]      meta_rd,

  output logic             tag_ce,
  output logic             tag_we,
  output logic [5:0]       tag_addr,
  output logic [1:0][27:0] tag_wd,
  input  logic [27:0]      tag0_rd
);

  // --------------------------------------------------------------------------
  // W0 fill bus register
  // --------------------------------------------------------------------------

  logic            beat_valid;
  logic [5:0]      beat_set;
  logic            beat_first;
  logic            beat_tag_only;
  logic            beat_merge;
  logic [7:0]      beat_mask;
  logic [3:0][3:0] beat_lane;
  logic [255:0]    beat_uop;
  logic [23:0]     beat_offset;
  logic [3:0]      beat_eoi;
  logic [27:0]     beat_tag;
  logic            beat_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_en;
    end
  end

  // The slot is decoded ahead of the beat register, so that the lane selects
  // and the slot mask fan out from flops in the SRAM write cycle.
  logic [7:0]      wr_mask;
  logic [3:0][3:0] wr_lane;

  for (genvar slot = 0; slot < 8; slot++) begin : g_mask
    logic [2:0] lane;

    assign lane = 3'(slot) - wr_slot;

    assign wr_mask[slot] = lane < wr_count;
  end

  for (genvar position = 0; position < 4; position++) begin : g_lane
    logic [1:0] lane;

    assign lane = 2'(position) - wr_slot[1:0];

    assign wr_lane[position] = 4'b0001 << lane;
  end

  uoc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (fill_en),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_set      <= wr_set;
    beat_first    <= wr_first;
    beat_tag_only <= wr_tag_only;
    beat_merge    <= wr_merge;
    beat_mask     <= wr_mask;
    beat_lane     <= wr_lane;
    beat_uop      <= wr_uop;
    beat_offset   <= wr_offset;
    beat_eoi      <= wr_eoi;
    beat_tag      <= wr_tag;
  end

  // beat kinds
  logic line_read;
  logic second_beat;
  logic tag_clear;

  assign line_read   = beat_valid && beat_first && !beat_tag_only;
  assign second_beat = beat_valid && !beat_first && !beat_tag_only;
  assign tag_clear   = beat_valid && beat_tag_only;

  // --------------------------------------------------------------------------
  // Alignment into slots
  // --------------------------------------------------------------------------

  // Slots s and s + 4 take the same lane of a beat, so the beat is rotated into
  // four positions and the slot mask chooses the half. Lane indexes wrap because
  // the top never sends a beat that runs past slot 7.
  logic [255:0] aligned_data;
  logic [27:0]  aligned_meta;

  always_comb begin
    aligned_data = '0;
    aligned_meta = '0;
    for (int position = 0; position < 4; position++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (beat_lane[position][lane]) begin
          aligned_data[64*position +: 64] |= beat_uop[64*lane +: 64];
          aligned_meta[7*position +: 6]   |= beat_offset[6*lane +: 6];
          aligned_meta[7*position + 6]    |= beat_eoi[lane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // W1 line register
  // --------------------------------------------------------------------------

  logic         line_valid;
  logic [5:0]   line_set;
  logic         line_merge;
  logic [27:0]  line_tag;
  logic [7:0]   line_mask;
  logic [255:0] line_data;
  logic [27:0]  line_meta;
  logic         line_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= line_read;
    end
  end

  uoc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_read),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_set   <= beat_set;
    line_merge <= beat_merge;
    line_tag   <= beat_tag;
    line_mask  <= beat_mask;
    line_data  <= aligned_data;
    line_meta  <= aligned_meta;
  end

  // --------------------------------------------------------------------------
  // Merge with the read data
  // --------------------------------------------------------------------------

  // second beat, then first beat, then the slot as read
  for (genvar slot = 0; slot < 8; slot++) begin : g_merge
    localparam int Position = slot % 4;

    logic from_beat;

    assign from_beat = second_beat && beat_mask[slot];

    assign data_wd[64*slot +: 64] = from_beat ? aligned_data[64*Position +: 64] : line_mask[slot] ? line_data[64*Position +: 64] : data_rd[64*slot +: 64];
    assign meta_wd[7*slot +: 7]   = from_beat ? aligned_meta[7*Position +: 7] : line_mask[slot] ? line_meta[7*Position +: 7] : meta_rd[7*slot +: 7];
  end

  // install keeps entry 1 empty, merge keeps entry 0 as read
  assign tag_wd[0] = !line_valid ? 28'd0 : line_merge ? tag0_rd : line_tag;
  assign tag_wd[1] = line_valid && line_merge ? line_tag : 28'd0;

  // --------------------------------------------------------------------------
  // SRAM requests
  // --------------------------------------------------------------------------

  assign slot_ce   = line_read || line_valid;
  assign slot_we   = line_valid;
  assign slot_addr = line_valid ? line_set : beat_set;

  assign tag_ce   = line_read || line_valid || tag_clear;
  assign tag_we   = line_valid || tag_clear;
  assign tag_addr = line_valid ? line_set : beat_set;

  // --------------------------------------------------------------------------
  // Assertions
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

  // A line write and a new read or tag clear would need the SRAMs at one edge.
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(line_valid && (line_read || tag_clear)))
    else $error("fill beat collides with a line write");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) second_beat |-> line_valid)
    else $error("second beat without a first beat");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) fill_en && wr_first && !wr_last && !wr_tag_only |=> fill_en && !wr_first && !wr_tag_only)
    else $error("first beat of two not followed by its second beat");

  assert property (@(posedge clk) disable iff (rst || !reset_seen) fill_en && !wr_tag_only |-> {1'b0, wr_slot} + {1'b0, wr_count} <= 4'd8 && wr_count <= 3'd4)
    else $error("fill beat runs past slot 7");

endmodule
