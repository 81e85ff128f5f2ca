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
    logic       entry_mode;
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
    logic signed [39:0] accumulator [PAIRS];
    logic signed [39:0] accumulator_next [PAIRS];
    logic signed [39:0] store_read_real;
    logic signed [39:0] store_read_imag;
    logic [4:0]         store_read_index;
    logic               store_write;
    logic [4:0]         store_write_index;
    logic signed [39:0] store_write_real;
    logic signed [39:0] store_write_imag;
    logic               row_done;
    logic signed [39:0] dot_low;
    logic signed [39:0] dot_high;

    function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
        if (value > 18'sd32767)
            return 16'sd32767;
        if (value < -18'sd32767)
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

    // round and saturate to q16
    always_ff @(posedge clk) begin
        if (group_ready) begin
            for (int e = 0; e < GROUP; e++) begin
                q_real[e] <= saturate16((group_real_shifted[e] + 18'sd1) >>> 1);
                q_imag[e] <= saturate16((group_imag_shifted[e] + 18'sd1) >>> 1);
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

    // select the lane operands
    assign entry_mode = op_valid || lane_product;

    always_comb begin
        logic signed [15:0] u0_real, u0_imag, v0_real, v0_imag;
        logic signed [15:0] u1_real, u1_imag, v1_real, v1_imag;
        if (lane_product) begin
            u0_real = lane_gram[15:0];
            u0_imag = lane_gram[31:16];
            u1_real = lane_gram[15:0];
            u1_imag = lane_gram[31:16];
            v0_real = lane_row[15:0];
            v0_imag = lane_row[31:16];
            v1_real = lane_mirror[15:0];
            v1_imag = lane_mirror[31:16];
        end else begin
            u0_real = op_u0[15:0];
            u0_imag = op_u0[31:16];
            u1_real = op_u1[15:0];
            u1_imag = op_u1[31:16];
            v0_real = op_v0[15:0];
            v0_imag = op_v0[31:16];
            v1_real = op_v1[15:0];
            v1_imag = op_v1[31:16];
        end
        if (entry_mode) begin
            lane_a[0] = u0_real;
            lane_a[1] = u0_imag;
            lane_a[2] = u0_real;
            lane_a[3] = u0_imag;
            lane_a[4] = u1_real;
            lane_a[5] = u1_imag;
            lane_a[6] = u1_real;
            lane_a[7] = u1_imag;
        end else begin
            for (int e = 0; e < PAIRS; e++) begin
                lane_a[2 * e]     = lane_scale ? signed'(lane_factor) : signed'(lane_u[32 * e +: 16]);
                lane_a[2 * e + 1] = lane_scale ? signed'(lane_factor) : signed'(lane_u[32 * e + 16 +: 16]);
            end
        end
        if (entry_mode) begin
            lane_b[0] = v0_real;
            lane_b[1] = v0_imag;
            lane_b[2] = v0_imag;
            lane_b[3] = v0_real;
            lane_b[4] = v1_real;
            lane_b[5] = v1_imag;
            lane_b[6] = v1_imag;
            lane_b[7] = v1_real;
        end else begin
            for (int e = 0; e < PAIRS; e++) begin
                if (lane_scale || lane_dot_store) begin
                    lane_b[2 * e]     = q_real[e];
                    lane_b[2 * e + 1] = q_imag[e];
                end else begin
                    lane_b[2 * e]     = lane_v[32 * e +: 16];
                    lane_b[2 * e + 1] = lane_v[32 * e + 16 +: 16];
                end
            end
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

    // pre-add each pair: row and mirror terms in the product, conj(u) v in the build
    always_ff @(posedge clk) begin
        if (product_tag[2]) begin
            pair_sum[0] <= 33'(product[0]) - 33'(product[1]);
            pair_sum[1] <= 33'(product[2]) + 33'(product[3]);
            pair_sum[2] <= 33'(product[4]) + 33'(product[5]);
            pair_sum[3] <= 33'(product[6]) - 33'(product[7]);
        end else if (build_tag[2]) begin
            pair_sum[0] <= 33'(product[0]) + 33'(product[1]);
            pair_sum[1] <= 33'(product[2]) - 33'(product[3]);
            pair_sum[2] <= 33'(product[4]) + 33'(product[5]);
            pair_sum[3] <= 33'(product[6]) - 33'(product[7]);
        end else if (dot_tag[2]) begin
            for (int e = 0; e < PAIRS; e++)
                pair_sum[e] <= 33'(product[2 * e]) + 33'(product[2 * e + 1]);
        end
    end

    // read the store entry of the accumulating element, or of a read-out
    assign store_read_index = lane_read ? lane_index : index_tag[3];
    assign store_read_real  = store_real[store_read_index];
    assign store_read_imag  = store_imag[store_read_index];

    always_ff @(posedge clk) begin
        if (lane_read)
            lane_read_data <= {store_read_imag, store_read_real};
    end

    // accumulate: the operand select picks zero, the accumulator or a store entry
    always_comb begin
        logic signed [39:0] operand [PAIRS];
        for (int e = 0; e < PAIRS; e++)
            operand[e] = accumulator[e];
        if (product_tag[3]) begin
            if (diagonal_tag[3]) begin
                operand[0] = first_row_tag[3] ? 40'sd0 : store_read_real;
                operand[1] = first_row_tag[3] ? 40'sd0 : store_read_imag;
            end
            operand[2] = first_row_tag[3] ? 40'sd0 : store_read_real;
            operand[3] = first_row_tag[3] ? 40'sd0 : store_read_imag;
        end else if (first_tag[3]) begin
            for (int e = 0; e < PAIRS; e++)
                operand[e] = 40'sd0;
        end
        for (int e = 0; e < PAIRS; e++)
            accumulator_next[e] = operand[e] + 40'(pair_sum[e]);
    end

    always_ff @(posedge clk) begin
        if (product_tag[3]) begin
            accumulator[0] <= accumulator_next[0];
            accumulator[1] <= accumulator_next[1];
        end else if (build_tag[3] || dot_tag[3]) begin
            for (int e = 0; e < PAIRS; e++)
                accumulator[e] <= accumulator_next[e];
        end
    end

    // write mirrored sums to their rows, and a finished row to its own entry
    assign row_done = (product_tag[3] && diagonal_tag[3] && !first_row_tag[3]) || flush_tag[3];

    always_comb begin
        store_write       = 1'b0;
        store_write_index = index_tag[3];
        store_write_real  = accumulator_next[2];
        store_write_imag  = accumulator_next[3];
        if (row_done) begin
            store_write       = 1'b1;
            store_write_index = flush_tag[3] ? 5'd19 : index_tag[3] - 5'd1;
            store_write_real  = accumulator[0];
            store_write_imag  = accumulator[1];
        end else if (product_tag[3] && !diagonal_tag[3]) begin
            store_write = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < TERMS; k++) begin
            if (store_write && store_write_index == 5'(k)) begin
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
