// ============================================================================
// uoc_set_state.sv : per-set occupancy and pseudo-LRU in flops
// ============================================================================

module uoc_set_state #(
  parameter int WAYS = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  // read port, F1, selected by the set of the coming head line
  input  logic [5:0]           read_set_next,
  output logic [WAYS-1:0][3:0] read_used,
  output logic [WAYS-1:0]      read_valid0,
  output logic [WAYS-1:0]      read_valid1,
  output logic [6:0]           read_lru,

  // placement from F2
  input  logic                 place,
  input  logic [5:0]           place_set,
  input  logic [2:0]           place_way,
  input  logic [3:0]           place_used,
  input  logic                 place_merge,

  // hit update
  input  logic                 hit_update,
  input  logic [5:0]           hit_set,
  input  logic [2:0]           hit_way
);

  // --------------------------------------------------------------------------
  // Tree pseudo-LRU path of one way
  // --------------------------------------------------------------------------

  function automatic logic [6:0] path_mask(input logic [2:1] way);
    path_mask                          = 7'b0;
    path_mask[0]                       = 1'b1;
    path_mask[1 + int'(way[2])]        = 1'b1;
    path_mask[3 + int'(way[2:1])]      = 1'b1;
  endfunction

  function automatic logic [6:0] path_bits(input logic [2:0] way);
    path_bits                          = 7'b0;
    path_bits[0]                       = ~way[2];
    path_bits[1 + int'(way[2])]        = ~way[1];
    path_bits[3 + int'(way[2:1])]      = ~way[0];
  endfunction

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [63:0][WAYS-1:0][3:0] used;
  logic [63:0][WAYS-1:0]      valid0;
  logic [63:0][WAYS-1:0]      valid1;
  logic [63:0][6:0]           lru;

  // One copy of the read select for each way and one for the pseudo-LRU
  // bits, each driving 64 rows.
  logic [WAYS:0][5:0] read_set;

  always_ff @(posedge clk) begin
    read_set <= {(WAYS + 1){read_set_next}};
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_used[w]   = used[read_set[w]][w];
      read_valid0[w] = valid0[read_set[w]][w];
      read_valid1[w] = valid1[read_set[w]][w];
    end
  end

  assign read_lru = lru[read_set[WAYS]];

  // --------------------------------------------------------------------------
  // Updates
  // --------------------------------------------------------------------------

  // Each update writes only its own way's fields and its three path bits,
  // so a hit and a placement in one set at one edge both take effect.
  logic [63:0]     place_row;
  logic [63:0]     hit_row;
  logic [WAYS-1:0] place_column;
  logic [6:0]      place_mask;
  logic [6:0]      place_bits;
  logic [6:0]      hit_mask;
  logic [6:0]      hit_bits;

  assign place_mask = path_mask(place_way[2:1]);
  assign place_bits = path_bits(place_way);
  assign hit_mask   = path_mask(hit_way[2:1]);
  assign hit_bits   = path_bits(hit_way);

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      place_row[s] = place & (place_set == 6'(s));
      hit_row[s]   = hit_update & (hit_set == 6'(s));
    end
    for (int w = 0; w < WAYS; w++) begin
      place_column[w] = place_way == 3'(w);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (rst || clear) begin
          used[s][w]   <= 4'd0;
          valid0[s][w] <= 1'b0;
          valid1[s][w] <= 1'b0;
        end else if (place_row[s] && place_column[w]) begin
          used[s][w]   <= place_used;
          valid0[s][w] <= 1'b1;
          valid1[s][w] <= place_merge;
        end
      end
      for (int b = 0; b < 7; b++) begin
        if (rst || clear) begin
          lru[s][b] <= 1'b0;
        end else if (place_row[s] && place_mask[b]) begin
          lru[s][b] <= place_bits[b];
        end else if (hit_row[s] && hit_mask[b]) begin
          lru[s][b] <= hit_bits[b];
        end
      end
    end
  end

endmodule
