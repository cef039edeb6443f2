// ============================================================================
// uoc_region_table.sv : sixteen regions of address bits 63 to 29
// ============================================================================

module uoc_region_table (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             cfg_enable,

  // region of the head line
  input  logic [34:0]      fill_region,
  output logic             fill_room,
  output logic             fill_found,
  output logic [3:0]       fill_index,
  input  logic             allocate,

  // table for the lookup compare
  output logic [15:0]      entry_live,
  output logic [15:0][34:0] entry_region
);

  // --------------------------------------------------------------------------
  // Compare and free entry
  // --------------------------------------------------------------------------

  logic [15:0] entry_valid;
  logic [15:0] match;
  logic [3:0]  match_index;
  logic [3:0]  free_index;
  logic        free_any;

  always_comb begin
    match_index = 4'd0;
    free_index  = 4'd0;
    for (int i = 0; i < 16; i++) begin
      match[i] = entry_valid[i] & (entry_region[i] == fill_region);
      if (match[i]) begin
        match_index = match_index | 4'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = 4'(i);
      end
    end
    free_any = ~&entry_valid;
  end

  // Regions are unique, so the index of the match is the OR of the indices.
  assign fill_found = |match;
  assign fill_room  = fill_found | free_any;
  assign fill_index = fill_found ? match_index : free_index;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [15:0] valid_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (rst || clear) begin
        valid_next[i] = 1'b0;
      end else if (allocate && free_index == 4'(i)) begin
        valid_next[i] = 1'b1;
      end else begin
        valid_next[i] = entry_valid[i];
      end
    end
  end

  // The lookup compare takes ENABLE from this copy, one cycle after the
  // synchronizer, which keeps a gate off the input path.
  always_ff @(posedge clk) begin
    entry_valid <= valid_next;
    entry_live  <= valid_next & {16{cfg_enable}};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (allocate && free_index == 4'(i)) begin
        entry_region[i] <= fill_region;
      end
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
    if (rst) begin
      if (reset_run != 2'd3)
        reset_run <= reset_run + 2'd1;
      else
        reset_seen <= 1'b1;
    end else begin
      reset_run <= 2'd0;
    end
  end

  property allocate_new_region;
    @(posedge clk) disable iff (rst || !reset_seen) allocate |-> (!fill_found && free_any);
  endproperty
  assert property (allocate_new_region);

endmodule
