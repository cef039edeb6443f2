// ============================================================================
// uoc_apb_regs.sv : APB control and status registers
// ============================================================================

module uoc_apb_regs (
  input  logic        clk,
  input  logic        hold,
  input  logic        rst,

  // APB slave
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core domain, control
  output logic        enable,
  output logic        merge_off,
  output logic        flush_req,
  input  logic        flush_ack,
  output logic        snap_req,
  input  logic        snap_ack,

  // Core domain, held while snap_ack is high
  input  logic [31:0] snap_hit,
  input  logic [31:0] snap_miss,
  input  logic [31:0] snap_fill,
  input  logic [31:0] snap_merge,

  // Core domain status, synchronized
  input  logic        busy,
  input  logic        bist_active
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_VERSION     = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_HIT_COUNT   = 12'h010;
  localparam logic [11:0] ADDR_MISS_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_FILL_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_MERGE_COUNT = 12'h01C;

  localparam logic [31:0] VERSION          = 32'h0000_0200;

  logic        access;
  logic        complete;
  logic        writable;
  logic        mapped;
  logic        command_write;
  logic        flush_start;
  logic        snap_start;
  logic        flush_done;
  logic        snap_done;
  logic        snap_taken;
  logic        commands_done;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] fill_count;
  logic [31:0] merge_count;

  // ==========================================================================
  // Access decode
  // ==========================================================================

  // No access is seen from the edge at which the reset asserts until the
  // logic reset has been released.
  assign access = psel & penable & ~hold & ~rst;

  // The eight registers fill the word addresses 0x000 to 0x01C
  assign mapped   = (paddr[11:5] == 7'd0) & (paddr[1:0] == 2'd0);
  assign writable = (paddr == ADDR_CTRL) | (paddr == ADDR_CMD);

  assign pslverr = access & (~mapped | (pwrite & ~writable));

  // ==========================================================================
  // Ready and completion
  // ==========================================================================

  assign command_write = access & pwrite & (paddr == ADDR_CMD);
  assign flush_start   = command_write & pwdata[0];
  assign snap_start    = command_write & pwdata[1];
  assign commands_done = (flush_done | ~pwdata[0]) & (snap_done | ~pwdata[1]);

  assign pready   = access & (~command_write | commands_done);
  assign complete = access & pready;

  // ==========================================================================
  // Command handshakes
  // ==========================================================================

  uoc_command_request u_flush_request (
    .clk      (clk),
    .rst      (rst),
    .start    (flush_start),
    .complete (complete),
    .ack      (flush_ack),
    .req      (flush_req),
    .done     (flush_done)
  );

  uoc_command_request u_snap_request (
    .clk      (clk),
    .rst      (rst),
    .start    (snap_start),
    .complete (complete),
    .ack      (snap_ack),
    .req      (snap_req),
    .done     (snap_done)
  );

  // ==========================================================================
  // Control register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      enable    <= 1'b1;
      merge_off <= 1'b0;
    end else if (complete & pwrite & (paddr == ADDR_CTRL)) begin
      enable    <= pwdata[0];
      merge_off <= pwdata[1];
    end
  end

  // ==========================================================================
  // Counter snapshot
  // ==========================================================================

  assign snap_taken = snap_req & snap_ack;

  // The core holds snap_* from the edge at which snap_ack rises, so they
  // have been stable for at least one APB cycle when the synchronized
  // acknowledge is seen here.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count   <= '0;
      miss_count  <= '0;
      fill_count  <= '0;
      merge_count <= '0;
    end else if (snap_taken) begin
      hit_count   <= snap_hit;
      miss_count  <= snap_miss;
      fill_count  <= snap_fill;
      merge_count <= snap_merge;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (paddr)
      ADDR_VERSION     : prdata = VERSION;
      ADDR_CTRL        : prdata = {30'd0, merge_off, enable};
      ADDR_STATUS      : prdata = {30'd0, bist_active, busy};
      ADDR_HIT_COUNT   : prdata = hit_count;
      ADDR_MISS_COUNT  : prdata = miss_count;
      ADDR_FILL_COUNT  : prdata = fill_count;
      ADDR_MERGE_COUNT : prdata = merge_count;
      default          : prdata = '0;
    endcase
  end

endmodule
