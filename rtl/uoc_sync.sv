// ============================================================================
// uoc_sync.sv : two-flop synchronizer for one bit
// ============================================================================

module uoc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sampled;

  always_ff @(posedge clk) begin
    sampled <= d;
    q       <= sampled;
  end

endmodule
