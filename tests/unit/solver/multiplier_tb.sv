// Multiplier bench

module multiplier_tb;

    logic               clk = 1'b0;
    logic signed [15:0] a;
    logic signed [15:0] b16;
    logic signed [16:0] b17;
    logic signed [31:0] product16;
    logic signed [32:0] product17;
    logic signed [31:0] expected16 [2];
    logic signed [32:0] expected17 [2];
    int                 errors = 0;

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiply16 (
        .clk     (clk),
        .a       (a),
        .b       (b16),
        .product (product16)
    );

    pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_multiply17 (
        .clk     (clk),
        .a       (a),
        .b       (b17),
        .product (product17)
    );

    // random operands, with the extremes and small values mixed in
    initial begin
        for (int i = 0; i < 1000000; i++) begin
            case (i % 5)
                0: begin
                    a   = $urandom;
                    b16 = $urandom;
                    b17 = $urandom;
                end
                1: begin
                    a   = -16'sd32768;
                    b16 = (i % 10 == 1) ? -16'sd32768 : 16'sd32767;
                    b17 = (i % 10 == 1) ? -17'sd65536 : 17'sd65535;
                end
                2: begin
                    a   = 16'($urandom_range(0, 4)) - 16'sd2;
                    b16 = $urandom;
                    b17 = $urandom;
                end
                3: begin
                    a   = (i % 10 == 3) ? 16'sd32767 : -16'sd32767;
                    b16 = 16'($urandom_range(0, 4)) - 16'sd2;
                    b17 = 17'($urandom_range(0, 4)) - 17'sd2;
                end
                default: begin
                    a   = $urandom;
                    b16 = -16'sd32768;
                    b17 = -17'sd65536;
                end
            endcase

            // the operands of cycle i - 1 have their product at the output after this edge
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            if (i >= 1 && product16 !== expected16[0]) begin
                errors++;
                if (errors <= 5)
                    $display("FAIL 16 x 16: got %0d, expected %0d", product16, expected16[0]);
            end
            if (i >= 1 && product17 !== expected17[0]) begin
                errors++;
                if (errors <= 5)
                    $display("FAIL 16 x 17: got %0d, expected %0d", product17, expected17[0]);
            end
            expected16[1] = expected16[0];
            expected17[1] = expected17[0];
            expected16[0] = a * b16;
            expected17[0] = 33'(a) * 33'(b17);
        end
        if (errors == 0)
            $display("PASS multiplier, 1000000 products of each width");
        else
            $display("FAIL multiplier: %0d wrong products", errors);
        $finish;
    end

endmodule
