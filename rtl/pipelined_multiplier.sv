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

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH + 1;

  // rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LOW = 8;

  logic [WIDTH-1:0] partial [ROWS];
  logic [WIDTH-1:0] reduced [ROWS];
  logic [WIDTH-1:0] next [ROWS];
  logic [LOW:0] low_total;
  logic [LOW-1:0] low_part;
  logic low_carry;
  logic [WIDTH-1:LOW] sum;
  logic [WIDTH-1:LOW] carry;
  logic [WIDTH-LOW:0] high_total;

  // Form the partial products in Baugh-Wooley form: the sign terms are inverted and a constant
  // 2^(A-1) + 2^(B-1) + 2^(A+B-1) completes them, so that no row needs sign extension.
  localparam logic [A_WIDTH-1:0] SIGN_BIT = A_WIDTH'(1) << (A_WIDTH - 1);
  localparam logic [A_WIDTH-1:0] VALUE_BITS = ~SIGN_BIT;

  always_comb begin
    for (int i = 0; i < B_WIDTH; i++) begin
      if (i == B_WIDTH - 1)
        partial[i] = WIDTH'((a & {A_WIDTH{b[i]}}) ^ VALUE_BITS) << i;
      else
        partial[i] = WIDTH'((a & {A_WIDTH{b[i]}}) ^ SIGN_BIT) << i;
    end
    partial[B_WIDTH] = (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1)) + (WIDTH'(1) << (WIDTH - 1));
  end

  // Reduce the rows to a sum and a carry vector with full adders, one level of 3:2 compressors at a time
  always_comb begin
    reduced = partial;
    for (int l = 0; l < LEVELS; l++) begin
      next = '{default: '0};
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_at(l) / 3) begin
          next[2 * g] = reduced[3 * g] ^ reduced[3 * g + 1] ^ reduced[3 * g + 2];
          next[2 * g + 1] = ((reduced[3 * g] & reduced[3 * g + 1])
                           | (reduced[3 * g] & reduced[3 * g + 2])
                           | (reduced[3 * g + 1] & reduced[3 * g + 2])) << 1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (m < rows_at(l) % 3)
          next[2 * (rows_at(l) / 3) + m] = reduced[3 * (rows_at(l) / 3) + m];
      end
      reduced = next;
    end
  end

  // Add the low columns, which leave the tree early, and register them with the upper two vectors
  assign low_total = reduced[0][LOW-1:0] + reduced[1][LOW-1:0];

  always_ff @(posedge clk) begin
    low_part <= low_total[LOW-1:0];
    low_carry <= low_total[LOW];
    sum <= reduced[0][WIDTH-1:LOW];
    carry <= reduced[1][WIDTH-1:LOW];
  end

  // Add the upper vectors, with the low carry in through a bit below them
  assign high_total = {sum, 1'b1} + {carry, low_carry};

  always_ff @(posedge clk) begin
    product <= {high_total[WIDTH-LOW:1], low_part};
  end

endmodule
