// ============================================================================
// uoc_reset_sync.sv : reset synchronizer with port hold output
// ============================================================================

module uoc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic              hold,
  output logic [COPIES-1:0] rst
);

  logic              sampled;
  logic              held;
  logic [COPIES-1:0] reset_q;

  // Assertion and release both synchronized. The logic reset has one
  // register for each unit that it drives, all loaded from the second
  // stage, so that no single net spans the block.
  always_ff @(posedge clk) begin
    sampled <= ~reset_n;
    held    <= sampled;
    reset_q <= {COPIES{held}};
  end

  // Scan drives the reset straight from the pin in test mode
  assign hold = test_mode ? ~reset_n : held;
  assign rst  = test_mode ? {COPIES{~reset_n}} : reset_q;

endmodule
