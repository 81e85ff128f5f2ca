// Two-stage signed multiplier

module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // Split b three ways, so that each partial product fits one cycle with the booth tree and its adder
  localparam int DIGIT = 6;
  localparam int HIGH_WIDTH = B_WIDTH - 2 * DIGIT;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [DIGIT:0]                b_low;
  logic signed [DIGIT:0]                b_middle;
  logic signed [HIGH_WIDTH-1:0]         b_high;
  logic signed [A_WIDTH+DIGIT:0]        partial_low;
  logic signed [A_WIDTH+DIGIT:0]        partial_middle;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;

  assign b_low = {1'b0, b[DIGIT-1:0]};
  assign b_middle = {1'b0, b[2*DIGIT-1:DIGIT]};
  assign b_high = b[B_WIDTH-1:2*DIGIT];

  // Form the partial products
  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_middle <= a * b_middle;
    partial_high <= a * b_high;
  end

  // Add them
  always_ff @(posedge clk) begin
    product <= WIDTH'(partial_low) + (WIDTH'(partial_middle) <<< DIGIT) + (WIDTH'(partial_high) <<< (2 * DIGIT));
  end

endmodule
