// ============================================================================
// uoc_sram_64x28.sv : 64 x 28 single-port SRAM wrapper
// ============================================================================

module uoc_sram_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic [27:0] macro_rd;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (macro_rd)
  );

  uoc_sram_collar #(
    .WIDTH (28)
  ) u_collar (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wd_in     (wd_in),
    .macro_rd  (macro_rd),
    .rd_out    (rd_out)
  );

endmodule
