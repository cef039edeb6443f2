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

  // --------------------------------------------------------------------------
  // Pending placement
  // --------------------------------------------------------------------------

  // A placement is registered here and written into the storage at the
  // next edge, so that the compaction decision does not drive the 64-row
  // write decode. The read port forwards it until then. A reset or a clear
  // at either edge drops it, as it drops a placement made at its edge.
  logic            pending;
  logic [5:0]      pending_set;
  logic [2:0]      pending_way;
  logic [3:0]      pending_used;
  logic            pending_merge;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= 1'b0;
    end else begin
      pending <= place;
    end
  end

  always_ff @(posedge clk) begin
    pending_set   <= place_set;
    pending_way   <= place_way;
    pending_used  <= place_used;
    pending_merge <= place_merge;
  end

  logic [WAYS-1:0] pending_column;
  logic [6:0]      pending_mask;
  logic [6:0]      pending_bits;

  assign pending_mask = path_mask(pending_way[2:1]);
  assign pending_bits = path_bits(pending_way);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      pending_column[w] = pending_way == 3'(w);
    end
  end

  // --------------------------------------------------------------------------
  // Read port with forwarding
  // --------------------------------------------------------------------------

  // The read select is registered decoded, as one of eight for each half
  // of the set number, so the read is an AND-OR of the rows with no decode
  // after the edge. There is one copy for each way and one for the
  // pseudo-LRU bits, each driving 64 rows.
  logic [WAYS:0][7:0] read_high;
  logic [WAYS:0][7:0] read_low;

  always_ff @(posedge clk) begin
    for (int w = 0; w <= WAYS; w++) begin
      for (int h = 0; h < 8; h++) begin
        read_high[w][h] <= read_set_next[5:3] == 3'(h);
        read_low[w][h]  <= read_set_next[2:0] == 3'(h);
      end
    end
  end

  logic [WAYS:0][63:0]  read_row;
  logic [WAYS:0]        forward;
  logic [WAYS-1:0][3:0] stored_used;
  logic [WAYS-1:0]      stored_valid0;
  logic [WAYS-1:0]      stored_valid1;
  logic [6:0]           stored_lru;

  always_comb begin
    for (int w = 0; w <= WAYS; w++) begin
      for (int s = 0; s < 64; s++) begin
        read_row[w][s] = read_high[w][s / 8] & read_low[w][s % 8];
      end
      forward[w] = pending & read_row[w][pending_set];
    end
    stored_used   = '0;
    stored_valid0 = '0;
    stored_valid1 = '0;
    stored_lru    = '0;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        stored_used[w]   = stored_used[w] | ({4{read_row[w][s]}} & used[s][w]);
        stored_valid0[w] = stored_valid0[w] | (read_row[w][s] & valid0[s][w]);
        stored_valid1[w] = stored_valid1[w] | (read_row[w][s] & valid1[s][w]);
      end
      stored_lru = stored_lru | ({7{read_row[WAYS][s]}} & lru[s]);
    end
    for (int w = 0; w < WAYS; w++) begin
      if (forward[w] && pending_column[w]) begin
        read_used[w]   = pending_used;
        read_valid0[w] = 1'b1;
        read_valid1[w] = pending_merge;
      end else begin
        read_used[w]   = stored_used[w];
        read_valid0[w] = stored_valid0[w];
        read_valid1[w] = stored_valid1[w];
      end
    end
    for (int b = 0; b < 7; b++) begin
      if (forward[WAYS] && pending_mask[b]) begin
        read_lru[b] = pending_bits[b];
      end else begin
        read_lru[b] = stored_lru[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Updates
  // --------------------------------------------------------------------------

  // Each update writes only its own way's fields and its three path bits.
  // The pending placement is older than a hit written at the same edge, so
  // the hit wins the pseudo-LRU bits that both write.
  logic [63:0] pending_row;
  logic [63:0] hit_row;
  logic [6:0]  hit_mask;
  logic [6:0]  hit_bits;

  assign hit_mask = path_mask(hit_way[2:1]);
  assign hit_bits = path_bits(hit_way);

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      pending_row[s] = pending & (pending_set == 6'(s));
      hit_row[s]     = hit_update & (hit_set == 6'(s));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (rst || clear) begin
          used[s][w]   <= 4'd0;
          valid0[s][w] <= 1'b0;
          valid1[s][w] <= 1'b0;
        end else if (pending_row[s] && pending_column[w]) begin
          used[s][w]   <= pending_used;
          valid0[s][w] <= 1'b1;
          valid1[s][w] <= pending_merge;
        end
      end
      for (int b = 0; b < 7; b++) begin
        if (rst || clear) begin
          lru[s][b] <= 1'b0;
        end else if (hit_row[s] && hit_mask[b]) begin
          lru[s][b] <= hit_bits[b];
        end else if (pending_row[s] && pending_mask[b]) begin
          lru[s][b] <= pending_bits[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The checks wait for a full reset, because a random start state is not
  // judged: rst must stay high for four edges in a row. A real reset gives
  // that (rst_n lasts at least 8 cycles), while the random start of the
  // reset synchronizers ahead of rst gives shorter pulses. An unknown rst,
  // as in a four-state start, counts as low. Only the checks read these
  // flags and the reference storage, so synthesis removes them.
  bit       reset_seen = 1'b0;
  bit [1:0] reset_run  = 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_run != 2'd3)
        reset_run <= reset_run + 2'd1;
      else
        reset_seen <= 1'b1;
    end else begin
      reset_run <= 2'd0;
    end
  end

  // Reference storage written at the edge of the placement, with the
  // placement winning the bits that a hit at that edge writes too. The
  // forwarded read must show exactly what this storage shows.
  logic [63:0][WAYS-1:0][3:0] reference_used;
  logic [63:0][WAYS-1:0]      reference_valid0;
  logic [63:0][WAYS-1:0]      reference_valid1;
  logic [63:0][6:0]           reference_lru;
  logic [6:0]                 place_mask;
  logic [6:0]                 place_bits;

  assign place_mask = path_mask(place_way[2:1]);
  assign place_bits = path_bits(place_way);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (rst || clear) begin
          reference_used[s][w]   <= 4'd0;
          reference_valid0[s][w] <= 1'b0;
          reference_valid1[s][w] <= 1'b0;
        end else if (place && place_set == 6'(s) && place_way == 3'(w)) begin
          reference_used[s][w]   <= place_used;
          reference_valid0[s][w] <= 1'b1;
          reference_valid1[s][w] <= place_merge;
        end
      end
      for (int b = 0; b < 7; b++) begin
        if (rst || clear) begin
          reference_lru[s][b] <= 1'b0;
        end else if (place && place_set == 6'(s) && place_mask[b]) begin
          reference_lru[s][b] <= place_bits[b];
        end else if (hit_row[s] && hit_mask[b]) begin
          reference_lru[s][b] <= hit_bits[b];
        end
      end
    end
  end

  logic [5:0]           read_set;

  always_ff @(posedge clk) begin
    read_set <= read_set_next;
  end

  logic [WAYS-1:0][3:0] reference_read_used;
  logic [WAYS-1:0]      reference_read_valid0;
  logic [WAYS-1:0]      reference_read_valid1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      reference_read_used[w]   = reference_used[read_set][w];
      reference_read_valid0[w] = reference_valid0[read_set][w];
      reference_read_valid1[w] = reference_valid1[read_set][w];
    end
  end

  property read_matches_reference;
    @(posedge clk) disable iff (rst || !reset_seen)
      !$isunknown(read_set) |->
      read_used == reference_read_used && read_valid0 == reference_read_valid0 &&
      read_valid1 == reference_read_valid1 && read_lru == reference_lru[read_set];
  endproperty
  assert property (read_matches_reference);

endmodule
