// Coefficient port

module coef_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        coef_valid,
  input  logic [6:0]  coef_index,
  input  logic [63:0] coef_value,

  output logic [63:0] coef_data,
  output logic [6:0]  coef_addr,
  output logic        coef_strobe
);

  logic send;

  assign send = rst_n && coef_valid;

  // Drive zero between strobes so that the pins are never unknown after reset
  always_ff @(posedge clk) begin
    coef_strobe <= send;
    coef_addr <= send ? coef_index : '0;
    coef_data <= send ? coef_value : '0;
  end

endmodule
