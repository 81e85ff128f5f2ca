// Squarer testbench over every input

`timescale 1ns/1ps

module squarer_tb;

  logic               clk = 1'b0;
  logic signed [15:0] value = '0;
  logic        [31:0] square;
  logic        [31:0] expected [3];
  int                 errors = 0;

  always #0.5 clk = ~clk;

  squarer dut (
    .clk    (clk),
    .value  (value),
    .square (square)
  );

  // Drive one value a cycle and compare two cycles later
  initial begin
    $display("case squarer: all 65536 inputs");
    for (int v = -32768; v < 32768 + 2; v++) begin
      @(negedge clk);
      if (v >= -32768 + 2 && square != expected[2]) begin
        if (errors < 5)
          $display("ERROR square of %0d gave %0d", v - 2, square);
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
