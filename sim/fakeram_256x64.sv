// fakeram_256x64 simulation model

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0]  mem [256];

  // Replace the word on a write and return the old word in the same cycle. An unknown enable, or an unknown
  // write or address in an enabled cycle, makes the whole array unknown.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx)) begin
      for (int i = 0; i < 256; i++)
        mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
