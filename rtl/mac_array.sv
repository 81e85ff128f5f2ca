// Multiply-accumulate lanes

module mac_array #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // build operands from basis_gen
    input  logic         op_valid,
    input  logic         op_first,
    input  logic         op_last,
    input  logic [31:0]  op_u0,
    input  logic [31:0]  op_v0,
    input  logic [31:0]  op_u1,
    input  logic [31:0]  op_v1,
    output logic         sum_valid,
    output logic [81:0]  sum0,
    output logic [81:0]  sum1,

    // solve operands from cg_solver
    input  logic         lane_product,
    input  logic         lane_diagonal,
    input  logic         lane_first_row,
    input  logic         lane_flush,
    input  logic [4:0]   lane_index,
    input  logic [31:0]  lane_gram,
    input  logic [31:0]  lane_row,
    input  logic [31:0]  lane_mirror,
    input  logic         lane_group_read,
    input  logic [2:0]   lane_group,
    input  logic [4:0]   lane_shift,
    input  logic         lane_dot,
    input  logic         lane_dot_first,
    input  logic         lane_dot_store,
    input  logic         lane_scale,
    input  logic [15:0]  lane_factor,
    input  logic [127:0] lane_u,
    input  logic [127:0] lane_v,
    input  logic         lane_read,
    output logic [39:0]  lane_magnitude,
    output logic [39:0]  lane_dot_sum,
    output logic [255:0] lane_products,
    output logic [79:0]  lane_read_data
);

    localparam int PAIRS = LANES / 2;
    localparam int TERMS = 20;
    localparam int GROUP = 4;

    // recirculation store: one complex partial sum per row
    logic signed [39:0] store_real [TERMS];
    logic signed [39:0] store_imag [TERMS];

    // lane operands
    logic signed [15:0] lane_a [LANES];
    logic signed [15:0] lane_b [LANES];
    logic signed [31:0] product [LANES];

    // converted q16 group from the store
    logic signed [39:0] group_real [GROUP];
    logic signed [39:0] group_imag [GROUP];
    logic signed [17:0] group_real_shifted [GROUP];
    logic signed [17:0] group_imag_shifted [GROUP];
    logic signed [15:0] q_real [GROUP];
    logic signed [15:0] q_imag [GROUP];
    logic               group_pending;
    logic               group_ready;

    // pipeline tags, one per stage after the multiplier inputs
    logic       build_tag [1:3];
    logic       first_tag [1:3];
    logic       last_tag [1:3];
    logic       product_tag [1:3];
    logic       diagonal_tag [1:3];
    logic       first_row_tag [1:3];
    logic       flush_tag [1:3];
    logic [4:0] index_tag [1:3];
    logic       dot_tag [1:5];

    logic signed [32:0] pair_sum [PAIRS];
    logic [PAIRS-1:0]   pair_subtract [4];
    logic signed [39:0] accumulator [PAIRS];
    logic signed [39:0] accumulator_next [PAIRS];
    logic [PAIRS-1:0]   operand_store;
    logic [PAIRS-1:0]   operand_hold;
    logic [PAIRS-1:0]   operand_forward;
    logic [PAIRS-1:0]   accumulate;
    logic [TERMS-1:0]   read_select;
    logic               read_forward;
    logic signed [39:0] read_out_real;
    logic signed [39:0] read_out_imag;
    logic signed [39:0] store_read_real;
    logic signed [39:0] store_read_imag;
    logic signed [39:0] store_operand_real;
    logic signed [39:0] store_operand_imag;
    logic               next_row_done;
    logic               entry_write;
    logic [4:0]         entry_index;
    logic [TERMS-1:0]   write_select;
    logic               row_done;
    logic [39:0]        dot_sum;
    logic [39:0]        dot_carry;

    function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
        if (!value[17] && value[16:15] != '0)
            return 16'sd32767;
        if (value[17] && (!(&value[16:15]) || value[14:0] == '0))
            return -16'sd32767;
        return value[15:0];
    endfunction

    function automatic logic [39:0] magnitude(input logic signed [39:0] value);
        return value ^ {40{value[39]}};
    endfunction

    // read a group of four store entries
    always_ff @(posedge clk) begin
        if (lane_group_read) begin
            for (int e = 0; e < GROUP; e++) begin
                group_real[e] <= store_real[GROUP * lane_group + e];
                group_imag[e] <= store_imag[GROUP * lane_group + e];
            end
        end
    end

    // shift the group, keeping one bit below the result for rounding
    always_ff @(posedge clk) begin
        if (group_pending) begin
            for (int e = 0; e < GROUP; e++) begin
                group_real_shifted[e] <= 18'(({group_real[e], 1'b0}) >>> lane_shift);
                group_imag_shifted[e] <= 18'(({group_imag[e], 1'b0}) >>> lane_shift);
            end
        end
    end

    // round and saturate to q16, and hold zero in every other cycle
    always_ff @(posedge clk) begin
        for (int e = 0; e < GROUP; e++) begin
            if (group_ready) begin
                q_real[e] <= saturate16((group_real_shifted[e] + 18'sd1) >>> 1);
                q_imag[e] <= saturate16((group_imag_shifted[e] + 18'sd1) >>> 1);
            end else begin
                q_real[e] <= '0;
                q_imag[e] <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_pending <= 1'b0;
            group_ready   <= 1'b0;
        end else begin
            group_pending <= lane_group_read;
            group_ready   <= group_pending;
        end
    end

    // Combine the lane operands. Every operand bus, the build ones included, is zero while unused, so an OR
    // replaces the mode select in front of the multipliers.
    always_comb begin
        logic signed [15:0] u0_real, u0_imag, v0_real, v0_imag;
        logic signed [15:0] u1_real, u1_imag, v1_real, v1_imag;
        u0_real = op_u0[15:0] | lane_gram[15:0];
        u0_imag = op_u0[31:16] | lane_gram[31:16];
        u1_real = op_u1[15:0] | lane_gram[15:0];
        u1_imag = op_u1[31:16] | lane_gram[31:16];
        v0_real = op_v0[15:0] | lane_row[15:0];
        v0_imag = op_v0[31:16] | lane_row[31:16];
        v1_real = op_v1[15:0] | lane_mirror[15:0];
        v1_imag = op_v1[31:16] | lane_mirror[31:16];
        lane_a[0] = u0_real;
        lane_a[1] = u0_imag;
        lane_a[2] = u0_real;
        lane_a[3] = u0_imag;
        lane_a[4] = u1_real;
        lane_a[5] = u1_imag;
        lane_a[6] = u1_real;
        lane_a[7] = u1_imag;
        lane_b[0] = v0_real;
        lane_b[1] = v0_imag;
        lane_b[2] = v0_imag;
        lane_b[3] = v0_real;
        lane_b[4] = v1_real;
        lane_b[5] = v1_imag;
        lane_b[6] = v1_imag;
        lane_b[7] = v1_real;
        for (int e = 0; e < PAIRS; e++) begin
            lane_a[2 * e]     = lane_a[2 * e] | signed'(lane_factor) | signed'(lane_u[32 * e +: 16]);
            lane_a[2 * e + 1] = lane_a[2 * e + 1] | signed'(lane_factor) | signed'(lane_u[32 * e + 16 +: 16]);
            lane_b[2 * e]     = lane_b[2 * e] | q_real[e] | signed'(lane_v[32 * e +: 16]);
            lane_b[2 * e + 1] = lane_b[2 * e + 1] | q_imag[e] | signed'(lane_v[32 * e + 16 +: 16]);
        end
    end

    // multiply
    for (genvar l = 0; l < LANES; l++) begin : g_lane
        pipelined_multiplier u_multiply (
            .clk     (clk),
            .a       (lane_a[l]),
            .b       (lane_b[l]),
            .product (product[l])
        );
        assign lane_products[32 * l +: 32] = product[l];
    end

    // carry the tags down the pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= 3; s++) begin
                build_tag[s]   <= 1'b0;
                last_tag[s]    <= 1'b0;
                product_tag[s] <= 1'b0;
                flush_tag[s]   <= 1'b0;
            end
            for (int s = 1; s <= 5; s++)
                dot_tag[s] <= 1'b0;
        end else begin
            build_tag[1]   <= op_valid;
            last_tag[1]    <= op_valid && op_last;
            product_tag[1] <= lane_product;
            flush_tag[1]   <= lane_flush;
            dot_tag[1]     <= lane_dot;
            for (int s = 2; s <= 3; s++) begin
                build_tag[s]   <= build_tag[s - 1];
                last_tag[s]    <= last_tag[s - 1];
                product_tag[s] <= product_tag[s - 1];
                flush_tag[s]   <= flush_tag[s - 1];
            end
            for (int s = 2; s <= 5; s++)
                dot_tag[s] <= dot_tag[s - 1];
        end
    end

    always_ff @(posedge clk) begin
        first_tag[1]     <= op_valid ? op_first : lane_dot_first;
        diagonal_tag[1]  <= lane_diagonal;
        first_row_tag[1] <= lane_first_row;
        index_tag[1]     <= lane_index;
        for (int s = 2; s <= 3; s++) begin
            first_tag[s]     <= first_tag[s - 1];
            diagonal_tag[s]  <= diagonal_tag[s - 1];
            first_row_tag[s] <= first_row_tag[s - 1];
            index_tag[s]     <= index_tag[s - 1];
        end
    end

    // pre-add each pair: row and mirror terms in the product, conj(u) v in the build, sums in a reduction.
    // Decode the subtract of pairs 0, 1 and 3 one stage ahead, in one copy per byte of the sums to spread the
    // fanout. The copies live in the generate block, where the keep stops synthesis from merging them.
    for (genvar c = 0; c < 4; c++) begin : g_subtract
        logic row;
        logic build;
        logic mirror;

        (* keep *)
        always_ff @(posedge clk) begin
            row    <= product_tag[1];
            build  <= build_tag[1] && !product_tag[1];
            mirror <= product_tag[1] || build_tag[1];
        end

        assign pair_subtract[c] = {mirror, 1'b0, build, row};
    end

    // Subtract by inverting the second product and carrying in one through a low bit below the sum. The sums
    // load every cycle, because each is used only in the cycle after it is formed.
    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++) begin
            logic [32:0] invert;
            logic [33:0] total;
            invert = {{9{pair_subtract[3][e]}}, {8{pair_subtract[2][e]}}, {8{pair_subtract[1][e]}},
                      {8{pair_subtract[0][e]}}};
            total = {33'(product[2 * e]), 1'b1} + {33'(product[2 * e + 1]) ^ invert, pair_subtract[0][e]};
            pair_sum[e] <= total[33:1];
        end
    end

    // Read out a store entry through a one-hot select, which keeps the index bits off the data gates
    always_comb begin
        logic [TERMS-1:0] entry;
        for (int k = 0; k < TERMS; k++)
            entry[k] = lane_index == 5'(k);
        read_out_real = '0;
        read_out_imag = '0;
        for (int k = 0; k < TERMS; k++) begin
            read_out_real = read_out_real | (entry[k] ? store_real[k] : 40'sd0);
            read_out_imag = read_out_imag | (entry[k] ? store_imag[k] : 40'sd0);
        end
    end

    always_ff @(posedge clk) begin
        if (lane_read)
            lane_read_data <= {read_out_imag, read_out_real};
    end

    // Decode the store entry that the element in stage 3 passes to the store. The mirror accumulators take
    // it at the end of stage 3, and the store is written from them in the cycle after.
    assign next_row_done = (product_tag[2] && diagonal_tag[2] && !first_row_tag[2]) || flush_tag[2];
    assign entry_write   = row_done || (product_tag[3] && !diagonal_tag[3]);
    assign entry_index   = !row_done ? index_tag[3] : flush_tag[3] ? 5'd19 : index_tag[3] - 5'd1;

    always_ff @(posedge clk) begin
        row_done <= next_row_done;
        for (int k = 0; k < TERMS; k++) begin
            read_select[k]  <= index_tag[1] == 5'(k);
            write_select[k] <= entry_write && entry_index == 5'(k);
        end
    end

    // Forward an entry that is still in the mirror accumulators: to the store read of the element two cycles
    // later, and straight to the accumulator operand of the next element (row 19 reads its entry in the cycle
    // after row 18 has formed it).
    always_ff @(posedge clk)
        read_forward <= entry_write && entry_index == index_tag[1];

    always_comb begin
        store_read_real = '0;
        store_read_imag = '0;
        for (int k = 0; k < TERMS; k++) begin
            store_read_real = store_read_real | (read_select[k] ? store_real[k] : 40'sd0);
            store_read_imag = store_read_imag | (read_select[k] ? store_imag[k] : 40'sd0);
        end
    end

    // read the store one stage early
    always_ff @(posedge clk) begin
        if (first_row_tag[2]) begin
            store_operand_real <= '0;
            store_operand_imag <= '0;
        end else if (read_forward) begin
            store_operand_real <= accumulator[2];
            store_operand_imag <= accumulator[3];
        end else begin
            store_operand_real <= store_read_real;
            store_operand_imag <= store_read_imag;
        end
    end

    // Decode the accumulator operand and enable of each pair one stage ahead. The row pairs start from the
    // store on the diagonal, the mirror pairs on every product element, and an entry formed one cycle before
    // comes from the mirror accumulators, which for a mirror pair is its own.
    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++) begin
            logic from_store;
            logic from_mirror;
            from_store         = (e < 2) ? product_tag[2] && diagonal_tag[2] : product_tag[2];
            from_mirror        = from_store && entry_write && entry_index == index_tag[2];
            operand_store[e]   <= from_store && !from_mirror;
            operand_forward[e] <= (e < 2) && from_mirror;
            operand_hold[e]    <= (!from_store && !(!product_tag[2] && first_tag[2])) || ((e >= 2) && from_mirror);
            accumulate[e]      <= product_tag[2] || build_tag[2] || dot_tag[2] || ((e >= 2) && flush_tag[2]);
        end
    end

    // accumulate: the operand is zero, the accumulator, a store entry or a forwarded entry
    always_comb begin
        for (int e = 0; e < PAIRS; e++) begin
            logic signed [39:0] operand;
            logic signed [39:0] entry;
            entry               = e[0] ? store_operand_imag : store_operand_real;
            operand             = (operand_store[e] ? entry : 40'sd0)
                                | (operand_hold[e] ? accumulator[e] : 40'sd0)
                                | (operand_forward[e] ? accumulator[2 + e % 2] : 40'sd0);
            accumulator_next[e] = operand + 40'(pair_sum[e]);
        end
    end

    // The mirror accumulators take a finished row in the cycle that writes it, which is free of mirrored
    // products, so every store write comes from them.
    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++) begin
            if (accumulate[e]) begin
                if (e >= 2 && row_done)
                    accumulator[e] <= accumulator[e % 2];
                else
                    accumulator[e] <= accumulator_next[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < TERMS; k++) begin
            if (write_select[k]) begin
                store_real[k] <= accumulator[2];
                store_imag[k] <= accumulator[3];
            end
        end
    end

    // track the largest row sum of the product
    always_ff @(posedge clk) begin
        if (product_tag[3] && first_row_tag[3] && diagonal_tag[3])
            lane_magnitude <= '0;
        else if (row_done)
            lane_magnitude <= lane_magnitude | magnitude(accumulator[0]) | magnitude(accumulator[1]);
    end

    // Add the four pair accumulators of a reduction: two levels of full adders in the first cycle, so that
    // only the second has a carry chain
    always_ff @(posedge clk) begin
        if (dot_tag[4]) begin
            logic [39:0] first_sum;
            logic [39:0] first_carry;
            first_sum   = accumulator[0] ^ accumulator[1] ^ accumulator[2];
            first_carry = ((accumulator[0] & accumulator[1]) | (accumulator[0] & accumulator[2])
                          | (accumulator[1] & accumulator[2])) << 1;
            dot_sum     <= first_sum ^ first_carry ^ accumulator[3];
            dot_carry   <= ((first_sum & first_carry) | (first_sum & accumulator[3])
                          | (first_carry & accumulator[3])) << 1;
        end
        if (dot_tag[5])
            lane_dot_sum <= dot_sum + dot_carry;
    end

    // build results
    always_ff @(posedge clk) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= last_tag[3];
    end

    assign sum0 = {41'(accumulator[1]), 41'(accumulator[0])};
    assign sum1 = {41'(accumulator[3]), 41'(accumulator[2])};

endmodule
