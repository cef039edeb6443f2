// ============================================================================
// bist_tb.sv : BIST run through the TAP on the netlist
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  localparam int  WAYS       = 8;
  localparam real CLK_PERIOD = 0.952;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  localparam bit [3:0]  IR_IDCODE      = 4'h1;
  localparam bit [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam bit [3:0]  IR_BIST_STATUS = 4'h9;
  localparam bit [3:0]  IR_CAPTURE     = 4'b0001;
  localparam bit [31:0] IDCODE         = 32'h0000_0001;

  // BIST_STATUS holds done of way w at bit w and fail at bit 8 + w
  localparam int        STATUS_BITS = 16;
  localparam bit [15:0] STATUS_PASS = 16'((1 << WAYS) - 1);
  localparam int        POLLS       = 100;
  localparam int        WALK_BOUND  = 200;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  logic trst_n  = 1'b0;
  logic tms     = 1'b1;
  logic tdi     = 1'b0;
  wire  tdo;
  wire  lookup_ready;

  int errors = 0;

  // ==========================================================================
  // Design
  // ==========================================================================

  // Traffic and APB inputs stay idle
  miyako_uoc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lookup_valid (1'b0),
    .lookup_ready (lookup_ready),
    .lookup_addr  (64'd0),
    .fill_valid   (1'b0),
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
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_in      ('0),
    .scan_en      (1'b0),
    .test_mode    (1'b0)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // ==========================================================================
  // TAP access
  // ==========================================================================

  // TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    logic ignored;
    repeat (count) tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through one scan of the IR or a DR, back to idle
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic ignored;
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_instruction(input bit [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== IR_CAPTURE) begin
      $error("FAIL instruction capture %b, expected %b", captured[3:0], IR_CAPTURE);
      errors++;
    end
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [31:0] captured;
    tap_scan(1'b0, STATUS_BITS, 32'd0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(1ms);
    $fatal(1, "FAIL time-out");
  end

  initial begin
    logic [31:0]            captured;
    logic [STATUS_BITS-1:0] status;
    logic [WAYS-1:0]        done;
    logic [WAYS-1:0]        fail;
    int                     polls;
    int                     wait_cycles;

    $timeformat(-9, 0, " ns", 0);

    // Every domain in reset, the TAP held in Test-Logic-Reset by TMS
    repeat (16) @(posedge clk);
    repeat (8) @(posedge pclk);
    repeat (4) @(posedge tck);
    @(negedge tck);
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    tap_step(1'b1, 1'b0, captured[0]);
    tap_idle(2);

    // IDCODE is selected after Test-Logic-Reset
    tap_scan(1'b0, 32, 32'd0, captured);
    $display("idcode 0x%08h", captured);
    if (captured !== IDCODE) begin
      $error("FAIL IDCODE 0x%08h, expected 0x%08h", captured, IDCODE);
      errors++;
    end

    // No way is done or failed before the run
    load_instruction(IR_BIST_STATUS);
    read_status(status);
    if (status !== '0) begin
      $error("FAIL BIST_STATUS 0x%04h before RUN", status);
      errors++;
    end

    // Set RUN
    load_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 1, 32'd1, captured);
    $display("%0t: RUN set", $time);

    // Poll the status until every way is done
    load_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_idle(8);
      read_status(status);
      polls++;
      done = status[WAYS-1:0];
      fail = status[8 +: WAYS];
    end while (done !== '1 && polls < POLLS);
    $display("%0t: BIST_STATUS 0x%04h after %0d reads (done 0x%02h, fail 0x%02h)",
             $time, status, polls, done, fail);
    if (done !== '1) begin
      $error("FAIL BIST not done in every way after %0d reads: done %b", polls, done);
      errors++;
    end
    if (fail !== '0) begin
      $error("FAIL BIST fail %b", fail);
      errors++;
    end

    // Status holds while RUN stays set
    tap_idle(16);
    read_status(status);
    if (status !== STATUS_PASS) begin
      $error("FAIL BIST_STATUS 0x%04h while RUN is set", status);
      errors++;
    end

    // Clear RUN, which reads back as set
    load_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 1, 32'd0, captured);
    if (captured[0] !== 1'b1) begin
      $error("FAIL BIST_CTRL read RUN %b", captured[0]);
      errors++;
    end
    $display("%0t: RUN cleared", $time);

    // Done and fail clear, and the walk brings lookup_ready back
    load_instruction(IR_BIST_STATUS);
    tap_idle(8);
    read_status(status);
    if (status !== '0) begin
      $error("FAIL BIST_STATUS 0x%04h after RUN cleared", status);
      errors++;
    end
    wait_cycles = 0;
    while (lookup_ready !== 1'b1 && wait_cycles < WALK_BOUND) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (lookup_ready !== 1'b1) begin
      $error("FAIL lookup_ready %b after BIST and %0d more cycles", lookup_ready, WALK_BOUND);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS BIST on %0d ways, status 0x%04h during the run", WAYS, STATUS_PASS);
    end else begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
