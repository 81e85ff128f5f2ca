// Two-stage 16-bit signed squarer

module squarer (
  input  logic               clk,
  input  logic signed [15:0] value,
  output logic        [30:0] byte_squares,
  output logic signed [12:0] cross_upper,
  output logic signed [12:0] cross_lower,
  output logic        [31:0] square
);

  logic signed [7:0]  high;
  logic        [7:0]  low;
  logic        [15:0] high_rows [8];
  logic        [15:0] low_rows [8];
  logic        [15:0] high_sign_row;
  logic        [14:0] high_high;
  logic signed [12:0] high_low_upper;
  logic signed [12:0] high_low_lower;
  logic        [15:0] low_low;

  // Split into a signed upper byte and an unsigned lower byte
  assign high = value[15:8];
  assign low = value[7:0];

  // Square each byte from its symmetric partial products. Row i holds bit i on the diagonal and the doubled
  // products of bit i with the bits above it, so every bit drives about eight gates instead of fifteen.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      high_rows[i] = '0;
      low_rows[i] = '0;
      high_rows[i][2 * i] = high[i];
      low_rows[i][2 * i] = low[i];
      for (int j = i + 1; j < 8; j++) begin
        high_rows[i][i + j + 1] = high[i] & high[j];
        low_rows[i][i + j + 1] = low[i] & low[j];
      end
    end
  end

  // Correct the upper byte for its sign: high^2 = unsigned^2 - 2^9 * high[7] * high[6:0] modulo 2^16
  assign high_sign_row = {high[7] ? high[6:0] : 7'd0, 9'd0};

  // Square by bytes, sharing the cross product and splitting it by nibbles of the lower byte
  always_ff @(posedge clk) begin
    high_high <= 15'(high_rows[0] + high_rows[1] + high_rows[2] + high_rows[3] + high_rows[4] + high_rows[5]
                     + high_rows[6] + high_rows[7] - high_sign_row);
    high_low_upper <= high * signed'({1'b0, low[7:4]});
    high_low_lower <= high * signed'({1'b0, low[3:0]});
    low_low <= low_rows[0] + low_rows[1] + low_rows[2] + low_rows[3] + low_rows[4] + low_rows[5] + low_rows[6]
               + low_rows[7];
  end

  // Give the parts out as well, so that a sum of squares can add its parts in one tree. The byte squares do not
  // overlap, so they need no add.
  assign byte_squares = {high_high, low_low};
  assign cross_upper = high_low_upper;
  assign cross_lower = high_low_lower;

  // Add the cross parts to the byte squares. The lowest nine bits need no add.
  always_ff @(posedge clk) begin
    square[8:0] <= low_low[8:0];
    square[31:9] <= {1'b0, high_high, low_low[15:9]} + {{6{high_low_upper[12]}}, high_low_upper, 4'd0}
                  + {{10{high_low_lower[12]}}, high_low_lower};
  end

endmodule
