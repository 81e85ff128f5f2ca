// Solver and lanes unit testbench

`timescale 1ns/1ps

module solver_tb;

    localparam int SOLVES = 8;
    localparam int PASSES = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = !clk;

    // solver control
    logic        solve_start = 1'b0;
    logic [1:0]  solve_subband = '0;
    logic [3:0]  iterations = '0;
    logic [30:0] diag_load = '0;
    logic        solve_done;
    logic        solve_stopped;

    // build operands
    logic        op_valid = 1'b0;
    logic        op_first = 1'b0;
    logic        op_last = 1'b0;
    logic [31:0] op_u0 = '0;
    logic [31:0] op_v0 = '0;
    logic [31:0] op_u1 = '0;
    logic [31:0] op_v1 = '0;
    logic        sum_valid;
    logic [81:0] sum0;
    logic [81:0] sum1;

    // memories
    logic        gram_req;
    logic        gram_write;
    logic [3:0]  gram_select;
    logic [7:0]  gram_addr;
    logic [63:0] gram_wdata;
    logic [63:0] gram_rdata [4];
    logic        vec_req;
    logic        vec_write;
    logic [6:0]  vec_addr;
    logic [63:0] vec_wdata;
    logic [63:0] vec_rdata;

    // lanes
    logic         lane_product;
    logic         lane_diagonal;
    logic         lane_first_row;
    logic         lane_flush;
    logic [4:0]   lane_index;
    logic [31:0]  lane_gram;
    logic [31:0]  lane_row;
    logic [31:0]  lane_mirror;
    logic         lane_group_read;
    logic [2:0]   lane_group;
    logic [4:0]   lane_shift;
    logic         lane_dot;
    logic         lane_dot_first;
    logic         lane_dot_store;
    logic         lane_scale;
    logic [15:0]  lane_factor;
    logic [127:0] lane_u;
    logic [127:0] lane_v;
    logic         lane_read;
    logic [39:0]  lane_magnitude;
    logic [39:0]  lane_dot_sum;
    logic [255:0] lane_products;
    logic [79:0]  lane_read_data;

    logic         coef_valid;
    logic [6:0]   coef_index;
    logic [63:0]  coef_value;

    cg_solver u_solver (.*, .gram0_rdata(gram_rdata[0]), .gram1_rdata(gram_rdata[1]),
                        .gram2_rdata(gram_rdata[2]), .gram3_rdata(gram_rdata[3]));

    mac_array #(.LANES(8)) u_lanes (.*);

    for (genvar s = 0; s < 4; s++) begin : g_gram
        test_memory #(.WORDS(256), .WIDTH(64), .ADDRESS(8)) u_gram (
            .clk   (clk),
            .req   (gram_req && gram_select[s]),
            .write (gram_write),
            .addr  (gram_addr),
            .wdata (gram_wdata),
            .rdata (gram_rdata[s])
        );
    end

    test_memory #(.WORDS(128), .WIDTH(64), .ADDRESS(7)) u_vec (
        .clk   (clk),
        .req   (vec_req),
        .write (vec_write),
        .addr  (vec_addr),
        .wdata (vec_wdata),
        .rdata (vec_rdata)
    );

    // expected data
    logic [63:0]  gram_initial [1024];
    logic [63:0]  gram_final [1024];
    logic [63:0]  vec_final [128];
    logic [63:0]  solves [SOLVES];
    logic [63:0]  coefficients [SOLVES * 20];
    logic [63:0]  results [SOLVES];
    logic [15:0]  build_passes [PASSES];
    logic [127:0] build_operands [246 * 2 + 17 + 1];
    logic [83:0]  build_sums [PASSES * 2];

    int errors = 0;
    int cycle_count = 0;
    int start_cycle = 0;
    int done_cycle = 0;
    int coefficient_count = 0;
    int solve_index = 0;
    int solve_cycles [SOLVES];

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (solve_start)
            start_cycle <= cycle_count;
        if (solve_done)
            done_cycle <= cycle_count;
        if (coef_valid) begin
            logic [63:0] expected;
            expected = coefficients[20 * solve_index + coefficient_count];
            if (coef_index != 7'(20 * solves[solve_index][41:40] + coefficient_count)) begin
                $display("FAIL solve %0d coefficient %0d: index %0d", solve_index, coefficient_count, coef_index);
                errors++;
            end
            if (coef_value !== expected) begin
                $display("FAIL solve %0d term %0d: got %016h expected %016h", solve_index,
                         coefficient_count, coef_value, expected);
                errors++;
            end
            coefficient_count <= coefficient_count + 1;
        end
    end

    // watchdog
    initial begin
        #200000;
        $display("FAIL watchdog");
        $finish;
    end

    task automatic run_build();
        int operand = 0;
        for (int p = 0; p < PASSES; p++) begin
            for (int m = 0; m < int'(build_passes[p]); m++) begin
                @(posedge clk);
                op_valid <= 1'b1;
                op_first <= m == 0;
                op_last  <= m == int'(build_passes[p]) - 1;
                {op_v1, op_u1, op_v0, op_u0} <= build_operands[operand];
                operand++;
            end
            @(posedge clk);
            op_valid <= 1'b0;
            op_first <= 1'b0;
            op_last  <= 1'b0;
            {op_v1, op_u1, op_v0, op_u0} <= '0;
            wait (sum_valid);
            if (sum0 !== build_sums[2 * p][81:0] || sum1 !== build_sums[2 * p + 1][81:0]) begin
                $display("FAIL build pass %0d: sum0 %021h expected %021h, sum1 %021h expected %021h", p,
                         sum0, build_sums[2 * p][81:0], sum1, build_sums[2 * p + 1][81:0]);
                errors++;
            end else begin
                $display("build pass %0d: %0d samples, sums exact", p, build_passes[p]);
            end
            @(posedge clk);
        end
    endtask

    // two passes back to back: the sums of the first are read in their sum_valid cycle
    task automatic run_build_back_to_back();
        int operand = 0;
        for (int p = 0; p < 2; p++) begin
            for (int m = 0; m < int'(build_passes[p]); m++) begin
                @(posedge clk);
                op_valid <= 1'b1;
                op_first <= m == 0;
                op_last  <= m == int'(build_passes[p]) - 1;
                {op_v1, op_u1, op_v0, op_u0} <= build_operands[operand];
                operand++;
            end
        end
        @(posedge clk);
        op_valid <= 1'b0;
        op_first <= 1'b0;
        op_last  <= 1'b0;
        {op_v1, op_u1, op_v0, op_u0} <= '0;
    endtask

    int back_to_back_seen = 0;
    always @(posedge clk) begin
        if (sum_valid && back_to_back_active) begin
            if (sum0 !== build_sums[2 * back_to_back_seen][81:0]
                || sum1 !== build_sums[2 * back_to_back_seen + 1][81:0]) begin
                $display("FAIL back-to-back pass %0d", back_to_back_seen);
                errors++;
            end else begin
                $display("back-to-back pass %0d: sums exact", back_to_back_seen);
            end
            back_to_back_seen <= back_to_back_seen + 1;
        end
    end
    logic back_to_back_active = 1'b0;

    task automatic run_solve(int index);
        solve_index       = index;
        coefficient_count = 0;
        @(posedge clk);
        solve_start   <= 1'b1;
        solve_subband <= solves[index][41:40];
        iterations    <= solves[index][35:32];
        diag_load     <= solves[index][30:0];
        @(posedge clk);
        solve_start <= 1'b0;
        wait (solve_done);
        @(posedge clk);
        @(posedge clk);
        solve_cycles[index] = done_cycle - start_cycle;
        if (solve_cycles[index] != int'(results[index][31:0])) begin
            $display("FAIL solve %0d: %0d cycles, expected %0d", index, solve_cycles[index], results[index][31:0]);
            errors++;
        end
        if (solve_stopped !== results[index][32]) begin
            $display("FAIL solve %0d: stopped %0d, expected %0d", index, solve_stopped, results[index][32]);
            errors++;
        end
        if (coefficient_count != 20) begin
            $display("FAIL solve %0d: %0d coefficients", index, coefficient_count);
            errors++;
        end
        $display("solve %0d: subband %0d, %0d iterations, load %0d: %0d cycles, stopped %0d",
                 index, solves[index][41:40], solves[index][35:32], solves[index][30:0],
                 solve_cycles[index], solve_stopped);
    endtask

    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors))
            vectors = "build/solver/vectors";
        $readmemh({vectors, "/gram_initial.hex"}, gram_initial);
        $readmemh({vectors, "/gram_final.hex"}, gram_final);
        $readmemh({vectors, "/vec_final.hex"}, vec_final);
        $readmemh({vectors, "/solves.hex"}, solves);
        $readmemh({vectors, "/coefficients.hex"}, coefficients);
        $readmemh({vectors, "/results.hex"}, results);
        $readmemh({vectors, "/build_passes.hex"}, build_passes);
        $readmemh({vectors, "/build_operands.hex"}, build_operands);
        $readmemh({vectors, "/build_sums.hex"}, build_sums);
        for (int k = 0; k < 256; k++) begin
            g_gram[0].u_gram.memory[k] = gram_initial[k];
            g_gram[1].u_gram.memory[k] = gram_initial[256 + k];
            g_gram[2].u_gram.memory[k] = gram_initial[512 + k];
            g_gram[3].u_gram.memory[k] = gram_initial[768 + k];
        end
        for (int k = 0; k < 128; k++)
            u_vec.memory[k] = '0;

        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);

        $display("build mode");
        run_build();
        repeat (8) @(posedge clk);
        back_to_back_active = 1'b1;
        run_build_back_to_back();
        repeat (8) @(posedge clk);
        back_to_back_active = 1'b0;
        if (back_to_back_seen != 2) begin
            $display("FAIL back-to-back: %0d sums seen", back_to_back_seen);
            errors++;
        end

        $display("solve mode");
        for (int index = 0; index < SOLVES; index++)
            run_solve(index);

        for (int k = 0; k < 1024; k++) begin
            logic [63:0] word;
            case (k / 256)
                0: word = g_gram[0].u_gram.memory[k % 256];
                1: word = g_gram[1].u_gram.memory[k % 256];
                2: word = g_gram[2].u_gram.memory[k % 256];
                default: word = g_gram[3].u_gram.memory[k % 256];
            endcase
            if (word !== gram_final[k]) begin
                $display("FAIL Gram %0d word %0d: %016h expected %016h", k / 256, k % 256, word, gram_final[k]);
                errors++;
            end
        end
        for (int k = 0; k < 128; k++) begin
            if (u_vec.memory[k] !== vec_final[k]) begin
                $display("FAIL vector word %0d: %016h expected %016h", k, u_vec.memory[k], vec_final[k]);
                errors++;
            end
        end

        $display("iteration: %0d cycles (3 and 4 iterations differ by this)", solve_cycles[7] - solve_cycles[6]);
        if (solve_cycles[7] - solve_cycles[6] > 300) begin
            $display("FAIL iteration over 300 cycles");
            errors++;
        end
        if (errors == 0)
            $display("PASS solver unit test");
        else
            $display("FAIL solver unit test: %0d errors", errors);
        $finish;
    end

endmodule
