// ============================================================================
// uoc_way_bist.sv : March C- controller for the six macros
// ============================================================================

module uoc_way_bist (
  input  logic             clk,
  input  logic             rst,
  input  logic             bist_select,
  output logic             bist_done,
  output logic             bist_fail,

  input  logic             func_slot_ce,
  input  logic             func_slot_we,
  input  logic [5:0]       func_slot_addr,
  input  logic [511:0]     func_data_wd,
  input  logic [55:0]      func_meta_wd,
  input  logic             func_tag_ce,
  input  logic             func_tag_we,
  input  logic [5:0]       func_tag_addr,
  input  logic [1:0][27:0] func_tag_wd,

  output logic             slot_ce,
  output logic             slot_we,
  output logic [5:0]       slot_addr,
  output logic [511:0]     data_wd,
  output logic [55:0]      meta_wd,
  output logic             tag_ce,
  output logic             tag_we,
  output logic [5:0]       tag_addr,
  output logic [1:0][27:0] tag_wd,

  input  logic [511:0]     data_rd,
  input  logic [55:0]      meta_rd,
  input  logic [1:0][27:0] tag_rd
);

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  logic running;
  logic draining;
  logic idle;
  logic last_step;

  assign idle = !running && !draining && !bist_done;

  // Done and fail are flop outputs because the TAP samples them in its own clock.
  always_ff @(posedge clk) begin
    if (rst || !bist_select) begin
      running   <= 1'b0;
      draining  <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      running   <= idle || (running && !last_step);
      draining  <= running && last_step;
      bist_done <= bist_done || draining;
    end
  end

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // The index always counts up and is inverted into the address for the down elements.
  // The write data takes the complement of the element's write value during its
  // read, so that every write launches a transition on the write-data pins.
  logic [2:0] element;
  logic [5:0] index;
  logic       second_op;
  logic       single_op;
  logic       element_end;

  assign single_op   = element == 3'd0 || element == 3'd5;
  assign element_end = single_op || second_op;
  assign last_step   = element == 3'd5 && index == 6'd63;

  always_ff @(posedge clk) begin
    if (idle) begin
      element   <= 3'd0;
      index     <= 6'd0;
      second_op <= 1'b0;
    end else if (running) begin
      second_op <= !single_op && !second_op;
      if (element_end) begin
        index <= index + 6'd1;
      end
      if (element_end && index == 6'd63) begin
        element <= element + 3'd1;
      end
    end
  end

  logic       march_read;
  logic       march_write;
  logic       write_bit;
  logic       expect_bit;
  logic [5:0] march_addr;

  assign march_read  = running && element != 3'd0 && !second_op;
  assign march_write = running && element != 3'd5 && (element == 3'd0 || second_op);
  assign write_bit   = element[0] ^ (!single_op && !second_op);
  assign expect_bit  = !element[0];
  assign march_addr  = element == 3'd3 || element == 3'd4 ? ~index : index;

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Read data is checked at the edge after the read.
  logic check;
  logic check_bit;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= march_read;
    end
  end

  always_ff @(posedge clk) begin
    check_bit <= expect_bit;
  end

  assign mismatch = |(data_rd ^ {512{check_bit}}) || |(meta_rd ^ {56{check_bit}}) || |(tag_rd ^ {56{check_bit}});

  always_ff @(posedge clk) begin
    if (rst || !bist_select) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM pin muxes
  // --------------------------------------------------------------------------

  assign slot_ce   = bist_select ? running : func_slot_ce;
  assign slot_we   = bist_select ? march_write : func_slot_we;
  assign slot_addr = bist_select ? march_addr : func_slot_addr;
  assign data_wd   = bist_select ? {512{write_bit}} : func_data_wd;
  assign meta_wd   = bist_select ? {56{write_bit}} : func_meta_wd;

  assign tag_ce   = bist_select ? running : func_tag_ce;
  assign tag_we   = bist_select ? march_write : func_tag_we;
  assign tag_addr = bist_select ? march_addr : func_tag_addr;
  assign tag_wd   = bist_select ? {56{write_bit}} : func_tag_wd;

endmodule
