// ============================================================================
// miyako_uoc_sync_tb.sv : synchronizer clocking and delay checks on the RTL
// ============================================================================

`timescale 1ns/1ps

// The synchronizers are read by their RTL instance names, so this bench
// runs on the RTL alone. +test_mode=1 runs the block in capture (clk only,
// pclk held high), and +test_mode=0 in operation with pclk at 10 ns.
module miyako_uoc_sync_tb;

  localparam int  CHAINS     = 72;
  localparam real CLK_PERIOD = 0.952;
  localparam real APB_PERIOD = 10.0;
  localparam int  SYNCS      = 9;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk          = 1'b0;
  logic              rst_n        = 1'b0;
  logic              pclk         = 1'b0;
  logic              presetn      = 1'b0;
  logic              test_mode    = 1'b0;
  logic [11:0]       apb_paddr    = '0;
  logic              apb_psel     = 1'b0;
  logic              apb_penable  = 1'b0;
  logic              apb_pwrite   = 1'b0;
  logic [31:0]       apb_pwdata   = '0;
  logic [CHAINS-1:0] scan_in      = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire               lookup_ready;
  wire               fill_ready;
  wire               uop_valid;
  wire               uop_hit;
  wire  [7:0]        uop_mask;
  wire  [511:0]      uop_data;
  wire  [47:0]       uop_offset;
  wire  [7:0]        uop_eoi;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;
  wire               tdo;
  wire  [CHAINS-1:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  miyako_uoc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (1'b0),
    .lookup_ready (lookup_ready),
    .lookup_addr  (64'd0),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_mask     (uop_mask),
    .uop_data     (uop_data),
    .uop_offset   (uop_offset),
    .uop_eoi      (uop_eoi),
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
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .tck          (1'b0),
    .trst_n       (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (test_mode)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Bits 8 to 4 are on the core side, 3 to 0 on the APB side
  wire [SYNCS-1:0] sync_clock = {dut.u_enable_sync.clk, dut.u_merge_off_sync.clk, dut.u_flush_req_sync.clk,
                                 dut.u_snap_req_sync.clk, dut.u_bist_run_sync.clk, dut.u_flush_ack_sync.clk,
                                 dut.u_snap_ack_sync.clk, dut.u_busy_sync.clk, dut.u_bist_active_sync.clk};
  wire [SYNCS-1:0] sync_d     = {dut.u_enable_sync.d, dut.u_merge_off_sync.d, dut.u_flush_req_sync.d,
                                 dut.u_snap_req_sync.d, dut.u_bist_run_sync.d, dut.u_flush_ack_sync.d,
                                 dut.u_snap_ack_sync.d, dut.u_busy_sync.d, dut.u_bist_active_sync.d};
  wire [SYNCS-1:0] sync_q     = {dut.u_enable_sync.q, dut.u_merge_off_sync.q, dut.u_flush_req_sync.q,
                                 dut.u_snap_req_sync.q, dut.u_bist_run_sync.q, dut.u_flush_ack_sync.q,
                                 dut.u_snap_ack_sync.q, dut.u_busy_sync.q, dut.u_bist_active_sync.q};

  string sync_name [SYNCS] = '{"u_bist_active_sync", "u_busy_sync", "u_snap_ack_sync", "u_flush_ack_sync",
                               "u_bist_run_sync", "u_snap_req_sync", "u_flush_req_sync", "u_merge_off_sync",
                               "u_enable_sync"};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors     = 0;
  int judged     = 0;
  int d_changes  = 0;
  bit checks_on  = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // Each synchronizer is judged at its own clock edges: just after edge k,
  // q holds the d that edge k-1 sampled.
  for (genvar s = 0; s < SYNCS; s++) begin : g_check
    logic d_edge1 = 1'b0;
    logic d_edge2 = 1'b0;
    int   edges   = 0;

    always @(posedge sync_clock[s]) begin
      d_edge2 <= d_edge1;
      d_edge1 <= sync_d[s];
      edges   <= edges + 1;
      if (checks_on && edges >= 2) begin
        #0.05;
        judged++;
        if (sync_q[s] !== d_edge2)
          fail($sformatf("%s: q %b, d was %b two edges before", sync_name[s], sync_q[s], d_edge2));
      end
    end

    always @(sync_d[s]) if (checks_on) d_changes++;
  end

  // Which clock each one runs on: in test_mode every one takes clk; in
  // operation the core side takes clk and the APB side pclk.
  int clk_edges = 0;
  int sync_edges [SYNCS];

  always @(posedge clk) clk_edges++;

  // A synchronizer on clk must take its rising edge, not the falling one
  for (genvar s = 0; s < SYNCS; s++) begin : g_count
    always @(posedge sync_clock[s]) begin
      sync_edges[s]++;
      if (checks_on && (test_mode || s >= 4) && clk !== 1'b1)
        fail($sformatf("%s: clock edge while clk is %b", sync_name[s], clk));
    end
  end

  // In test mode the APB registers run on the rising edge of clk, and the
  // inputs change 0.2 ns after it, so apb_pready must hold across every
  // falling edge.
  int   pready_changes = 0;
  logic pready_at_fall;

  always @(negedge clk) begin
    pready_at_fall = apb_pready;
    #0.01;
    if (checks_on && test_mode && apb_pready !== pready_at_fall)
      fail($sformatf("apb_pready changed from %b to %b at a falling edge of clk", pready_at_fall, apb_pready));
  end

  always @(apb_pready) if (checks_on) pready_changes++;

  // ==========================================================================
  // Clocks and APB
  // ==========================================================================

  initial begin
    #0.2;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    #0.7;
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = test_mode;
      #(APB_PERIOD / 2.0);
    end
  end

  wire apb_clock = test_mode ? clk : pclk;

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    int waits = 0;
    @(posedge apb_clock);
    #0.2;
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = addr;
    apb_pwdata = data;
    @(posedge apb_clock);
    #0.2;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_clock);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB write of %03h never completes", addr));
        break;
      end
    end
    @(posedge apb_clock);
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int mode = 1;
    if ($value$plusargs("test_mode=%d", mode)) begin end
    test_mode = mode != 0;
    repeat (40) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (200) @(posedge clk);
    checks_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      apb_write(12'h004, i[0] ? 32'h1 : 32'h2);
      apb_write(12'h004, i[1] ? 32'h3 : 32'h0);
      apb_write(12'h008, i[0] ? 32'h1 : 32'h2);
      apb_write(12'h008, 32'h3);
      repeat (100) @(posedge clk);
    end
    apb_write(12'h004, 32'h1);
    repeat (100) @(posedge clk);
    checks_on = 1'b0;

    for (int s = 0; s < SYNCS; s++) begin
      bit on_clk;
      int ratio;
      on_clk = test_mode || s >= 4;
      ratio  = sync_edges[s] * 100 / clk_edges;
      if (on_clk && sync_edges[s] != clk_edges)
        fail($sformatf("%s: %0d clock edges against %0d of clk", sync_name[s], sync_edges[s], clk_edges));
      if (!on_clk && (ratio < 8 || ratio > 11))
        fail($sformatf("%s: %0d clock edges against %0d of clk, pclk expected", sync_name[s], sync_edges[s], clk_edges));
    end
    if (judged < 1000 || d_changes < 20) fail($sformatf("only %0d synchronizer edges judged and %0d input changes", judged, d_changes));
    if (pready_changes < 20) fail($sformatf("apb_pready changed only %0d times", pready_changes));
    $display("test_mode %0b: %0d synchronizer edges judged, %0d input changes, %0d errors", test_mode, judged, d_changes, errors);
    if (errors == 0) $display("SYNC PASS");
    else             $display("SYNC FAIL");
    $finish;
  end

endmodule
