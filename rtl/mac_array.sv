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
    logic [PAIRS-1:0]   pair_subtract;
    logic signed [39:0] accumulator [PAIRS];
    logic signed [39:0] accumulator_next [PAIRS];
    logic [PAIRS-1:0]   operand_store;
    logic [PAIRS-1:0]   operand_hold;
    logic [PAIRS-1:0]   accumulate;
    logic [TERMS-1:0]   read_select;
    logic               read_forward;
    logic signed [39:0] store_read_real;
    logic signed [39:0] store_read_imag;
    logic signed [39:0] store_operand_real;
    logic signed [39:0] store_operand_imag;
    logic               next_row_done;
    logic               next_write;
    logic [4:0]         next_write_index;
    logic [TERMS-1:0]   write_select;
    logic signed [39:0] store_write_real;
    logic signed [39:0] store_write_imag;
    logic               row_done;
    logic signed [39:0] dot_low;
    logic signed [39:0] dot_high;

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

    // combine the lane operands: every solver operand is zero while unused, and the build operands are
    // gated here, so an OR replaces the mode select in front of the multipliers
    always_comb begin
        logic signed [15:0] u0_real, u0_imag, v0_real, v0_imag;
        logic signed [15:0] u1_real, u1_imag, v1_real, v1_imag;
        logic signed [15:0] build [8];
        for (int k = 0; k < 2; k++) begin
            build[k]     = op_valid ? op_u0[16 * k +: 16] : 16'sd0;
            build[2 + k] = op_valid ? op_u1[16 * k +: 16] : 16'sd0;
            build[4 + k] = op_valid ? op_v0[16 * k +: 16] : 16'sd0;
            build[6 + k] = op_valid ? op_v1[16 * k +: 16] : 16'sd0;
        end
        u0_real = build[0] | lane_gram[15:0];
        u0_imag = build[1] | lane_gram[31:16];
        u1_real = build[2] | lane_gram[15:0];
        u1_imag = build[3] | lane_gram[31:16];
        v0_real = build[4] | lane_row[15:0];
        v0_imag = build[5] | lane_row[31:16];
        v1_real = build[6] | lane_mirror[15:0];
        v1_imag = build[7] | lane_mirror[31:16];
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
    // Decode the add or subtract of each pair one stage ahead. The sums load every cycle, because each is
    // used only in the cycle after it is formed.
    always_ff @(posedge clk) begin
        pair_subtract[0] <= product_tag[1];
        pair_subtract[1] <= build_tag[1] && !product_tag[1];
        pair_subtract[2] <= 1'b0;
        pair_subtract[3] <= product_tag[1] || build_tag[1];
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++) begin
            if (pair_subtract[e])
                pair_sum[e] <= 33'(product[2 * e]) - 33'(product[2 * e + 1]);
            else
                pair_sum[e] <= 33'(product[2 * e]) + 33'(product[2 * e + 1]);
        end
    end

    // read out a store entry
    always_ff @(posedge clk) begin
        if (lane_read)
            lane_read_data <= {store_imag[lane_index], store_real[lane_index]};
    end

    // decode the store entry that the element in stage 2 reads and the one it writes in stage 3
    assign next_row_done    = (product_tag[2] && diagonal_tag[2] && !first_row_tag[2]) || flush_tag[2];
    assign next_write       = next_row_done || (product_tag[2] && !diagonal_tag[2]);
    assign next_write_index = !next_row_done ? index_tag[2] : flush_tag[2] ? 5'd19 : index_tag[2] - 5'd1;

    always_ff @(posedge clk) begin
        for (int k = 0; k < TERMS; k++) begin
            read_select[k]  <= index_tag[1] == 5'(k);
            write_select[k] <= next_write && next_write_index == 5'(k);
        end
        read_forward <= next_write && next_write_index == index_tag[1];
        row_done     <= next_row_done;
    end

    always_comb begin
        store_read_real = '0;
        store_read_imag = '0;
        for (int k = 0; k < TERMS; k++) begin
            store_read_real = store_read_real | (read_select[k] ? store_real[k] : 40'sd0);
            store_read_imag = store_read_imag | (read_select[k] ? store_imag[k] : 40'sd0);
        end
    end

    // read the store one stage early, taking the entry that stage 3 writes in the same cycle.
    // Row 19 reads its entry right after row 18 has written it, so the forward is needed.
    always_ff @(posedge clk) begin
        if (first_row_tag[2]) begin
            store_operand_real <= '0;
            store_operand_imag <= '0;
        end else if (read_forward) begin
            store_operand_real <= store_write_real;
            store_operand_imag <= store_write_imag;
        end else begin
            store_operand_real <= store_read_real;
            store_operand_imag <= store_read_imag;
        end
    end

    // decode the accumulator operand and enable of each pair one stage ahead:
    // the row pairs start from the store on the diagonal, the mirror pairs on every product element
    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++) begin
            logic from_store;
            from_store         = (e < 2) ? product_tag[2] && diagonal_tag[2] : product_tag[2];
            operand_store[e]   <= from_store;
            operand_hold[e]    <= !from_store && !(!product_tag[2] && first_tag[2]);
            accumulate[e]      <= ((e < 2) && product_tag[2]) || build_tag[2] || dot_tag[2];
        end
    end

    // accumulate: the operand is zero, the accumulator or a store entry
    always_comb begin
        for (int e = 0; e < PAIRS; e++) begin
            logic signed [39:0] operand;
            logic signed [39:0] entry;
            entry               = e[0] ? store_operand_imag : store_operand_real;
            operand             = (operand_store[e] ? entry : 40'sd0) | (operand_hold[e] ? accumulator[e] : 40'sd0);
            accumulator_next[e] = operand + 40'(pair_sum[e]);
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < PAIRS; e++)
            if (accumulate[e])
                accumulator[e] <= accumulator_next[e];
    end

    // write mirrored sums to their rows, and a finished row to its own entry
    assign store_write_real = row_done ? accumulator[0] : accumulator_next[2];
    assign store_write_imag = row_done ? accumulator[1] : accumulator_next[3];

    always_ff @(posedge clk) begin
        for (int k = 0; k < TERMS; k++) begin
            if (write_select[k]) begin
                store_real[k] <= store_write_real;
                store_imag[k] <= store_write_imag;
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

    // add the four pair accumulators of a reduction
    always_ff @(posedge clk) begin
        if (dot_tag[4]) begin
            dot_low  <= accumulator[0] + accumulator[1];
            dot_high <= accumulator[2] + accumulator[3];
        end
        if (dot_tag[5])
            lane_dot_sum <= dot_low + dot_high;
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
