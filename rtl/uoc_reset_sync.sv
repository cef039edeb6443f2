// ============================================================================
// uoc_reset_sync.sv : reset synchronizer with port hold output
// ============================================================================

module uoc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic hold,
  output logic rst
);

  logic sampled;
  logic held;
  logic reset_q;

  // Assertion and release both synchronized
  always_ff @(posedge clk) begin
    sampled <= ~reset_n;
    held    <= sampled;
    reset_q <= held;
  end

  // Scan drives the reset straight from the pin in test mode
  assign hold = test_mode ? ~reset_n : held;
  assign rst  = test_mode ? ~reset_n : reset_q;

endmodule
