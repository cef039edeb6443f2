// ============================================================================
// uoc_counters.sv : event counters with snapshot handshake
// ============================================================================

module uoc_counters (
  input  logic        clk,
  input  logic        rst,

  // events
  input  logic        hit_event,
  input  logic        miss_event,
  input  logic        install,
  input  logic        merge,

  // snapshot, four-phase
  input  logic        snap_req,
  output logic        snap_ack,
  output logic [31:0] snap_hit,
  output logic [31:0] snap_miss,
  output logic [31:0] snap_fill,
  output logic [31:0] snap_merge
);

  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] fill_count;
  logic [31:0] merge_count;
  logic        take;
  logic        hit;
  logic        miss;

  // No snapshot is taken while the core domain is in reset; one requested
  // then is taken after the reset.
  assign take = snap_req & ~snap_ack & ~rst;

  // second stage of the response events, next to the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      hit  <= 1'b0;
      miss <= 1'b0;
    end else begin
      hit  <= hit_event;
      miss <= miss_event;
    end
  end

  // Each counter is two halves. The upper half counts on a flag, kept in a
  // flop, that the lower half is all ones, so no carry runs through 32 bits.
  // The carries within a half come from the count alone, and the event
  // gates them last.
  logic [3:0]        event_now;
  logic [3:0][31:0]  count;
  logic [3:0][15:0]  low_carry;
  logic [3:0][15:0]  high_carry;
  logic [3:0][15:0]  low_next;
  logic [3:0]        low_full;

  assign event_now = {merge, install, miss, hit};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        low_carry[c][i]  = &(count[c][15:0] | ~(16'hffff >> (16 - i)));
        high_carry[c][i] = &(count[c][31:16] | ~(16'hffff >> (16 - i)));
      end
      low_next[c] = count[c][15:0] ^ (low_carry[c] & {16{event_now[c]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        count[c]    <= 32'd0;
        low_full[c] <= 1'b0;
      end else begin
        count[c][15:0]  <= low_next[c];
        count[c][31:16] <= count[c][31:16] ^ (high_carry[c] & {16{event_now[c] & low_full[c]}});
        low_full[c]     <= &low_next[c];
      end
    end
  end

  assign hit_count   = count[0];
  assign miss_count  = count[1];
  assign fill_count  = count[2];
  assign merge_count = count[3];

  // The copy is held while snap_ack is high, so it is stable for the reader.
  // In reset snap_ack falls only once snap_req is low: an acknowledge that
  // the APB side may still be loading on stays high through rst_n alone,
  // and the copy, which has no reset, keeps the snapshot taken before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (!snap_req) snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      snap_hit   <= hit_count;
      snap_miss  <= miss_count;
      snap_fill  <= fill_count;
      snap_merge <= merge_count;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The APB side loads its copies while its snap_req and its synchronized
  // snap_ack are high, so the copy must not change at an edge at which
  // both are high here, in reset or not.
  property copy_held;
    @(posedge clk) (snap_req && snap_ack) |=>
      ($stable(snap_hit) && $stable(snap_miss) && $stable(snap_fill) && $stable(snap_merge));
  endproperty
  assert property (copy_held);

endmodule
