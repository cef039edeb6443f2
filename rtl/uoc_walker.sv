// ============================================================================
// uoc_walker.sv : invalidation walk over the 64 sets
// ============================================================================

module uoc_walker (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       stop,
  output logic       active,
  output logic [5:0] set,
  output logic       last
);

  // one tag-only beat per active cycle
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      active <= 1'b0;
      set    <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      set    <= 6'd0;
    end else if (active) begin
      active <= ~last;
      set    <= set + 6'd1;
    end
  end

  assign last = active & (&set);

endmodule
