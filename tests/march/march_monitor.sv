// ============================================================================
// march_monitor.sv : operations and read data at every macro
// ============================================================================

`timescale 1ns/1ps

module march_monitor #(
  parameter int WIDTH = 256
) (
  input logic             clk,
  input logic             active,
  input logic             ce_in,
  input logic             we_in,
  input logic [5:0]       addr_in,
  input logic [WIDTH-1:0] wd_in,
  input logic [WIDTH-1:0] rd_out
);

  localparam int SHOWN = 4;

  logic [WIDTH-1:0] shadow [64];
  logic [63:0]      written = '0;

  int    edges      = 0;
  int    writes     = 0;
  int    reads      = 0;
  int    first_edge = -1;
  int    last_edge  = -1;
  int    mismatches = 0;
  int    toggled    = 0;
  string row_ops    = "";

  logic             pending = 1'b0;
  logic [5:0]       pending_row;
  logic [WIDTH-1:0] pending_data;

  // Read of the last edge, for the write data transition ahead of a write
  logic             read_before = 1'b0;
  logic [5:0]       read_row;
  logic [WIDTH-1:0] read_wd;

  function automatic string data_name(logic [WIDTH-1:0] data);
    if (data === '0) return "0";
    if (data === '1) return "1";
    return "d";
  endfunction

  function automatic int first_difference(logic [WIDTH-1:0] seen, logic [WIDTH-1:0] expected);
    for (int position = 0; position < WIDTH; position++) begin
      if (seen[position] !== expected[position]) return position;
    end
    return -1;
  endfunction

  // The read data of edge k is on rd_out at edge k+1, ahead of that edge's
  // own update.
  always @(posedge clk) begin
    if (pending && rd_out !== pending_data) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        $display("FAIL macro %m row %0d bit %0d read %b expected %b", pending_row,
                 first_difference(rd_out, pending_data),
                 rd_out[first_difference(rd_out, pending_data)],
                 pending_data[first_difference(rd_out, pending_data)]);
      end
    end
    pending = 1'b0;

    if (active) begin
      edges++;
      if (ce_in === 1'b1) begin
        if (first_edge < 0) first_edge = edges;
        last_edge = edges;
        if (we_in === 1'b1) begin
          writes++;
          if (read_before && read_row === addr_in && read_wd === ~wd_in) toggled++;
          shadow[addr_in]  = wd_in;
          written[addr_in] = 1'b1;
          if (addr_in == 6'd0) row_ops = {row_ops, "w", data_name(wd_in)};
        end else begin
          reads++;
          if (written[addr_in]) begin
            pending      = 1'b1;
            pending_row  = addr_in;
            pending_data = shadow[addr_in];
          end
          if (addr_in == 6'd0) row_ops = {row_ops, "r", data_name(shadow[addr_in])};
        end
      end
    end
    read_before = active && ce_in === 1'b1 && we_in === 1'b0;
    read_row    = addr_in;
    read_wd     = wd_in;
  end

  final begin
    $display("march %m width %0d writes %0d reads %0d first %0d last %0d mismatches %0d toggled %0d row0 %s",
             WIDTH, writes, reads, first_edge, last_edge, mismatches, toggled, row_ops == "" ? "-" : row_ops);
  end

endmodule

// The window is the partition's bist_start pin, which the top holds for the
// whole run.
bind fakeram7_64x256 march_monitor #(.WIDTH(256)) u_march (
  .clk     (clk),
  .active  (uoc_way.bist_start),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);

bind fakeram7_64x28 march_monitor #(.WIDTH(28)) u_march (
  .clk     (clk),
  .active  (uoc_way.bist_start),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in),
  .rd_out  (rd_out)
);
