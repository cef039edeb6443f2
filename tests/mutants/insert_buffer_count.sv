// ============================================================================
// insert_buffer_count.sv : a granted head line holds one to eight micro-ops
// ============================================================================

module insert_buffer_count (
  input  logic           clk,
  input  logic           rst,
  input  logic           rst_hold,
  input  logic           cfg_enable,
  input  logic           fill_valid,
  input  logic [63:0]    fill_addr,
  input  logic [255:0]   fill_uop,
  input  logic [23:0]    fill_offset,
  input  logic [3:0]     fill_eoi,
  input  logic [2:0]     fill_count,
  input  logic           fill_end,
  input  logic           run_next,
  input  logic           drop,
  input  logic           grant,
  input  logic           place,
  input  logic [1:0]     place_entry,
  input  logic           release_line,
  input  logic [1:0]     release_entry,
  input  logic [1:0]     data_entry,
  input  logic           data_half
);

  logic                  fill_ready;
  logic                  full;
  logic                  head_valid;
  logic [1:0]            head_entry;
  logic [63:6]           head_window;
  logic [3:0]            head_count;
  logic                  head_waited;
  logic [5:0]            head_set_next;
  logic [3:0][63:0]      data_uop;
  logic [3:0][5:0]       data_offset;
  logic [3:0]            data_eoi;

  uoc_insert_buffer u_buffer (
    .clk           (clk),
    .rst           (rst),
    .rst_hold      (rst_hold),
    .cfg_enable    (cfg_enable),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_addr     (fill_addr),
    .fill_uop      (fill_uop),
    .fill_offset   (fill_offset),
    .fill_eoi      (fill_eoi),
    .fill_count    (fill_count),
    .fill_end      (fill_end),
    .run_next      (run_next),
    .drop          (drop),
    .full          (full),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .head_window   (head_window),
    .head_count    (head_count),
    .head_waited   (head_waited),
    .head_set_next (head_set_next),
    .grant         (grant),
    .place         (place),
    .place_entry   (place_entry),
    .release_line  (release_line),
    .release_entry (release_entry),
    .data_entry    (data_entry),
    .data_half     (data_half),
    .data_uop      (data_uop),
    .data_offset   (data_offset),
    .data_eoi      (data_eoi)
  );

  // Reset first, then any inputs
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // The scheduler grants only a head line that is there
  always_comb begin
    if (grant) assume (head_valid);
  end

  always_comb begin
    if (started && !rst && grant) assert (head_count >= 4'd1 && head_count <= 4'd8);
  end

endmodule
