// ============================================================================
// uoc_row_select.sv : row select, micro-op register and hit winner
// ============================================================================

module uoc_row_select #(
  parameter int WAYS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_hold,

  // request in the E0 register
  input  logic               request,
  input  logic [5:0]         request_set,

  // way outputs, E4
  input  logic [WAYS-1:0]    way_hit,
  input  logic [1:0]         sel_hit,
  input  logic [1:0][7:0]    sel_mask,
  input  logic [1:0][511:0]  sel_data,
  input  logic [1:0][47:0]   sel_offset,
  input  logic [1:0][7:0]    sel_eoi,

  // micro-op port
  output logic               uop_valid,
  output logic               uop_hit,
  output logic [7:0]         uop_mask,
  output logic [511:0]       uop_data,
  output logic [47:0]        uop_offset,
  output logic [7:0]         uop_eoi,

  // pseudo-LRU update of the winner, written at the coming edge
  output logic               hit_update,
  output logic [5:0]         hit_set,
  output logic [2:0]         hit_way,

  // registered response events for the counters
  output logic               hit_event,
  output logic               miss_event
);

  localparam int NORTH = (WAYS + 1) / 2;

  // --------------------------------------------------------------------------
  // Request pipeline, E1 to E4
  // --------------------------------------------------------------------------

  logic [4:1]      stage_valid;
  logic [4:1][5:0] stage_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], request};
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= {stage_set[3:1], request_set};
  end

  // --------------------------------------------------------------------------
  // Micro-op output register, E5
  // --------------------------------------------------------------------------

  logic       valid_q;
  logic       hit_q;
  logic [7:0] mask_q;
  logic       north;
  logic       any_hit;

  assign north   = sel_hit[0];
  assign any_hit = stage_valid[4] & (sel_hit[0] | sel_hit[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      hit_q   <= 1'b0;
      mask_q  <= 8'd0;
    end else begin
      valid_q <= stage_valid[4];
      hit_q   <= any_hit;
      mask_q  <= any_hit ? (north ? sel_mask[0] : sel_mask[1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    uop_data   <= north ? sel_data[0] : sel_data[1];
    uop_offset <= north ? sel_offset[0] : sel_offset[1];
    uop_eoi    <= north ? sel_eoi[0] : sel_eoi[1];
  end

  // Reset assertion forces the response off at once, ahead of the logic reset.
  assign uop_valid = valid_q & ~rst_hold;
  assign uop_hit   = hit_q & ~rst_hold;
  assign uop_mask  = mask_q & {8{~rst_hold}};

  // --------------------------------------------------------------------------
  // Response events, E5+1
  // --------------------------------------------------------------------------

  // The counters sit in the west column, far from the output register. The
  // output register drives only the port and these two flops, which are free
  // to be placed between the columns.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_event  <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      hit_event  <= valid_q & hit_q;
      miss_event <= valid_q & ~hit_q;
    end
  end

  // --------------------------------------------------------------------------
  // Winner for the pseudo-LRU, E5
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] hits_q;
  logic [5:0]      hits_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      hits_q <= '0;
    end else begin
      hits_q <= way_hit & {WAYS{stage_valid[4]}};
    end
  end

  always_ff @(posedge clk) begin
    hits_set_q <= stage_set[4];
  end

  // North over south, and the higher way within a row, as the select chain.
  always_comb begin
    hit_way = 3'd0;
    for (int w = NORTH; w < WAYS; w++) begin
      if (hits_q[w]) begin
        hit_way = 3'(w);
      end
    end
    for (int w = 0; w < NORTH; w++) begin
      if (hits_q[w]) begin
        hit_way = 3'(w);
      end
    end
  end

  assign hit_update = |hits_q;
  assign hit_set    = hits_set_q;

endmodule
