// ============================================================================
// uoc_scheduler.sv : SRAM cycle owner, walk, flush and BIST control
// ============================================================================

module uoc_scheduler (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] way_rst,
  input  logic       lookup_valid,

  // commands and status
  input  logic       flush_req,
  output logic       flush_ack,
  input  logic       bist_run,
  output logic       bist_active,
  output logic       bist_start_next,
  output logic       busy,

  // insertion buffer and region table
  input  logic       head_valid,
  input  logic       head_waited,
  input  logic       buffer_full,
  input  logic       region_room,
  output logic       grant,
  output logic       drop,

  // compaction engine
  input  logic       f2_busy,
  input  logic       f2_first,
  input  logic       f2_free_next,

  // walker
  input  logic       walk_last,
  output logic       walk_start,
  output logic       walk_stop,

  // readies for the coming cycle
  output logic       run_next,
  output logic       lookup_ready_next
);

  typedef enum logic [2:0] {
    RUN        = 3'd0,
    DRAIN      = 3'd1,
    WALK       = 3'd2,
    BIST_DRAIN = 3'd3,
    BIST_RUN   = 3'd4,
    BIST_EXIT  = 3'd5
  } mode_t;

  mode_t      mode;
  mode_t      mode_next;
  logic [2:0] wait_count;
  logic       lookup_valid_q;
  logic       flush_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic flush_take;
  logic bist_take;
  logic fill_turn;
  logic fill_want;
  logic region_walk;
  logic ways_out_of_reset;

  assign ways_out_of_reset = ~|way_rst;
  assign flush_take        = flush_req & ~flush_ack;
  assign bist_take         = bist_run & ((mode == RUN) | (mode == DRAIN) | (mode == WALK));

  // Fills take the SRAM cycle when the buffer is full, when the head line
  // has waited eight cycles, or when no lookup came in the cycle before.
  assign fill_turn   = (mode == RUN) & ~flush_take & ~bist_take & head_valid &
                       (buffer_full | head_waited | ~lookup_valid_q);
  assign fill_want   = fill_turn & region_room;
  assign region_walk = fill_turn & ~region_room;
  assign grant       = fill_want & f2_free_next;
  assign drop        = flush_take | bist_take;

  // --------------------------------------------------------------------------
  // Mode
  // --------------------------------------------------------------------------

  always_comb begin
    mode_next = mode;
    case (mode)
      RUN: begin
        if (bist_take) begin
          mode_next = BIST_DRAIN;
        end else if (flush_take || region_walk) begin
          mode_next = DRAIN;
        end
      end
      DRAIN: begin
        if (bist_take) begin
          mode_next = BIST_DRAIN;
        end else if (!f2_busy && ways_out_of_reset) begin
          mode_next = WALK;
        end
      end
      WALK: begin
        if (bist_take) begin
          mode_next = BIST_DRAIN;
        end else if (walk_last) begin
          mode_next = RUN;
        end
      end
      BIST_DRAIN: begin
        if (!bist_run) begin
          mode_next = DRAIN;
        end else if (wait_count == 3'd7) begin
          mode_next = BIST_RUN;
        end
      end
      BIST_RUN: begin
        if (!bist_run) begin
          mode_next = BIST_EXIT;
        end
      end
      default: begin
        if (wait_count == 3'd3) begin
          mode_next = DRAIN;
        end
      end
    endcase
  end

  // Lookups and line writes in flight finish in eight quiet cycles before
  // the ways take their SRAMs for BIST, and the ways get four cycles to
  // leave BIST before the walk.
  always_ff @(posedge clk) begin
    if (rst || mode_next != mode || f2_busy || !ways_out_of_reset) begin
      wait_count <= 3'd0;
    end else begin
      wait_count <= wait_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= DRAIN;
    end else begin
      mode <= mode_next;
    end
  end

  assign walk_start = (mode == DRAIN) & (mode_next == WALK);
  assign walk_stop  = (mode == WALK) & bist_take;

  // --------------------------------------------------------------------------
  // Readies
  // --------------------------------------------------------------------------

  // A line placed at edge L reads its way at L+2 and writes at L+3, which a
  // lookup accepted at L or L+1 would read. The ready register loaded at
  // edge X is therefore low when F2 holds an unplaced line or takes one.
  assign run_next          = mode_next == RUN;
  assign lookup_ready_next = run_next & ~f2_first & ~fill_want;

  // --------------------------------------------------------------------------
  // Flush and status
  // --------------------------------------------------------------------------

  // A flush taken while a walk runs is covered by that walk, because no
  // line is written until the walk ends.
  logic flush_pending_next;

  assign flush_pending_next = (flush_pending | flush_take) & ~((mode == WALK) & (mode_next == RUN));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_ack     <= 1'b0;
      flush_pending <= 1'b0;
      busy          <= 1'b0;
      bist_active   <= 1'b0;
    end else begin
      flush_ack     <= flush_req;
      flush_pending <= flush_pending_next;
      busy          <= flush_pending_next | (mode_next == DRAIN) | (mode_next == WALK);
      bist_active   <= (mode_next == BIST_DRAIN) | (mode_next == BIST_RUN) | (mode_next == BIST_EXIT);
    end
  end

  assign bist_start_next = mode_next == BIST_RUN;

endmodule
