// 256 x 128 single-port SRAM

module sram_256x128 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           req,
  input  logic           write,
  input  logic [7:0]     addr,
  input  logic [127:0]   wdata,
  output logic [127:0]   rdata
);

  logic           req_q;
  logic           write_q;
  logic [7:0]     addr_q;
  logic [127:0]   wdata_q;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_q <= 1'b0;
    else
      req_q <= req;
  end

  always_ff @(posedge clk) begin
    write_q <= write;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
