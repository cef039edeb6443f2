// ============================================================================
// uoc_tap.sv : IEEE 1149.1 test access port with BIST registers
// ============================================================================

module uoc_tap #(
  parameter int WAYS = 8
) (
  input  logic            tck,
  input  logic            trst_n,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,
  output logic            bist_run,
  input  logic [WAYS-1:0] bist_done,
  input  logic [WAYS-1:0] bist_fail
);

  // ==========================================================================
  // States and instructions
  // ==========================================================================

  localparam logic [3:0]  TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0]  SELECT_DR        = 4'h2;
  localparam logic [3:0]  CAPTURE_DR       = 4'h3;
  localparam logic [3:0]  SHIFT_DR         = 4'h4;
  localparam logic [3:0]  EXIT1_DR         = 4'h5;
  localparam logic [3:0]  PAUSE_DR         = 4'h6;
  localparam logic [3:0]  EXIT2_DR         = 4'h7;
  localparam logic [3:0]  UPDATE_DR        = 4'h8;
  localparam logic [3:0]  SELECT_IR        = 4'h9;
  localparam logic [3:0]  CAPTURE_IR       = 4'hA;
  localparam logic [3:0]  SHIFT_IR         = 4'hB;
  localparam logic [3:0]  EXIT1_IR         = 4'hC;
  localparam logic [3:0]  PAUSE_IR         = 4'hD;
  localparam logic [3:0]  EXIT2_IR         = 4'hE;
  localparam logic [3:0]  UPDATE_IR        = 4'hF;

  localparam logic [3:0]   IR_CAPTURE       = 4'b0001;
  localparam logic [3:0]   IDCODE           = 4'h1;
  localparam logic [3:0]   BIST_CTRL        = 4'h8;
  localparam logic [3:0]   BIST_STATUS      = 4'h9;
  localparam logic [31:0] IDCODE_VALUE     = 32'h0000_0001;
  localparam int          STATUS_BITS      = 16;

  logic [3:0]      state;
  logic [3:0]      state_next;
  logic [3:0]      instruction_shift;
  logic [3:0]      instruction;
  logic [31:0]     data_shift;
  logic [WAYS-1:0] done_late;
  logic [WAYS-1:0] fail_late;
  logic [7:0]      status_done;
  logic [7:0]      status_fail;
  logic            select_idcode;
  logic            select_bist_ctrl;
  logic            select_bist_status;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE    : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR        : state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR        : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR        : state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default          : state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Codes without a register of their own select BYPASS
  assign select_idcode      = instruction == IDCODE;
  assign select_bist_ctrl   = instruction == BIST_CTRL;
  assign select_bist_status = instruction == BIST_STATUS;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Done and fail come through synchronizers of their own, which can resolve
  // a cycle apart in either order. Done is shown one cycle after it rises and
  // drops as soon as it falls, while fail is held one cycle after it falls,
  // so that no way shows done without its fail, whether the run ends or
  // rst_n or RUN clears both.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_late <= '0;
      fail_late <= '0;
    end else begin
      done_late <= bist_done;
      fail_late <= bist_fail;
    end
  end

  // BIST_STATUS is 16 bits at every WAYS: done of way w at bit w, fail at
  // bit 8 + w, and the bits of ways that are not built at 0
  always_comb begin
    status_done             = '0;
    status_fail             = '0;
    status_done[WAYS-1:0]   = done_late & bist_done;
    status_fail[WAYS-1:0]   = fail_late | bist_fail;
  end

  // One shift register serves every data register from bit 0 upwards
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE_VALUE;
      end else if (select_bist_status) begin
        data_shift[STATUS_BITS-1:0] <= {status_fail, status_done};
      end else if (select_bist_ctrl) begin
        data_shift[0] <= bist_run;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_bist_status) begin
        data_shift[STATUS_BITS-1:0] <= {tdi, data_shift[STATUS_BITS-1:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // BIST run bit, also cleared in Test-Logic-Reset
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_run <= 1'b0;
    end else if ((state == UPDATE_DR) & select_bist_ctrl) begin
      bist_run <= data_shift[0];
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
