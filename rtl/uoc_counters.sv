// ============================================================================
// uoc_counters.sv : event counters with snapshot handshake
// ============================================================================

module uoc_counters (
  input  logic        clk,
  input  logic        rst,

  // events
  input  logic        hit,
  input  logic        miss,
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

  assign take = snap_req & ~snap_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_count   <= 32'd0;
      miss_count  <= 32'd0;
      fill_count  <= 32'd0;
      merge_count <= 32'd0;
    end else begin
      hit_count   <= hit_count + 32'(hit);
      miss_count  <= miss_count + 32'(miss);
      fill_count  <= fill_count + 32'(install);
      merge_count <= merge_count + 32'(merge);
    end
  end

  // The copy is held while snap_ack is high, so it is stable for the reader.
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack   <= 1'b0;
      snap_hit   <= 32'd0;
      snap_miss  <= 32'd0;
      snap_fill  <= 32'd0;
      snap_merge <= 32'd0;
    end else begin
      snap_ack <= snap_req;
      if (take) begin
        snap_hit   <= hit_count;
        snap_miss  <= miss_count;
        snap_fill  <= fill_count;
        snap_merge <= merge_count;
      end
    end
  end

endmodule
