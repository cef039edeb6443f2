// ============================================================================
// uoc_sram_collar.sv : scan collar on SRAM read data
// ============================================================================

module uoc_sram_collar #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] wd_in,
  input  logic [WIDTH-1:0] macro_rd,
  output logic [WIDTH-1:0] rd_out
);

  logic             collar_clk;
  logic [WIDTH-1:0] collar_q;

  uoc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (scan_en),
    .gated_clk   (collar_clk)
  );

  // The collar stands in for the macro as a one-cycle register, so that
  // paths through the SRAM stay single-cycle in capture.
  always_ff @(posedge collar_clk) begin
    collar_q <= wd_in;
  end

  assign rd_out = test_mode ? collar_q : macro_rd;

endmodule
