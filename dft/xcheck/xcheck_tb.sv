// ============================================================================
// xcheck_tb.sv : scan patterns and faults replayed on the final netlist
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  `include "xcheck_sizes.svh"
  `include "run.svh"

  localparam real SHIFT_PERIOD   = 10.0;
  localparam real CAPTURE_PERIOD = 0.952;
  localparam int  SHOWN          = 20;

  logic [PIS-1:0] pi;
  wire  [POS-1:0] po;

  `include "xcheck_dut.svh"

  // ==========================================================================
  // Pattern data
  // ==========================================================================

  bit [PIS-1:0]   forces        [PATTERNS];
  bit [PIS-1:0]   launches      [PATTERNS];
  bit [POS-1:0]   measure_value [PATTERNS];
  bit [POS-1:0]   measure_mask  [PATTERNS];
  bit [CELLS-1:0] loads         [PATTERNS];
  bit [CELLS-1:0] expect_value  [PATTERNS];
  bit [CELLS-1:0] expect_mask   [PATTERNS];

  int job_kind    [JOBS + 1];
  int job_slot    [JOBS + 1];
  int job_pattern [JOBS + 1];
  int job_fault   [JOBS + 1];

  task automatic read_inputs(input string folder);
    int file;
    int count;
    file = $fopen({folder, "/patterns.dat"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/patterns.dat", folder);
    for (int slot = 0; slot < PATTERNS; slot++) begin
      count = $fscanf(file, "%b\n", forces[slot]);
      count += $fscanf(file, "%b\n", launches[slot]);
      count += $fscanf(file, "%b\n", measure_value[slot]);
      count += $fscanf(file, "%b\n", measure_mask[slot]);
      count += $fscanf(file, "%b\n", loads[slot]);
      count += $fscanf(file, "%b\n", expect_value[slot]);
      count += $fscanf(file, "%b\n", expect_mask[slot]);
      if (count != 7) $fatal(1, "patterns.dat ends at slot %0d", slot);
    end
    $fclose(file);

    file = $fopen({folder, "/jobs.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/jobs.txt", folder);
    for (int job = 0; job < JOBS; job++) begin
      count = $fscanf(file, "%d %d %d %d\n", job_kind[job], job_slot[job], job_pattern[job], job_fault[job]);
      if (count != 4) $fatal(1, "jobs.txt ends at job %0d", job);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Load legs, fault sites and X sources
  // ==========================================================================

  logic [FLOPS-1:0] flop_enable = '0;
  logic [FLOPS-1:0] flop_value  = '0;
  logic [SITES-1:0] site_enable = '0;
  logic [SITES-1:0] site_value  = '0;
  logic [DFFS-1:0]  dff_free;

  // Macro contents and the non-scan flops that the load leaves unknown get
  // pseudo-random values of the pattern, or X with +unknown_sources
  bit unknown_sources;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] state;
    state = value ^ (value >> 16);
    state = state * 32'h7FEB_352D;
    state = state ^ (state >> 15);
    state = state * 32'h846C_A68B;
    return state ^ (state >> 16);
  endfunction

  function automatic logic [255:0] memory_word(input int pattern, input int macro, input int row);
    logic [255:0] bits;
    for (int word = 0; word < 8; word++) begin
      bits[32*word +: 32] = mix(32'h61C3_0000 ^ (pattern << 20) ^ (macro << 12) ^ (row << 4) ^ word);
    end
    return bits;
  endfunction

  function automatic logic [DFFS-1:0] dff_draw(input int pattern);
    logic [DFFS-1:0] bits;
    for (int index = 0; index < DFFS; index++) begin
      bits[index] = mix(32'h2D4F_0000 ^ (pattern << 12) ^ index) & 1;
    end
    return bits;
  endfunction

  `include "xcheck_cells.svh"

  // A fault on a pin without a net has no site and changes nothing
  task automatic inject(input int fault);
    if (FAULT_SITE[fault] < 0) return;
    site_value[FAULT_SITE[fault]] = FAULT_VALUE[fault];
    site_enable[FAULT_SITE[fault]] = 1'b1;
  endtask

  task automatic remove(input int fault);
    if (FAULT_SITE[fault] < 0) return;
    site_enable[FAULT_SITE[fault]] = 1'b0;
  endtask

  // ==========================================================================
  // Clocking
  // ==========================================================================

  task automatic clock(input logic value);
    pi[CLK_PI] = value;
  endtask

  // The unknown non-scan flops are found as in the load: the set's held
  // pins at their values, every other input, scan cell and macro unknown,
  // and a few shift clocks.
  task automatic settle();
    logic [DFFS-1:0] state;
    bit   [PIS-1:0]  held_mask;
    bit   [PIS-1:0]  held_value;
    held_mask  = TRANSITION ? HELD_MASK_TR : HELD_MASK_SA;
    held_value = TRANSITION ? HELD_VALUE_TR : HELD_VALUE_SA;
    for (int index = 0; index < PIS; index++) begin
      pi[index] = held_mask[index] ? held_value[index] : 1'bx;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pi[SCAN_IN_PI[chain]] = 1'bx;
    end
    pi[SCAN_EN_PI] = 1'b1;
    clock(1'b0);
    for (int cycle = 0; cycle < 16; cycle++) begin
      #(SHIFT_PERIOD / 2) clock(1'b1);
      #(SHIFT_PERIOD / 2) clock(1'b0);
    end
    #1.0;
    sample_dffs(state);
    for (int index = 0; index < DFFS; index++) begin
      dff_free[index] = $isunknown(state[index]);
    end
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int results;
  bit dump;
  int detected [int];

  int total_compared;
  int total_mismatch;
  int total_unknown;

  // Mismatch: a known expectation and a different known value; unknown: a
  // known expectation and X in the simulation
  task automatic compare_cells(input int job, input string what, input logic [CELLS-1:0] seen,
                               input bit [CELLS-1:0] value, input bit [CELLS-1:0] mask,
                               output int mismatch, output int unknown);
    int shown;
    mismatch = 0;
    unknown = 0;
    if (((seen ^ value) & mask) === '0) return;
    shown = 0;
    for (int index = 0; index < CELLS; index++) begin
      if (!mask[index] || seen[index] === value[index]) continue;
      if ($isunknown(seen[index])) unknown++;
      else mismatch++;
      if (shown < SHOWN) begin
        $fdisplay(results, "%s %0d %0d %b %b", what, job, index, value[index], seen[index]);
        shown++;
      end
    end
  endtask

  task automatic compare_outputs(input int job, input int slot, output int mismatch, output int unknown);
    logic [POS-1:0] seen;
    seen = po;
    mismatch = 0;
    unknown = 0;
    if (((seen ^ measure_value[slot]) & measure_mask[slot]) === '0) return;
    for (int index = 0; index < POS; index++) begin
      if (!measure_mask[slot][index] || seen[index] === measure_value[slot][index]) continue;
      if ($isunknown(seen[index])) unknown++;
      else mismatch++;
      $fdisplay(results, "po %0d %0d %b %b", job, index, measure_value[slot][index], seen[index]);
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  // One pulse for stuck-at, launch and capture 952 ps apart for transition.
  // A transition fault is present only after the launch edge, and the
  // site's value just before it shows whether the transition was launched.
  // Stuck-at outputs are compared before the pulse. In a transition
  // pattern the launch inputs take their second values just after the
  // launch edge, and the outputs are compared just before the capture edge.
  task automatic capture(input int job, input int slot, input int fault, output logic launch_value,
                         output int po_mismatch, output int po_unknown);
    logic [PIS-1:0] second;
    launch_value = 1'bx;
    po_mismatch = 0;
    po_unknown = 0;
    if (!TRANSITION) begin
      if (dump) $fdisplay(results, "measured %0d %0d %b", job, job_pattern[job], po);
      compare_outputs(job, slot, po_mismatch, po_unknown);
    end
    #(SHIFT_PERIOD / 2 - 0.1);
    if (fault >= 0 && TRANSITION) launch_value = site(fault);
    #0.1 clock(1'b1);
    #0.001;
    if (fault >= 0 && TRANSITION) inject(fault);
    if (TRANSITION) begin
      // clk is set in the vector before it is applied, so that it shows no edge
      #0.1;
      second = launches[slot];
      second[CLK_PI] = 1'b1;
      pi = second;
      #(CAPTURE_PERIOD / 2 - 0.101) clock(1'b0);
      #(CAPTURE_PERIOD / 2 - 0.05);
      if (dump) $fdisplay(results, "measured %0d %0d %b", job, job_pattern[job], po);
      compare_outputs(job, slot, po_mismatch, po_unknown);
      #0.05 clock(1'b1);
      #(CAPTURE_PERIOD / 2) clock(1'b0);
    end else begin
      #(SHIFT_PERIOD / 2 - 0.001) clock(1'b0);
    end
    #2.0;
  endtask

  task automatic report(input int job, input int fault, input int compared, input int mismatch,
                        input int unknown, input int po_compared, input int po_mismatch,
                        input int po_unknown, input logic launch_value, input string extra);
    string launched;
    launched = "-";
    if (fault >= 0 && TRANSITION && job_kind[job] == 0) launched = launch_value === FAULT_VALUE[fault] ? "1" : "0";
    $fdisplay(results, "job %0d kind %0d pattern %0d fault %0d compared %0d mismatch %0d unknown %0d po_compared %0d po_mismatch %0d po_unknown %0d launched %s%s",
              job, job_kind[job], job_pattern[job], fault, compared, mismatch, unknown,
              po_compared, po_mismatch, po_unknown, launched, extra);
    if (fault >= 0 && mismatch + po_mismatch > 0 && launched != "0") detected[fault] = job;
    total_compared += compared;
    total_mismatch += mismatch + po_mismatch;
    total_unknown += unknown + po_unknown;
  endtask

  // ==========================================================================
  // Parallel load
  // ==========================================================================

  task automatic run_parallel(input int job);
    int slot;
    int fault;
    int mismatch;
    int unknown;
    int po_mismatch;
    int po_unknown;
    int load_mismatch;
    int load_unknown;
    logic launch_value;
    logic [CELLS-1:0] seen;
    slot = job_slot[job];
    fault = job_fault[job];

    // One shift-rate edge through the load legs, with every clock gate open
    pi = forces[slot];
    pi[SCAN_EN_PI] = 1'b1;
    clock(1'b0);
    flop_value = ~{unknown_sources ? {DFFS{1'bx}} : dff_draw(job_pattern[job]), loads[slot]};
    flop_enable = {dff_free, {CELLS{1'b1}}};
    #(SHIFT_PERIOD / 2) clock(1'b1);
    #(SHIFT_PERIOD / 2) clock(1'b0);
    flop_enable = '0;
    sample_cells(seen);
    compare_cells(job, "loaded", seen, loads[slot], '1, load_mismatch, load_unknown);

    pi = forces[slot];
    set_memories(job_pattern[job], unknown_sources);
    if (fault >= 0 && !TRANSITION) inject(fault);
    #2.0;
    capture(job, slot, fault, launch_value, po_mismatch, po_unknown);

    sample_cells(seen);
    if (dump) $fdisplay(results, "captured %0d %0d %b", job, job_pattern[job], seen);
    compare_cells(job, "cell", seen, expect_value[slot], expect_mask[slot], mismatch, unknown);
    report(job, fault, $countones(expect_mask[slot]), mismatch, unknown,
           $countones(measure_mask[slot]), po_mismatch, po_unknown, launch_value,
           $sformatf(" load_mismatch %0d load_unknown %0d", load_mismatch, load_unknown));
    total_mismatch += load_mismatch;
    total_unknown += load_unknown;
    if (fault >= 0) remove(fault);
    #1.0;
  endtask

  // ==========================================================================
  // Serial load and unload
  // ==========================================================================

  // Shorter chains take padding zeros first, so that every chain holds its
  // load after the longest chain's shift. The first bit of a chain's own
  // data ends in the cell next to scan_out.
  task automatic shift_in(input int slot);
    int length;
    int member;
    pi[SCAN_EN_PI] = 1'b1;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle < LONGEST - length) begin
          pi[SCAN_IN_PI[chain]] = 1'b0;
          continue;
        end
        member = CHAIN_START[chain] + length - 1 - (cycle - (LONGEST - length));
        pi[SCAN_IN_PI[chain]] = loads[slot][member] ^ INV_IN[member];
      end
      #(SHIFT_PERIOD / 2) clock(1'b1);
      #(SHIFT_PERIOD / 2) clock(1'b0);
    end
  endtask

  // scan_out is strobed 1 ns after each falling edge, since every chain ends
  // on a lockup latch that opens while clk is low
  task automatic shift_out(input int job, input int slot, input bit flush, output int mismatch, output int unknown);
    int length;
    int member;
    int shown;
    logic seen;
    logic expected;
    mismatch = 0;
    unknown = 0;
    shown = 0;
    pi[SCAN_EN_PI] = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pi[SCAN_IN_PI[chain]] = 1'b0;
    end
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) continue;
        member = CHAIN_START[chain] + length - 1 - cycle;
        if (!flush && !expect_mask[slot][member]) continue;
        expected = (flush ? loads[slot][member] : expect_value[slot][member]) ^ INV_OUT[member];
        seen = po[SCAN_OUT_PO[chain]];
        if (seen === expected) continue;
        if ($isunknown(seen)) unknown++;
        else mismatch++;
        if (shown < SHOWN) begin
          $fdisplay(results, "unload %0d %0d %b %b", job, member, expected ^ INV_OUT[member], seen ^ INV_OUT[member]);
          shown++;
        end
      end
      #(SHIFT_PERIOD / 2 - 1.0) clock(1'b1);
      #(SHIFT_PERIOD / 2) clock(1'b0);
    end
  endtask

  task automatic run_serial(input int job);
    int slot;
    int mismatch;
    int unknown;
    int po_mismatch;
    int po_unknown;
    int load_mismatch;
    int load_unknown;
    int unload_mismatch;
    int unload_unknown;
    logic launch_value;
    logic [CELLS-1:0] seen;
    slot = job_slot[job];

    pi = forces[slot];
    clock(1'b0);
    shift_in(slot);
    #1.0;
    sample_cells(seen);
    compare_cells(job, "loaded", seen, loads[slot], '1, load_mismatch, load_unknown);

    // The macros are written at random during the load, so their contents
    // are set afresh as in the parallel load
    pi = forces[slot];
    set_memories(job_pattern[job], unknown_sources);
    #1.0;
    capture(job, slot, -1, launch_value, po_mismatch, po_unknown);
    sample_cells(seen);
    compare_cells(job, "cell", seen, expect_value[slot], expect_mask[slot], mismatch, unknown);
    shift_out(job, slot, 1'b0, unload_mismatch, unload_unknown);
    report(job, -1, $countones(expect_mask[slot]), mismatch, unknown,
           $countones(measure_mask[slot]), po_mismatch, po_unknown, launch_value,
           $sformatf(" load_mismatch %0d load_unknown %0d unload_mismatch %0d unload_unknown %0d",
                     load_mismatch, load_unknown, unload_mismatch, unload_unknown));
    total_mismatch += load_mismatch + unload_mismatch;
    total_unknown += load_unknown + unload_unknown;
    #1.0;
  endtask

  // A fault on the scan path is checked as the chain test finds it: the load
  // of the pattern is shifted in and straight out again, with the fault
  // present throughout. A transition fault is taken at its stuck value.
  task automatic run_flush(input int job);
    int slot;
    int fault;
    int mismatch;
    int unknown;
    slot = job_slot[job];
    fault = job_fault[job];
    pi = forces[slot];
    clock(1'b0);
    if (fault >= 0) inject(fault);
    shift_in(slot);
    shift_out(job, slot, 1'b1, mismatch, unknown);
    report(job, fault, CELLS, mismatch, unknown, 0, 0, 0, 1'bx, " load_mismatch 0 load_unknown 0");
    if (fault >= 0) remove(fault);
    #1.0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string folder;
    if (!$value$plusargs("run=%s", folder)) $fatal(1, "no +run");
    dump = $test$plusargs("dump");
    unknown_sources = $test$plusargs("unknown_sources");
    read_inputs(folder);
    results = $fopen({folder, "/results.txt"}, "w");
    if (results == 0) $fatal(1, "cannot write %s/results.txt", folder);

    settle();
    $fdisplay(results, "settle free %0d of %0d", $countones(dff_free), DFFS);

    for (int job = 0; job < JOBS; job++) begin
      if (job_fault[job] >= 0 && detected.exists(job_fault[job])) continue;
      case (job_kind[job])
        0: run_parallel(job);
        1: run_serial(job);
        2: run_flush(job);
        default: $fatal(1, "job %0d has kind %0d", job, job_kind[job]);
      endcase
      if (job % 500 == 499) $display("xcheck: %0d of %0d jobs", job + 1, JOBS);
    end

    $fdisplay(results, "total compared %0d mismatch %0d unknown %0d", total_compared, total_mismatch, total_unknown);
    $fdisplay(results, "end");
    $fclose(results);
    $finish;
  end

endmodule
