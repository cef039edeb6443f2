// ============================================================================
// uoc_way_test.sv : SRAM input observation and BIST select for scan
// ============================================================================

module uoc_way_test (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       slot_ce,
  input  logic       slot_we,
  input  logic [5:0] slot_addr,
  input  logic       tag_ce,
  input  logic       tag_we,
  input  logic [5:0] tag_addr,

  input  logic       bist_start,
  output logic       bist_select
);

  logic test_clk;

  uoc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // --------------------------------------------------------------------------
  // Observe flops
  // --------------------------------------------------------------------------

  // Only the scan chains read these flops, so they carry a keep attribute
  // to hold them through synthesis. They hang on the nets at the macro pins
  // with nothing in series, because those nets have the partition's
  // smallest functional slack.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [15:0] observe_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge test_clk) begin
    observe_q <= {tag_addr, tag_we, tag_ce, slot_addr, slot_we, slot_ce};
  end

  // --------------------------------------------------------------------------
  // BIST select
  // --------------------------------------------------------------------------

  logic bist_test_select;

  always_ff @(posedge test_clk) begin
    bist_test_select <= bist_start;
  end

  assign bist_select = test_mode ? bist_test_select : bist_start;

endmodule
