// ============================================================================
// capture_tb.sv : launch-off-capture patterns on the netlist and the RTL
// ============================================================================

`timescale 1ns/1ps

module capture_tb;

  `include "sizes.svh"

  localparam real SHIFT_PERIOD   = 10.0;
  localparam real CAPTURE_PERIOD = 0.952;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Patterns from this number on capture at the shift rate
  int slow_from;
  int reset_pattern;
  int results;
  string setup;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef CAPTURE_TOP
  logic         rst_n   = 1'b1;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         lookup_valid;
  logic [63:0]  lookup_addr;
  logic         fill_valid;
  logic [63:0]  fill_addr;
  logic [255:0] fill_uop;
  logic [23:0]  fill_offset;
  logic [3:0]   fill_eoi;
  logic [2:0]   fill_count;
  logic         fill_end;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic         tdi;

  wire          lookup_ready;
  wire          fill_ready;
  wire          uop_valid;
  wire          uop_hit;
  wire  [7:0]   uop_mask;
  wire  [511:0] uop_data;
  wire  [47:0]  uop_offset;
  wire  [7:0]   uop_eoi;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tdo;

  // pclk and tck stay low and the TAP stays in reset, as in scan test
  miyako_uoc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ready (lookup_ready),
    .lookup_addr  (lookup_addr),
    .uop_valid    (uop_valid),
    .uop_hit      (uop_hit),
    .uop_mask     (uop_mask),
    .uop_data     (uop_data),
    .uop_offset   (uop_offset),
    .uop_eoi      (uop_eoi),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_uop     (fill_uop),
    .fill_offset  (fill_offset),
    .fill_eoi     (fill_eoi),
    .fill_count   (fill_count),
    .fill_end     (fill_end),
    .pclk         (1'b0),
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
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (1'b1)
  );

  wire [614:0] outputs = {lookup_ready, fill_ready, uop_valid, uop_hit, uop_mask, uop_data,
                          uop_offset, uop_eoi, apb_prdata, apb_pready, apb_pslverr, tdo};

  task automatic apply_inputs(input int pattern);
    logic [1023:0] draw;
    draw = random_bits(pattern, 0);
    {lookup_valid, lookup_addr, fill_valid, fill_addr, fill_uop, fill_offset, fill_eoi,
     fill_count, fill_end, apb_psel, apb_penable, apb_pwrite, apb_pwdata, tdi} = draw;

    // At speed the APB domain is held in reset with paddr at zero. The
    // shift-rate patterns release it and address one of the registers.
    presetn   = pattern >= slow_from;
    apb_paddr = presetn ? {7'd0, draw[1023:1021], 2'b00} : 12'd0;
  endtask
`else
  logic         rst;
  logic         fill_en;
  logic         bist_start;
  logic         req_valid_in;
  logic [5:0]   req_set_in;
  logic [5:0]   req_offset_in;
  logic [20:0]  req_tag_in;
  logic         req_tag_valid_in;
  logic [5:0]   wr_set_in;
  logic         wr_first_in;
  logic         wr_last_in;
  logic         wr_tag_only_in;
  logic         wr_merge_in;
  logic [2:0]   wr_slot_in;
  logic [2:0]   wr_count_in;
  logic [255:0] wr_uop_in;
  logic [23:0]  wr_offset_in;
  logic [3:0]   wr_eoi_in;
  logic [27:0]  wr_tag_in;
  logic         sel_hit_in;
  logic [7:0]   sel_mask_in;
  logic [511:0] sel_data_in;
  logic [47:0]  sel_offset_in;
  logic [7:0]   sel_eoi_in;

  wire          req_valid_out;
  wire  [5:0]   req_set_out;
  wire  [5:0]   req_offset_out;
  wire  [20:0]  req_tag_out;
  wire          req_tag_valid_out;
  wire  [5:0]   wr_set_out;
  wire          wr_first_out;
  wire          wr_last_out;
  wire          wr_tag_only_out;
  wire          wr_merge_out;
  wire  [2:0]   wr_slot_out;
  wire  [2:0]   wr_count_out;
  wire  [255:0] wr_uop_out;
  wire  [23:0]  wr_offset_out;
  wire  [3:0]   wr_eoi_out;
  wire  [27:0]  wr_tag_out;
  wire          sel_hit_out;
  wire  [7:0]   sel_mask_out;
  wire  [511:0] sel_data_out;
  wire  [47:0]  sel_offset_out;
  wire  [7:0]   sel_eoi_out;
  wire          hit;
  wire          bist_done;
  wire          bist_fail;

  uoc_way dut (
    .clk               (clk),
    .rst               (rst),
    .req_valid_in      (req_valid_in),
    .req_set_in        (req_set_in),
    .req_offset_in     (req_offset_in),
    .req_tag_in        (req_tag_in),
    .req_tag_valid_in  (req_tag_valid_in),
    .req_valid_out     (req_valid_out),
    .req_set_out       (req_set_out),
    .req_offset_out    (req_offset_out),
    .req_tag_out       (req_tag_out),
    .req_tag_valid_out (req_tag_valid_out),
    .wr_set_in         (wr_set_in),
    .wr_first_in       (wr_first_in),
    .wr_last_in        (wr_last_in),
    .wr_tag_only_in    (wr_tag_only_in),
    .wr_merge_in       (wr_merge_in),
    .wr_slot_in        (wr_slot_in),
    .wr_count_in       (wr_count_in),
    .wr_uop_in         (wr_uop_in),
    .wr_offset_in      (wr_offset_in),
    .wr_eoi_in         (wr_eoi_in),
    .wr_tag_in         (wr_tag_in),
    .wr_set_out        (wr_set_out),
    .wr_first_out      (wr_first_out),
    .wr_last_out       (wr_last_out),
    .wr_tag_only_out   (wr_tag_only_out),
    .wr_merge_out      (wr_merge_out),
    .wr_slot_out       (wr_slot_out),
    .wr_count_out      (wr_count_out),
    .wr_uop_out        (wr_uop_out),
    .wr_offset_out     (wr_offset_out),
    .wr_eoi_out        (wr_eoi_out),
    .wr_tag_out        (wr_tag_out),
    .sel_hit_in        (sel_hit_in),
    .sel_mask_in       (sel_mask_in),
    .sel_data_in       (sel_data_in),
    .sel_offset_in     (sel_offset_in),
    .sel_eoi_in        (sel_eoi_in),
    .sel_hit_out       (sel_hit_out),
    .sel_mask_out      (sel_mask_out),
    .sel_data_out      (sel_data_out),
    .sel_offset_out    (sel_offset_out),
    .sel_eoi_out       (sel_eoi_out),
    .fill_en           (fill_en),
    .hit               (hit),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .scan_en           (scan_en),
    .test_mode         (1'b1)
  );

  wire [942:0] outputs = {hit, bist_done, bist_fail, sel_hit_out, sel_mask_out, sel_data_out,
                           sel_offset_out, sel_eoi_out, req_valid_out, req_set_out, req_offset_out,
                           req_tag_out, req_tag_valid_out, wr_set_out, wr_first_out, wr_last_out,
                           wr_tag_only_out, wr_merge_out, wr_slot_out, wr_count_out, wr_uop_out,
                           wr_offset_out, wr_eoi_out, wr_tag_out};

  task automatic apply_inputs(input int pattern);
    logic [1023:0] draw;
    logic [1023:0] more;
    draw = random_bits(pattern, 0);
    more = random_bits(pattern, 1);
    {req_valid_in, req_set_in, req_offset_in, req_tag_in, req_tag_valid_in, wr_set_in,
     wr_first_in, wr_last_in, wr_tag_only_in, wr_merge_in, wr_slot_in, wr_count_in,
     wr_uop_in, wr_offset_in, wr_eoi_in, wr_tag_in, fill_en, bist_start} = draw;
    {sel_hit_in, sel_mask_in, sel_data_in, sel_offset_in, sel_eoi_in} = more;
    rst = pattern == reset_pattern;
  endtask
`endif

  // ==========================================================================
  // Pattern data
  // ==========================================================================

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] state;
    state = value ^ (value >> 16);
    state = state * 32'h7FEB_352D;
    state = state ^ (state >> 15);
    state = state * 32'h846C_A68B;
    return state ^ (state >> 16);
  endfunction

  function automatic logic [1023:0] random_bits(input int pattern, input int block);
    logic [1023:0] bits;
    for (int word = 0; word < 32; word++) begin
      bits[32*word +: 32] = mix(32'h5CA9_0000 ^ (pattern << 12) ^ (block << 8) ^ word);
    end
    return bits;
  endfunction

  // Row 64 stands for the read data register of the macro
  function automatic logic [255:0] memory_word(input int pattern, input int macro, input int row);
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32*word +: 32] = mix(32'h3E5A_0000 ^ (pattern << 24) ^ (macro << 16) ^ (row << 4) ^ word);
    end
    return bits;
  endfunction

`ifdef CAPTURE_RTL
  `include "memories_rtl.svh"
  `include "registers.svh"
`else
  `include "memories_netlist.svh"
`endif

  // ==========================================================================
  // Clocking
  // ==========================================================================

  task automatic pulse(input real period);
    #(period / 2) clk = 1'b1;
    #(period / 2) clk = 1'b0;
  endtask

  // Launch and capture edges one period apart, scan_en low since the
  // last shift
  task automatic capture(input int pattern);
    real period;
    period = pattern >= slow_from ? SHIFT_PERIOD : CAPTURE_PERIOD;
    scan_en = 1'b0;
    pulse(period);
    pulse(period);
    #1.0;
    $fdisplay(results, "outputs %0d %b", pattern, outputs);
  endtask

`ifdef CAPTURE_RTL

  // ==========================================================================
  // Reference: RTL with the loaded state set directly
  // ==========================================================================

  logic [FLOPS-1:0] states [PATTERNS];
  logic [FLOPS-1:0] state;

`ifdef CAPTURE_TOP
  // The clk synchronizers are on the chains, so only the reset
  // synchronizers are set here. They have sampled their pins through the
  // whole load.
  task automatic set_unscanned(input int pattern);
    {dut.u_core_reset_sync.sampled, dut.u_core_reset_sync.held, dut.u_core_reset_sync.reset_q} = {3{~rst_n}};
    {dut.u_apb_reset_sync.sampled, dut.u_apb_reset_sync.held, dut.u_apb_reset_sync.reset_q} = {3{~presetn}};
  endtask
`else
  task automatic set_unscanned(input int pattern);
  endtask
`endif

  initial begin
`ifdef CAPTURE_TOP
    // The state is set between clock edges, so the copy of the counters can
    // change while snap_req and snap_ack hold, which copy_held refuses.
    $assertoff(0, dut.u_core.u_counters);
`endif
    results = $fopen("results.txt", "w");
    if (!$value$plusargs("slow_from=%d", slow_from)) slow_from = PATTERNS;
    if (!$value$plusargs("reset_pattern=%d", reset_pattern)) reset_pattern = -1;
    if (!$value$plusargs("setup=%s", setup)) $fatal(1, "no +setup");
    $readmemb({setup, "/state.mem"}, states);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      apply_inputs(pattern);
      set_unscanned(pattern);
      load_registers(states[pattern]);
      preload_memories(pattern);
      #1.0;
      read_registers(state);
      $fdisplay(results, "loaded %0d %b", pattern, state);

      capture(pattern);
      read_registers(state);
      $fdisplay(results, "response %0d %b", pattern, state);
      #5.0;
    end

    $fdisplay(results, "end");
    $fclose(results);
    $finish;
  end

`else

  // ==========================================================================
  // Netlist: load, capture and unload through the chains
  // ==========================================================================

  logic [CHAINS-1:0] load [PATTERNS*LOAD_CYCLES];
  string             unload [CHAINS];

  function automatic string bit_char(logic value);
    case (value)
      1'b0:    return "0";
      1'b1:    return "1";
      1'bz:    return "z";
      default: return "x";
    endcase
  endfunction

  initial begin
    results = $fopen("results.txt", "w");
    if (!$value$plusargs("slow_from=%d", slow_from)) slow_from = PATTERNS;
    if (!$value$plusargs("reset_pattern=%d", reset_pattern)) reset_pattern = -1;
    if (!$value$plusargs("setup=%s", setup)) $fatal(1, "no +setup");
    $readmemb({setup, "/load.mem"}, load);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      scan_en = 1'b1;
      apply_inputs(pattern);
      for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
        scan_in = load[pattern*LOAD_CYCLES + cycle];
        pulse(SHIFT_PERIOD);
      end

      // SRAM contents are not on the chains, and the load writes them at
      // random, so both benches set them here.
      preload_memories(pattern);
      capture(pattern);

      // Read k shows the chain after k shift edges
      scan_en = 1'b1;
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain] = "";
      end
      for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          unload[chain] = {unload[chain], bit_char(scan_out[chain])};
        end
        pulse(SHIFT_PERIOD);

        // The lockup latch at the chain end opens at the falling edge
        #1.0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $fdisplay(results, "unload %0d %0d %s", pattern, chain, unload[chain]);
      end
    end

    $fdisplay(results, "end");
    $fclose(results);
    $finish;
  end

`endif

endmodule
