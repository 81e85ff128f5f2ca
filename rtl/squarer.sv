// Two-stage 16-bit squarer

module squarer (
  input  logic               clk,
  input  logic signed [15:0] value,
  output logic        [31:0] square
);

  logic signed [7:0]  high;
  logic        [7:0]  low;
  logic        [14:0] high_high;
  logic signed [16:0] high_low;
  logic        [15:0] low_low;

  // Split into a signed upper byte and an unsigned lower byte
  assign high = value[15:8];
  assign low = value[7:0];

  // Square by bytes, sharing the cross product
  always_ff @(posedge clk) begin
    high_high <= 15'(high * high);
    high_low <= high * signed'({1'b0, low});
    low_low <= low * low;
  end

  // Add the three parts
  always_ff @(posedge clk) begin
    square <= {1'b0, high_high, 16'd0} + {{6{high_low[16]}}, high_low, 9'd0} + {16'd0, low_low};
  end

endmodule
