// One basis term slot

module basis_term (
  input  logic         clk,
  input  logic [3:0]   sample_select,
  input  logic [16:0]  factor_select,
  input  logic [127:0] samples,
  input  logic [239:0] factors,
  output logic [31:0]  term
);

  logic [31:0]         sample_q;
  logic [15:0]         factor_for_i;
  logic [15:0]         factor_for_q;
  logic [31:0]         sample;
  logic [15:0]         factor;
  logic signed [32:0]  product_i;
  logic signed [32:0]  product_q;

  // Full scale, so that the plain terms pass the multiplier unchanged
  localparam logic [15:0] UNITY = 16'h8000;

  function automatic logic [15:0] round_clamp(input logic signed [32:0] value);
    logic signed [33:0] rounded;
    rounded = (34'(value) + 34'sd16384) >>> 15;
    if (rounded > 34'sd32767)
      return 16'h7fff;
    else if (rounded < -34'sd32767)
      return 16'h8001;
    else
      return rounded[15:0];
  endfunction

  // Select the sample and its factor
  always_comb begin
    sample = '0;
    for (int d = 0; d < 4; d++)
      sample = sample | (samples[32*d +: 32] & {32{sample_select[d]}});
  end

  always_comb begin
    factor = factor_select[0] ? UNITY : '0;
    for (int s = 1; s < 17; s++)
      factor = factor | {1'b0, factors[15*(s-1) +: 15] & {15{factor_select[s]}}};
  end

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

  // Register the factor once for each multiplier to halve its fanout. The keep stops synthesis from merging the
  // two copies.
  (* keep *)
  always_ff @(posedge clk) begin
    factor_for_i <= factor;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    factor_for_q <= factor;
  end

  // Scale both parts
  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_multiplier_i (
    .clk     (clk),
    .a       (sample_q[15:0]),
    .b       ({1'b0, factor_for_i}),
    .product (product_i)
  );

  pipelined_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_multiplier_q (
    .clk     (clk),
    .a       (sample_q[31:16]),
    .b       ({1'b0, factor_for_q}),
    .product (product_q)
  );

  assign term = {round_clamp(product_q), round_clamp(product_i)};

endmodule
