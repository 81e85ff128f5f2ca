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

    function automatic logic [5:0] length_of(input logic [39:0] magnitude);
        logic [5:0] length;
        length = 6'd0;
        for (int b = 0; b < 40; b++)
            if (magnitude[b])
                length = 6'(b + 1);
        return length;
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

    function automatic logic signed [31:0] saturate(input logic signed [40:0] value, input logic narrow);
        logic signed [40:0] limit;
        limit = narrow ? 41'sd32767 : 41'sd2147483647;
        if (value > limit)
            return 32'(limit);
        if (value < -limit)
            return 32'(-limit);
        return value[31:0];
    endfunction

    function automatic logic signed [15:0] saturate16(input logic signed [32:0] value);
        if (value > 33'sd32767)
            return 16'sd32767;
        if (value < -33'sd32767)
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
    logic               last_iteration;

    logic signed [3:0]  scale [TERMS];

    assign accept         = solve_start && !busy;
    assign last_iteration = iteration == iteration_count;

    function automatic logic warm_at(input logic running, input logic [8:0] now, input int cycle);
        return running && int'(now) == cycle;
    endfunction

    function automatic logic iteration_at(input logic running, input logic [8:0] now, input int cycle);
        return running && int'(now) == cycle;
    endfunction

    logic iteration_end;
    logic final_done;
    assign iteration_end = iteration_at(iterating, iteration_cycle, ITERATION - 1) && !last_iteration;
    assign final_done    = iteration_at(iterating, iteration_cycle, FINAL_DONE - 1) && last_iteration;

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
            solve_done <= final_done;
            if (accept) begin
                busy        <= 1'b1;
                warm        <= 1'b1;
                solve_cycle <= 9'd1;
            end else if (final_done) begin
                busy      <= 1'b0;
                iterating <= 1'b0;
            end else begin
                if (warm) begin
                    solve_cycle <= solve_cycle + 9'd1;
                    warm        <= solve_cycle != 9'(WARM_NORM);
                end
                if (warm_at(warm, solve_cycle, FIRST_PRODUCT - 1)) begin
                    iterating       <= 1'b1;
                    iteration_cycle <= '0;
                    iteration       <= 4'd1;
                end else if (iteration_end) begin
                    iteration_cycle <= '0;
                    iteration       <= iteration + 4'd1;
                end else if (iterating) begin
                    iteration_cycle <= iteration_cycle + 9'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            subband         <= solve_subband;
            iteration_count <= iterations;
            load            <= diag_load;
        end
    end

    logic at_update_start;
    logic at_record;
    logic at_old_reciprocal;
    logic at_q_shift;
    logic at_alpha_reciprocal;
    logic at_alpha_product;
    logic at_alpha_norm;
    logic at_residual_update;
    logic at_square;
    logic at_rr_norm;
    logic at_beta_product;
    logic at_beta_norm;
    logic at_direction_bound;
    logic at_direction_shift;
    logic at_final_start;

    assign at_update_start     = iteration_at(iterating, iteration_cycle, UPDATE_START - 1) && iteration != 4'd1;
    assign at_record           = iteration_at(iterating, iteration_cycle, RECORD_WRITE - 1);
    assign at_old_reciprocal   = iteration_at(iterating, iteration_cycle, OLD_RECIPROCAL);
    assign at_q_shift          = iteration_at(iterating, iteration_cycle, Q_SHIFT);
    assign at_alpha_reciprocal = iteration_at(iterating, iteration_cycle, ALPHA_RECIPROCAL);
    assign at_alpha_product    = iteration_at(iterating, iteration_cycle, ALPHA_NORM - 2);
    assign at_alpha_norm       = iteration_at(iterating, iteration_cycle, ALPHA_NORM);
    assign at_residual_update  = iteration_at(iterating, iteration_cycle, RESIDUAL_UPDATE) && !last_iteration;
    assign at_square           = (iteration_at(iterating, iteration_cycle, SQUARE) && !last_iteration)
                                 || warm_at(warm, solve_cycle, WARM_SQUARE);
    assign at_rr_norm          = (iteration_at(iterating, iteration_cycle, RR_NORM) && !last_iteration)
                                 || warm_at(warm, solve_cycle, WARM_NORM);
    assign at_beta_product     = iteration_at(iterating, iteration_cycle, BETA_NORM - 2) && !last_iteration;
    assign at_beta_norm        = iteration_at(iterating, iteration_cycle, BETA_NORM) && !last_iteration;
    assign at_direction_bound  = iteration_at(iterating, iteration_cycle, 0);
    assign at_direction_shift  = iteration_at(iterating, iteration_cycle, 1);
    assign at_final_start      = iteration_at(iterating, iteration_cycle, FINAL_START - 1) && last_iteration;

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
            end else if (scan_tag[3] < 6'd22) begin
                if (scan_tag[3] == 6'd2 || scan_length - 12'(scale[scan_term]) > x_length)
                    x_length <= scan_length - 12'(scale[scan_term]);
            end else begin
                if (scan_tag[3] == 6'd22 || scan_length + 12'(scale[scan_term]) > c_length)
                    c_length <= scan_length + 12'(scale[scan_term]);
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
    logic signed [6:0]  stage_a_shift;
    logic signed [39:0] stage_b_real;
    logic signed [39:0] stage_b_imag;
    logic signed [6:0]  stage_b_shift;
    logic               stage_valid;
    logic               stage_subtract;
    logic               stage_narrow;

    logic signed [40:0] stage_ta_real;
    logic signed [40:0] stage_ta_imag;
    logic signed [40:0] stage_tb_real;
    logic signed [40:0] stage_tb_imag;
    logic signed [40:0] stage_ra_real;
    logic signed [40:0] stage_ra_imag;
    logic signed [40:0] stage_rb_real;
    logic signed [40:0] stage_rb_imag;
    logic [1:0]         stage_valid_tag;
    logic [1:0]         stage_subtract_tag;
    logic [1:0]         stage_narrow_tag;

    // keep one bit below the result for rounding; A may move left by up to 30
    function automatic logic signed [40:0] shift_left_or_right(input logic signed [31:0] value,
                                                               input logic signed [6:0] shift);
        logic signed [62:0] wide;
        logic [6:0]         amount;
        wide   = {value, 31'd0};
        amount = 7'(7'sd30 - shift);
        return 41'(wide >>> amount);
    endfunction

    function automatic logic signed [40:0] shift_right(input logic signed [39:0] value,
                                                       input logic signed [6:0] shift);
        logic signed [40:0] wide;
        logic [6:0]         amount;
        wide   = {value, 1'b0};
        amount = 7'(-shift);
        return wide >>> amount;
    endfunction

    always_ff @(posedge clk) begin
        stage_ta_real <= shift_left_or_right(stage_a_real, stage_a_shift);
        stage_ta_imag <= shift_left_or_right(stage_a_imag, stage_a_shift);
        stage_tb_real <= shift_right(stage_b_real, stage_b_shift);
        stage_tb_imag <= shift_right(stage_b_imag, stage_b_shift);

        stage_ra_real <= (stage_ta_real + 41'sd1) >>> 1;
        stage_ra_imag <= (stage_ta_imag + 41'sd1) >>> 1;
        stage_rb_real <= (stage_tb_real + 41'sd1) >>> 1;
        stage_rb_imag <= (stage_tb_imag + 41'sd1) >>> 1;

        stage_subtract_tag <= {stage_subtract_tag[0], stage_subtract};
        stage_narrow_tag   <= {stage_narrow_tag[0], stage_narrow};
        if (!stage_valid_tag[1]) begin
            stage_out_real <= stage_out_real;
            stage_out_imag <= stage_out_imag;
        end else if (stage_subtract_tag[1]) begin
            stage_out_real <= saturate(stage_ra_real - stage_rb_real, stage_narrow_tag[1]);
            stage_out_imag <= saturate(stage_ra_imag - stage_rb_imag, stage_narrow_tag[1]);
        end else begin
            stage_out_real <= saturate(stage_ra_real + stage_rb_real, stage_narrow_tag[1]);
            stage_out_imag <= saturate(stage_ra_imag + stage_rb_imag, stage_narrow_tag[1]);
        end
    end

    // ------------------------------------------------------------------
    // product: 210 Gram reads in word order, scaled to the lane view

    logic       start_product;
    logic [7:0] product_count;
    logic       product_run;
    logic [7:0] product_item;
    logic [4:0] product_i;
    logic [4:0] product_j;
    logic [4:0] issue_i;
    logic [4:0] issue_j;
    logic       issue_flush;

    assign start_product = warm_at(warm, solve_cycle, WARM_PRODUCT - 1)
                        || warm_at(warm, solve_cycle, FIRST_PRODUCT - 1) || iteration_end;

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

    always_ff @(posedge clk) begin
        gram_loaded_real <= 33'(signed'(gram_data[31:0]))
                          + ((element_i[3] == element_j[3]) ? 33'(load) : 33'sd0);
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
        if (rounded > 49'sd32767)
            return 16'sd32767;
        if (rounded < -49'sd32767)
            return -16'sd32767;
        return rounded[15:0];
    endfunction

    logic       residual_lane_read;
    logic [4:0] residual_lane_index;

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
        lane_gram      <= {round16(gram_shifted_imag), round16(gram_shifted_real)};

        // row 0 takes its direction straight from the stream that forms it
        if (element_i[5] == 5'd0) begin
            lane_row <= {stage_out_imag[15:0], stage_out_real[15:0]};
            if (element_j[5] == 5'd0)
                lane_mirror <= {stage_out_imag[15:0], stage_out_real[15:0]};
        end else begin
            lane_row    <= {direction_imag[element_j[5]], direction_real[element_j[5]]};
            lane_mirror <= {direction_imag[element_i[5]], direction_real[element_i[5]]};
        end
    end

    // ------------------------------------------------------------------
    // direction stream: P(j) = round(R(j), ka) + round(beta P(j), kb), or y0 from X(j)

    logic        start_stream;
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
    logic signed [6:0]  stream_x_shift;
    logic signed [6:0]  stream_r_shift;
    logic signed [6:0]  stream_p_shift;

    assign start_stream = warm_at(warm, solve_cycle, WARM_PRODUCT - 3)
                       || warm_at(warm, solve_cycle, FIRST_PRODUCT - 3)
                       || (iteration_at(iterating, iteration_cycle, ITERATION - 3) && !last_iteration);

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
            stream_from_x  <= warm_at(warm, solve_cycle, WARM_PRODUCT - 3);
            stream_no_beta <= warm;
        end
    end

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

    // stage 3: read the residual and the start vector's shift
    always_ff @(posedge clk) begin
        stream_r_real  <= residual_real[stream_j[2]];
        stream_r_imag  <= residual_imag[stream_j[2]];
        stream_x_shift <= 7'(clip(12'sd15 - x_length - 12'(scale[stream_j[2]]), -12'sd32, 12'sd15));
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

    // exponent of the new direction from bounds, one guard bit
    logic signed [11:0] ep_next;
    assign ep_next = (iteration == 4'd1) ? er + 12'(r_length) + 12'sd1 - 12'sd15
                                         : maximum(er + 12'(r_length), ep_bound) + 12'sd1 - 12'sd15;

    always_ff @(posedge clk) begin
        if (at_direction_bound)
            ep_bound <= eb + ep + 12'sd15 + 12'(p_length);
        if (at_direction_shift) begin
            stream_r_shift   <= 7'(clip(er - ep_next, -12'sd32, 12'sd14));
            stream_p_shift   <= 7'(clip(eb + ep - ep_next, -12'sd32, 12'sd0));
            ep               <= ep_next;
            direction_buffer <= (iteration == 4'd1) ? 1'b0 : !direction_buffer;
        end else if (warm_at(warm, solve_cycle, WARM_PRODUCT - 1)) begin
            ep <= x_length - 12'sd39;
        end
        if (stream_valid[6] && stream_j[6] == 5'd19)
            p_length <= length_of(p_magnitude | magnitude32(stage_out_real) | magnitude32(stage_out_imag));
    end

    // ------------------------------------------------------------------
    // start residual: R(i) = round(c(i), s(i) - er) - round(W(i), ep - er)

    logic        start_residual;
    logic [4:0]  residual_count;
    logic        residual_run;
    logic [4:0]  residual_item;
    logic        residual_valid [0:6];
    logic [4:0]  residual_i [0:6];
    logic signed [6:0]  residual_c_shift;
    logic signed [6:0]  residual_w_shift;
    logic signed [11:0] w_exponent;

    assign start_residual   = warm_at(warm, solve_cycle, WARM_RESIDUAL - 1);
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
        residual_c_shift <= 7'(clip(12'(scale[residual_i[2]]) - er, -12'sd32, 12'sd30));
        residual_w_shift <= 7'(clip(ep - er, -12'sd38, 12'sd0));
    end

    // read W(i) from the store so that it arrives with c(i)
    assign residual_lane_read  = residual_valid[1];
    assign residual_lane_index = residual_i[1];

    // the start residual's exponent, from the lengths of b and W
    logic signed [11:0] er_next;
    logic signed [11:0] eaq;
    assign eaq     = ea + eq;
    assign er_next = maximum(er + ((r_length > 6'd30) ? 12'(r_length - 6'd30) : 12'sd0), eaq);

    always_ff @(posedge clk) begin
        if (warm_at(warm, solve_cycle, WARM_RESIDUAL - 2))
            w_exponent <= 12'(length_of(lane_magnitude)) + ep - 12'sd30;
        if (warm_at(warm, solve_cycle, WARM_RESIDUAL - 1))
            er <= maximum(maximum(c_length - 12'sd30, w_exponent), ep);
        else if (at_residual_update)
            er <= er_next;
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
    logic        update_multiply;
    logic        update_stage;
    logic signed [6:0] update_shift;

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
    assign update_slot        = update_run && request_phase == 2'd2 && request_element >= 5'd3;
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
        update_shift <= 7'(clip(ea + ep_step + 12'sd24 + 12'(scale[update_read_term[4]]), -12'sd32, 12'sd8));
    end

    assign update_multiply = update_read_p[3];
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

    always_comb begin
        stage_a_real   = '0;
        stage_a_imag   = '0;
        stage_a_shift  = '0;
        stage_b_real   = '0;
        stage_b_imag   = '0;
        stage_b_shift  = '0;
        stage_subtract = 1'b0;
        stage_narrow   = 1'b0;
        if (stream_valid[3]) begin
            stage_narrow = 1'b1;
            if (stream_from_x) begin
                stage_a_real  = signed'(vec_data[31:0]);
                stage_a_imag  = signed'(vec_data[63:32]);
                stage_a_shift = stream_x_shift;
            end else begin
                stage_a_real  = stream_r_real;
                stage_a_imag  = stream_r_imag;
                stage_a_shift = stream_r_shift;
                stage_b_real  = 40'(multiplier_product[0]);
                stage_b_imag  = 40'(multiplier_product[1]);
                stage_b_shift = stream_p_shift;
            end
        end else if (residual_valid[3]) begin
            stage_subtract = 1'b1;
            stage_a_real   = signed'(gram_data[31:0]);
            stage_a_imag   = signed'(gram_data[63:32]);
            stage_a_shift  = residual_c_shift;
            stage_b_real   = signed'(lane_read_data[39:0]);
            stage_b_imag   = signed'(lane_read_data[79:40]);
            stage_b_shift  = residual_w_shift;
        end else if (update_stage) begin
            stage_a_real  = multiplier_product[0];
            stage_a_imag  = multiplier_product[1];
            stage_a_shift = update_shift;
            stage_b_real  = 40'(signed'(vec_data[31:0]));
            stage_b_imag  = 40'(signed'(vec_data[63:32]));
        end
    end

    // ------------------------------------------------------------------
    // reduction and scale groups on the lanes

    logic       curvature_group;
    logic [2:0] curvature_index;
    logic       update_group;
    logic [2:0] update_index;
    logic       square_group;
    logic [2:0] square_index;
    logic       square_warm;

    // pAp: store groups read in 221 to 225, lane operands in 224 to 228
    assign curvature_group = iterating && iteration_cycle >= 9'(CURVATURE - 1) && iteration_cycle < 9'(CURVATURE + 4);
    assign curvature_index = 3'(iteration_cycle - 9'(CURVATURE - 1));

    // residual update: store groups read in 251 to 255, lane operands in 254 to 258
    assign update_group = iterating && !last_iteration && iteration_cycle >= 9'(RESIDUAL_UPDATE - 1)
                          && iteration_cycle < 9'(RESIDUAL_UPDATE + 4);
    assign update_index = 3'(iteration_cycle - 9'(RESIDUAL_UPDATE - 1));

    // residual norm: residual groups read in 263 to 267 (291 to 295 in the warm start)
    assign square_warm  = warm && solve_cycle >= 9'(WARM_SQUARE) && solve_cycle < 9'(WARM_SQUARE + 5);
    assign square_group = square_warm || (iterating && !last_iteration && iteration_cycle >= 9'(SQUARE)
                                          && iteration_cycle < 9'(SQUARE + 5));
    assign square_index = square_warm ? 3'(solve_cycle - 9'(WARM_SQUARE)) : 3'(iteration_cycle - 9'(SQUARE));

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
    logic        vector_read;
    logic [2:0]  vector_read_group;
    logic signed [6:0]  vector_r_shift;
    logic signed [6:0]  vector_q_shift;
    logic signed [31:0] vector_r_real [4];
    logic signed [31:0] vector_r_imag [4];
    logic signed [32:0] vector_tr_real [4];
    logic signed [32:0] vector_tr_imag [4];
    logic signed [32:0] vector_tq_real [4];
    logic signed [32:0] vector_tq_imag [4];
    logic signed [32:0] vector_rr_real [4];
    logic signed [32:0] vector_rr_imag [4];
    logic signed [32:0] vector_rq_real [4];
    logic signed [32:0] vector_rq_imag [4];
    logic signed [31:0] vector_new_real [4];
    logic signed [31:0] vector_new_imag [4];
    logic [39:0]        vector_magnitude;

    assign vector_read       = update_tag[5] || square_group;
    assign vector_read_group = update_tag[5] ? update_tag_group[5] : square_index;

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

    // stage 0: read a residual group
    always_ff @(posedge clk) begin
        if (vector_read) begin
            for (int e = 0; e < 4; e++) begin
                vector_r_real[e] <= residual_real[4 * vector_read_group + e];
                vector_r_imag[e] <= residual_imag[4 * vector_read_group + e];
            end
        end
    end

    // stage 1: shift both operands right, keeping one bit below the result
    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            logic [5:0]         r_amount;
            logic [5:0]         q_amount;
            logic signed [31:0] q_real;
            logic signed [31:0] q_imag;
            r_amount = vector_square[0] ? 6'(square_shift) : 6'(-vector_r_shift);
            q_amount = 6'(-vector_q_shift);
            q_real   = vector_update[0] ? signed'(lane_products[64 * e +: 32]) : 32'sd0;
            q_imag   = vector_update[0] ? signed'(lane_products[64 * e + 32 +: 32]) : 32'sd0;
            vector_tr_real[e] <= $signed({vector_r_real[e], 1'b0}) >>> r_amount;
            vector_tr_imag[e] <= $signed({vector_r_imag[e], 1'b0}) >>> r_amount;
            vector_tq_real[e] <= $signed({q_real, 1'b0}) >>> q_amount;
            vector_tq_imag[e] <= $signed({q_imag, 1'b0}) >>> q_amount;
        end
    end

    // stage 2: round (r16 for the norm goes straight to the lanes)
    always_ff @(posedge clk) begin
        for (int e = 0; e < 4; e++) begin
            vector_rr_real[e] <= (vector_tr_real[e] + 33'sd1) >>> 1;
            vector_rr_imag[e] <= (vector_tr_imag[e] + 33'sd1) >>> 1;
            vector_rq_real[e] <= (vector_tq_real[e] + 33'sd1) >>> 1;
            vector_rq_imag[e] <= (vector_tq_imag[e] + 33'sd1) >>> 1;
        end
    end

    // stage 3: subtract, saturate and write the new residual
    always_comb begin
        vector_magnitude = '0;
        for (int e = 0; e < 4; e++) begin
            vector_new_real[e] = saturate(41'(vector_rr_real[e]) - 41'(vector_rq_real[e]), 1'b0);
            vector_new_imag[e] = saturate(41'(vector_rr_imag[e]) - 41'(vector_rq_imag[e]), 1'b0);
            vector_magnitude   = vector_magnitude | magnitude32(vector_new_real[e])
                                                  | magnitude32(vector_new_imag[e]);
        end
    end

    logic residual_write;
    assign residual_write = residual_valid[6];

    always_ff @(posedge clk) begin
        if (vector_update[2]) begin
            for (int e = 0; e < 4; e++) begin
                residual_real[4 * vector_group[2] + e] <= vector_new_real[e];
                residual_imag[4 * vector_group[2] + e] <= vector_new_imag[e];
            end
        end else if (residual_write) begin
            residual_real[residual_i[6]] <= stage_out_real;
            residual_imag[residual_i[6]] <= stage_out_imag;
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
        lane_factor    <= alpha;
        for (int e = 0; e < 4; e++) begin
            if (curvature_tag[3])
                lane_u[32 * e +: 32] <= {direction_imag[4 * curvature_tag_group[3] + e],
                                         direction_real[4 * curvature_tag_group[3] + e]};
            else
                lane_u[32 * e +: 32] <= {saturate16((vector_tr_imag[e] + 33'sd1) >>> 1),
                                         saturate16((vector_tr_real[e] + 33'sd1) >>> 1)};
            lane_v[32 * e +: 32] <= {saturate16((vector_tr_imag[e] + 33'sd1) >>> 1),
                                     saturate16((vector_tr_real[e] + 33'sd1) >>> 1)};
        end
    end

    // ------------------------------------------------------------------
    // lengths and shifts

    always_ff @(posedge clk) begin
        if (at_q_shift) begin
            q_shift <= (length_of(lane_magnitude) > 6'd15) ? 5'(length_of(lane_magnitude) - 6'd15) : 5'd0;
            eq      <= ep + ((length_of(lane_magnitude) > 6'd15) ? 12'(length_of(lane_magnitude) - 6'd15) : 12'sd0);
        end
        if (at_square) begin
            square_shift <= (length_of(r_magnitude) > 6'd15) ? 5'(length_of(r_magnitude) - 6'd15) : 5'd0;
            r_length     <= length_of(r_magnitude);
        end
        if (at_residual_update) begin
            vector_r_shift <= 7'(clip(er - er_next, -12'sd32, 12'sd0));
            vector_q_shift <= 7'(clip(eaq - er_next, -12'sd32, 12'sd0));
        end
    end

    // ------------------------------------------------------------------
    // normalizer: a positive value to 2^14 .. 2^15 - 1, truncated

    logic [39:0]        norm_input;
    logic [15:0]        norm_mantissa;
    logic signed [11:0] norm_exponent;
    logic               norm_positive;
    logic [5:0]         norm_length;

    always_comb begin
        norm_input = lane_dot_sum;
        if (at_old_reciprocal)
            norm_input = 40'(rr_mantissa);
        else if (at_alpha_norm || at_beta_norm)
            norm_input = 40'(multiplier_product[0]);
    end

    assign norm_positive = !norm_input[39] && norm_input != 40'd0;
    assign norm_length   = length_of(norm_input);

    always_comb begin
        if (!norm_positive) begin
            norm_mantissa = 16'd16384;
            norm_exponent = '0;
        end else if (norm_length >= 6'd15) begin
            norm_mantissa = 16'(norm_input >> (norm_length - 6'd15));
            norm_exponent = 12'(norm_length) - 12'sd15;
        end else begin
            norm_mantissa = 16'(norm_input << (6'd15 - norm_length));
            norm_exponent = 12'(norm_length) - 12'sd15;
        end
    end

    // ------------------------------------------------------------------
    // reciprocal: seed, then two Newton-Raphson steps on multiplier 0

    logic [4:0]  reciprocal_step;
    logic        reciprocal_run;
    logic        reciprocal_start;
    logic [15:0] reciprocal_d;
    logic [15:0] reciprocal_y;
    logic [15:0] reciprocal_e;

    assign reciprocal_start = at_alpha_reciprocal || at_old_reciprocal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reciprocal_run  <= 1'b0;
            reciprocal_step <= '0;
        end else if (reciprocal_start) begin
            reciprocal_run  <= 1'b1;
            reciprocal_step <= 5'd1;
        end else if (reciprocal_run) begin
            reciprocal_step <= reciprocal_step + 5'd1;
            reciprocal_run  <= reciprocal_step != 5'd13;
        end
    end

    always_ff @(posedge clk) begin
        if (reciprocal_start)
            reciprocal_d <= norm_mantissa;
        if (reciprocal_run && reciprocal_step == 5'd1)
            reciprocal_y <= SEED[reciprocal_d[13:9]];
        if (reciprocal_run && (reciprocal_step == 5'd4 || reciprocal_step == 5'd10))
            reciprocal_e <= 16'(((33'sd1 <<< 30) - 33'(multiplier_product[0]) + 33'sd16384) >>> 15);
        if (reciprocal_run && (reciprocal_step == 5'd7 || reciprocal_step == 5'd13))
            reciprocal_y <= saturate16((33'(multiplier_product[0]) + 33'sd8192) >>> 14);
    end

    // ------------------------------------------------------------------
    // pAp, rr, alpha and beta

    logic signed [11:0] curvature_exponent;

    always_ff @(posedge clk) begin
        if (!rst_n)
            stopped <= 1'b0;
        else if (accept)
            stopped <= 1'b0;
        else if ((at_alpha_reciprocal || at_rr_norm) && !norm_positive)
            stopped <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (at_alpha_reciprocal)
            curvature_exponent <= norm_exponent;
        if (at_rr_norm) begin
            rr_old_exponent <= rr_exponent;
            rr_mantissa     <= norm_mantissa;
            rr_exponent     <= norm_exponent + 12'sd2 * (er + 12'(square_shift));
        end
        if (iteration_at(iterating, iteration_cycle, OLD_RECIPROCAL + 14))
            rr_reciprocal <= reciprocal_y;
        if (at_alpha_norm) begin
            alpha       <= stopped ? 16'd0 : norm_mantissa;
            ea          <= rr_exponent - 12'sd29 - curvature_exponent - ep - eq + norm_exponent;
            ep_step     <= ep;
            step_buffer <= direction_buffer;
        end
        if (at_beta_norm) begin
            beta <= norm_mantissa;
            eb   <= rr_exponent - 12'sd29 - rr_old_exponent + norm_exponent;
        end
    end

    // multiplier operands
    always_comb begin
        multiplier_a[0] = '0;
        multiplier_b[0] = '0;
        multiplier_a[1] = '0;
        multiplier_b[1] = '0;
        if (stream_valid[1] && !stream_from_x) begin
            multiplier_a[0] = stream_no_beta ? 16'sd0 : signed'(beta);
            multiplier_b[0] = stream_p_real;
            multiplier_a[1] = stream_no_beta ? 16'sd0 : signed'(beta);
            multiplier_b[1] = stream_p_imag;
        end else if (update_multiply) begin
            multiplier_a[0] = signed'(alpha);
            multiplier_b[0] = signed'(vec_data[15:0]);
            multiplier_a[1] = signed'(alpha);
            multiplier_b[1] = signed'(vec_data[31:16]);
        end else if (reciprocal_run && (reciprocal_step == 5'd2 || reciprocal_step == 5'd8)) begin
            multiplier_a[0] = signed'(reciprocal_d);
            multiplier_b[0] = signed'(reciprocal_y);
        end else if (reciprocal_run && (reciprocal_step == 5'd5 || reciprocal_step == 5'd11)) begin
            multiplier_a[0] = signed'(reciprocal_y);
            multiplier_b[0] = signed'(reciprocal_e);
        end else if (at_alpha_product) begin
            multiplier_a[0] = signed'(rr_mantissa);
            multiplier_b[0] = signed'(reciprocal_y);
        end else if (at_beta_product) begin
            multiplier_a[0] = signed'(rr_mantissa);
            multiplier_b[0] = signed'(rr_reciprocal);
        end
    end

    // ------------------------------------------------------------------
    // residual record and coefficient port

    assign record_write   = at_record;
    assign record_address = VEC_RECORD + 7'(16 * subband) + 7'(iteration - 4'd1);
    assign record_data    = {31'd0, stopped, {4{rr_exponent[11]}}, rr_exponent, rr_mantissa};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_valid <= 1'b0;
            coef_index <= '0;
            coef_value <= '0;
        end else begin
            coef_valid <= final_write;
            coef_index <= final_write ? 7'(20 * subband) + 7'(update_term) : 7'd0;
            coef_value <= final_write ? update_data : 64'd0;
        end
    end

    assign solve_stopped = stopped;

endmodule
