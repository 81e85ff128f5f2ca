// Conjugate-gradient solver

module cg_solver (
    input  logic         clk,
    input  logic         rst_n,

    // control
    input  logic         solve_start,
    input  logic [1:0]   solve_subband,
    input  logic [3:0]   iterations,
    input  logic [30:0]  diag_load,
    output logic         solve_done,
    output logic         solve_stopped,

    // Gram memories
    output logic         gram_req,
    output logic         gram_write,
    output logic [3:0]   gram_select,
    output logic [7:0]   gram_addr,
    output logic [63:0]  gram_wdata,
    input  logic [63:0]  gram0_rdata,
    input  logic [63:0]  gram1_rdata,
    input  logic [63:0]  gram2_rdata,
    input  logic [63:0]  gram3_rdata,

    // vector memory
    output logic         vec_req,
    output logic         vec_write,
    output logic [6:0]   vec_addr,
    output logic [63:0]  vec_wdata,
    input  logic [63:0]  vec_rdata,

    // lanes
    output logic         lane_product,
    output logic         lane_diagonal,
    output logic         lane_first_row,
    output logic         lane_flush,
    output logic [4:0]   lane_index,
    output logic [31:0]  lane_gram,
    output logic [31:0]  lane_row,
    output logic [31:0]  lane_mirror,
    output logic         lane_group_read,
    output logic [2:0]   lane_group,
    output logic [4:0]   lane_shift,
    output logic         lane_dot,
    output logic         lane_dot_first,
    output logic         lane_dot_store,
    output logic         lane_scale,
    output logic [15:0]  lane_factor,
    output logic [127:0] lane_u,
    output logic [127:0] lane_v,
    output logic         lane_read,
    input  logic [39:0]  lane_magnitude,
    input  logic [39:0]  lane_dot_sum,
    input  logic [255:0] lane_products,
    input  logic [79:0]  lane_read_data,

    // coefficients
    output logic         coef_valid,
    output logic [6:0]   coef_index,
    output logic [63:0]  coef_value
);

    localparam int TERMS = 20;
    localparam int TRIANGLE = 210;

    // warm start, in cycles after solve_start
    localparam int WARM_PRODUCT = 43;
    localparam int WARM_RESIDUAL = 265;
    localparam int WARM_SQUARE = 291;
    localparam int WARM_NORM = 304;
    localparam int FIRST_PRODUCT = 295;

    // iteration, in cycles after the first Gram read of its product
    localparam int ITERATION = 280;
    localparam int UPDATE_START = 26;
    localparam int RECORD_WRITE = 100;
    localparam int OLD_RECIPROCAL = 109;
    localparam int Q_SHIFT = 220;
    localparam int CURVATURE = 221;
    localparam int ALPHA_RECIPROCAL = 234;
    localparam int ALPHA_NORM = 250;
    localparam int RESIDUAL_UPDATE = 251;
    localparam int SQUARE = 263;
    localparam int RR_NORM = 276;
    localparam int BETA_NORM = 279;
    localparam int FINAL_START = 252;
    localparam int FINAL_DONE = 321;

    localparam logic [6:0] VEC_DIRECTION0 = 7'd20;
    localparam logic [6:0] VEC_DIRECTION1 = 7'd40;
    localparam logic [6:0] VEC_RECORD = 7'd64;

    // seed table, round(2^21 / (65 + 2k))
    typedef logic [15:0] seed_table_t [32];

    function automatic seed_table_t make_seed_table();
        seed_table_t table_value;
        for (int k = 0; k < 32; k++)
            table_value[k] = 16'(((1 << 22) + 65 + 2 * k) / (130 + 4 * k));
        return table_value;
    endfunction

    localparam seed_table_t SEED = make_seed_table();

    // ------------------------------------------------------------------
    // helpers

    // find the leading one from an OR over the bits above each bit, not by a priority chain
    function automatic logic [5:0] length_of(input logic [39:0] magnitude);
        logic [39:0] above;
        logic [5:0]  length;
        above[39] = 1'b0;
        for (int b = 38; b >= 0; b--)
            above[b] = above[b + 1] | magnitude[b + 1];
        length = 6'd0;
        for (int b = 0; b < 40; b++)
            if (magnitude[b] && !above[b])
                length = length | 6'(b + 1);
        return length;
    endfunction

    // max(len - 15, 0), encoded from the leading one like the length itself
    function automatic logic [4:0] shift_of(input logic [39:0] magnitude);
        logic [39:0] above;
        logic [4:0]  shift;
        above[39] = 1'b0;
        for (int b = 38; b >= 0; b--)
            above[b] = above[b + 1] | magnitude[b + 1];
        shift = 5'd0;
        for (int b = 15; b < 40; b++)
            if (magnitude[b] && !above[b])
                shift = shift | 5'(b - 14);
        return shift;
    endfunction

    function automatic logic [39:0] magnitude40(input logic signed [39:0] value);
        return value ^ {40{value[39]}};
    endfunction

    function automatic logic [39:0] magnitude32(input logic signed [31:0] value);
        return 40'(value ^ {32{value[31]}});
    endfunction

    function automatic logic signed [11:0] clip(input logic signed [11:0] shift,
                                                input logic signed [11:0] low,
                                                input logic signed [11:0] high);
        if (shift < low)
            return low;
        if (shift > high)
            return high;
        return shift;
    endfunction

    function automatic logic signed [11:0] maximum(input logic signed [11:0] a,
                                                   input logic signed [11:0] b);
        return (a > b) ? a : b;
    endfunction

    // saturate from the bits above the result, so that no comparator follows the adder
    function automatic logic signed [31:0] saturate(input logic signed [40:0] value, input logic narrow);
        logic upper_zero;
        logic upper_ones;
        logic lower_zero;
        upper_zero = narrow ? value[40:15] == '0 : value[40:31] == '0;
        upper_ones = narrow ? &value[40:15] : &value[40:31];
        lower_zero = narrow ? value[14:0] == '0 : value[30:0] == '0;
        if (!value[40] && !upper_zero)
            return narrow ? 32'sd32767 : 32'sd2147483647;
        if (value[40] && (!upper_ones || lower_zero))
            return narrow ? -32'sd32767 : -32'sd2147483647;
        return value[31:0];
    endfunction

    // sat16(round(v, -1)) of a value with one bit below the result: only the low 17 bits are incremented,
    // and the limits are found from the bits above them
    function automatic logic signed [15:0] round_saturate16(input logic signed [32:0] value);
        logic [16:0] low;
        low = value[16:0] + 17'd1;
        if (!value[32] && (value[31:16] != '0 || value[15:0] == 16'hffff))
            return 16'sd32767;
        if (value[32] && (!(&value[31:16]) || value[15:0] == '0))
            return -16'sd32767;
        return low[16:1];
    endfunction

    function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
        if (!value[32] && value[31:15] != '0)
            return 16'sd32767;
        if (value[32] && (!(&value[31:15]) || value[14:0] == '0))
            return -16'sd32767;
        return value[15:0];
    endfunction

    // ------------------------------------------------------------------
    // solve state and the two time bases

    logic               busy;
    logic               accept;
    logic [8:0]         solve_cycle;
    logic               warm;
    logic               iterating;
    logic [8:0]         iteration_cycle;
    logic [3:0]         iteration;
    logic [1:0]         subband;
    logic [3:0]         iteration_count;
    logic [30:0]        load;
    logic               stopped;

    logic signed [3:0]  scale [TERMS];

    assign accept = solve_start && !busy;

    function automatic logic warm_at(input logic running, input logic [8:0] now, input int cycle);
        return running && int'(now) == cycle;
    endfunction

    function automatic logic iteration_at(input logic running, input logic [8:0] now, input int cycle);
        return running && int'(now) == cycle;
    endfunction

    function automatic logic cycle_within(input logic running, input logic [8:0] now, input int first,
                                          input int count);
        return running && int'(now) >= first && int'(now) < first + count;
    endfunction

    logic       iteration_end;
    logic       final_done;
    logic       busy_next;
    logic       warm_next;
    logic [8:0] solve_cycle_next;
    logic       busy_run;
    logic       warm_run;
    logic [8:0] solve_cycle_run;
    logic       iterating_next;
    logic [8:0] iteration_cycle_next;
    logic [3:0] iteration_next;
    logic       last_iteration_next;

    // form the next state, so that every schedule decode can be registered from it. The decodes take the
    // state without solve_start: a start changes no decode, because the solver is idle and the first event
    // of a solve is in its cycle 40, so the start pulse stays out of the decode logic.
    always_comb begin
        busy_run             = busy;
        warm_run             = warm;
        solve_cycle_run      = solve_cycle;
        iterating_next       = iterating;
        iteration_cycle_next = iteration_cycle;
        iteration_next       = iteration;
        if (final_done) begin
            busy_run       = 1'b0;
            iterating_next = 1'b0;
        end else begin
            if (warm) begin
                solve_cycle_run = solve_cycle + 9'd1;
                warm_run        = solve_cycle != 9'(WARM_NORM);
            end
            if (warm_at(warm, solve_cycle, FIRST_PRODUCT - 1)) begin
                iterating_next       = 1'b1;
                iteration_cycle_next = '0;
                iteration_next       = 4'd1;
            end else if (iteration_end) begin
                iteration_cycle_next = '0;
                iteration_next       = iteration + 4'd1;
            end else if (iterating) begin
                iteration_cycle_next = iteration_cycle + 9'd1;
            end
        end
        busy_next           = accept || busy_run;
        warm_next           = accept || warm_run;
        solve_cycle_next    = accept ? 9'd1 : solve_cycle_run;
        last_iteration_next = iteration_next == iteration_count;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy            <= 1'b0;
            warm            <= 1'b0;
            solve_cycle     <= '0;
            iterating       <= 1'b0;
            iteration_cycle <= '0;
            iteration       <= '0;
            solve_done      <= 1'b0;
        end else begin
            busy            <= busy_next;
            warm            <= warm_next;
            solve_cycle     <= solve_cycle_next;
            iterating       <= iterating_next;
            iteration_cycle <= iteration_cycle_next;
            iteration       <= iteration_next;
            solve_done      <= final_done;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            subband         <= solve_subband;
            iteration_count <= iterations;
            load            <= diag_load;
        end
    end

    logic       at_update_start;
    logic       at_record;
    logic       at_old_reciprocal;
    logic       at_old_reciprocal_done;
    logic       at_q_shift;
    logic       at_alpha_reciprocal;
    logic       at_alpha_select;
    logic       at_alpha_norm;
    logic       at_product_norm;
    logic       at_curvature_exponent;
    logic       at_alpha_exponent;
    logic       at_rr_exponent;
    logic       at_beta_exponent;
    logic       at_residual_update;
    logic       at_square;
    logic       at_rr_norm;
    logic       at_beta_select;
    logic       at_beta_norm;
    logic       at_direction_bound;
    logic       at_direction_shift;
    logic       at_final_start;
    logic       at_warm_stream;
    logic       at_warm_direction;
    logic       at_warm_exponent;
    logic       start_product;
    logic       start_stream;
    logic       start_residual;
    logic       curvature_group;
    logic [2:0] curvature_index;
    logic       update_group;
    logic [2:0] update_index;
    logic       square_group;
    logic [2:0] square_index;
    logic       iteration_more;
    logic       square_warm;
    logic       square_group_next;
    logic [2:0] square_index_next;

    assign iteration_more = iterating_next && !last_iteration_next;
    assign square_warm       = cycle_within(warm_run, solve_cycle_run, WARM_SQUARE, 5);
    assign square_group_next = square_warm || cycle_within(iteration_more, iteration_cycle_next, SQUARE, 5);
    assign square_index_next = square_warm ? 3'(solve_cycle_run - 9'(WARM_SQUARE))
                                           : 3'(iteration_cycle_next - 9'(SQUARE));

    // decode the schedule one cycle ahead, from the next state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            iteration_end          <= 1'b0;
            final_done             <= 1'b0;
            at_update_start        <= 1'b0;
            at_record              <= 1'b0;
            at_old_reciprocal      <= 1'b0;
            at_old_reciprocal_done <= 1'b0;
            at_q_shift             <= 1'b0;
            at_alpha_reciprocal    <= 1'b0;
            at_alpha_select        <= 1'b0;
            at_alpha_norm          <= 1'b0;
            at_product_norm        <= 1'b0;
            at_residual_update     <= 1'b0;
            at_square              <= 1'b0;
            at_rr_norm             <= 1'b0;
            at_beta_select         <= 1'b0;
            at_beta_norm           <= 1'b0;
            at_direction_bound     <= 1'b0;
            at_direction_shift     <= 1'b0;
            at_final_start         <= 1'b0;
            at_warm_stream         <= 1'b0;
            at_warm_direction      <= 1'b0;
            at_warm_exponent       <= 1'b0;
            start_product          <= 1'b0;
            start_stream           <= 1'b0;
            start_residual         <= 1'b0;
            curvature_group        <= 1'b0;
            update_group           <= 1'b0;
            square_group           <= 1'b0;
        end else begin
            iteration_end          <= iteration_at(iteration_more, iteration_cycle_next, ITERATION - 1);
            final_done             <= iteration_at(iterating_next, iteration_cycle_next, FINAL_DONE - 1)
                                      && last_iteration_next;
            at_update_start        <= iteration_at(iterating_next, iteration_cycle_next, UPDATE_START - 1)
                                      && iteration_next != 4'd1;
            at_record              <= iteration_at(iterating_next, iteration_cycle_next, RECORD_WRITE - 1);
            at_old_reciprocal      <= iteration_at(iterating_next, iteration_cycle_next, OLD_RECIPROCAL);
            at_old_reciprocal_done <= iteration_at(iterating_next, iteration_cycle_next, OLD_RECIPROCAL + 14);
            at_q_shift             <= iteration_at(iterating_next, iteration_cycle_next, Q_SHIFT);
            at_alpha_reciprocal    <= iteration_at(iterating_next, iteration_cycle_next, ALPHA_RECIPROCAL);
            at_alpha_select        <= iteration_at(iterating_next, iteration_cycle_next, ALPHA_NORM - 3);
            at_alpha_norm          <= iteration_at(iterating_next, iteration_cycle_next, ALPHA_NORM);
            at_product_norm        <= iteration_at(iterating_next, iteration_cycle_next, ALPHA_NORM)
                                      || iteration_at(iteration_more, iteration_cycle_next, BETA_NORM);
            at_residual_update     <= iteration_at(iteration_more, iteration_cycle_next, RESIDUAL_UPDATE);
            at_square              <= iteration_at(iteration_more, iteration_cycle_next, SQUARE)
                                      || warm_at(warm_run, solve_cycle_run, WARM_SQUARE);
            at_rr_norm             <= iteration_at(iteration_more, iteration_cycle_next, RR_NORM)
                                      || warm_at(warm_run, solve_cycle_run, WARM_NORM);
            at_beta_select         <= iteration_at(iteration_more, iteration_cycle_next, BETA_NORM - 3);
            at_beta_norm           <= iteration_at(iteration_more, iteration_cycle_next, BETA_NORM);
            at_direction_bound     <= iteration_at(iterating_next, iteration_cycle_next, 0);
            at_direction_shift     <= iteration_at(iterating_next, iteration_cycle_next, 1);
            at_final_start         <= iteration_at(iterating_next, iteration_cycle_next, FINAL_START - 1)
                                      && last_iteration_next;
            at_warm_stream         <= warm_at(warm_run, solve_cycle_run, WARM_PRODUCT - 3);
            at_warm_direction      <= warm_at(warm_run, solve_cycle_run, WARM_PRODUCT - 1);
            at_warm_exponent       <= warm_at(warm_run, solve_cycle_run, WARM_RESIDUAL - 2);
            start_product          <= warm_at(warm_run, solve_cycle_run, WARM_PRODUCT - 1)
                                      || warm_at(warm_run, solve_cycle_run, FIRST_PRODUCT - 1)
                                      || iteration_at(iteration_more, iteration_cycle_next, ITERATION - 1);
            start_stream           <= warm_at(warm_run, solve_cycle_run, WARM_PRODUCT - 3)
                                      || warm_at(warm_run, solve_cycle_run, FIRST_PRODUCT - 3)
                                      || iteration_at(iteration_more, iteration_cycle_next, ITERATION - 3);
            start_residual         <= warm_at(warm_run, solve_cycle_run, WARM_RESIDUAL - 1);

            // pAp: store groups read in 221 to 225, lane operands in 224 to 228
            curvature_group        <= cycle_within(iterating_next, iteration_cycle_next, CURVATURE - 1, 5);

            // residual update: store groups read in 251 to 255, lane operands in 254 to 258
            update_group           <= cycle_within(iteration_more, iteration_cycle_next, RESIDUAL_UPDATE - 1, 5);

            // residual norm: residual groups read in 263 to 267 (291 to 295 in the warm start)
            square_group           <= square_group_next;
        end
        curvature_index <= 3'(iteration_cycle_next - 9'(CURVATURE - 1));
        update_index    <= 3'(iteration_cycle_next - 9'(RESIDUAL_UPDATE - 1));
        square_index    <= square_index_next;
    end

    // exponent adds, one cycle after each normalize
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            at_curvature_exponent <= 1'b0;
            at_alpha_exponent     <= 1'b0;
            at_rr_exponent        <= 1'b0;
            at_beta_exponent      <= 1'b0;
        end else begin
            at_curvature_exponent <= at_alpha_reciprocal;
            at_alpha_exponent     <= at_alpha_norm;
            at_rr_exponent        <= at_rr_norm;
            at_beta_exponent      <= at_beta_norm;
        end
    end

    // ------------------------------------------------------------------
    // memory read data, registered at once

    logic [1:0]  gram_pending;
    logic [1:0]  vec_pending;
    logic [63:0] gram_data;
    logic [63:0] vec_data;
    logic [63:0] gram_rdata;

    always_comb begin
        case (subband)
            2'd0:    gram_rdata = gram0_rdata;
            2'd1:    gram_rdata = gram1_rdata;
            2'd2:    gram_rdata = gram2_rdata;
            default: gram_rdata = gram3_rdata;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gram_pending <= '0;
            vec_pending  <= '0;
        end else begin
            gram_pending <= {gram_pending[0], gram_req && !gram_write};
            vec_pending  <= {vec_pending[0], vec_req && !vec_write};
        end
    end

    always_ff @(posedge clk) begin
        if (gram_pending[1])
            gram_data <= gram_rdata;
        if (vec_pending[1])
            vec_data <= vec_rdata;
    end

    // ------------------------------------------------------------------
    // requests for the next cycle, collected from the steps below

    logic        scan_request;
    logic [7:0]  scan_address;
    logic        product_request;
    logic [7:0]  product_address;
    logic        residual_request;
    logic [7:0]  residual_address;
    logic        final_write;
    logic [7:0]  final_address;
    logic [63:0] update_data;

    logic        copy_write;
    logic [6:0]  copy_address;
    logic        stream_vec_read;
    logic [6:0]  stream_vec_read_address;
    logic        stream_vec_write;
    logic [6:0]  stream_vec_write_address;
    logic        update_vec_read;
    logic        update_vec_write;
    logic [6:0]  update_vec_address;
    logic        record_write;
    logic [6:0]  record_address;
    logic [63:0] record_data;

    logic signed [31:0] stage_out_real;
    logic signed [31:0] stage_out_imag;

    logic        gram_request_next;
    logic [1:0]  request_subband;
    assign gram_request_next = scan_request || product_request || residual_request || final_write;
    assign request_subband   = accept ? solve_subband : subband;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gram_req    <= 1'b0;
            gram_write  <= 1'b0;
            gram_select <= '0;
            gram_addr   <= '0;
            gram_wdata  <= '0;
        end else begin
            gram_req    <= gram_request_next;
            gram_write  <= final_write;
            gram_select <= gram_request_next ? 4'(1 << request_subband) : 4'd0;
            gram_addr   <= (scan_request ? scan_address : 8'd0)
                         | (product_request ? product_address : 8'd0)
                         | (residual_request ? residual_address : 8'd0)
                         | (final_write ? final_address : 8'd0);
            gram_wdata  <= final_write ? update_data : 64'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vec_req   <= 1'b0;
            vec_write <= 1'b0;
            vec_addr  <= '0;
            vec_wdata <= '0;
        end else begin
            vec_req   <= copy_write || stream_vec_read || stream_vec_write || update_vec_read
                      || update_vec_write || record_write;
            vec_write <= copy_write || stream_vec_write || update_vec_write || record_write;
            vec_addr  <= (copy_write ? copy_address : 7'd0)
                       | (stream_vec_read ? stream_vec_read_address : 7'd0)
                       | (stream_vec_write ? stream_vec_write_address : 7'd0)
                       | ((update_vec_read || update_vec_write) ? update_vec_address : 7'd0)
                       | (record_write ? record_address : 7'd0);
            vec_wdata <= (copy_write ? gram_data : 64'd0)
                       | (stream_vec_write ? {32'd0, stage_out_imag[15:0], stage_out_real[15:0]} : 64'd0)
                       | (update_vec_write ? update_data : 64'd0)
                       | (record_write ? record_data : 64'd0);
        end
    end

    // ------------------------------------------------------------------
    // scan: scales, then x, then c, with their largest lengths

    logic [5:0]         scan_count;
    logic               scan_run;
    logic [5:0]         scan_item;
    logic               scan_valid [0:3];
    logic [5:0]         scan_tag [0:3];
    logic [4:0]         scan_term;
    logic signed [11:0] scan_length;
    logic signed [11:0] x_length;
    logic signed [11:0] c_length;

    assign scan_item    = accept ? 6'd0 : scan_count;
    assign scan_request = accept || scan_run;
    assign scan_address = (scan_item < 6'd2)  ? 8'd250 + 8'(scan_item)
                        : (scan_item < 6'd22) ? 8'd228 + 8'(scan_item)
                        : 8'd188 + 8'(scan_item);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_run   <= 1'b0;
            scan_count <= '0;
        end else if (scan_request) begin
            scan_count <= scan_item + 6'd1;
            scan_run   <= scan_item != 6'd41;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 3; s++)
                scan_valid[s] <= 1'b0;
        end else begin
            scan_valid[0] <= scan_request;
            for (int s = 1; s <= 3; s++)
                scan_valid[s] <= scan_valid[s - 1];
        end
        scan_tag[0] <= scan_item;
        for (int s = 1; s <= 3; s++)
            scan_tag[s] <= scan_tag[s - 1];
    end

    // the lengths are registered with their tags and scales, and the largest is updated in the stage after.
    // The scales of a word are written two cycles before the first term that needs them.
    logic               length_valid;
    logic [5:0]         length_tag;
    logic signed [3:0]  length_scale;
    logic signed [11:0] length_value;

    assign scan_term   = (scan_tag[3] < 6'd22) ? 5'(scan_tag[3] - 6'd2) : 5'(scan_tag[3] - 6'd22);
    assign scan_length = 12'(length_of(magnitude32(gram_data[31:0]) | magnitude32(gram_data[63:32])));

    always_ff @(posedge clk) begin
        if (scan_valid[3]) begin
            if (scan_tag[3] == 6'd0) begin
                for (int q = 0; q < 10; q++)
                    scale[q] <= gram_data[6 * q +: 4];
            end else if (scan_tag[3] == 6'd1) begin
                for (int q = 0; q < 10; q++)
                    scale[10 + q] <= gram_data[6 * q +: 4];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            length_valid <= 1'b0;
        else
            length_valid <= scan_valid[3] && scan_tag[3] >= 6'd2;
        length_tag   <= scan_tag[3];
        length_scale <= scale[scan_term];
        length_value <= scan_length;
    end

    // scale each length, then keep the largest in the next stage
    logic               scaled_valid;
    logic               scaled_x;
    logic               scaled_first;
    logic signed [11:0] scaled_length;

    always_ff @(posedge clk) begin
        if (!rst_n)
            scaled_valid <= 1'b0;
        else
            scaled_valid <= length_valid;
        scaled_x      <= length_tag < 6'd22;
        scaled_first  <= length_tag == 6'd2 || length_tag == 6'd22;
        scaled_length <= (length_tag < 6'd22) ? length_value - 12'(length_scale)
                                              : length_value + 12'(length_scale);
    end

    always_ff @(posedge clk) begin
        if (scaled_valid) begin
            if (scaled_x) begin
                if (scaled_first || scaled_length > x_length)
                    x_length <= scaled_length;
            end else begin
                if (scaled_first || scaled_length > c_length)
                    c_length <= scaled_length;
            end
        end
    end

    // copy x to the vector memory as it arrives
    assign copy_write   = scan_valid[3] && scan_tag[3] >= 6'd2 && scan_tag[3] < 6'd22;
    assign copy_address = 7'(scan_term);

    // ------------------------------------------------------------------
    // exponents, scalars and register files

    logic signed [11:0] ep;
    logic signed [11:0] er;
    logic signed [11:0] ea;
    logic signed [11:0] eq;
    logic signed [11:0] eb;
    logic signed [11:0] ep_step;
    logic signed [11:0] ep_bound;
    logic signed [11:0] rr_exponent;
    logic signed [11:0] rr_old_exponent;
    logic [15:0]        rr_mantissa;
    logic [15:0]        alpha;
    logic [15:0]        beta;
    logic [15:0]        rr_reciprocal;
    logic [5:0]         r_length;
    logic [5:0]         p_length;
    logic [4:0]         q_shift;
    logic [4:0]         square_shift;
    logic               direction_buffer;
    logic               step_buffer;

    logic signed [31:0] residual_real [TERMS];
    logic signed [31:0] residual_imag [TERMS];
    logic signed [15:0] direction_real [TERMS];
    logic signed [15:0] direction_imag [TERMS];
    logic [39:0]        r_magnitude;
    logic [39:0]        p_magnitude;

    // ------------------------------------------------------------------
    // solver multipliers

    logic signed [15:0] multiplier_a [2];
    logic signed [15:0] multiplier_b [2];
    logic signed [31:0] multiplier_product [2];

    for (genvar m = 0; m < 2; m++) begin : g_multiplier
        pipelined_multiplier u_multiply (
            .clk     (clk),
            .a       (multiplier_a[m]),
            .b       (multiplier_b[m]),
            .product (multiplier_product[m])
        );
    end

    // ------------------------------------------------------------------
    // element stage: round(A, ka) +/- round(B, kb), saturated to 16 or 32 bits, in three cycles

    logic signed [31:0] stage_a_real;
    logic signed [31:0] stage_a_imag;
    logic [6:0]         stage_a_amount;
    logic signed [39:0] stage_b_real;
    logic signed [39:0] stage_b_imag;
    logic [6:0]         stage_b_amount;
    logic               stage_valid;
    logic               stage_subtract;
    logic               stage_narrow;

    logic signed [40:0] stage_ta_real;
    logic signed [40:0] stage_ta_imag;
    logic signed [40:0] stage_tb_real;
    logic signed [40:0] stage_tb_imag;
    logic signed [40:0] stage_sum_real;
    logic signed [40:0] stage_sum_imag;
    logic [1:0]         stage_valid_tag;
    logic [1:0]         stage_narrow_tag;

    // keep one bit below the result for rounding; A may move left by up to 30.
    // The shift registers hold right-shift amounts (30 - k for A, -k for B), so that no subtraction
    // sits between the operand select and the shifter.
    function automatic logic signed [40:0] shift_left_or_right(input logic signed [31:0] value,
                                                               input logic [6:0] amount);
        logic signed [62:0] wide;
        wide = {value, 31'd0};
        return 41'(wide >>> amount);
    endfunction

    // a subtrahend arrives inverted with a one below it, which shifts to the inverse of the shifted value
    function automatic logic signed [40:0] shift_right(input logic signed [39:0] value, input logic [6:0] amount,
                                                       input logic fill);
        logic signed [40:0] wide;
        wide = {value, fill};
        return wide >>> amount;
    endfunction

    // round(a, -1) + round(b, -1), or with b inverted round(a, -1) - round(NOT b, -1): both rounding bits go
    // into a carry-save row, so that one adder remains. Neither operand is ever 2^40 - 1 or its inverse, so
    // the halves do not wrap.
    function automatic logic signed [40:0] round_add(input logic signed [40:0] a, input logic signed [40:0] b);
        logic [40:0] half_a;
        logic [40:0] half_b;
        logic [40:0] low;
        logic [40:0] sum;
        logic [40:0] carry;
        half_a = a >>> 1;
        half_b = b >>> 1;
        low    = {39'd0, a[0] & b[0], a[0] ^ b[0]};
        sum    = half_a ^ half_b ^ low;
        carry  = ((half_a & half_b) | (half_a & low) | (half_b & low)) << 1;
        return sum + carry;
    endfunction

    function automatic logic [6:0] amount_a(input logic signed [11:0] shift);
        return 7'(12'sd30 - shift);
    endfunction

    function automatic logic [6:0] amount_b(input logic signed [11:0] shift);
        return 7'(-shift);
    endfunction

    always_ff @(posedge clk) begin
        stage_ta_real <= shift_left_or_right(stage_a_real, stage_a_amount);
        stage_ta_imag <= shift_left_or_right(stage_a_imag, stage_a_amount);
        stage_tb_real <= shift_right(stage_b_real, stage_b_amount, stage_subtract);
        stage_tb_imag <= shift_right(stage_b_imag, stage_b_amount, stage_subtract);

        stage_sum_real <= round_add(stage_ta_real, stage_tb_real);
        stage_sum_imag <= round_add(stage_ta_imag, stage_tb_imag);

        stage_narrow_tag   <= {stage_narrow_tag[0], stage_narrow};
        if (stage_valid_tag[1]) begin
            stage_out_real <= saturate(stage_sum_real, stage_narrow_tag[1]);
            stage_out_imag <= saturate(stage_sum_imag, stage_narrow_tag[1]);
        end
    end

    // ------------------------------------------------------------------
    // product: 210 Gram reads in word order, scaled to the lane view

    logic [7:0] product_count;
    logic       product_run;
    logic [7:0] product_item;
    logic [4:0] product_i;
    logic [4:0] product_j;
    logic [4:0] issue_i;
    logic [4:0] issue_j;
    logic       issue_flush;

    assign product_item    = start_product ? 8'd0 : product_count;
    assign product_request = start_product || (product_run && product_count < 8'(TRIANGLE));
    assign product_address = product_item;
    assign issue_i         = start_product ? 5'd0 : product_i;
    assign issue_j         = start_product ? 5'd0 : product_j;
    assign issue_flush     = product_run && product_count == 8'(TRIANGLE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_run   <= 1'b0;
            product_count <= '0;
        end else if (start_product || product_run) begin
            product_count <= product_item + 8'd1;
            product_run   <= product_item != 8'(TRIANGLE);
        end
    end

    // step to the next word of the triangle
    always_ff @(posedge clk) begin
        if (product_request) begin
            if (issue_j == 5'd19) begin
                product_i <= issue_i + 5'd1;
                product_j <= issue_i + 5'd1;
            end else begin
                product_i <= issue_i;
                product_j <= issue_j + 5'd1;
            end
        end
    end

    // element tags, stage s is s cycles after the request
    logic       element_valid [0:5];
    logic       element_flush [0:5];
    logic [4:0] element_i [0:5];
    logic [4:0] element_j [0:5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 5; s++) begin
                element_valid[s] <= 1'b0;
                element_flush[s] <= 1'b0;
            end
        end else begin
            element_valid[0] <= product_request;
            element_flush[0] <= issue_flush;
            for (int s = 1; s <= 5; s++) begin
                element_valid[s] <= element_valid[s - 1];
                element_flush[s] <= element_flush[s - 1];
            end
        end
        element_i[0] <= issue_i;
        element_j[0] <= issue_j;
        for (int s = 1; s <= 5; s++) begin
            element_i[s] <= element_i[s - 1];
            element_j[s] <= element_j[s - 1];
        end
    end

    // stage 3: add the diagonal load and form the scale shift
    logic signed [32:0] gram_loaded_real;
    logic signed [32:0] gram_loaded_imag;
    logic signed [5:0]  gram_shift;

    logic element_diagonal;

    always_ff @(posedge clk) begin
        element_diagonal <= element_i[2] == element_j[2];
        gram_loaded_real <= 33'(signed'(gram_data[31:0]))
                          + (element_diagonal ? 33'(load) : 33'sd0);
        gram_loaded_imag <= 33'(signed'(gram_data[63:32]));
        gram_shift       <= 6'(scale[element_i[3]]) + 6'(scale[element_j[3]]);
    end

    // stage 4: shift, keeping one bit below the result
    logic signed [48:0] gram_shifted_real;
    logic signed [48:0] gram_shifted_imag;
    logic [5:0]         gram_amount;

    assign gram_amount = 6'(6'sd15 - gram_shift);

    always_ff @(posedge clk) begin
        gram_shifted_real <= $signed({gram_loaded_real, 16'd0}) >>> gram_amount;
        gram_shifted_imag <= $signed({gram_loaded_imag, 16'd0}) >>> gram_amount;
    end

    // stage 5: round, saturate and load the lane operands
    function automatic logic signed [15:0] round16(input logic signed [48:0] value);
        logic signed [48:0] rounded;
        rounded = (value + 49'sd1) >>> 1;
        if (!rounded[48] && rounded[47:15] != '0)
            return 16'sd32767;
        if (rounded[48] && (!(&rounded[47:15]) || rounded[14:0] == '0))
            return -16'sd32767;
        return rounded[15:0];
    endfunction

    logic        residual_lane_read;
    logic [4:0]  residual_lane_index;
    logic [31:0] mirror_direction;

    // read P(i) a stage early; rows 1 to 19 start long after the stream has written their direction
    always_ff @(posedge clk) begin
        mirror_direction <= {direction_imag[element_i[4]], direction_real[element_i[4]]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_product <= 1'b0;
            lane_flush   <= 1'b0;
            lane_read    <= 1'b0;
        end else begin
            lane_product <= element_valid[5];
            lane_flush   <= element_flush[5];
            lane_read    <= residual_lane_read;
        end
        lane_diagonal  <= element_i[5] == element_j[5];
        lane_first_row <= element_i[5] == 5'd0;
        lane_index     <= residual_lane_read ? residual_lane_index : element_j[5];

        // clear the operands outside the product, because the lanes OR their sources together.
        // Row 0 takes its direction straight from the stream that forms it.
        if (!element_valid[5]) begin
            lane_gram   <= '0;
            lane_row    <= '0;
            lane_mirror <= '0;
        end else if (element_i[5] == 5'd0) begin
            lane_gram <= {round16(gram_shifted_imag), round16(gram_shifted_real)};
            lane_row <= {stage_out_imag[15:0], stage_out_real[15:0]};
            if (element_j[5] == 5'd0)
                lane_mirror <= {stage_out_imag[15:0], stage_out_real[15:0]};
        end else begin
            lane_gram   <= {round16(gram_shifted_imag), round16(gram_shifted_real)};
            lane_row    <= {direction_imag[element_j[5]], direction_real[element_j[5]]};
            lane_mirror <= mirror_direction;
        end
    end

    // ------------------------------------------------------------------
    // direction stream: P(j) = round(R(j), ka) + round(beta P(j), kb), or y0 from X(j)

    logic [4:0]  stream_count;
    logic        stream_run;
    logic        stream_from_x;
    logic        stream_no_beta;
    logic        stream_valid [0:6];
    logic [4:0]  stream_j [0:6];
    logic signed [15:0] stream_p_real;
    logic signed [15:0] stream_p_imag;
    logic signed [31:0] stream_r_real;
    logic signed [31:0] stream_r_imag;
    logic [6:0]         stream_x_amount;
    logic [6:0]         stream_r_amount;
    logic [6:0]         stream_p_amount;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stream_run   <= 1'b0;
            stream_count <= '0;
        end else if (start_stream) begin
            stream_run   <= 1'b1;
            stream_count <= '0;
        end else if (stream_run) begin
            stream_count <= stream_count + 5'd1;
            stream_run   <= stream_count != 5'd19;
        end
    end

    always_ff @(posedge clk) begin
        if (start_stream) begin
            stream_from_x  <= at_warm_stream;
            stream_no_beta <= warm;
        end
    end

    logic stream_from_x_next;
    logic stream_no_beta_next;
    assign stream_from_x_next  = start_stream ? at_warm_stream : stream_from_x;
    assign stream_no_beta_next = start_stream ? warm : stream_no_beta;

    // stage s of element j is cycle T0 + j - 2 + s, where T0 is the product's first read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 6; s++)
                stream_valid[s] <= 1'b0;
        end else begin
            stream_valid[0] <= stream_run;
            for (int s = 1; s <= 6; s++)
                stream_valid[s] <= stream_valid[s - 1];
        end
        stream_j[0] <= stream_count;
        for (int s = 1; s <= 6; s++)
            stream_j[s] <= stream_j[s - 1];
    end

    // stage 0: request X(j)
    assign stream_vec_read         = stream_run && stream_from_x;
    assign stream_vec_read_address = 7'(stream_count);

    // stage 1: read the old direction
    always_ff @(posedge clk) begin
        stream_p_real <= direction_real[stream_j[0]];
        stream_p_imag <= direction_imag[stream_j[0]];
    end

    // stage 2: read the term scale, stage 3: read the residual and the start vector's shift
    logic signed [3:0] stream_scale;

    always_ff @(posedge clk) begin
        stream_scale <= scale[stream_j[1]];
    end

    always_ff @(posedge clk) begin
        stream_r_real  <= residual_real[stream_j[2]];
        stream_r_imag  <= residual_imag[stream_j[2]];
        stream_x_amount <= amount_a(clip(12'sd15 - x_length - 12'(stream_scale), -12'sd32, 12'sd15));
    end

    // stage 7: write the direction, its copy in the vector memory, and its length
    always_ff @(posedge clk) begin
        if (stream_valid[6]) begin
            direction_real[stream_j[6]] <= stage_out_real[15:0];
            direction_imag[stream_j[6]] <= stage_out_imag[15:0];
            if (stream_j[6] == 5'd0)
                p_magnitude <= magnitude32(stage_out_real) | magnitude32(stage_out_imag);
            else
                p_magnitude <= p_magnitude | magnitude32(stage_out_real) | magnitude32(stage_out_imag);
        end
    end

    assign stream_vec_write         = stream_valid[6] && !stream_from_x;
    assign stream_vec_write_address = (direction_buffer ? VEC_DIRECTION1 : VEC_DIRECTION0) + 7'(stream_j[6]);

    // Form the exponent of the new direction from bounds, one guard bit: ep' = max(er + len(R), ep_bound) - 14.
    // Each shift is formed for both outcomes of the max from terms added ahead of time (er - ep' is
    // 14 - len(R) for the first, eb + ep - ep' is -1 - len(P) for the second), and the compare picks one.
    logic signed [11:0] residual_top;
    logic signed [11:0] residual_top_low;
    logic signed [11:0] ep_bound_low;
    logic signed [11:0] residual_room;
    logic [5:0]         norm_offset_held;
    logic signed [11:0] alpha_base;
    logic signed [11:0] beta_base;
    logic signed [11:0] direction_room;
    logic signed [11:0] direction_length;
    logic signed [11:0] bound_base;
    logic [6:0]         residual_own_amount;
    logic [6:0]         direction_own_amount;
    logic               residual_wins;

    always_ff @(posedge clk) begin
        residual_top         <= er + 12'(r_length);
        residual_top_low     <= er + 12'(r_length) - 12'sd14;
        residual_room        <= er + 12'sd14;
        direction_room       <= ep + 12'sd14 - residual_top;
        direction_length     <= ep + 12'sd15 + 12'(p_length);
        bound_base           <= beta_base + direction_length;
        residual_own_amount  <= amount_a(clip(12'sd14 - 12'(r_length), -12'sd32, 12'sd14));
        direction_own_amount <= amount_b(clip(-12'sd1 - 12'(p_length), -12'sd32, 12'sd0));
    end

    // compare residual_top with ep_bound in the cycle that forms ep_bound, from ep_bound - residual_top and
    // the signs (a signed compare by subtraction)
    logic signed [11:0] bound_value;
    logic signed [11:0] bound_margin;
    logic               bound_below;

    assign bound_value   = bound_base + 12'(norm_offset_held);
    assign bound_margin  = bound_base + 12'(norm_offset_held) - residual_top;
    assign residual_wins = iteration == 4'd1 || bound_below;

    always_ff @(posedge clk) begin
        if (at_direction_bound) begin
            ep_bound     <= bound_value;
            ep_bound_low <= bound_base + 12'(norm_offset_held) - 12'sd14;
            bound_below  <= (bound_value[11] != residual_top[11]) ? bound_value[11] : bound_margin[11];
        end
        if (at_direction_shift) begin
            if (residual_wins) begin
                stream_r_amount <= residual_own_amount;
                stream_p_amount <= amount_b(clip(eb + direction_room, -12'sd32, 12'sd0));
                ep              <= residual_top_low;
            end else begin
                stream_r_amount <= amount_a(clip(residual_room - ep_bound, -12'sd32, 12'sd14));
                stream_p_amount <= direction_own_amount;
                ep              <= ep_bound_low;
            end
            direction_buffer <= (iteration == 4'd1) ? 1'b0 : !direction_buffer;
        end else if (at_warm_direction) begin
            ep <= x_length - 12'sd39;
        end
        if (stream_valid[6] && stream_j[6] == 5'd19)
            p_length <= length_of(p_magnitude | magnitude32(stage_out_real) | magnitude32(stage_out_imag));
    end

    // ------------------------------------------------------------------
    // start residual: R(i) = round(c(i), s(i) - er) - round(W(i), ep - er)

    logic [4:0]  residual_count;
    logic        residual_run;
    logic [4:0]  residual_item;
    logic        residual_valid [0:6];
    logic [4:0]  residual_i [0:6];
    logic [6:0]         residual_c_amount;
    logic signed [3:0]  residual_scale;
    logic [6:0]         residual_w_amount;
    logic signed [11:0] w_exponent;
    logic signed [11:0] w_gap;

    assign residual_item    = start_residual ? 5'd0 : residual_count;
    assign residual_request = start_residual || residual_run;
    assign residual_address = 8'(210 + residual_item);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            residual_run   <= 1'b0;
            residual_count <= '0;
        end else if (residual_request) begin
            residual_count <= residual_item + 5'd1;
            residual_run   <= residual_item != 5'd19;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 6; s++)
                residual_valid[s] <= 1'b0;
        end else begin
            residual_valid[0] <= residual_request;
            for (int s = 1; s <= 6; s++)
                residual_valid[s] <= residual_valid[s - 1];
        end
        residual_i[0] <= residual_item;
        for (int s = 1; s <= 6; s++)
            residual_i[s] <= residual_i[s - 1];
        residual_scale    <= scale[residual_i[1]];
        residual_c_amount <= amount_a(clip(12'(residual_scale) - er, -12'sd32, 12'sd30));
        w_gap             <= ep - er;
        residual_w_amount <= amount_b(clip(w_gap, -12'sd38, 12'sd0));
    end

    // read W(i) from the store so that it arrives with c(i)
    assign residual_lane_read  = residual_valid[1];
    assign residual_lane_index = residual_i[1];

    // the start residual's exponent, from the lengths of b and W
    logic [5:0]         w_length;
    logic signed [11:0] w_base;
    logic signed [11:0] start_floor;

    always_ff @(posedge clk) begin
        if (at_warm_exponent)
            w_length <= length_of(lane_magnitude);
        w_base      <= ep - 12'sd30;
        start_floor <= maximum(c_length - 12'sd30, ep);
    end

    // er of the start residual is needed from its third cycle on, so it is set a cycle after the start
    logic start_exponent;

    always_ff @(posedge clk) begin
        start_exponent <= start_residual;
        w_exponent     <= 12'(w_length) + w_base;
    end

    // The updated residual's exponent is er' = max(er + max(len(R) - 30, 0), ea + eq). ea + eq is formed in
    // the update cycle from the held offset, the differences to both candidates beside it, and the sign of
    // the difference (corrected for overflow) picks one.
    logic signed [11:0] residual_grown;
    logic signed [11:0] scaled_q;
    logic signed [11:0] q_room;
    logic signed [11:0] q_room_negated;
    logic signed [11:0] r_room_negated;
    logic [5:0]         grown_r_amount;
    logic signed [11:0] eaq;
    logic signed [11:0] q_margin;
    logic signed [11:0] q_gap;
    logic signed [11:0] r_gap;
    logic               grown_wins;

    always_ff @(posedge clk) begin
        residual_grown <= er + ((r_length > 6'd30) ? 12'(r_length - 6'd30) : 12'sd0);
        scaled_q       <= alpha_base + eq;
        q_room         <= scaled_q - residual_grown;
        q_room_negated <= residual_grown - scaled_q;
        r_room_negated <= scaled_q - er;
        grown_r_amount <= 6'(clip(residual_grown - er, 12'sd0, 12'sd32));
    end

    assign eaq        = scaled_q + 12'(norm_offset_held);
    assign q_margin   = q_room + 12'(norm_offset_held);
    assign q_gap      = q_room_negated - 12'(norm_offset_held);
    assign r_gap      = r_room_negated + 12'(norm_offset_held);
    assign grown_wins = (eaq[11] != residual_grown[11]) ? eaq[11] : q_margin[11];

    always_ff @(posedge clk) begin
        if (start_exponent)
            er <= maximum(start_floor, w_exponent);
        else if (at_residual_update)
            er <= grown_wins ? residual_grown : eaq;
    end

    // ------------------------------------------------------------------
    // x update: read P(m), read X(m), write X(m - 3), three cycles an element

    logic        update_start;
    logic        update_run;
    logic [4:0]  update_element;
    logic [1:0]  update_phase;
    logic        update_final;
    logic [1:0]  request_phase;
    logic [4:0]  request_element;
    logic [4:0]  update_term;
    logic        update_slot;
    logic        update_read_p [0:5];
    logic [4:0]  update_read_term [0:5];
    logic        update_stage;
    logic [6:0]  update_amount;
    logic signed [3:0] update_scale;

    assign update_start = at_update_start || at_final_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_run     <= 1'b0;
            update_element <= '0;
            update_phase   <= '0;
        end else if (update_start || update_run) begin
            update_phase   <= (request_phase == 2'd2) ? 2'd0 : request_phase + 2'd1;
            update_element <= (request_phase == 2'd2) ? request_element + 5'd1 : request_element;
            update_run     <= !(request_phase == 2'd2 && request_element == 5'd22);
        end
        if (update_start)
            update_final <= at_final_start;
    end

    assign request_phase      = update_start ? 2'd0 : update_phase;
    assign request_element    = update_start ? 5'd0 : update_element;
    assign update_term        = request_element - 5'd3;
    assign update_vec_read    = (update_start || update_run) && request_phase != 2'd2 && request_element < 5'd20;
    // an update never starts while one runs, so the slot is decoded from the registers alone
    assign update_slot        = update_run && update_phase == 2'd2 && update_element >= 5'd3;
    assign update_vec_write   = update_slot;
    assign update_vec_address = (request_phase == 2'd0) ? (step_buffer ? VEC_DIRECTION1 : VEC_DIRECTION0)
                                                          + 7'(request_element)
                              : (request_phase == 2'd1) ? 7'(request_element)
                              : 7'(update_term);
    assign update_data        = {stage_out_imag, stage_out_real};
    assign final_write        = update_slot && update_final;
    assign final_address      = 8'(230 + update_term);

    // P(m) is in vec_data three cycles after its request, X(m) four and five
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 5; s++)
                update_read_p[s] <= 1'b0;
        end else begin
            update_read_p[0] <= update_vec_read && request_phase == 2'd0;
            for (int s = 1; s <= 5; s++)
                update_read_p[s] <= update_read_p[s - 1];
        end
        update_read_term[0] <= request_element;
        for (int s = 1; s <= 5; s++)
            update_read_term[s] <= update_read_term[s - 1];
        update_scale  <= scale[update_read_term[3]];
        update_amount <= amount_a(clip(ea + ep_step + 12'sd24 + 12'(update_scale), -12'sd32, 12'sd8));
    end

    assign update_stage    = update_read_p[5];

    // ------------------------------------------------------------------
    // element stage inputs: direction stream, start residual or x update

    always_ff @(posedge clk) begin
        if (!rst_n)
            stage_valid_tag <= '0;
        else
            stage_valid_tag <= {stage_valid_tag[0], stage_valid};
    end

    assign stage_valid = stream_valid[3] || residual_valid[3] || update_stage;

    // select the source one cycle ahead, from the tags of the previous stage
    logic stage_from_x;
    logic stage_from_r;
    logic stage_from_residual;
    logic stage_from_update;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_from_x        <= 1'b0;
            stage_from_r        <= 1'b0;
            stage_from_residual <= 1'b0;
            stage_from_update   <= 1'b0;
        end else begin
            stage_from_x        <= stream_valid[2] && stream_from_x_next;
            stage_from_r        <= stream_valid[2] && !stream_from_x_next;
            stage_from_residual <= !stream_valid[2] && residual_valid[2];
            stage_from_update   <= !stream_valid[2] && !residual_valid[2] && update_read_p[4];
        end
    end

    // the sources are exclusive, so each operand is an OR of gated sources and not a priority chain
    always_comb begin
        stage_subtract = stage_from_residual;
        stage_narrow   = stage_from_x || stage_from_r;
        stage_a_real   = (stage_from_x ? vec_data[31:0] : 32'd0)
                       | (stage_from_r ? stream_r_real : 32'sd0)
                       | (stage_from_residual ? gram_data[31:0] : 32'd0)
                       | (stage_from_update ? multiplier_product[0] : 32'sd0);
        stage_a_imag   = (stage_from_x ? vec_data[63:32] : 32'd0)
                       | (stage_from_r ? stream_r_imag : 32'sd0)
                       | (stage_from_residual ? gram_data[63:32] : 32'd0)
                       | (stage_from_update ? multiplier_product[1] : 32'sd0);
        stage_a_amount = (stage_from_x ? stream_x_amount : 7'd0)
                       | (stage_from_r ? stream_r_amount : 7'd0)
                       | (stage_from_residual ? residual_c_amount : 7'd0)
                       | (stage_from_update ? update_amount : 7'd0);
        stage_b_real   = (stage_from_r ? 40'(multiplier_product[0]) : 40'sd0)
                       | (stage_from_residual ? ~signed'(lane_read_data[39:0]) : 40'sd0)
                       | (stage_from_update ? 40'(signed'(vec_data[31:0])) : 40'sd0);
        stage_b_imag   = (stage_from_r ? 40'(multiplier_product[1]) : 40'sd0)
                       | (stage_from_residual ? ~signed'(lane_read_data[79:40]) : 40'sd0)
                       | (stage_from_update ? 40'(signed'(vec_data[63:32])) : 40'sd0);
        stage_b_amount = (stage_from_r ? stream_p_amount : 7'd0)
                       | (stage_from_residual ? residual_w_amount : 7'd0);
    end

    // ------------------------------------------------------------------
    // reduction and scale groups on the lanes

    logic       curvature_tag [1:3];
    logic [2:0] curvature_tag_group [1:3];
    logic       update_tag [1:5];
    logic [2:0] update_tag_group [1:5];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_group_read <= 1'b0;
            for (int s = 1; s <= 3; s++)
                curvature_tag[s] <= 1'b0;
            for (int s = 1; s <= 5; s++)
                update_tag[s] <= 1'b0;
        end else begin
            lane_group_read  <= curvature_group || update_group;
            curvature_tag[1] <= curvature_group;
            update_tag[1]    <= update_group;
            for (int s = 2; s <= 3; s++)
                curvature_tag[s] <= curvature_tag[s - 1];
            for (int s = 2; s <= 5; s++)
                update_tag[s] <= update_tag[s - 1];
        end
        lane_group             <= update_group ? update_index : curvature_index;
        lane_shift             <= q_shift;
        curvature_tag_group[1] <= curvature_index;
        update_tag_group[1]    <= update_index;
        for (int s = 2; s <= 3; s++)
            curvature_tag_group[s] <= curvature_tag_group[s - 1];
        for (int s = 2; s <= 5; s++)
            update_tag_group[s] <= update_tag_group[s - 1];
    end

    // vector stage: four residual elements a cycle, for the residual update and r16
    logic        vector_update [0:2];
    logic        vector_square [0:1];
    logic [2:0]  vector_group [0:2];
    logic [2:0]  vector_read_group;
    logic [5:0]         vector_r_amount;
    logic [5:0]         vector_q_amount [4];
    logic [5:0]         vector_r_select;
    logic signed [31:0] vector_r_real [4];
    logic signed [31:0] vector_r_imag [4];
    logic signed [32:0] vector_tr_real [4];
    logic signed [32:0] vector_tr_imag [4];
    logic signed [32:0] vector_tq_real [4];
    logic signed [32:0] vector_tq_imag [4];
    logic signed [33:0] vector_difference_real [4];
    logic signed [33:0] vector_difference_imag [4];
    logic signed [31:0] vector_new_real [4];
    logic signed [31:0] vector_new_imag [4];
    logic [39:0]        vector_magnitude;

    assign vector_read_group = update_tag[5] ? update_tag_group[5] : square_index;

    // decode the group read in the next cycle, so that the read is an AND-OR on one-hot selects
    logic [4:0] vector_read_select;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 5; g++)
            vector_read_select[g] <= (update_tag[4] && update_tag_group[4] == 3'(g))
                                  || (square_group_next && square_index_next == 3'(g));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s <= 2; s++)
                vector_update[s] <= 1'b0;
            for (int s = 0; s <= 1; s++)
                vector_square[s] <= 1'b0;
        end else begin
            vector_update[0] <= update_tag[5];
            vector_square[0] <= square_group;
            for (int s = 1; s <= 2; s++)
                vector_update[s] <= vector_update[s - 1];
            vector_square[1] <= vector_square[0];
        end
        vector_group[0] <= vector_read_group;
        for (int s = 1; s <= 2; s++)
            vector_group[s] <= vector_group[s - 1];
    end

    // stage 0: read a residual group, zero in the cycles without a read
    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            logic signed [31:0] read_real;
            logic signed [31:0] read_imag;
            read_real = '0;
            read_imag = '0;
            for (int g = 0; g < 5; g++) begin
                read_real = read_real | (vector_read_select[g] ? residual_real[4 * g + e] : 32'sd0);
                read_imag = read_imag | (vector_read_select[g] ? residual_imag[4 * g + e] : 32'sd0);
            end
            vector_r_real[e] <= read_real;
            vector_r_imag[e] <= read_imag;
        end
    end

    // stage 1: shift both operands right, keeping one bit below the result. q is inverted with a one below
    // it (see shift_right), and it is used only in the residual update, so it is not gated.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            logic signed [31:0] q_real;
            logic signed [31:0] q_imag;
            q_real = ~signed'(lane_products[64 * e +: 32]);
            q_imag = ~signed'(lane_products[64 * e + 32 +: 32]);
            vector_tr_real[e] <= $signed({vector_r_real[e], 1'b0}) >>> vector_r_select;
            vector_tr_imag[e] <= $signed({vector_r_imag[e], 1'b0}) >>> vector_r_select;
            vector_tq_real[e] <= $signed({q_real, 1'b1}) >>> vector_q_amount[e];
            vector_tq_imag[e] <= $signed({q_imag, 1'b1}) >>> vector_q_amount[e];
        end
    end

    // stage 2: round both and subtract (r16 for the norm goes straight to the lanes)
    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            vector_difference_real[e] <= 34'(round_add(41'(vector_tr_real[e]), 41'(vector_tq_real[e])));
            vector_difference_imag[e] <= 34'(round_add(41'(vector_tr_imag[e]), 41'(vector_tq_imag[e])));
        end
    end

    // stage 3: saturate and write the new residual
    always_comb begin
        vector_magnitude = '0;
        for (int e = 0; e < 4; e++) begin
            vector_new_real[e] = saturate(41'(vector_difference_real[e]), 1'b0);
            vector_new_imag[e] = saturate(41'(vector_difference_imag[e]), 1'b0);
            vector_magnitude   = vector_magnitude | magnitude32(vector_new_real[e])
                                                  | magnitude32(vector_new_imag[e]);
        end
    end

    logic residual_write;
    assign residual_write = residual_valid[6];

    // decode the residual entries written in the next cycle
    logic [4:0]       residual_group_write;
    logic [TERMS-1:0] residual_element_write;

    always_ff @(posedge clk) begin
        for (int g = 0; g < 5; g++)
            residual_group_write[g] <= vector_update[1] && vector_group[1] == 3'(g);
        for (int i = 0; i < TERMS; i++)
            residual_element_write[i] <= !vector_update[1] && residual_valid[5] && residual_i[5] == 5'(i);
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < TERMS; i++) begin
            if (residual_group_write[i / 4]) begin
                residual_real[i] <= vector_new_real[i % 4];
                residual_imag[i] <= vector_new_imag[i % 4];
            end else if (residual_element_write[i]) begin
                residual_real[i] <= stage_out_real;
                residual_imag[i] <= stage_out_imag;
            end
        end
        if (vector_update[2] && vector_group[2] == 3'd0)
            r_magnitude <= vector_magnitude;
        else if (vector_update[2])
            r_magnitude <= r_magnitude | vector_magnitude;
        else if (residual_write && residual_i[6] == 5'd0)
            r_magnitude <= magnitude32(stage_out_real) | magnitude32(stage_out_imag);
        else if (residual_write)
            r_magnitude <= r_magnitude | magnitude32(stage_out_real) | magnitude32(stage_out_imag);
    end

    // lane operands of the reductions and of the scale mode
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_dot   <= 1'b0;
            lane_scale <= 1'b0;
        end else begin
            lane_dot   <= curvature_tag[3] || vector_square[1];
            lane_scale <= update_tag[3];
        end
        lane_dot_store <= curvature_tag[3];
        lane_dot_first <= curvature_tag[3] ? curvature_tag_group[3] == 3'd0 : vector_group[1] == 3'd0;
        lane_factor    <= update_tag[3] ? alpha : 16'd0;

        // clear each operand in the cycles that do not use it
        for (int e = 0; e < 4; e++) begin
            if (curvature_tag[3])
                lane_u[32 * e +: 32] <= {direction_imag[4 * curvature_tag_group[3] + e],
                                         direction_real[4 * curvature_tag_group[3] + e]};
            else if (vector_square[1])
                lane_u[32 * e +: 32] <= {round_saturate16(vector_tr_imag[e]),
                                         round_saturate16(vector_tr_real[e])};
            else
                lane_u[32 * e +: 32] <= '0;
            if (vector_square[1] && !curvature_tag[3])
                lane_v[32 * e +: 32] <= {round_saturate16(vector_tr_imag[e]),
                                         round_saturate16(vector_tr_real[e])};
            else
                lane_v[32 * e +: 32] <= '0;
        end
    end

    // ------------------------------------------------------------------
    // lengths and shifts

    // eq follows q_shift by a cycle, because lane_magnitude arrives late from the lanes
    logic q_exponent;

    always_ff @(posedge clk) begin
        q_exponent <= at_q_shift;
        if (at_q_shift)
            q_shift <= shift_of(lane_magnitude);
        if (q_exponent)
            eq <= ep + 12'(q_shift);
        if (at_square) begin
            square_shift <= shift_of(r_magnitude);
            r_length     <= length_of(r_magnitude);
        end
        if (at_residual_update) begin
            vector_r_amount    <= grown_wins ? grown_r_amount : 6'(clip(r_gap, 12'sd0, 12'sd32));
            vector_q_amount[0] <= grown_wins ? 6'(clip(q_gap, 12'sd0, 12'sd32)) : 6'd0;
        end
    end

    // Copy the q shift once per element to cut its fanout. Plain copies would be merged by synthesis, so
    // each copy follows the one before it; the shift is set six cycles before its first use in stage 1.
    always_ff @(posedge clk) begin
        for (int e = 1; e < 4; e++)
            vector_q_amount[e] <= vector_q_amount[e - 1];
    end

    // select the r shift of stage 1 a cycle ahead: the norm's shift while the residual groups are read for
    // it (formed at once in the first of those cycles), the update's shift otherwise
    always_ff @(posedge clk) begin
        if (!square_group)
            vector_r_select <= vector_r_amount;
        else if (at_square)
            vector_r_select <= shift_of(r_magnitude);
        else
            vector_r_select <= 6'(square_shift);
    end

    // ------------------------------------------------------------------
    // normalizer: a positive value to 2^14 .. 2^15 - 1, truncated

    logic [39:0]        norm_input;
    logic [39:0]        product_input;
    logic [15:0]        norm_mantissa;
    logic               norm_positive;
    logic [5:0]         norm_length;
    logic [5:0]         norm_offset;

    logic [39:0]        norm_lead;
    logic [14:0]        norm_window;

    function automatic logic [39:0] leading_one(input logic [39:0] value);
        logic [39:0] above;
        above[39] = 1'b0;
        for (int b = 38; b >= 0; b--)
            above[b] = above[b + 1] | value[b + 1];
        return value & ~above;
    endfunction

    // search both sources and select after, so that the select does not sit in front of the search
    assign product_input = 40'(multiplier_product[0]);
    assign norm_input    = at_product_norm ? product_input : lane_dot_sum;
    assign norm_lead     = at_product_norm ? leading_one(product_input) : leading_one(lane_dot_sum);
    assign norm_positive = at_product_norm ? !product_input[39] && product_input != 40'd0
                                           : !lane_dot_sum[39] && lane_dot_sum != 40'd0;

    // take the 15 bits from the leading one down with a one-hot select, so that no shift count is formed
    always_comb begin
        norm_length = '0;
        norm_window = '0;
        for (int b = 0; b < 40; b++) begin
            if (norm_lead[b]) begin
                norm_length = norm_length | 6'(b + 1);
                norm_window = norm_window | 15'({norm_input, 14'd0} >> b);
            end
        end
    end

    assign norm_mantissa = norm_positive ? {1'b0, norm_window} : 16'd16384;

    // the exponent is the offset minus 15; its adds run in the next cycle from the held offset
    assign norm_offset = norm_positive ? norm_length : 6'd15;

    always_ff @(posedge clk) begin
        norm_offset_held <= norm_offset;
    end

    // ------------------------------------------------------------------
    // reciprocal: seed, then two Newton-Raphson steps on multiplier 0

    logic [4:0]  reciprocal_step;
    logic        reciprocal_run;
    logic        reciprocal_start;
    logic [15:0] reciprocal_d;
    logic [15:0] reciprocal_y;
    logic [15:0] reciprocal_e;

    logic        reciprocal_run_next;
    logic [4:0]  reciprocal_step_next;
    logic        reciprocal_seed;
    logic        reciprocal_error;
    logic        reciprocal_update;

    assign reciprocal_start     = at_alpha_reciprocal || at_old_reciprocal;
    assign reciprocal_run_next  = reciprocal_start || (reciprocal_run && reciprocal_step != 5'd13);
    assign reciprocal_step_next = reciprocal_start ? 5'd1 : reciprocal_run ? reciprocal_step + 5'd1 : reciprocal_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reciprocal_run    <= 1'b0;
            reciprocal_step   <= '0;
            reciprocal_seed   <= 1'b0;
            reciprocal_error  <= 1'b0;
            reciprocal_update <= 1'b0;
        end else begin
            reciprocal_run    <= reciprocal_run_next;
            reciprocal_step   <= reciprocal_step_next;
            reciprocal_seed   <= reciprocal_run_next && reciprocal_step_next == 5'd1;
            reciprocal_error  <= reciprocal_run_next && (reciprocal_step_next == 5'd4 || reciprocal_step_next == 5'd10);
            reciprocal_update <= reciprocal_run_next && (reciprocal_step_next == 5'd7 || reciprocal_step_next == 5'd13);
        end
    end

    always_ff @(posedge clk) begin
        if (at_old_reciprocal)
            reciprocal_d <= rr_mantissa;
        else if (at_alpha_reciprocal)
            reciprocal_d <= norm_mantissa;
        if (reciprocal_seed)
            reciprocal_y <= SEED[reciprocal_d[13:9]];
        if (reciprocal_error)
            reciprocal_e <= 16'(((33'sd1 <<< 30) - 33'(multiplier_product[0]) + 33'sd16384) >>> 15);
        if (reciprocal_update)
            reciprocal_y <= saturate16((33'(multiplier_product[0]) + 33'sd8192) >>> 14);
    end

    // ------------------------------------------------------------------
    // pAp, rr, alpha and beta

    logic signed [11:0] curvature_exponent;
    logic signed [11:0] rr_base;
    logic signed [11:0] alpha_numerator;
    logic signed [11:0] alpha_denominator;

    // add everything but the normalizer's offset ahead of time; each exponent then takes one short add from
    // the held offset, in the cycle after its normalize
    always_ff @(posedge clk) begin
        rr_base           <= 12'sd2 * (er + 12'(square_shift)) - 12'sd15;
        alpha_numerator   <= rr_exponent - curvature_exponent - 12'sd44;
        alpha_denominator <= ep + eq;
        alpha_base        <= alpha_numerator - alpha_denominator;
        beta_base         <= rr_exponent - 12'sd29 - rr_old_exponent - 12'sd15;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            stopped <= 1'b0;
        else if (accept)
            stopped <= 1'b0;
        else if ((at_alpha_reciprocal || at_rr_norm) && !norm_positive)
            stopped <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (at_curvature_exponent)
            curvature_exponent <= 12'(norm_offset_held) - 12'sd15;
        if (at_rr_norm)
            rr_mantissa <= norm_mantissa;
        if (at_rr_exponent) begin
            rr_old_exponent <= rr_exponent;
            rr_exponent     <= rr_base + 12'(norm_offset_held);
        end
        if (at_old_reciprocal_done)
            rr_reciprocal <= reciprocal_y;
        if (at_alpha_norm) begin
            alpha       <= stopped ? 16'd0 : norm_mantissa;
            ep_step     <= ep;
            step_buffer <= direction_buffer;
        end
        if (at_alpha_exponent)
            ea <= alpha_base + 12'(norm_offset_held);
        if (at_beta_norm)
            beta <= norm_mantissa;
        if (at_beta_exponent)
            eb <= beta_base + 12'(norm_offset_held);
    end

    // select the multiplier operands one cycle ahead, in the order of priority
    logic multiply_stream;
    logic multiply_beta;
    logic multiply_update;
    logic multiply_stream_imag;
    logic multiply_beta_imag;
    logic multiply_update_imag;
    logic multiply_dy;
    logic multiply_ye;
    logic multiply_alpha;
    logic multiply_rr;

    always_ff @(posedge clk) begin
        logic taken;
        if (!rst_n) begin
            multiply_stream      <= 1'b0;
            multiply_beta        <= 1'b0;
            multiply_update      <= 1'b0;
            multiply_dy          <= 1'b0;
            multiply_ye          <= 1'b0;
            multiply_alpha       <= 1'b0;
            multiply_rr          <= 1'b0;
        end else begin
            taken                = stream_valid[0] && !stream_from_x_next;
            multiply_stream      <= taken;
            multiply_beta        <= taken && !stream_no_beta_next;
            multiply_update      <= !taken && update_read_p[2];
            taken                = taken || update_read_p[2];
            multiply_dy          <= !taken && reciprocal_run_next
                                    && (reciprocal_step_next == 5'd2 || reciprocal_step_next == 5'd8);
            taken                = taken || (reciprocal_run_next
                                             && (reciprocal_step_next == 5'd2 || reciprocal_step_next == 5'd8));
            multiply_ye          <= !taken && reciprocal_run_next
                                    && (reciprocal_step_next == 5'd5 || reciprocal_step_next == 5'd11);
            taken                = taken || (reciprocal_run_next
                                             && (reciprocal_step_next == 5'd5 || reciprocal_step_next == 5'd11));
            multiply_alpha       <= !taken && at_alpha_select;
            multiply_rr          <= !taken && !at_alpha_select && at_beta_select;
        end
    end

    // Give multiplier 1 its own copies of its selects to halve their fanout. The copies have no reset, which
    // also keeps synthesis from merging them with the originals.
    always_ff @(posedge clk) begin
        multiply_stream_imag <= stream_valid[0] && !stream_from_x_next;
        multiply_beta_imag   <= stream_valid[0] && !stream_from_x_next && !stream_no_beta_next;
        multiply_update_imag <= !(stream_valid[0] && !stream_from_x_next) && update_read_p[2];
    end

    // the selects are exclusive, so the operands are an OR of gated sources and not a priority chain
    always_comb begin
        multiplier_a[0] = (multiply_beta ? beta : 16'd0)
                        | (multiply_update ? alpha : 16'd0)
                        | (multiply_dy ? reciprocal_d : 16'd0)
                        | (multiply_ye ? reciprocal_y : 16'd0)
                        | ((multiply_alpha || multiply_rr) ? rr_mantissa : 16'd0);
        multiplier_b[0] = (multiply_stream ? stream_p_real : 16'sd0)
                        | (multiply_update ? vec_data[15:0] : 16'd0)
                        | ((multiply_dy || multiply_alpha) ? reciprocal_y : 16'd0)
                        | (multiply_ye ? reciprocal_e : 16'd0)
                        | (multiply_rr ? rr_reciprocal : 16'd0);
        multiplier_a[1] = (multiply_beta_imag ? beta : 16'd0)
                        | (multiply_update_imag ? alpha : 16'd0);
        multiplier_b[1] = (multiply_stream_imag ? stream_p_imag : 16'sd0)
                        | (multiply_update_imag ? vec_data[31:16] : 16'd0);
    end

    // ------------------------------------------------------------------
    // residual record and coefficient port

    assign record_write   = at_record;
    assign record_address = VEC_RECORD + 7'(16 * subband) + 7'(iteration - 4'd1);
    assign record_data    = {31'd0, stopped, {4{rr_exponent[11]}}, rr_exponent, rr_mantissa};

    // Only the strobe takes the reset. The index and value load from registers at every edge, so at the edge
    // at which a reset falls they hold a whole coefficient or zero, never a partly cleared one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
        end else begin
            coef_valid <= final_write;
        end
    end

    always_ff @(posedge clk) begin
        coef_index <= final_write ? 7'(20 * subband) + 7'(update_term) : 7'd0;
        coef_value <= final_write ? update_data : 64'd0;
    end

    assign solve_stopped = stopped;

endmodule
