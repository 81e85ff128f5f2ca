// Control link

module ctl_link (
  input  logic         clk_ctl,
  input  logic         ctl_rst_n,
  input  logic         ctl_port_rst_n,
  input  logic         ctl_tx_rst_n,
  input  logic [31:0]  pkt_in_data,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [31:0]  pkt_out_data,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_ctl_rst_n,

  output logic [11:0]  cfg_capture_offset,
  output logic         cfg_offset_written,
  output logic [19:0]  cfg_capture_timeout,
  output logic [3:0]   cfg_iterations,
  output logic [2:0]   cfg_averaging_shift,
  output logic [30:0]  cfg_diag_load,
  output logic [255:0] cfg_prototype,
  output logic         cmd_start,
  output logic         cmd_abort,

  input  logic         seq_busy,
  input  logic         seq_clearing,
  input  logic [3:0]   seq_step,
  input  logic         ev_done,
  input  logic         ev_aborted,
  input  logic         ev_capture_timeout,
  input  logic         ev_feedback_broken,
  input  logic [3:0]   ev_solve_stopped,
  input  logic         align_stale,
  input  logic [15:0]  drop_count,

  output logic         dbg_req,
  output logic [8:0]   dbg_select,
  output logic [7:0]   dbg_addr,
  input  logic [127:0] raw_ref_rdata,
  input  logic [127:0] raw_fb_rdata,
  input  logic [127:0] sub_ref_rdata,
  input  logic [127:0] sub_fb_rdata,
  input  logic [63:0]  gram0_rdata,
  input  logic [63:0]  gram1_rdata,
  input  logic [63:0]  gram2_rdata,
  input  logic [63:0]  gram3_rdata,
  input  logic [63:0]  vec_rdata
);

  logic        ctl_side_rst_n;
  logic        tx_side_rst_n;
  logic        command_write_enable;
  logic [32:0] command_write_data;
  logic        command_full;
  logic        command_read_enable;
  logic [32:0] command_read_data;
  logic        command_empty;
  logic        response_write_enable;
  logic [32:0] response_write_data;
  logic        response_full;
  logic        response_read_enable;
  logic [32:0] response_read_data;
  logic        response_empty;
  logic [7:0]  address;
  logic        write_enable;
  logic [31:0] write_data;
  logic [2:0]  write_status;
  logic        read_enable;
  logic [31:0] read_word;
  logic [2:0]  read_status;
  logic        read_deferred;
  logic        debug_valid;
  logic [31:0] debug_data;

  // Hold each FIFO side in reset while either domain's reset is asserted
  assign ctl_side_rst_n = ctl_rst_n & ctl_tx_rst_n;
  assign tx_side_rst_n  = rst_n & tx_ctl_rst_n;

  // Control clock side
  ctl_framer u_framer (
    .clk               (clk_ctl),
    .rst_n             (ctl_rst_n),
    .port_rst_n        (ctl_port_rst_n),
    .tx_rst_n          (ctl_tx_rst_n),
    .pkt_in_data       (pkt_in_data),
    .pkt_in_valid      (pkt_in_valid),
    .pkt_in_ready      (pkt_in_ready),
    .fifo_write_enable (command_write_enable),
    .fifo_write_data   (command_write_data),
    .fifo_full         (command_full)
  );

  ctl_responder u_responder (
    .clk              (clk_ctl),
    .rst_n            (ctl_rst_n),
    .port_rst_n       (ctl_port_rst_n),
    .tx_rst_n         (ctl_tx_rst_n),
    .fifo_read_enable (response_read_enable),
    .fifo_read_data   (response_read_data),
    .fifo_empty       (response_empty),
    .pkt_out_data     (pkt_out_data),
    .pkt_out_valid    (pkt_out_valid),
    .pkt_out_ready    (pkt_out_ready)
  );

  // Packet FIFOs between the clocks
  async_fifo #(
    .WIDTH (33),
    .DEPTH (8)
  ) u_command_fifo (
    .write_clk    (clk_ctl),
    .write_rst_n  (ctl_side_rst_n),
    .write_enable (command_write_enable),
    .write_data   (command_write_data),
    .full         (command_full),
    .read_clk     (clk),
    .read_rst_n   (tx_side_rst_n),
    .read_enable  (command_read_enable),
    .read_data    (command_read_data),
    .empty        (command_empty),
    .read_level   ()
  );

  async_fifo #(
    .WIDTH (33),
    .DEPTH (8)
  ) u_response_fifo (
    .write_clk    (clk),
    .write_rst_n  (tx_side_rst_n),
    .write_enable (response_write_enable),
    .write_data   (response_write_data),
    .full         (response_full),
    .read_clk     (clk_ctl),
    .read_rst_n   (ctl_side_rst_n),
    .read_enable  (response_read_enable),
    .read_data    (response_read_data),
    .empty        (response_empty),
    .read_level   ()
  );

  // Core clock side
  ctl_parser u_parser (
    .clk                   (clk),
    .rst_n                 (tx_side_rst_n),
    .command_read_enable   (command_read_enable),
    .command_read_data     (command_read_data),
    .command_empty         (command_empty),
    .response_write_enable (response_write_enable),
    .response_write_data   (response_write_data),
    .response_full         (response_full),
    .address               (address),
    .write_enable          (write_enable),
    .write_data            (write_data),
    .write_status          (write_status),
    .read_enable           (read_enable),
    .read_word             (read_word),
    .read_status           (read_status),
    .read_deferred         (read_deferred),
    .debug_valid           (debug_valid),
    .debug_data            (debug_data)
  );

  ctl_regfile u_regfile (
    .clk                 (clk),
    .rst_n               (rst_n),
    .address             (address),
    .write_enable        (write_enable),
    .write_data          (write_data),
    .write_status        (write_status),
    .read_enable         (read_enable),
    .read_word           (read_word),
    .read_status         (read_status),
    .read_deferred       (read_deferred),
    .debug_valid         (debug_valid),
    .debug_data          (debug_data),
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

endmodule
