// Single-port memory with the wrapper's timing

module test_memory #(
    parameter int WORDS = 256,
    parameter int WIDTH = 64,
    parameter int ADDRESS = 8
) (
    input  logic               clk,
    input  logic               req,
    input  logic               write,
    input  logic [ADDRESS-1:0] addr,
    input  logic [WIDTH-1:0]   wdata,
    output logic [WIDTH-1:0]   rdata
);

    logic [WIDTH-1:0]   memory [WORDS];
    logic               request_q;
    logic               write_q;
    logic [ADDRESS-1:0] address_q;
    logic [WIDTH-1:0]   data_q;

    // register the inputs, as the wrapper does
    always_ff @(posedge clk) begin
        request_q <= req;
        write_q   <= write;
        address_q <= addr;
        data_q    <= wdata;
    end

    // read data two cycles after the request; undefined otherwise
    always_ff @(posedge clk) begin
        if (request_q && write_q)
            memory[address_q] <= data_q;
        if (request_q && !write_q)
            rdata <= memory[address_q];
        else
            rdata <= {WIDTH{1'b1}};
    end

endmodule
