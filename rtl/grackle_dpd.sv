// Grackle-DPD top level

module grackle_dpd (
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  output logic [63:0] coef_data,
  output logic [6:0]  coef_addr,
  output logic        coef_strobe,

  input  logic        clk_orx,
  input  logic        rst_orx_n,
  input  logic [63:0] fb_data,
  input  logic        fb_valid,

  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int LANES = 8;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Clock roots
  logic clk_tx_root;
  logic clk_orx_root;
  logic clk_ctl_root;

  clock_mux u_clk_tx_mux (
    .clk0    (clk_tx),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_tx_root)
  );

  clock_mux u_clk_orx_mux (
    .clk0    (clk_orx),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_orx_root)
  );

  clock_mux u_clk_ctl_mux (
    .clk0    (clk_ctl),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_ctl_root)
  );

  // Reset synchronizers, own and foreign, in every domain
  logic tx_rst_n;
  logic tx_orx_rst_n;
  logic tx_ctl_rst_n;
  logic orx_rst_n;
  logic orx_tx_rst_n;
  logic ctl_rst_n;
  logic ctl_port_rst_n;
  logic ctl_tx_rst_n;

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_tx (
    .clk       (clk_tx_root),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_rst_n),
    .rst_edge_n ()
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_tx_orx (
    .clk       (clk_tx_root),
    .rst_in_n  (rst_orx_n),
    .test_mode (test_mode),
    .rst_out_n (tx_orx_rst_n),
    .rst_edge_n ()
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_tx_ctl (
    .clk       (clk_tx_root),
    .rst_in_n  (rst_ctl_n),
    .test_mode (test_mode),
    .rst_out_n (tx_ctl_rst_n),
    .rst_edge_n ()
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_orx (
    .clk       (clk_orx_root),
    .rst_in_n  (rst_orx_n),
    .test_mode (test_mode),
    .rst_out_n (orx_rst_n),
    .rst_edge_n ()
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_orx_tx (
    .clk       (clk_orx_root),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (orx_tx_rst_n),
    .rst_edge_n ()
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_rst_ctl (
    .clk       (clk_ctl_root),
    .rst_in_n  (rst_ctl_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_rst_n),
    .rst_edge_n (ctl_port_rst_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_ctl_tx (
    .clk       (clk_ctl_root),
    .rst_in_n  (rst_tx_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_tx_rst_n),
    .rst_edge_n ()
  );

  // Reset copies of the units
  // Give every unit its own registered copy of the synchronized reset, so that no net fans out to the whole
  // domain. Each copy asserts with the pin and releases one cycle after the synchronizer, and every unit of a
  // domain leaves reset in the same cycle. The keep stops synthesis from merging the copies.
  localparam int TX_LINK = 0;
  localparam int TX_REF = 1;
  localparam int TX_FB = 2;
  localparam int TX_BANK = 3;
  localparam int TX_BASIS = 4;
  localparam int TX_LANES = 5;
  localparam int TX_SOLVER = 6;
  localparam int TX_SEQ = 7;
  localparam int TX_MEMORY = 8;
  localparam int TX_COPIES = 9;

  logic [TX_COPIES-1:0] tx_unit_rst_n;
  logic                 orx_unit_rst_n;

  for (genvar i = 0; i < TX_COPIES; i++) begin : g_tx_copy
    logic stage;

    (* keep *)
    always_ff @(posedge clk_tx_root or negedge rst_tx_n) begin
      if (!rst_tx_n)
        stage <= 1'b0;
      else
        stage <= tx_rst_n;
    end

    assign tx_unit_rst_n[i] = test_mode ? rst_tx_n : stage;
  end

  logic orx_stage;

  always_ff @(posedge clk_orx_root or negedge rst_orx_n) begin
    if (!rst_orx_n)
      orx_stage <= 1'b0;
    else
      orx_stage <= orx_rst_n;
  end

  assign orx_unit_rst_n = test_mode ? rst_orx_n : orx_stage;

  // The coefficient port drives output pins from its registers, so its copy asserts on a clock edge instead of
  // with the pin: a reset that falls between edges would reach the D pins of those registers at different
  // times. It falls at the first clk_tx edge after the pin falls and releases with the other copies.
  logic tx_port_stage;
  logic tx_port_rst_n;

  always_ff @(posedge clk_tx_root) begin
    tx_port_stage <= tx_rst_n;
  end

  assign tx_port_rst_n = test_mode ? rst_tx_n : tx_port_stage;

  // Gated clocks of the engine units
  logic bank_clk_en;
  logic basis_clk_en;
  logic lanes_clk_en;
  logic solver_clk_en;
  logic clk_bank;
  logic clk_basis;
  logic clk_lanes;
  logic clk_solver;

  clock_gate u_gate_bank (
    .clk         (clk_tx_root),
    .enable      (bank_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  clock_gate u_gate_basis (
    .clk         (clk_tx_root),
    .enable      (basis_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_basis)
  );

  clock_gate u_gate_lanes (
    .clk         (clk_tx_root),
    .enable      (lanes_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  clock_gate u_gate_solver (
    .clk         (clk_tx_root),
    .enable      (solver_clk_en),
    .test_enable (scan_en),
    .gated_clk   (clk_solver)
  );

  // Configuration, commands and status
  logic [11:0]  cfg_capture_offset;
  logic         cfg_offset_written;
  logic [19:0]  cfg_capture_timeout;
  logic [3:0]   cfg_iterations;
  logic [2:0]   cfg_averaging_shift;
  logic [30:0]  cfg_diag_load;
  logic [255:0] cfg_prototype;
  logic         cmd_start;
  logic         cmd_abort;
  logic         seq_busy;
  logic         seq_clearing;
  logic [3:0]   seq_step;
  logic         ev_done;
  logic         ev_aborted;
  logic         ev_capture_timeout;
  logic         ev_feedback_broken;
  logic [3:0]   ev_solve_stopped;
  logic         align_stale;
  logic [15:0]  drop_count;

  // Debug reads
  logic         dbg_req;
  logic [8:0]   dbg_select;
  logic [7:0]   dbg_addr;

  // Memory read data
  logic [127:0] raw_ref_rdata;
  logic [127:0] raw_fb_rdata;
  logic [127:0] sub_ref_rdata;
  logic [127:0] sub_fb_rdata;
  logic [63:0]  gram0_rdata;
  logic [63:0]  gram1_rdata;
  logic [63:0]  gram2_rdata;
  logic [63:0]  gram3_rdata;
  logic [63:0]  vec_rdata;

  ctl_link u_ctl_link (
    .clk_ctl             (clk_ctl_root),
    .ctl_rst_n           (ctl_rst_n),
    .ctl_port_rst_n      (ctl_port_rst_n),
    .ctl_tx_rst_n        (ctl_tx_rst_n),
    .pkt_in_data         (pkt_in_data),
    .pkt_in_valid        (pkt_in_valid),
    .pkt_in_ready        (pkt_in_ready),
    .pkt_out_data        (pkt_out_data),
    .pkt_out_valid       (pkt_out_valid),
    .pkt_out_ready       (pkt_out_ready),
    .clk                 (clk_tx_root),
    .rst_n               (tx_unit_rst_n[TX_LINK]),
    .tx_ctl_rst_n        (tx_ctl_rst_n),
    .cfg_capture_offset  (cfg_capture_offset),
    .cfg_offset_written  (cfg_offset_written),
    .cfg_capture_timeout (cfg_capture_timeout),
    .cfg_iterations      (cfg_iterations),
    .cfg_averaging_shift (cfg_averaging_shift),
    .cfg_diag_load       (cfg_diag_load),
    .cfg_prototype       (cfg_prototype),
    .cmd_start           (cmd_start),
    .cmd_abort           (cmd_abort),
    .seq_busy            (seq_busy),
    .seq_clearing        (seq_clearing),
    .seq_step            (seq_step),
    .ev_done             (ev_done),
    .ev_aborted          (ev_aborted),
    .ev_capture_timeout  (ev_capture_timeout),
    .ev_feedback_broken  (ev_feedback_broken),
    .ev_solve_stopped    (ev_solve_stopped),
    .align_stale         (align_stale),
    .drop_count          (drop_count),
    .dbg_req             (dbg_req),
    .dbg_select          (dbg_select),
    .dbg_addr            (dbg_addr),
    .raw_ref_rdata       (raw_ref_rdata),
    .raw_fb_rdata        (raw_fb_rdata),
    .sub_ref_rdata       (sub_ref_rdata),
    .sub_fb_rdata        (sub_fb_rdata),
    .gram0_rdata         (gram0_rdata),
    .gram1_rdata         (gram1_rdata),
    .gram2_rdata         (gram2_rdata),
    .gram3_rdata         (gram3_rdata),
    .vec_rdata           (vec_rdata)
  );

  // Captures
  logic         cap_start;
  logic         cap_cancel;
  logic         ref_first_pair;
  logic         ref_done;
  logic         fb_done;
  logic         fb_broken;
  logic         capture_ref_req;
  logic         capture_ref_write;
  logic [7:0]   capture_ref_addr;
  logic [127:0] capture_ref_wdata;
  logic         capture_fb_req;
  logic         capture_fb_write;
  logic [7:0]   capture_fb_addr;
  logic [127:0] capture_fb_wdata;

  ref_capture u_ref_capture (
    .clk        (clk_tx_root),
    .rst_n      (tx_unit_rst_n[TX_REF]),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .start      (cap_start),
    .cancel     (cap_cancel),
    .first_pair (ref_first_pair),
    .done       (ref_done),
    .raw_req    (capture_ref_req),
    .raw_write  (capture_ref_write),
    .raw_addr   (capture_ref_addr),
    .raw_wdata  (capture_ref_wdata)
  );

  fb_capture u_fb_capture (
    .clk_orx        (clk_orx_root),
    .orx_rst_n      (orx_unit_rst_n),
    .orx_tx_rst_n   (orx_tx_rst_n),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .clk            (clk_tx_root),
    .rst_n          (tx_unit_rst_n[TX_FB]),
    .tx_orx_rst_n   (tx_orx_rst_n),
    .start          (cap_start),
    .cancel         (cap_cancel),
    .ref_started    (ref_first_pair),
    .offset         (cfg_capture_offset),
    .offset_written (cfg_offset_written),
    .done           (fb_done),
    .broken         (fb_broken),
    .align_stale    (align_stale),
    .drop_count     (drop_count),
    .raw_req        (capture_fb_req),
    .raw_write      (capture_fb_write),
    .raw_addr       (capture_fb_addr),
    .raw_wdata      (capture_fb_wdata)
  );

  // Analysis bank
  logic         bank_start;
  logic         bank_stream;
  logic         bank_done;
  logic         bank_raw_ref_req;
  logic         bank_raw_ref_write;
  logic [7:0]   bank_raw_ref_addr;
  logic         bank_raw_fb_req;
  logic         bank_raw_fb_write;
  logic [7:0]   bank_raw_fb_addr;
  logic         bank_sub_ref_req;
  logic         bank_sub_ref_write;
  logic [7:0]   bank_sub_ref_addr;
  logic [127:0] bank_sub_ref_wdata;
  logic         bank_sub_fb_req;
  logic         bank_sub_fb_write;
  logic [7:0]   bank_sub_fb_addr;
  logic [127:0] bank_sub_fb_wdata;

  analysis_bank u_analysis_bank (
    .clk           (clk_bank),
    .rst_n         (tx_unit_rst_n[TX_BANK]),
    .start         (bank_start),
    .stream        (bank_stream),
    .done          (bank_done),
    .prototype     (cfg_prototype),
    .raw_ref_req   (bank_raw_ref_req),
    .raw_ref_write (bank_raw_ref_write),
    .raw_ref_addr  (bank_raw_ref_addr),
    .raw_ref_rdata (raw_ref_rdata),
    .raw_fb_req    (bank_raw_fb_req),
    .raw_fb_write  (bank_raw_fb_write),
    .raw_fb_addr   (bank_raw_fb_addr),
    .raw_fb_rdata  (raw_fb_rdata),
    .sub_ref_req   (bank_sub_ref_req),
    .sub_ref_write (bank_sub_ref_write),
    .sub_ref_addr  (bank_sub_ref_addr),
    .sub_ref_wdata (bank_sub_ref_wdata),
    .sub_fb_req    (bank_sub_fb_req),
    .sub_fb_write  (bank_sub_fb_write),
    .sub_fb_addr   (bank_sub_fb_addr),
    .sub_fb_wdata  (bank_sub_fb_wdata)
  );

  // Basis generator
  logic         pass_start;
  logic [1:0]   pass_subband;
  logic [4:0]   pass_u0;
  logic [4:0]   pass_v0;
  logic [4:0]   pass_u1;
  logic [4:0]   pass_v1;
  logic         basis_sub_ref_req;
  logic         basis_sub_ref_write;
  logic [7:0]   basis_sub_ref_addr;
  logic         basis_sub_fb_req;
  logic         basis_sub_fb_write;
  logic [7:0]   basis_sub_fb_addr;
  logic         op_valid;
  logic         op_first;
  logic         op_last;
  logic [31:0]  op_u0;
  logic [31:0]  op_v0;
  logic [31:0]  op_u1;
  logic [31:0]  op_v1;

  basis_gen u_basis_gen (
    .clk           (clk_basis),
    .rst_n         (tx_unit_rst_n[TX_BASIS]),
    .pass_start    (pass_start),
    .pass_subband  (pass_subband),
    .pass_u0       (pass_u0),
    .pass_v0       (pass_v0),
    .pass_u1       (pass_u1),
    .pass_v1       (pass_v1),
    .sub_ref_req   (basis_sub_ref_req),
    .sub_ref_write (basis_sub_ref_write),
    .sub_ref_addr  (basis_sub_ref_addr),
    .sub_ref_rdata (sub_ref_rdata),
    .sub_fb_req    (basis_sub_fb_req),
    .sub_fb_write  (basis_sub_fb_write),
    .sub_fb_addr   (basis_sub_fb_addr),
    .sub_fb_rdata  (sub_fb_rdata),
    .op_valid      (op_valid),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_u0         (op_u0),
    .op_v0         (op_v0),
    .op_u1         (op_u1),
    .op_v1         (op_v1)
  );

  // Lanes and solver
  logic         sum_valid;
  logic [81:0]  sum0;
  logic [81:0]  sum1;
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

  mac_array #(.LANES(LANES)) u_mac_array (
    .clk             (clk_lanes),
    .rst_n           (tx_unit_rst_n[TX_LANES]),
    .op_valid        (op_valid),
    .op_first        (op_first),
    .op_last         (op_last),
    .op_u0           (op_u0),
    .op_v0           (op_v0),
    .op_u1           (op_u1),
    .op_v1           (op_v1),
    .sum_valid       (sum_valid),
    .sum0            (sum0),
    .sum1            (sum1),
    .lane_product    (lane_product),
    .lane_diagonal   (lane_diagonal),
    .lane_first_row  (lane_first_row),
    .lane_flush      (lane_flush),
    .lane_index      (lane_index),
    .lane_gram       (lane_gram),
    .lane_row        (lane_row),
    .lane_mirror     (lane_mirror),
    .lane_group_read (lane_group_read),
    .lane_group      (lane_group),
    .lane_shift      (lane_shift),
    .lane_dot        (lane_dot),
    .lane_dot_first  (lane_dot_first),
    .lane_dot_store  (lane_dot_store),
    .lane_scale      (lane_scale),
    .lane_factor     (lane_factor),
    .lane_u          (lane_u),
    .lane_v          (lane_v),
    .lane_read       (lane_read),
    .lane_magnitude  (lane_magnitude),
    .lane_dot_sum    (lane_dot_sum),
    .lane_products   (lane_products),
    .lane_read_data  (lane_read_data)
  );

  logic         solve_start;
  logic [1:0]   solve_subband;
  logic         solve_done;
  logic         solve_stopped;
  logic         solver_gram_req;
  logic         solver_gram_write;
  logic [3:0]   solver_gram_select;
  logic [7:0]   solver_gram_addr;
  logic [63:0]  solver_gram_wdata;
  logic         solver_vec_req;
  logic         solver_vec_write;
  logic [6:0]   solver_vec_addr;
  logic [63:0]  solver_vec_wdata;
  logic         coef_valid;
  logic [6:0]   coef_index;
  logic [63:0]  coef_value;

  cg_solver u_cg_solver (
    .clk             (clk_solver),
    .rst_n           (tx_unit_rst_n[TX_SOLVER]),
    .solve_start     (solve_start),
    .solve_subband   (solve_subband),
    .iterations      (cfg_iterations),
    .diag_load       (cfg_diag_load),
    .solve_done      (solve_done),
    .solve_stopped   (solve_stopped),
    .gram_req        (solver_gram_req),
    .gram_write      (solver_gram_write),
    .gram_select     (solver_gram_select),
    .gram_addr       (solver_gram_addr),
    .gram_wdata      (solver_gram_wdata),
    .gram0_rdata     (gram0_rdata),
    .gram1_rdata     (gram1_rdata),
    .gram2_rdata     (gram2_rdata),
    .gram3_rdata     (gram3_rdata),
    .vec_req         (solver_vec_req),
    .vec_write       (solver_vec_write),
    .vec_addr        (solver_vec_addr),
    .vec_wdata       (solver_vec_wdata),
    .vec_rdata       (vec_rdata),
    .lane_product    (lane_product),
    .lane_diagonal   (lane_diagonal),
    .lane_first_row  (lane_first_row),
    .lane_flush      (lane_flush),
    .lane_index      (lane_index),
    .lane_gram       (lane_gram),
    .lane_row        (lane_row),
    .lane_mirror     (lane_mirror),
    .lane_group_read (lane_group_read),
    .lane_group      (lane_group),
    .lane_shift      (lane_shift),
    .lane_dot        (lane_dot),
    .lane_dot_first  (lane_dot_first),
    .lane_dot_store  (lane_dot_store),
    .lane_scale      (lane_scale),
    .lane_factor     (lane_factor),
    .lane_u          (lane_u),
    .lane_v          (lane_v),
    .lane_read       (lane_read),
    .lane_magnitude  (lane_magnitude),
    .lane_dot_sum    (lane_dot_sum),
    .lane_products   (lane_products),
    .lane_read_data  (lane_read_data),
    .coef_valid      (coef_valid),
    .coef_index      (coef_index),
    .coef_value      (coef_value)
  );

  // Sequencer
  logic         seq_gram_req;
  logic         seq_gram_write;
  logic [3:0]   seq_gram_select;
  logic [7:0]   seq_gram_addr;
  logic [63:0]  seq_gram_wdata;
  logic         seq_vec_req;
  logic         seq_vec_write;
  logic [6:0]   seq_vec_addr;
  logic [63:0]  seq_vec_wdata;

  adapt_seq u_adapt_seq (
    .clk                 (clk_tx_root),
    .rst_n               (tx_unit_rst_n[TX_SEQ]),
    .cmd_start           (cmd_start),
    .cmd_abort           (cmd_abort),
    .cfg_capture_timeout (cfg_capture_timeout),
    .cfg_averaging_shift (cfg_averaging_shift),
    .cfg_diag_load       (cfg_diag_load),
    .seq_busy            (seq_busy),
    .seq_clearing        (seq_clearing),
    .seq_step            (seq_step),
    .ev_done             (ev_done),
    .ev_aborted          (ev_aborted),
    .ev_capture_timeout  (ev_capture_timeout),
    .ev_feedback_broken  (ev_feedback_broken),
    .ev_solve_stopped    (ev_solve_stopped),
    .bank_clk_en         (bank_clk_en),
    .basis_clk_en        (basis_clk_en),
    .lanes_clk_en        (lanes_clk_en),
    .solver_clk_en       (solver_clk_en),
    .cap_start           (cap_start),
    .cap_cancel          (cap_cancel),
    .ref_done            (ref_done),
    .fb_done             (fb_done),
    .fb_broken           (fb_broken),
    .bank_start          (bank_start),
    .bank_stream         (bank_stream),
    .bank_done           (bank_done),
    .pass_start          (pass_start),
    .pass_subband        (pass_subband),
    .pass_u0             (pass_u0),
    .pass_v0             (pass_v0),
    .pass_u1             (pass_u1),
    .pass_v1             (pass_v1),
    .sum_valid           (sum_valid),
    .sum0                (sum0),
    .sum1                (sum1),
    .solve_start         (solve_start),
    .solve_subband       (solve_subband),
    .solve_done          (solve_done),
    .solve_stopped       (solve_stopped),
    .gram_req            (seq_gram_req),
    .gram_write          (seq_gram_write),
    .gram_select         (seq_gram_select),
    .gram_addr           (seq_gram_addr),
    .gram_wdata          (seq_gram_wdata),
    .gram0_rdata         (gram0_rdata),
    .gram1_rdata         (gram1_rdata),
    .gram2_rdata         (gram2_rdata),
    .gram3_rdata         (gram3_rdata),
    .vec_req             (seq_vec_req),
    .vec_write           (seq_vec_write),
    .vec_addr            (seq_vec_addr),
    .vec_wdata           (seq_vec_wdata)
  );

  // Coefficient port
  coef_port u_coef_port (
    .clk         (clk_tx_root),
    .rst_n       (tx_port_rst_n),
    .coef_valid  (coef_valid),
    .coef_index  (coef_index),
    .coef_value  (coef_value),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .coef_strobe (coef_strobe)
  );

  // Merge the requests of each memory. Every unit drives zero when idle, and the sequencer lets only one
  // unit use a memory at a time, so a plain OR selects the active one.
  logic         raw_ref_req;
  logic         raw_ref_write;
  logic [7:0]   raw_ref_addr;
  logic [127:0] raw_ref_wdata;
  logic         raw_fb_req;
  logic         raw_fb_write;
  logic [7:0]   raw_fb_addr;
  logic [127:0] raw_fb_wdata;
  logic         sub_ref_req;
  logic         sub_ref_write;
  logic [7:0]   sub_ref_addr;
  logic [127:0] sub_ref_wdata;
  logic         sub_fb_req;
  logic         sub_fb_write;
  logic [7:0]   sub_fb_addr;
  logic [127:0] sub_fb_wdata;
  logic [3:0]   gram_req;
  logic         gram_write;
  logic [7:0]   gram_addr;
  logic [63:0]  gram_wdata;
  logic         vec_req;
  logic         vec_write;
  logic [6:0]   vec_addr;
  logic [63:0]  vec_wdata;

  assign raw_ref_req = capture_ref_req | bank_raw_ref_req | (dbg_req & dbg_select[0]);
  assign raw_ref_write = capture_ref_write | bank_raw_ref_write;
  assign raw_ref_addr = capture_ref_addr | bank_raw_ref_addr | dbg_addr;
  assign raw_ref_wdata = capture_ref_wdata;

  assign raw_fb_req = capture_fb_req | bank_raw_fb_req | (dbg_req & dbg_select[1]);
  assign raw_fb_write = capture_fb_write | bank_raw_fb_write;
  assign raw_fb_addr = capture_fb_addr | bank_raw_fb_addr | dbg_addr;
  assign raw_fb_wdata = capture_fb_wdata;

  assign sub_ref_req = bank_sub_ref_req | basis_sub_ref_req | (dbg_req & dbg_select[2]);
  assign sub_ref_write = bank_sub_ref_write | basis_sub_ref_write;
  assign sub_ref_addr = bank_sub_ref_addr | basis_sub_ref_addr | dbg_addr;
  assign sub_ref_wdata = bank_sub_ref_wdata;

  assign sub_fb_req = bank_sub_fb_req | basis_sub_fb_req | (dbg_req & dbg_select[3]);
  assign sub_fb_write = bank_sub_fb_write | basis_sub_fb_write;
  assign sub_fb_addr = bank_sub_fb_addr | basis_sub_fb_addr | dbg_addr;
  assign sub_fb_wdata = bank_sub_fb_wdata;

  assign gram_req = ({4{seq_gram_req}} & seq_gram_select) | ({4{solver_gram_req}} & solver_gram_select)
                  | ({4{dbg_req}} & dbg_select[7:4]);
  assign gram_write = seq_gram_write | solver_gram_write;
  assign gram_addr = seq_gram_addr | solver_gram_addr | dbg_addr;
  assign gram_wdata = seq_gram_wdata | solver_gram_wdata;

  assign vec_req = seq_vec_req | solver_vec_req | (dbg_req & dbg_select[8]);
  assign vec_write = seq_vec_write | solver_vec_write;
  assign vec_addr = seq_vec_addr | solver_vec_addr | dbg_addr[6:0];
  assign vec_wdata = seq_vec_wdata | solver_vec_wdata;

  // Memories
  sram_256x128 u_raw_ref (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (raw_ref_req),
    .write (raw_ref_write),
    .addr  (raw_ref_addr),
    .wdata (raw_ref_wdata),
    .rdata (raw_ref_rdata)
  );

  sram_256x128 u_raw_fb (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (raw_fb_req),
    .write (raw_fb_write),
    .addr  (raw_fb_addr),
    .wdata (raw_fb_wdata),
    .rdata (raw_fb_rdata)
  );

  sram_256x128 u_sub_ref (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (sub_ref_req),
    .write (sub_ref_write),
    .addr  (sub_ref_addr),
    .wdata (sub_ref_wdata),
    .rdata (sub_ref_rdata)
  );

  sram_256x128 u_sub_fb (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (sub_fb_req),
    .write (sub_fb_write),
    .addr  (sub_fb_addr),
    .wdata (sub_fb_wdata),
    .rdata (sub_fb_rdata)
  );

  sram_256x64 u_gram0 (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (gram_req[0]),
    .write (gram_write),
    .addr  (gram_addr),
    .wdata (gram_wdata),
    .rdata (gram0_rdata)
  );

  sram_256x64 u_gram1 (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (gram_req[1]),
    .write (gram_write),
    .addr  (gram_addr),
    .wdata (gram_wdata),
    .rdata (gram1_rdata)
  );

  sram_256x64 u_gram2 (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (gram_req[2]),
    .write (gram_write),
    .addr  (gram_addr),
    .wdata (gram_wdata),
    .rdata (gram2_rdata)
  );

  sram_256x64 u_gram3 (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (gram_req[3]),
    .write (gram_write),
    .addr  (gram_addr),
    .wdata (gram_wdata),
    .rdata (gram3_rdata)
  );

  sram_128x64 u_vec (
    .clk   (clk_tx_root),
    .rst_n (tx_unit_rst_n[TX_MEMORY]),
    .req   (vec_req),
    .write (vec_write),
    .addr  (vec_addr),
    .wdata (vec_wdata),
    .rdata (vec_rdata)
  );

endmodule
