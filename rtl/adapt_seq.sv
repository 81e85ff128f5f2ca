// Adaptation sequencer

module adapt_seq #(
  parameter int PASS_SPACING = 249
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic [19:0] cfg_capture_timeout,
  input  logic [2:0]  cfg_averaging_shift,
  input  logic [30:0] cfg_diag_load,

  output logic        seq_busy,
  output logic        seq_clearing,
  output logic [3:0]  seq_step,
  output logic        ev_done,
  output logic        ev_aborted,
  output logic        ev_capture_timeout,
  output logic        ev_feedback_broken,
  output logic [3:0]  ev_solve_stopped,

  output logic        bank_clk_en,
  output logic        basis_clk_en,
  output logic        lanes_clk_en,
  output logic        solver_clk_en,

  output logic        cap_start,
  output logic        cap_cancel,
  input  logic        ref_done,
  input  logic        fb_done,
  input  logic        fb_broken,

  output logic        bank_start,
  output logic        bank_stream,
  input  logic        bank_done,

  output logic        pass_start,
  output logic [1:0]  pass_subband,
  output logic [4:0]  pass_u0,
  output logic [4:0]  pass_v0,
  output logic [4:0]  pass_u1,
  output logic [4:0]  pass_v1,
  input  logic        sum_valid,
  input  logic [81:0] sum0,
  input  logic [81:0] sum1,

  output logic        solve_start,
  output logic [1:0]  solve_subband,
  input  logic        solve_done,
  input  logic        solve_stopped,

  output logic        gram_req,
  output logic        gram_write,
  output logic [3:0]  gram_select,
  output logic [7:0]  gram_addr,
  output logic [63:0] gram_wdata,
  input  logic [63:0] gram0_rdata,
  input  logic [63:0] gram1_rdata,
  input  logic [63:0] gram2_rdata,
  input  logic [63:0] gram3_rdata,

  output logic        vec_req,
  output logic        vec_write,
  output logic [6:0]  vec_addr,
  output logic [63:0] vec_wdata
);

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_CAPTURE = 4'd1;
  localparam logic [3:0] STEP_ANALYSIS_REF = 4'd2;
  localparam logic [3:0] STEP_ANALYSIS_FB = 4'd3;
  localparam logic [3:0] STEP_SOLVE_LAST = 4'd11;

  // Bound each wait on a unit by one timer bit. The nominal step lengths are 2,070 cycles for an analysis,
  // 28,700 for a build and 4,550 for a solve at 15 iterations, and each bound is over three times as long.
  localparam int BANK_LIMIT_BIT = 13;
  localparam int BUILD_LIMIT_BIT = 17;
  localparam int SOLVE_LIMIT_BIT = 14;

  localparam logic [8:0] PASS_RELOAD = 9'(PASS_SPACING - 1);

  logic [3:0]  step_next;
  logic        clearing;
  logic        preparing;
  logic [19:0] timer;
  logic        abort_pending;
  logic        ref_seen;
  logic        fb_seen;

  logic        in_capture;
  logic        in_analysis;
  logic        in_build;
  logic        in_solve;
  logic        running;
  logic [1:0]  subband;

  logic        capture_complete;
  logic        capture_broken;
  logic        capture_timeout;
  logic        unit_timeout;
  logic        build_complete;
  logic        step_end;
  logic        step_fail;
  logic        abort_now;
  logic        finish;

  // Decode the running step
  assign subband = seq_step[1:0];
  assign in_capture = seq_step == STEP_CAPTURE;
  assign in_analysis = seq_step == STEP_ANALYSIS_REF || seq_step == STEP_ANALYSIS_FB;
  assign in_build = seq_step[3:2] == 2'b01;
  assign in_solve = seq_step[3:2] == 2'b10;
  assign running = !preparing && seq_step != STEP_IDLE;

  // Find the end of the step
  assign capture_complete = (ref_seen || ref_done) && (fb_seen || fb_done);
  assign capture_broken = fb_done && fb_broken;
  assign capture_timeout = timer == cfg_capture_timeout;

  always_comb begin
    unit_timeout = 1'b0;
    if (in_analysis) begin
      unit_timeout = timer[BANK_LIMIT_BIT];
    end
    if (in_build) begin
      unit_timeout = timer[BUILD_LIMIT_BIT];
    end
    if (in_solve) begin
      unit_timeout = timer[SOLVE_LIMIT_BIT];
    end
  end

  always_comb begin
    step_end = 1'b0;
    step_fail = 1'b0;
    if (running && in_capture) begin
      step_end = capture_broken || capture_complete || capture_timeout;
      step_fail = capture_broken || !capture_complete;
    end
    if (running && in_analysis) begin
      step_end = bank_done || unit_timeout;
      step_fail = !bank_done;
    end
    if (running && in_build) begin
      step_end = build_complete || unit_timeout;
      step_fail = !build_complete;
    end
    if (running && in_solve) begin
      step_end = solve_done || unit_timeout;
      step_fail = !solve_done;
    end
  end

  assign abort_now = abort_pending || cmd_abort;
  assign finish = step_end && (step_fail || abort_now || seq_step == STEP_SOLVE_LAST);

  // Order the steps: capture, both analyses, then build and solve of each subband
  always_comb begin
    step_next = seq_step;
    if (seq_step == STEP_IDLE && cmd_start && !clearing) begin
      step_next = STEP_CAPTURE;
    end else if (finish) begin
      step_next = STEP_IDLE;
    end else if (step_end && in_build) begin
      step_next = {2'b10, subband};
    end else if (step_end && in_solve) begin
      step_next = {2'b01, subband + 2'd1};
    end else if (step_end) begin
      step_next = seq_step + 4'd1;
    end
  end

  // Run the step state, its timer and the abort request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_step <= STEP_IDLE;
      seq_busy <= 1'b0;
      preparing <= 1'b0;
      timer <= 20'd0;
      abort_pending <= 1'b0;
      ref_seen <= 1'b0;
      fb_seen <= 1'b0;
    end else begin
      seq_step <= step_next;
      seq_busy <= step_next != STEP_IDLE;
      preparing <= step_next != seq_step && step_next != STEP_IDLE;
      timer <= (preparing || seq_step == STEP_IDLE) ? 20'd0 : timer + 20'd1;
      abort_pending <= seq_step != STEP_IDLE && step_next != STEP_IDLE && abort_now;
      ref_seen <= in_capture && !preparing && (ref_seen || ref_done);
      fb_seen <= in_capture && !preparing && (fb_seen || fb_done);
    end
  end

  // Report the end of an adaptation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_done <= 1'b0;
      ev_aborted <= 1'b0;
      ev_capture_timeout <= 1'b0;
      ev_feedback_broken <= 1'b0;
      ev_solve_stopped <= 4'd0;
      cap_cancel <= 1'b0;
    end else begin
      ev_done <= finish && !step_fail && !abort_now;
      ev_aborted <= finish && (in_capture ? !step_fail && abort_now : step_fail || abort_now);
      ev_capture_timeout <= step_end && in_capture && !capture_broken && !capture_complete;
      ev_feedback_broken <= step_end && in_capture && capture_broken;
      ev_solve_stopped <= (step_end && in_solve && solve_done && solve_stopped) ? 4'd1 << subband : 4'd0;
      cap_cancel <= step_end && in_capture && !capture_complete;
    end
  end

  // Start each unit one cycle after its clock is enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
      bank_start <= 1'b0;
      bank_stream <= 1'b0;
      solve_start <= 1'b0;
      solve_subband <= 2'd0;
    end else begin
      cap_start <= preparing && in_capture;
      bank_start <= preparing && in_analysis;
      if (preparing && in_analysis) begin
        bank_stream <= seq_step == STEP_ANALYSIS_FB;
      end
      solve_start <= preparing && in_solve;
      if (preparing && in_solve) begin
        solve_subband <= subband;
      end
    end
  end

  // Gate unit clocks from one cycle before start to four cycles after the step
  logic       bank_use;
  logic       basis_use;
  logic       lanes_use;
  logic       solver_use;
  logic [2:0] bank_tail;
  logic [2:0] basis_tail;
  logic [2:0] lanes_tail;
  logic [2:0] solver_tail;

  assign bank_use = step_next == STEP_ANALYSIS_REF || step_next == STEP_ANALYSIS_FB;
  assign basis_use = step_next[3:2] == 2'b01;
  assign lanes_use = step_next[3:2] == 2'b01 || step_next[3:2] == 2'b10;
  assign solver_use = step_next[3:2] == 2'b10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_clk_en <= 1'b1;
      basis_clk_en <= 1'b1;
      lanes_clk_en <= 1'b1;
      solver_clk_en <= 1'b1;
      bank_tail <= 3'd0;
      basis_tail <= 3'd0;
      lanes_tail <= 3'd0;
      solver_tail <= 3'd0;
    end else begin
      bank_clk_en <= bank_use || bank_tail != 3'd0;
      basis_clk_en <= basis_use || basis_tail != 3'd0;
      lanes_clk_en <= lanes_use || lanes_tail != 3'd0;
      solver_clk_en <= solver_use || solver_tail != 3'd0;
      bank_tail <= bank_use ? 3'd4 : bank_tail - {2'd0, bank_tail != 3'd0};
      basis_tail <= basis_use ? 3'd4 : basis_tail - {2'd0, basis_tail != 3'd0};
      lanes_tail <= lanes_use ? 3'd4 : lanes_tail - {2'd0, lanes_tail != 3'd0};
      solver_tail <= solver_use ? 3'd4 : solver_tail - {2'd0, solver_tail != 3'd0};
    end
  end

  // Issue build passes at a fixed spacing. The basis generator reads feedback words 7 to 255 for each pass,
  // one a cycle, so the next pass can start 249 cycles after the last.
  logic                        issue_restart;
  logic                        issue_advance;
  logic                        issue_done;
  logic [8:0]                  pass_timer;
  logic [4:0]                  issue_u0;
  logic [4:0]                  issue_v0;
  logic [4:0]                  issue_u1;
  logic [4:0]                  issue_v1;
  logic                        issue_last;

  assign issue_restart = preparing && in_build;
  assign issue_advance = running && in_build && !issue_done && pass_timer == '0;

  adapt_pass_table u_issue_table (
    .clk      (clk),
    .restart  (issue_restart),
    .advance  (issue_advance),
    .u0       (issue_u0),
    .v0       (issue_v0),
    .u1       (issue_u1),
    .v1       (issue_v1),
    .address0 (),
    .address1 (),
    .diagonal (),
    .last     (issue_last)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      issue_done <= 1'b0;
      pass_timer <= '0;
    end else begin
      pass_start <= issue_advance;
      if (issue_restart) begin
        issue_done <= 1'b0;
        pass_timer <= '0;
      end else if (issue_advance) begin
        issue_done <= issue_last;
        pass_timer <= PASS_RELOAD;
      end else if (pass_timer != '0) begin
        pass_timer <= pass_timer - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      pass_subband <= subband;
      pass_u0 <= issue_u0;
      pass_v0 <= issue_v0;
      pass_u1 <= issue_u1;
      pass_v1 <= issue_v1;
    end
  end

  // Retire passes in issue order as their sums arrive
  logic       retire_restart;
  logic       retire_advance;
  logic [7:0] retire_address0;
  logic [7:0] retire_address1;
  logic       retire_diagonal;
  logic       retire_last;

  assign retire_restart = issue_restart;
  assign retire_advance = running && in_build && sum_valid;

  adapt_pass_table u_retire_table (
    .clk      (clk),
    .restart  (retire_restart),
    .advance  (retire_advance),
    .u0       (),
    .v0       (),
    .u1       (),
    .v1       (),
    .address0 (retire_address0),
    .address1 (retire_address1),
    .diagonal (retire_diagonal),
    .last     (retire_last)
  );

  // Hold both sums as S >> 8 and the rounding bit S[7]. Move the second entry into the first slot when the
  // first is written, so that the write-back always works on slot 0.
  logic        entry_done;
  logic [31:0] hold_real0;
  logic [31:0] hold_imag0;
  logic [31:0] hold_real1;
  logic [31:0] hold_imag1;
  logic [3:0]  hold_round;
  logic [7:0]  hold_address0;
  logic [7:0]  hold_address1;
  logic        hold_diagonal;
  logic        hold_last;

  always_ff @(posedge clk) begin
    if (retire_advance) begin
      hold_real0 <= sum0[39:8];
      hold_imag0 <= sum0[80:49];
      hold_real1 <= sum1[39:8];
      hold_imag1 <= sum1[80:49];
      hold_round <= {sum1[48], sum1[7], sum0[48], sum0[7]};
      hold_address0 <= retire_address0;
      hold_address1 <= retire_address1;
      hold_diagonal <= retire_diagonal;
      hold_last <= retire_last;
    end else if (entry_done) begin
      hold_real0 <= hold_real1;
      hold_imag0 <= hold_imag1;
      hold_round[1:0] <= hold_round[3:2];
      hold_address0 <= hold_address1;
    end
  end

  // Write back one pass: per entry read G, form G + ((new - G + r) >> k), write
  logic [4:0]         wb_count;
  logic [4:0]         wb_count_next;
  logic               wb_active_next;
  logic               wb_entry_next;
  logic [3:0]         wb_phase_next;
  logic               phase_read;
  logic               phase_capture;
  logic               phase_write;
  logic               diagonal_low;
  logic               diagonal_high;
  logic               scale_written;
  logic               scale_write_low;
  logic               scale_write_high;
  logic               first_build_now;
  logic [3:0]         first_build;
  logic [2:0]         shift;
  logic [3:0]         subband_select;
  logic [63:0]        gram_rdata;
  logic [31:0]        old_real;
  logic [31:0]        old_imag;
  logic [7:0]         rounding;
  logic [7:0]         round_real;
  logic [7:0]         round_imag;
  logic [1:0][31:0]   written_word;
  logic [30:0]        diag_load;
  logic [17:0]        diagonal_sum_low;
  logic [14:0]        diagonal_word_high;
  logic [119:0]       scales;
  logic [33:0]        loaded_diagonal;

  // Register the subband's settings. They hold still through a build, so the registers change no result and
  // keep the subband decode off the data path.
  always_ff @(posedge clk) begin
    first_build_now <= first_build[subband];
    shift <= first_build[subband] ? 3'd0 : cfg_averaging_shift;
    subband_select <= 4'd1 << subband;
  end

  assign rounding = (shift == 3'd0) ? 8'd0 : 8'd1 << (shift - 3'd1);

  assign gram_rdata = ({64{subband_select[0]}} & gram0_rdata) | ({64{subband_select[1]}} & gram1_rdata)
                    | ({64{subband_select[2]}} & gram2_rdata) | ({64{subband_select[3]}} & gram3_rdata);

  // Count the write-back: entry 0 in counts 1 to 9, entry 1 in 10 to 18, scales in 19 and 20
  always_comb begin
    wb_count_next = wb_count;
    if (!in_build) begin
      wb_count_next = 5'd0;
    end else if (retire_advance) begin
      wb_count_next = 5'd1;
    end else if (wb_count == 5'd18 && !hold_last) begin
      wb_count_next = 5'd0;
    end else if (wb_count == 5'd21) begin
      wb_count_next = 5'd0;
    end else if (wb_count != 5'd0) begin
      wb_count_next = wb_count + 5'd1;
    end
  end

  assign wb_active_next = wb_count_next != 5'd0 && wb_count_next <= 5'd18;
  assign wb_entry_next = wb_count_next >= 5'd10;
  assign wb_phase_next = wb_entry_next ? 4'(wb_count_next - 5'd10) : 4'(wb_count_next - 5'd1);

  // Decode the next phase into registers, so that no wide select hangs off the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_count <= 5'd0;
      build_complete <= 1'b0;
      phase_read <= 1'b0;
      phase_capture <= 1'b0;
      phase_write <= 1'b0;
      entry_done <= 1'b0;
      diagonal_low <= 1'b0;
      diagonal_high <= 1'b0;
      scale_written <= 1'b0;
      scale_write_low <= 1'b0;
      scale_write_high <= 1'b0;
    end else begin
      wb_count <= wb_count_next;
      build_complete <= in_build && !retire_advance && wb_count == 5'd21;
      phase_read <= wb_active_next && wb_phase_next == 4'd0;
      phase_capture <= wb_active_next && wb_phase_next == 4'd3;
      phase_write <= wb_active_next && wb_phase_next == 4'd8;
      entry_done <= wb_count_next == 5'd9;
      diagonal_low <= wb_count_next == 5'd10;
      diagonal_high <= wb_count_next == 5'd11;
      scale_written <= wb_count_next == 5'd12 && hold_diagonal;
      scale_write_low <= wb_count_next == 5'd19;
      scale_write_high <= wb_count_next == 5'd20;
    end
  end

  // Take the rounding term of each part before the entry is used
  always_ff @(posedge clk) begin
    if (phase_capture) begin
      old_real <= first_build_now ? 32'd0 : gram_rdata[31:0];
      old_imag <= first_build_now ? 32'd0 : gram_rdata[63:32];
      round_real <= rounding + {7'd0, hold_round[0]};
      round_imag <= rounding + {7'd0, hold_round[1]};
    end
  end

  // Work each part in a low half (bits 16:0) and a high half (bits 33:17), with the carry between them
  // registered. The halves of one step run a phase apart:
  //   phase 4: low of new - G
  //   phase 5: high of new - G, low of + r
  //   phase 6: high of + r
  //   phase 7: shift by k, low of G + shifted
  //   phase 8: high of G + shifted, into the write register
  // Every step has an adder of its own fed straight from registers, and the phase selects act only on the
  // result registers, so no select lies in front of a carry chain.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [33:0] entry;
    logic [33:0] base;
    logic [7:0]  round;
    logic        select_difference;
    logic        select_round;
    logic        select_carry;
    logic        select_sum;
    logic [7:0]  shift_select;
    logic [17:0] difference_low;
    logic [17:0] difference_high;
    logic [17:0] round_low;
    logic [16:0] round_high;
    logic [17:0] sum_low_result;
    logic [15:0] sum_high;
    logic [16:0] delta_low;
    logic [16:0] delta_high;
    logic [16:0] sum_low;
    logic        carry;
    logic [33:0] shifted;

    assign entry = (part == 0) ? {{2{hold_real0[31]}}, hold_real0} : {{2{hold_imag0[31]}}, hold_imag0};
    assign base = (part == 0) ? {{2{old_real[31]}}, old_real} : {{2{old_imag[31]}}, old_imag};
    assign round = (part == 0) ? round_real : round_imag;

    // Copy the phase selects per part to cut their fanout. The keep stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      select_difference <= wb_active_next && wb_phase_next == 4'd4;
      select_round <= wb_active_next && wb_phase_next == 4'd5;
      select_carry <= wb_active_next && wb_phase_next == 4'd6;
      select_sum <= wb_active_next && wb_phase_next == 4'd7;
      shift_select <= 8'd1 << shift;
    end

    // Shift by k through a one-hot select, one AND-OR level deep
    always_comb begin
      shifted = 34'd0;
      for (int k = 0; k < 8; k++)
        shifted = shifted | ({34{shift_select[k]}} & 34'($signed({delta_high, delta_low}) >>> k));
    end

    // Add each step. A carry into a high half goes in below its lowest bit, so that every adder has two inputs.
    assign difference_low = {1'b0, entry[16:0]} + {1'b0, ~base[16:0]} + 18'd1;
    assign difference_high = {entry[33:17], carry} + {~base[33:17], carry};
    assign round_low = {1'b0, delta_low} + {10'd0, round};
    assign round_high = delta_high + {16'd0, carry};
    assign sum_low_result = {1'b0, base[16:0]} + {1'b0, shifted[16:0]};
    assign sum_high = {base[31:17], carry} + {delta_high[14:0], carry};

    // Keep the result of the step in its phase
    always_ff @(posedge clk) begin
      if (select_difference) begin
        carry <= difference_low[17];
        delta_low <= difference_low[16:0];
      end
      if (select_round) begin
        carry <= round_low[17];
        delta_low <= round_low[16:0];
        delta_high <= difference_high[17:1];
      end
      if (select_carry) begin
        delta_high <= round_high;
      end
      if (select_sum) begin
        carry <= sum_low_result[17];
        delta_high <= shifted[33:17];
        sum_low <= sum_low_result[16:0];
      end
    end

    assign written_word[part] = {sum_high[15:1], sum_low};
  end

  // Take the term scale (15 - L) >> 1, which is 7 - (L >> 1), limited to -8, from each loaded diagonal in term order
  function automatic logic [5:0] term_scale(input logic [33:0] diagonal);
    logic [5:0] half_length;
    half_length = 6'd0;
    if (!diagonal[33]) begin
      for (int i = 0; i < 33; i++) begin
        if (diagonal[i]) begin
          half_length = 6'((i + 1) / 2);
        end
      end
    end
    if (half_length > 6'd15) begin
      half_length = 6'd15;
    end
    term_scale = 6'd7 - half_length;
  endfunction

  // Add the diagonal load in two halves from the written word, which the write register holds in count 10.
  // The low half is taken from the real part's low register, which still holds it, to keep the adder off the
  // memory data fanout. The low carry goes in below the lowest bit of the high half.
  always_ff @(posedge clk) begin
    diag_load <= cfg_diag_load;
    if (diagonal_low) begin
      diagonal_sum_low <= {1'b0, written_word[0][16:0]} + {1'b0, diag_load[16:0]};
      diagonal_word_high <= gram_wdata[31:17];
    end
    if (diagonal_high) begin
      loaded_diagonal[16:0] <= diagonal_sum_low[16:0];
      loaded_diagonal[33:17] <= 17'(({{2{diagonal_word_high[14]}}, diagonal_word_high, diagonal_sum_low[17]}
                                    + {3'd0, diag_load[30:17], diagonal_sum_low[17]}) >> 1);
    end
    if (scale_written) begin
      scales <= {term_scale(loaded_diagonal), scales[119:6]};
    end
  end

  // Clear after reset to zero with x(0) = 1.0, and mark every subband's next build as the first. The port flag
  // has a copy of its own for the loads in this unit, so that its long path to the register file starts from
  // a lightly loaded flop. The keep stops synthesis from merging the two.
  logic [8:0] clear_count;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_clearing <= 1'b1;
      clearing <= 1'b1;
    end else if (clear_count == 9'd257) begin
      seq_clearing <= 1'b0;
      clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
      first_build <= 4'b1111;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 9'd1;
      end
      if (build_complete) begin
        first_build[subband] <= 1'b0;
      end
    end
  end

  // Drive both memory ports from registers, zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_req <= 1'b0;
      gram_write <= 1'b0;
      gram_select <= 4'd0;
      gram_addr <= 8'd0;
      gram_wdata <= 64'd0;
      vec_req <= 1'b0;
      vec_write <= 1'b0;
      vec_addr <= 7'd0;
    end else begin
      gram_req <= 1'b0;
      gram_write <= 1'b0;
      gram_select <= 4'd0;
      gram_addr <= 8'd0;
      gram_wdata <= 64'd0;
      vec_req <= 1'b0;
      vec_write <= 1'b0;
      vec_addr <= 7'd0;
      if (clearing && !clear_count[8]) begin
        gram_req <= 1'b1;
        gram_write <= 1'b1;
        gram_select <= 4'b1111;
        gram_addr <= clear_count[7:0];
        gram_wdata <= (clear_count[7:0] == 8'd230) ? 64'h0000_0000_0100_0000 : 64'd0;
        vec_req <= !clear_count[7];
        vec_write <= !clear_count[7];
        vec_addr <= clear_count[7] ? 7'd0 : clear_count[6:0];
      end
      if (phase_read) begin
        gram_req <= 1'b1;
        gram_select <= subband_select;
        gram_addr <= hold_address0;
      end
      if (phase_write) begin
        gram_req <= 1'b1;
        gram_write <= 1'b1;
        gram_select <= subband_select;
        gram_addr <= hold_address0;
        gram_wdata <= {written_word[1], written_word[0]};
      end
      if (scale_write_low) begin
        gram_req <= 1'b1;
        gram_write <= 1'b1;
        gram_select <= subband_select;
        gram_addr <= 8'd250;
        gram_wdata <= {4'd0, scales[59:0]};
      end
      if (scale_write_high) begin
        gram_req <= 1'b1;
        gram_write <= 1'b1;
        gram_select <= subband_select;
        gram_addr <= 8'd251;
        gram_wdata <= {4'd0, scales[119:60]};
      end
    end
  end

  assign vec_wdata = 64'd0;

endmodule
