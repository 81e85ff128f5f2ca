// Register file, status and debug reads

module ctl_regfile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   address,
  input  logic         write_enable,
  input  logic [31:0]  write_data,
  output logic [2:0]   write_status,
  input  logic         read_enable,
  output logic [31:0]  read_word,
  output logic [2:0]   read_status,
  output logic         read_deferred,
  output logic         debug_valid,
  output logic [31:0]  debug_data,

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

  localparam logic [2:0]  STATUS_OK          = 3'd0;
  localparam logic [2:0]  STATUS_BAD_ADDRESS = 3'd2;
  localparam logic [2:0]  STATUS_BUSY        = 3'd4;
  localparam logic [2:0]  STATUS_BAD_VALUE   = 3'd5;
  localparam logic [31:0] BLOCK_ID           = 32'h4750_4401;
  localparam logic [3:0]  LAST_MEMORY        = 4'd8;

  // Q1.15 taps h(0) to h(15) of the default low-pass prototype
  localparam logic [255:0] PROTOTYPE_RESET = {
    16'sd7988,  16'sd6306,  16'sd3642,  16'sd1017,
    -16'sd731,  -16'sd1305, -16'sd974,  -16'sd301,
    16'sd221,   16'sd387,   16'sd273,   16'sd78,
    -16'sd52,   -16'sd84,   -16'sd60,   -16'sd21
  };

  logic        sel_id_q;
  logic        sel_control_q;
  logic        sel_status_q;
  logic        sel_offset_q;
  logic        sel_timeout_q;
  logic        sel_iterations_q;
  logic        sel_shift_q;
  logic        sel_diag_q;
  logic        sel_drop_q;
  logic        sel_adapt_q;
  logic        sel_debug_select_q;
  logic        sel_debug_data_q;
  logic        sel_prototype_q;
  logic [31:0] read_value;
  logic [31:0] read_value_q;
  logic        mapped;
  logic        guarded;
  logic        writable;
  logic        busy;
  logic        value_bad;
  logic        config_write;
  logic        control_write;
  logic        prototype_write;
  logic        start_accepted;
  logic        clear_results;
  logic        adapt_end;
  logic        adapt_busy;
  logic        end_abort;
  logic [3:0]  step_shown;
  logic [3:0]  last_step_q;
  logic        done_q;
  logic        aborted_q;
  logic        timeout_seen_q;
  logic        feedback_broken_q;
  logic        tx_reset_seen_q;
  logic [3:0]  solve_stopped_q;
  logic [15:0] adapt_count_q;
  logic [3:0]  debug_memory_q;
  logic [7:0]  debug_address_q;
  logic [15:0] taps_q [16];
  logic [31:0] status_word;
  logic        debug_issue;
  logic        debug_wait_q;
  logic        debug_capture_q;
  logic [8:0]  debug_source_q;
  logic [3:0]  debug_slice_q;
  logic [127:0] memory_word [9];
  logic [31:0] debug_word;

  // Decode the address one cycle ahead of the access
  always_ff @(posedge clk) begin
    sel_id_q           <= address == 8'h00;
    sel_control_q      <= address == 8'h01;
    sel_status_q       <= address == 8'h02;
    sel_offset_q       <= address == 8'h03;
    sel_timeout_q      <= address == 8'h04;
    sel_iterations_q   <= address == 8'h05;
    sel_shift_q        <= address == 8'h06;
    sel_diag_q         <= address == 8'h07;
    sel_drop_q         <= address == 8'h08;
    sel_adapt_q        <= address == 8'h09;
    sel_debug_select_q <= address == 8'h0C;
    sel_debug_data_q   <= (address >= 8'h0D) & (address <= 8'h10);
    sel_prototype_q    <= address[7:4] == 4'h2;
    read_value_q       <= read_value;
    last_step_q        <= seq_step;
  end

  // An adaptation ends with one of the event pulses, in the cycle after the sequencer went idle. The outcome
  // flags take it at the next edge, so report the adaptation as busy in its last step for that one cycle too:
  // BUSY, STEP and the outcome then change in the same cycle, and a start, a configuration write and a debug
  // read are refused until the outcome shows.
  assign adapt_end  = ev_done | ev_aborted | ev_capture_timeout | ev_feedback_broken;
  assign adapt_busy = seq_busy | adapt_end;
  assign step_shown = adapt_end ? last_step_q : seq_step;

  assign status_word = {16'd0, step_shown, solve_stopped_q, tx_reset_seen_q, align_stale,
                        feedback_broken_q, timeout_seen_q, aborted_q, done_q, seq_clearing, adapt_busy};

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (address)
      8'h00: read_value = BLOCK_ID;
      8'h02: read_value = status_word;
      8'h03: read_value = {20'd0, cfg_capture_offset};
      8'h04: read_value = {12'd0, cfg_capture_timeout};
      8'h05: read_value = {28'd0, cfg_iterations};
      8'h06: read_value = {29'd0, cfg_averaging_shift};
      8'h07: read_value = {1'b0, cfg_diag_load};
      8'h08: read_value = {16'd0, drop_count};
      8'h09: read_value = {16'd0, adapt_count_q};
      8'h0C: read_value = {16'd0, debug_address_q, 4'd0, debug_memory_q};
      default: begin
        if (address[7:4] == 4'h2) begin
          read_value = {{16{taps_q[address[3:0]][15]}}, taps_q[address[3:0]]};
        end
      end
    endcase
  end

  // Check the access
  assign busy     = adapt_busy | seq_clearing;
  assign guarded  = sel_offset_q | sel_timeout_q | sel_iterations_q | sel_shift_q | sel_diag_q
                  | sel_debug_select_q | sel_prototype_q;
  assign writable = guarded | sel_control_q;
  assign mapped   = writable | sel_id_q | sel_status_q | sel_drop_q | sel_adapt_q | sel_debug_data_q;

  assign value_bad = (sel_timeout_q & (write_data[19:0] == 20'd0))
                   | (sel_iterations_q & (write_data[3:0] == 4'd0))
                   | (sel_diag_q & write_data[31])
                   | (sel_debug_select_q & (write_data[3:0] > LAST_MEMORY));

  always_comb begin
    if (!writable) begin
      write_status = STATUS_BAD_ADDRESS;
    end else if (busy & (guarded | write_data[0])) begin
      write_status = STATUS_BUSY;
    end else if (value_bad) begin
      write_status = STATUS_BAD_VALUE;
    end else begin
      write_status = STATUS_OK;
    end
  end

  always_comb begin
    if (!mapped) begin
      read_status = STATUS_BAD_ADDRESS;
    end else if (busy & sel_debug_data_q) begin
      read_status = STATUS_BUSY;
    end else begin
      read_status = STATUS_OK;
    end
  end

  assign read_word     = read_value_q;
  assign read_deferred = sel_debug_data_q & !busy;

  // Write the configuration
  assign config_write  = write_enable & guarded & !busy & !value_bad;
  assign control_write = write_enable & sel_control_q;

  // Leave the value check out of the tap write. No tap value is refused, and the check would sit in front of
  // the 256 tap enables.
  assign prototype_write = write_enable & sel_prototype_q & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_capture_offset  <= 12'd0;
      cfg_capture_timeout <= 20'h10000;
      cfg_iterations      <= 4'd4;
      cfg_averaging_shift <= 3'd2;
      cfg_diag_load       <= 31'd0;
      debug_memory_q      <= 4'd0;
      debug_address_q     <= 8'd0;
    end else if (config_write) begin
      if (sel_offset_q) begin
        cfg_capture_offset <= write_data[11:0];
      end
      if (sel_timeout_q) begin
        cfg_capture_timeout <= write_data[19:0];
      end
      if (sel_iterations_q) begin
        cfg_iterations <= write_data[3:0];
      end
      if (sel_shift_q) begin
        cfg_averaging_shift <= write_data[2:0];
      end
      if (sel_diag_q) begin
        cfg_diag_load <= write_data[30:0];
      end
      if (sel_debug_select_q) begin
        debug_memory_q  <= write_data[3:0];
        debug_address_q <= write_data[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!rst_n) begin
        taps_q[k] <= PROTOTYPE_RESET[16*k +: 16];
      end else if (prototype_write & (address[3:0] == 4'(k))) begin
        taps_q[k] <= write_data[15:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      cfg_prototype[16*k +: 16] = taps_q[k];
    end
  end

  // Issue commands and the offset pulse
  assign start_accepted = control_write & write_data[0] & !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start          <= 1'b0;
      cmd_abort          <= 1'b0;
      cfg_offset_written <= 1'b0;
    end else begin
      cmd_start          <= start_accepted;
      cmd_abort          <= control_write & write_data[1] & seq_busy;
      cfg_offset_written <= config_write & sel_offset_q;
    end
  end

  // Keep sticky status, a new event winning over a clear. An abort that the sequencer cannot act on any more,
  // because it was executed in the last cycle of the last solve (it arrives as cmd_abort with the end) or in
  // the cycle of the end itself, turns that end into an abort: ABORTED instead of DONE, uncounted.
  assign clear_results = (control_write & write_data[2]) | start_accepted;
  assign end_abort     = ev_done & (cmd_abort | (control_write & write_data[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q            <= 1'b0;
      aborted_q         <= 1'b0;
      timeout_seen_q    <= 1'b0;
      feedback_broken_q <= 1'b0;
      solve_stopped_q   <= 4'd0;
      tx_reset_seen_q   <= 1'b1;
      adapt_count_q     <= 16'd0;
    end else begin
      done_q            <= (ev_done & !end_abort) | (done_q & !clear_results);
      aborted_q         <= ev_aborted | end_abort | (aborted_q & !clear_results);
      timeout_seen_q    <= ev_capture_timeout | (timeout_seen_q & !clear_results);
      feedback_broken_q <= ev_feedback_broken | (feedback_broken_q & !clear_results);
      solve_stopped_q   <= ev_solve_stopped | (solve_stopped_q & {4{!clear_results}});
      tx_reset_seen_q   <= tx_reset_seen_q & !(control_write & write_data[2]);
      adapt_count_q     <= adapt_count_q + {15'd0, ev_done & !end_abort};
    end
  end

  // Request the selected memory word, zero when idle
  assign debug_issue = read_enable & read_deferred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_req         <= 1'b0;
      dbg_select      <= 9'd0;
      dbg_addr        <= 8'd0;
      debug_wait_q    <= 1'b0;
      debug_capture_q <= 1'b0;
      debug_valid     <= 1'b0;
    end else begin
      dbg_req         <= debug_issue;
      dbg_select      <= debug_issue ? 9'(1) << debug_memory_q : 9'd0;
      dbg_addr        <= debug_issue ? debug_address_q : 8'd0;
      debug_wait_q    <= dbg_req;
      debug_capture_q <= debug_wait_q;
      debug_valid     <= debug_capture_q | (debug_valid & !debug_issue);
    end
  end

  // Take the slice from the read data two cycles after the request
  always_ff @(posedge clk) begin
    if (debug_issue) begin
      debug_source_q <= 9'(1) << debug_memory_q;
      debug_slice_q  <= 4'(1) << (address[1:0] + 2'd3);
    end
  end

  assign memory_word[0] = raw_ref_rdata;
  assign memory_word[1] = raw_fb_rdata;
  assign memory_word[2] = sub_ref_rdata;
  assign memory_word[3] = sub_fb_rdata;
  assign memory_word[4] = {64'd0, gram0_rdata};
  assign memory_word[5] = {64'd0, gram1_rdata};
  assign memory_word[6] = {64'd0, gram2_rdata};
  assign memory_word[7] = {64'd0, gram3_rdata};
  assign memory_word[8] = {64'd0, vec_rdata};

  always_comb begin
    debug_word = 32'd0;
    for (int m = 0; m < 9; m++) begin
      for (int s = 0; s < 4; s++) begin
        debug_word = debug_word | ({32{debug_source_q[m] & debug_slice_q[s]}} & memory_word[m][32*s +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (debug_capture_q) begin
      debug_data <= debug_word;
    end
  end

endmodule
