// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 72;
`else
  localparam int CHAINS = 8;
`endif

  localparam real PERIOD = 10.0;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int cycles;
  int dump;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef SCAN_TOP
  miyako_uoc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (1'b0),
    .presetn   (1'b1),
    .tck       (1'b0),
    .trst_n    (1'b0),
    .tms       (1'b1),
    .tdi       (1'b0),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (scan_en),
    .test_mode (1'b1)
  );
`else
  uoc_way dut (
    .clk        (clk),
    .rst        (1'b0),
    .fill_en    (1'b0),
    .bist_start (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (1'b1)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets its own sequence, so that crossed chains are seen: an
  // alternating run, walking ones spaced by the chain number, then a
  // pseudo-random tail from a seed of its own.
  function automatic bit pattern_bit(int chain, int cycle);
    int walk_gap;
    int tail;
    bit [31:0] state;
    if (cycle < 16) begin
      return cycle[0];
    end
    walk_gap = 5 + chain % 11;
    if (cycle < 16 + 8 * walk_gap) begin
      return ((cycle - 16) % walk_gap) == 0;
    end
    tail  = cycle - 16 - 8 * walk_gap;
    state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101) ^ (tail * 32'h85EB_CA6B);
    state = state ^ (state >> 15);
    state = state * 32'h2C1B_3C6D;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  string in_text  [CHAINS];
  string out_text [CHAINS];

  function automatic string bit_char(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      1'bz:    return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      in_text[chain]  = "";
      out_text[chain] = "";
    end

    // Inputs change just after the falling edge. The outputs are read at the
    // same time, while the lockup latches are transparent, so each read
    // shows the chain after as many rising edges as reads before it.
    @(negedge clk);
    #1.0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_text[chain] = {out_text[chain], bit_char(scan_out[chain])};
        scan_in[chain]  = pattern_bit(chain, cycle);
        in_text[chain]  = {in_text[chain], bit_char(scan_in[chain])};
      end
      @(negedge clk);
      #1.0;
    end

    dump = $fopen("shift.txt", "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(dump, "chain %0d in %s", chain, in_text[chain]);
      $fdisplay(dump, "chain %0d out %s", chain, out_text[chain]);
    end
    $fdisplay(dump, "end %0d", cycles);
    $fclose(dump);
    $finish;
  end

endmodule
