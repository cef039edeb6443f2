// ============================================================================
// uoc_way_test_logic_tb.sv : partition test logic checks on the RTL
// ============================================================================

`timescale 1ns/1ps

// The checks below read the collar, observe and select flops by their RTL
// names, so this bench runs on the RTL alone. The netlists have lost that
// hierarchy, and their scan chains are checked by the capture simulation.
module uoc_way_test_logic_tb;

  localparam real FUNC_PERIOD  = 0.952;
  localparam real SHIFT_PERIOD = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst       = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic         bist_start = 1'b0;
  logic         fill_en   = 1'b0;
  logic [7:0]   scan_in   = '0;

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

  /* verilator lint_off UNUSEDSIGNAL */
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
  wire  [7:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .test_mode         (test_mode)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Wrapper order: data 0, data 1, metadata 0, metadata 1, tag 0, tag 1
  wire [255:0] wrapper_wd [6];
  wire [255:0] wrapper_rd [6];
  wire [255:0] macro_rd   [6];
  wire [255:0] collar     [6];

  assign wrapper_wd[0] = dut.g_bank[0].u_data.wd_in;
  assign wrapper_rd[0] = dut.g_bank[0].u_data.rd_out;
  assign macro_rd[0]   = dut.g_bank[0].u_data.u_macro.rd_out;
  assign collar[0]     = dut.g_bank[0].u_data.u_collar.collar_q;
  assign wrapper_wd[1] = dut.g_bank[1].u_data.wd_in;
  assign wrapper_rd[1] = dut.g_bank[1].u_data.rd_out;
  assign macro_rd[1]   = dut.g_bank[1].u_data.u_macro.rd_out;
  assign collar[1]     = dut.g_bank[1].u_data.u_collar.collar_q;
  assign wrapper_wd[2] = 256'(dut.g_bank[0].u_meta.wd_in);
  assign wrapper_rd[2] = 256'(dut.g_bank[0].u_meta.rd_out);
  assign macro_rd[2]   = 256'(dut.g_bank[0].u_meta.u_macro.rd_out);
  assign collar[2]     = 256'(dut.g_bank[0].u_meta.u_collar.collar_q);
  assign wrapper_wd[3] = 256'(dut.g_bank[1].u_meta.wd_in);
  assign wrapper_rd[3] = 256'(dut.g_bank[1].u_meta.rd_out);
  assign macro_rd[3]   = 256'(dut.g_bank[1].u_meta.u_macro.rd_out);
  assign collar[3]     = 256'(dut.g_bank[1].u_meta.u_collar.collar_q);
  assign wrapper_wd[4] = 256'(dut.g_bank[0].u_tag.wd_in);
  assign wrapper_rd[4] = 256'(dut.g_bank[0].u_tag.rd_out);
  assign macro_rd[4]   = 256'(dut.g_bank[0].u_tag.u_macro.rd_out);
  assign collar[4]     = 256'(dut.g_bank[0].u_tag.u_collar.collar_q);
  assign wrapper_wd[5] = 256'(dut.g_bank[1].u_tag.wd_in);
  assign wrapper_rd[5] = 256'(dut.g_bank[1].u_tag.rd_out);
  assign macro_rd[5]   = 256'(dut.g_bank[1].u_tag.u_macro.rd_out);
  assign collar[5]     = 256'(dut.g_bank[1].u_tag.u_collar.collar_q);

  // Nets at the macro pins, after the BIST muxes
  wire [15:0] pin_nets = {dut.tag_addr, dut.tag_we, dut.tag_ce, dut.slot_addr, dut.slot_we, dut.slot_ce};
  wire [15:0] observed = dut.u_test.observe_q;

  wire bist_select      = dut.u_test.bist_select;
  wire bist_test_select = dut.u_test.bist_test_select;

  string wrapper_name [6] = '{"slot data 0", "slot data 1", "slot metadata 0", "slot metadata 1", "tag 0", "tag 1"};

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int judged_test = 0;
  int judged_func = 0;
  int collar_changes = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  // Values at the edge, taken before the flops update
  logic [255:0] wd_at_edge    [6];
  logic [255:0] collar_before [6];
  logic [15:0]  nets_at_edge;
  logic [15:0]  observed_before;
  logic         start_at_edge;
  logic         select_before;
  logic         mode_at_edge;
  logic         checks_on = 1'b0;
  logic         edge_seen = 1'b0;

  always @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      wd_at_edge[m]    = wrapper_wd[m];
      collar_before[m] = collar[m];
    end
    nets_at_edge    = pin_nets;
    observed_before = observed;
    start_at_edge   = bist_start;
    select_before   = bist_test_select;
    mode_at_edge    = test_mode;
    edge_seen       = checks_on;
  end

  // Judged at the falling edge, when the flops and the macros have settled
  always @(negedge clk) begin
    if (edge_seen && test_mode === mode_at_edge) begin
      if (test_mode) begin
        judged_test++;
        for (int m = 0; m < 6; m++) begin
          if (collar[m] !== wd_at_edge[m])
            fail($sformatf("%s: collar %h does not hold the write data %h of the last edge", wrapper_name[m], collar[m], wd_at_edge[m]));
          if (wrapper_rd[m] !== wd_at_edge[m])
            fail($sformatf("%s: read data %h in test mode, the write data of the last edge was %h", wrapper_name[m], wrapper_rd[m], wd_at_edge[m]));
        end
        if (observed !== nets_at_edge)
          fail($sformatf("observe flops %04h, the macro pin nets were %04h at the last edge", observed, nets_at_edge));
        if (bist_test_select !== start_at_edge)
          fail($sformatf("bist_test_select %b, bist_start was %b at the last edge", bist_test_select, start_at_edge));
        if (bist_select !== bist_test_select)
          fail($sformatf("BIST select %b in test mode, bist_test_select is %b", bist_select, bist_test_select));
      end else begin
        judged_func++;
        for (int m = 0; m < 6; m++) begin
          if (collar[m] !== collar_before[m])
            fail($sformatf("%s: collar changed from %h to %h with test_mode low", wrapper_name[m], collar_before[m], collar[m]));
          if (wrapper_rd[m] !== macro_rd[m])
            fail($sformatf("%s: read data %h with test_mode low, the macro gives %h", wrapper_name[m], wrapper_rd[m], macro_rd[m]));
        end
        if (observed !== observed_before)
          fail($sformatf("observe flops changed from %04h to %04h with test_mode low", observed_before, observed));
        if (bist_test_select !== select_before)
          fail("bist_test_select changed with test_mode low");
        if (bist_select !== bist_start)
          fail($sformatf("BIST select %b with test_mode low, bist_start is %b", bist_select, bist_start));
      end
    end
    for (int m = 0; m < 6; m++) if (collar[m] !== collar_before[m]) collar_changes++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Fills and lookups take turns with quiet cycles between them, so that no
  // SRAM edge is given to both, as the scheduler at the top ensures. Lines
  // of one or two beats, and walker beats, start four cycles apart. BIST
  // windows carry no traffic and toggle bist_start.
  int phase       = 0;
  bit bist_window = 1'b0;
  bit second_due  = 1'b0;
  int window_age  = 0;
  int free_age    = 0;

  task automatic drive_inputs();
    bit lookups;
    int count;
    phase      = (phase + 1) % 22;
    window_age = bist_window ? window_age + 1 : 0;
    free_age   = bist_window ? 0 : free_age + 1;
    lookups    = free_age > 8 && phase >= 11 && phase < 19;

    {req_valid_in, req_set_in, req_offset_in, req_tag_in, req_tag_valid_in} = {$urandom, $urandom};
    req_valid_in = lookups && req_valid_in;
    for (int word = 0; word < 8; word++) wr_uop_in[32*word +: 32] = $urandom;
    {wr_offset_in, wr_eoi_in} = $urandom;
    {wr_tag_in, wr_merge_in, wr_set_in} = {$urandom, $urandom};
    {sel_hit_in, sel_mask_in, sel_eoi_in} = $urandom;
    for (int word = 0; word < 16; word++) sel_data_in[32*word +: 32] = $urandom;
    sel_offset_in = {$urandom, $urandom};

    count       = $urandom_range(0, 4);
    wr_count_in = 3'(count);
    wr_slot_in  = 3'($urandom_range(0, 8 - count));
    fill_en     = 1'b0;
    wr_first_in = 1'b0;
    wr_last_in  = 1'b0;
    wr_tag_only_in = 1'b0;
    if (second_due) begin
      fill_en    = 1'b1;
      wr_last_in = 1'b1;
      second_due = 1'b0;
    end else if (free_age > 8 && (phase == 0 || phase == 4) && $urandom_range(0, 3) != 0) begin
      fill_en = 1'b1;
      case ($urandom_range(0, 2))
        0: wr_tag_only_in = 1'b1;
        1: {wr_first_in, wr_last_in} = 2'b11;
        default: begin
          wr_first_in = 1'b1;
          second_due  = 1'b1;
        end
      endcase
    end else begin
      {wr_first_in, wr_last_in, wr_tag_only_in} = $urandom;
    end

    if (window_age > 8 && $urandom_range(0, 47) == 0) bist_start = ~bist_start;
    if (!bist_window) bist_start = 1'b0;
  endtask

  task automatic run_cycles(input int count, input real period);
    repeat (count) begin
      #(period / 2) clk = 1'b1;
      #(period / 4);
      drive_inputs();
      #(period / 4) clk = 1'b0;
    end
  endtask

  // Mode changes fall between edges, with the clock low
  task automatic set_mode(input bit test, input bit shift);
    #0.1;
    test_mode = test;
    scan_en   = shift;
  endtask

  initial begin
    int seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    drive_inputs();
    rst = 1'b1;
    run_cycles(8, FUNC_PERIOD);
    checks_on = 1'b1;

    rst = 1'b0;
    for (int round = 0; round < 4; round++) begin
      bist_window = round[0];
      set_mode(1'b0, 1'b0);
      run_cycles(400, FUNC_PERIOD);
      set_mode(1'b1, 1'b0);
      run_cycles(400, FUNC_PERIOD);
      set_mode(1'b1, 1'b1);
      run_cycles(60, SHIFT_PERIOD);
      set_mode(1'b1, 1'b0);
      run_cycles(100, FUNC_PERIOD);
      bist_window = 1'b0;
      run_cycles(8, FUNC_PERIOD);
      rst = 1'b1;
      run_cycles(6, FUNC_PERIOD);
      rst = 1'b0;
    end
    set_mode(1'b0, 1'b0);
    run_cycles(400, FUNC_PERIOD);

    if (judged_test < 1000 || judged_func < 1000) fail($sformatf("only %0d test-mode and %0d functional edges judged", judged_test, judged_func));
    if (collar_changes < 400) fail($sformatf("the collars changed at only %0d edges, the stimulus is too weak", collar_changes));
    $display("%0d test-mode and %0d functional edges judged, %0d errors", judged_test, judged_func, errors);
    if (errors == 0) $display("TEST LOGIC PASS");
    else             $display("TEST LOGIC FAIL");
    $finish;
  end

endmodule
