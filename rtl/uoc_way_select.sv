// ============================================================================
// uoc_way_select.sv : one stage of the way select chain
// ============================================================================

module uoc_way_select (
  input  logic         hit,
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
  assign sel_hit_out    = hit || sel_hit_in;
  assign sel_mask_out   = hit ? lane_mask : sel_mask_in;
  assign sel_data_out   = hit ? lane_data : sel_data_in;
  assign sel_offset_out = hit ? lane_offset : sel_offset_in;
  assign sel_eoi_out    = hit ? lane_eoi : sel_eoi_in;

endmodule
