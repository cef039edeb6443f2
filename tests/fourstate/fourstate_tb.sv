// ============================================================================
// fourstate_tb.sv : control outputs known after each reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 0.952;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // Minimum reset lengths in edges of each domain's own clock
  localparam int CORE_RESET = 8;
  localparam int APB_RESET  = 4;
  localparam int TAP_RESET  = 2;

  // Edges of its own clock that each domain is watched after a reset
  localparam int WATCH = 300;

  localparam int CORE = 0;
  localparam int APB  = 1;
  localparam int TAP  = 2;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;
  logic trst_n  = 1'b1;

  wire       lookup_ready;
  wire       fill_ready;
  wire       uop_valid;
  wire       uop_hit;
  wire [7:0] uop_mask;
  wire       apb_pready;
  wire       apb_pslverr;
  wire       tdo;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Traffic, APB and TAP inputs stay idle
  miyako_uoc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (1'b0),
    .lookup_ready (lookup_ready),
    .lookup_addr  (64'd0),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_mask     (uop_mask),
    .uop_data     (),
    .uop_offset   (),
    .uop_eoi      (),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_addr    (64'd0),
    .fill_uop     (256'd0),
    .fill_offset  (24'd0),
    .fill_eoi     (4'd0),
    .fill_count   (3'd0),
    .fill_end     (1'b0),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .scan_in      ('0),
    .scan_out     (),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ==========================================================================
  // Watch
  // ==========================================================================

  bit      watched [3] = '{1'b0, 1'b0, 1'b0};
  bit      early   [8];
  int      checks  [8];
  int      unknown [8];
  realtime first   [8];

  string names [8] = '{"lookup_ready", "fill_ready", "uop_valid", "uop_hit", "uop_mask",
                       "apb_pready", "apb_pslverr", "tdo"};
  int    domain [8] = '{CORE, CORE, CORE, CORE, CORE, APB, APB, TAP};
  string clocks [3] = '{"clk", "pclk", "tck"};

  function automatic void check(int output_index, logic [7:0] value);
    if (!watched[domain[output_index]]) begin
      early[output_index] |= $isunknown(value);
      return;
    end
    checks[output_index]++;
    if ($isunknown(value)) begin
      if (unknown[output_index] == 0) begin
        first[output_index] = $realtime;
      end
      unknown[output_index]++;
    end
  endfunction

  // Outputs are read half a cycle after the edge that drives them
  always @(negedge clk) begin
    check(0, {7'd0, lookup_ready});
    check(1, {7'd0, fill_ready});
    check(2, {7'd0, uop_valid});
    check(3, {7'd0, uop_hit});
    check(4, uop_mask);
  end

  always @(negedge pclk) begin
    check(5, {7'd0, apb_pready});
    check(6, {7'd0, apb_pslverr});
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    check(7, {7'd0, tdo});
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is asserted after a falling edge of its clock, or at once
  // when the three act together, and is sampled low at exactly its minimum
  // number of rising edges. The domain is watched from the second rising
  // edge after assertion, when the reset takes effect.
  task automatic core_reset(bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    watched[CORE] = 1'b1;
    repeat (CORE_RESET - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge pclk);
    end
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    watched[APB] = 1'b1;
    repeat (APB_RESET - 2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic tap_reset(bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge tck);
    end
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    watched[TAP] = 1'b1;
    repeat (TAP_RESET - 2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic run(int domain_index);
    case (domain_index)
      CORE: repeat (WATCH) @(posedge clk);
      APB:  repeat (WATCH) @(posedge pclk);
      TAP:  repeat (WATCH) @(posedge tck);
    endcase
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Every register starts unknown, and the clocks run unreset for a while.
  // Either the three resets act together and then once more each alone, or
  // each acts alone from the unknown start, in the order given (such as
  // core,apb,tap).
  function automatic void split(string text, ref string words [$]);
    string word = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        words.push_back(word);
        word = "";
      end else begin
        word = {word, text.substr(i, i)};
      end
    end
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  initial begin
    string order;
    string first_text;
    string steps [$];
    int    failed;

    failed = 0;
    if (!$value$plusargs("order=%s", order)) begin
      $fatal(1, "FAIL no +order");
    end
    split(order, steps);
    repeat (4) @(posedge tck);

    if (order == "together") begin
      @(negedge tck);
      fork
        core_reset(1'b1);
        apb_reset(1'b1);
        tap_reset(1'b1);
      join
      run(TAP);
      core_reset();
      run(CORE);
      apb_reset();
      run(APB);
      tap_reset();
      run(TAP);
    end else begin
      foreach (steps[i]) begin
        case (steps[i])
          "core": begin core_reset(); run(CORE); end
          "apb":  begin apb_reset();  run(APB);  end
          "tap":  begin tap_reset();  run(TAP);  end
          default: $fatal(1, "FAIL unknown domain %s in +order", steps[i]);
        endcase
      end
    end

    // An output that was unknown before its reset shows that the run
    // started from the unknown state.
    $display("%s %s %s %s %s %s", pad("output", 13), pad("clock", 5), pad("unknown before", 14),
             pad("checks after", 12), pad("unknown after", 13), "first unknown after");
    for (int i = 0; i < 8; i++) begin
      first_text = unknown[i] > 0 ? $sformatf("%0.3f ns", first[i]) : "-";
      $display("%s %s %s %s %s %s", pad(names[i], 13), pad(clocks[domain[i]], 5),
               pad(early[i] ? "yes" : "no", 14), pad($sformatf("%0d", checks[i]), 12),
               pad($sformatf("%0d", unknown[i]), 13), first_text);
      if (unknown[i] > 0) begin
        failed++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (watched[domain[i]] && checks[i] == 0) begin
        $display("FAIL %s never checked", names[i]);
        failed++;
      end
    end
    if (failed > 0) begin
      $fatal(1, "FAIL %0d control outputs unknown after reset (order %s)", failed, order);
    end
    $display("PASS no control output unknown after reset (order %s)", order);
    $finish;
  end

endmodule
