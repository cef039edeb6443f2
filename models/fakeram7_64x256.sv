// ============================================================================
// fakeram7_64x256.sv : simulation model of the kit SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic         march_stuck;
  logic         march_held;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= (wd_in & ~{255'd0, march_stuck}) | {255'd0, march_held};
    end
  end

  // read data holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // --------------------------------------------------------------------------
  // Fault for the BIST testbench
  // --------------------------------------------------------------------------

  // With +march_fault each macro counts March runs from 0, and in run N+1
  // the first slot macro of way N stores bit 0 as 0. Successive BIST runs
  // then fail no way, way 0, way 1 and so on. A run is counted at a write
  // to row 0 after an idle cycle. Without the plusarg nothing changes.
  //
  // The run after the last way's fails way 0 once more. There the first
  // slot macro of way 0 keeps bit 0 of row 0 at 1 at the fifth write to
  // that row in the run, the w0 of element 4. Element 4 writes row 0 last
  // and never reads it again, so only the r0 of element 5 sees the fault.
  //
  // Every later run fails way 0 by the stuck bit of run 2, but only while
  // the chip enable stays high after the run's first write, so that writes
  // in operation after the last run are stored as given.
`ifdef UOC_WAYS
  localparam int WAYS = `UOC_WAYS;
`else
  localparam int WAYS = 8;
`endif

  int fault_march = -1;
  int held_march  = -1;
  int marches     = 0;
  int row_writes  = 0;
  bit ce_before   = 1'b0;
  bit in_march    = 1'b0;
  bit march_start;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  initial begin
    string path;
    int    way_at;
    int    way;
    path   = $sformatf("%m");
    way_at = find(path, "g_way[");
    if ($test$plusargs("march_fault") && way_at >= 0 && find(path, "g_bank[0].u_data") >= 0) begin
      way = 0;
      for (int i = way_at + 6; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
        way = 10 * way + int'(path[i] - "0");
      end
      fault_march = way + 2;
      if (way == 0) held_march = WAYS + 2;
    end
  end

  assign march_start = ce_in && we_in && !ce_before && addr_in == 6'd0;

  always_ff @(posedge clk) begin
    ce_before <= ce_in;
    if (march_start) begin
      marches    <= marches + 1;
      row_writes <= 1;
    end else if (ce_in && we_in && addr_in == 6'd0) begin
      row_writes <= row_writes + 1;
    end
    in_march <= ce_in && (march_start || in_march);
  end

  assign march_stuck = marches == fault_march ||
                       (held_march > 0 && marches > held_march && (march_start || in_march));
  assign march_held  = marches == held_march && ce_in && we_in && addr_in == 6'd0 && row_writes == 4;

endmodule
