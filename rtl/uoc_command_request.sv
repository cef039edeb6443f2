// ============================================================================
// uoc_command_request.sv : four-phase request side of one command
// ============================================================================

module uoc_command_request (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic complete,
  input  logic ack,
  output logic req,
  output logic done
);

  logic taken;
  logic taken_earlier;

  assign taken = req & ack;
  assign done  = taken | taken_earlier;

  // A new request waits for the previous acknowledge to fall
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
    end else if (taken) begin
      req <= 1'b0;
    end else if (start & ~taken_earlier & ~ack) begin
      req <= 1'b1;
    end
  end

  // Remember the command as taken until the access ends
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_earlier <= 1'b0;
    end else if (complete) begin
      taken_earlier <= 1'b0;
    end else if (taken) begin
      taken_earlier <= 1'b1;
    end
  end

endmodule
