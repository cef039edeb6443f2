// ============================================================================
// uoc_way_select.sv : one stage of the way select chain
// ============================================================================

module uoc_way_select (
  input  logic         hit,
  input  logic [7:0]   lane_hit,
  input  logic [7:0]   lane_miss,
  input  logic [7:0]   lane_mask,
  input  logic [511:0] lane_data,
  input  logic [47:0]  lane_offset,
  input  logic [7:0]   lane_eoi,

  input  logic         sel_hit_in,
  input  logic [7:0]   sel_mask_in,
  input  logic [511:0] sel_data_in,
  input  logic [47:0]  sel_offset_in,
  input  logic [7:0]   sel_eoi_in,

  output logic         sel_hit_out,
  output logic [7:0]   sel_mask_out,
  output logic [511:0] sel_data_out,
  output logic [47:0]  sel_offset_out,
  output logic [7:0]   sel_eoi_out
);

  // own line over the line from the west
  assign sel_hit_out = hit || sel_hit_in;

  // The lane's hit and miss copies are complements, so this is a 2:1 mux.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic take_own;
    logic take_west;

    assign take_own  = lane_hit[lane];
    assign take_west = lane_miss[lane];

    assign sel_mask_out[lane]          = take_own & lane_mask[lane] | take_west & sel_mask_in[lane];
    assign sel_data_out[64*lane +: 64] = {64{take_own}} & lane_data[64*lane +: 64] | {64{take_west}} & sel_data_in[64*lane +: 64];
    assign sel_offset_out[6*lane +: 6] = {6{take_own}} & lane_offset[6*lane +: 6] | {6{take_west}} & sel_offset_in[6*lane +: 6];
    assign sel_eoi_out[lane]           = take_own & lane_eoi[lane] | take_west & sel_eoi_in[lane];
  end

endmodule
