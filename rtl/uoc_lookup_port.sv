// ============================================================================
// uoc_lookup_port.sv : lookup request registers and region compare
// ============================================================================

module uoc_lookup_port (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_hold,

  // lookup port
  input  logic              lookup_valid,
  output logic              lookup_ready,
  input  logic [63:0]       lookup_addr,
  input  logic              ready_next,

  // region table, valid entries gated with ENABLE
  input  logic [15:0]       entry_live,
  input  logic [15:0][34:0] entry_region,

  // request registers, one set per row
  output logic [1:0]        req_valid,
  output logic [1:0][5:0]   req_set,
  output logic [1:0][5:0]   req_offset,
  output logic [1:0][20:0]  req_tag,
  output logic [1:0]        req_tag_valid
);

  logic ready_q;

  assign lookup_ready = ready_q & ~rst_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Region compare
  // --------------------------------------------------------------------------

  // The compare sits on the input path ahead of E0. Regions are unique, so
  // the index is the OR of the indices that match.
  logic [15:0] match;
  logic [3:0]  region_index;

  always_comb begin
    region_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      match[i] = entry_live[i] & (entry_region[i] == lookup_addr[63:29]);
      if (match[i]) begin
        region_index = region_index | 4'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request registers, E0
  // --------------------------------------------------------------------------

  logic accept;

  assign accept = lookup_valid & lookup_ready;

  // one register set per row, kept apart for the 140 um between the rows
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (rst) begin
        req_valid[row] <= 1'b0;
      end else begin
        req_valid[row] <= accept;
      end
    end

    always_ff @(posedge clk) begin
      req_set[row]       <= lookup_addr[11:6];
      req_offset[row]    <= lookup_addr[5:0];
      req_tag[row]       <= {region_index, lookup_addr[28:12]};
      req_tag_valid[row] <= |match;
    end
  end

endmodule
