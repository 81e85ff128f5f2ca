// Squarer testbench over every input

`timescale 1ns/1ps

module squarer_tb;

  logic               clk = 1'b0;
  logic signed [15:0] value = '0;
  logic        [30:0] byte_squares;
  logic signed [12:0] cross_upper;
  logic signed [12:0] cross_lower;
  logic        [31:0] square;
  logic        [31:0] parts_sum;
  logic        [31:0] expected [3];
  int                 errors = 0;

  always #0.5 clk = ~clk;

  squarer dut (
    .clk    (clk),
    .value        (value),
    .byte_squares (byte_squares),
    .cross_upper  (cross_upper),
    .cross_lower  (cross_lower),
    .square       (square)
  );

  assign parts_sum = {1'b0, byte_squares} + 32'(cross_upper) * 32'd8192 + 32'(cross_lower) * 32'd512;

  // Drive one value a cycle, compare the parts one cycle later and the square two cycles later
  initial begin
    $display("case squarer: all 65536 inputs");
    for (int v = -32768; v < 32768 + 2; v++) begin
      @(negedge clk);
      if (v >= -32768 + 2 && square != expected[2]) begin
        if (errors < 5)
          $display("ERROR square of %0d gave %0d", v - 2, square);
        errors++;
      end
      if (v >= -32768 + 1 && v < 32768 + 1 && parts_sum != expected[1]) begin
        if (errors < 5)
          $display("ERROR parts of %0d add to %0d", v - 1, parts_sum);
        errors++;
      end
      expected[2] = expected[1];
      expected[1] = 32'(v * v);
      value = 16'(v);
    end
    $display("case squarer: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
