// Sequencer unit test

`timescale 1ns / 1ps

module adapt_seq_tb;

  localparam int PASSES = 115;
  localparam int SUM_LATENCY = 262;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_start = 1'b0;
  logic        cmd_abort = 1'b0;
  logic [19:0] cfg_capture_timeout = 20'd4000;
  logic [2:0]  cfg_averaging_shift = 3'd0;
  logic [30:0] cfg_diag_load = 31'd0;

  logic        seq_busy;
  logic        seq_clearing;
  logic [3:0]  seq_step;
  logic        ev_done;
  logic        ev_aborted;
  logic        ev_capture_timeout;
  logic        ev_feedback_broken;
  logic [3:0]  ev_solve_stopped;
  logic        bank_clk_en;
  logic        basis_clk_en;
  logic        lanes_clk_en;
  logic        solver_clk_en;
  logic        cap_start;
  logic        cap_cancel;
  logic        ref_done = 1'b0;
  logic        fb_done = 1'b0;
  logic        fb_broken = 1'b0;
  logic        bank_start;
  logic        bank_stream;
  logic        bank_done = 1'b0;
  logic        pass_start;
  logic [1:0]  pass_subband;
  logic [4:0]  pass_u0;
  logic [4:0]  pass_v0;
  logic [4:0]  pass_u1;
  logic [4:0]  pass_v1;
  logic        sum_valid = 1'b0;
  logic [81:0] sum0 = '0;
  logic [81:0] sum1 = '0;
  logic        solve_start;
  logic [1:0]  solve_subband;
  logic        solve_done = 1'b0;
  logic        solve_stopped = 1'b0;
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

  always #0.5 clk = !clk;

  adapt_seq dut (
    .clk                 (clk),
    .rst_n               (rst_n),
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
    .gram_req            (gram_req),
    .gram_write          (gram_write),
    .gram_select         (gram_select),
    .gram_addr           (gram_addr),
    .gram_wdata          (gram_wdata),
    .gram0_rdata         (gram_rdata[0]),
    .gram1_rdata         (gram_rdata[1]),
    .gram2_rdata         (gram_rdata[2]),
    .gram3_rdata         (gram_rdata[3]),
    .vec_req             (vec_req),
    .vec_write           (vec_write),
    .vec_addr            (vec_addr),
    .vec_wdata           (vec_wdata)
  );

  sram_256x64 u_gram0 (.clk(clk), .rst_n(rst_n), .req(gram_req && gram_select[0]), .write(gram_write),
                       .addr(gram_addr), .wdata(gram_wdata), .rdata(gram_rdata[0]));
  sram_256x64 u_gram1 (.clk(clk), .rst_n(rst_n), .req(gram_req && gram_select[1]), .write(gram_write),
                       .addr(gram_addr), .wdata(gram_wdata), .rdata(gram_rdata[1]));
  sram_256x64 u_gram2 (.clk(clk), .rst_n(rst_n), .req(gram_req && gram_select[2]), .write(gram_write),
                       .addr(gram_addr), .wdata(gram_wdata), .rdata(gram_rdata[2]));
  sram_256x64 u_gram3 (.clk(clk), .rst_n(rst_n), .req(gram_req && gram_select[3]), .write(gram_write),
                       .addr(gram_addr), .wdata(gram_wdata), .rdata(gram_rdata[3]));
  sram_128x64 u_vec (.clk(clk), .rst_n(rst_n), .req(vec_req), .write(vec_write), .addr(vec_addr),
                     .wdata(vec_wdata), .rdata(vec_rdata));

  logic [19:0]  passes [PASSES];
  logic [163:0] sums [4 * PASSES];
  logic [63:0]  expected [4 * 253];
  string        vectors;
  int           errors = 0;
  int           pass_index = 0;
  int           solve_latency = 100;
  bit           capture_answers = 1'b1;
  bit           feedback_answers = 1'b1;
  bit           bank_answers = 1'b1;
  bit           feedback_breaks = 1'b0;
  logic [3:0]   stopped_subbands = 4'b0000;
  int           step_log [$];

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // Record every step change
  always @(posedge clk) begin
    if (rst_n && seq_step != dut.step_next) begin
      step_log.push_back(int'(dut.step_next));
    end
  end

  // Answer the captures
  always @(posedge clk) begin
    if (cap_start) begin
      fork
        begin
          repeat (600) @(posedge clk);
          if (capture_answers) begin
            ref_done <= 1'b1;
            @(posedge clk);
            ref_done <= 1'b0;
          end
        end
        begin
          repeat (700) @(posedge clk);
          if (feedback_answers) begin
            fb_done <= 1'b1;
            fb_broken <= feedback_breaks;
            @(posedge clk);
            fb_done <= 1'b0;
            fb_broken <= 1'b0;
          end
        end
      join_none
    end
  end

  // Answer the analysis bank, checking that its clock runs
  always @(posedge clk) begin
    if (bank_start) begin
      if (!bank_clk_en) begin
        fail("bank started with its clock gated");
      end
      fork
        begin
          repeat (2100) @(posedge clk);
          if (bank_answers) begin
            bank_done <= 1'b1;
            @(posedge clk);
            bank_done <= 1'b0;
          end
        end
      join_none
    end
  end

  // Check each pass and return its sums after the pass latency
  always @(posedge clk) begin
    if (pass_start) begin
      automatic int index = pass_index % PASSES;
      automatic int subband = pass_index / PASSES % 4;
      automatic logic [163:0] value = sums[subband * PASSES + index];
      if (!basis_clk_en || !lanes_clk_en) begin
        fail("pass started with a gated clock");
      end
      if ({pass_u0, pass_v0, pass_u1, pass_v1} != passes[index] || pass_subband != 2'(subband)) begin
        fail($sformatf("pass %0d of subband %0d: %05x, expected %05x", index, subband,
                       {pass_u0, pass_v0, pass_u1, pass_v1}, passes[index]));
      end
      pass_index++;
      fork
        begin
          repeat (SUM_LATENCY) @(posedge clk);
          sum_valid <= 1'b1;
          sum0 <= value[81:0];
          sum1 <= value[163:82];
          @(posedge clk);
          sum_valid <= 1'b0;
          sum0 <= 'x;
          sum1 <= 'x;
        end
      join_none
    end
  end

  // Answer the solver
  always @(posedge clk) begin
    if (solve_start) begin
      automatic logic [1:0] subband = solve_subband;
      if (!solver_clk_en || !lanes_clk_en) begin
        fail("solve started with a gated clock");
      end
      fork
        begin
          repeat (solve_latency) @(posedge clk);
          solve_done <= 1'b1;
          solve_stopped <= stopped_subbands[subband];
          @(posedge clk);
          solve_done <= 1'b0;
          solve_stopped <= 1'b0;
        end
      join_none
    end
  end

  task automatic pulse_start();
    @(negedge clk);
    cmd_start = 1'b1;
    @(negedge clk);
    cmd_start = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    cmd_abort = 1'b1;
    @(negedge clk);
    cmd_abort = 1'b0;
  endtask

  // Wait for the end of an adaptation and return its event
  task automatic wait_end(output string outcome, input int bound);
    int cycles = 0;
    outcome = "none";
    while (cycles < bound) begin
      @(posedge clk);
      cycles++;
      if (ev_done) outcome = "done";
      if (ev_aborted) outcome = "aborted";
      if (ev_capture_timeout) outcome = "capture_timeout";
      if (ev_feedback_broken) outcome = "feedback_broken";
      if (outcome != "none") begin
        @(posedge clk);
        if (seq_busy) fail("busy still set after the end event");
        return;
      end
    end
  endtask

  task automatic check_steps(input int expected_steps [$]);
    if (step_log != expected_steps) begin
      fail($sformatf("step order %p, expected %p", step_log, expected_steps));
    end
    step_log = {};
  endtask

  task automatic check_gram(input int adaptation);
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 253; w++) begin
        automatic logic [63:0] got;
        case (s)
          0: got = u_gram0.u_macro.mem[w];
          1: got = u_gram1.u_macro.mem[w];
          2: got = u_gram2.u_macro.mem[w];
          default: got = u_gram3.u_macro.mem[w];
        endcase
        if (got !== expected[s * 253 + w]) begin
          fail($sformatf("adaptation %0d gram %0d word %0d: %016x, expected %016x", adaptation, s, w, got,
                         expected[s * 253 + w]));
        end
      end
    end
  endtask

  task automatic reset_and_clear();
    // Fill every memory with garbage so that the clear is seen
    for (int w = 0; w < 256; w++) begin
      u_gram0.u_macro.mem[w] = {$urandom, $urandom};
      u_gram1.u_macro.mem[w] = {$urandom, $urandom};
      u_gram2.u_macro.mem[w] = {$urandom, $urandom};
      u_gram3.u_macro.mem[w] = {$urandom, $urandom};
    end
    for (int w = 0; w < 128; w++) begin
      u_vec.u_macro.mem[w] = {$urandom, $urandom};
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!seq_clearing) fail("clearing low right after reset");
    begin
      int clearing_cycles = 0;
      // A start during the clear must be ignored
      cmd_start = 1'b1;
      while (seq_clearing) begin
        @(negedge clk);
        clearing_cycles++;
        if (seq_busy) fail("start taken during the clear");
      end
      cmd_start = 1'b0;
      if (clearing_cycles != 258) fail($sformatf("clear took %0d cycles, expected 258", clearing_cycles));
      $display("clear: %0d cycles", clearing_cycles);
    end
    @(negedge clk);
    for (int w = 0; w < 256; w++) begin
      automatic logic [63:0] cleared = (w == 230) ? 64'h0000_0000_0100_0000 : 64'd0;
      if (u_gram0.u_macro.mem[w] !== cleared || u_gram1.u_macro.mem[w] !== cleared ||
          u_gram2.u_macro.mem[w] !== cleared || u_gram3.u_macro.mem[w] !== cleared) begin
        fail($sformatf("gram word %0d not cleared", w));
      end
    end
    for (int w = 0; w < 128; w++) begin
      if (u_vec.u_macro.mem[w] !== 64'd0) fail($sformatf("vector word %0d not cleared", w));
    end
    if (bank_clk_en || basis_clk_en || lanes_clk_en || solver_clk_en) fail("clock enabled while idle");
    step_log = {};
  endtask

  initial begin
    string outcome;
    int full_steps [$] = '{1, 2, 3, 4, 8, 5, 9, 6, 10, 7, 11, 0};
    time start_time;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/seq/vectors";
    $readmemh({vectors, "/passes.hex"}, passes);

    // Clear, then one adaptation with a first build
    $display("test: clear and first build");
    reset_and_clear();
    $readmemh({vectors, "/sums_0.hex"}, sums);
    $readmemh({vectors, "/gram_0.hex"}, expected);
    cfg_averaging_shift = 3'd5;
    cfg_diag_load = 31'd5000;
    stopped_subbands = 4'b0100;
    start_time = $time;
    fork
      begin
        int stopped_seen = 0;
        repeat (150000) begin
          @(posedge clk);
          if (ev_solve_stopped != 4'd0) stopped_seen |= int'(ev_solve_stopped);
        end
        if (stopped_seen != 4) fail($sformatf("solve stopped events %b, expected 0100", stopped_seen));
      end
    join_none
    pulse_start();
    wait_end(outcome, 200000);
    if (outcome != "done") fail({"first adaptation ended with ", outcome});
    $display("first adaptation: %s after %0d cycles", outcome, int'(($time - start_time) / 1ns));
    if (pass_index != 4 * PASSES) fail($sformatf("%0d passes issued", pass_index));
    check_steps(full_steps);
    check_gram(0);
    stopped_subbands = 4'b0000;

    // Average into the stored Gram
    $display("test: averaging build");
    $readmemh({vectors, "/sums_1.hex"}, sums);
    $readmemh({vectors, "/gram_1.hex"}, expected);
    cfg_averaging_shift = 3'd3;
    cfg_diag_load = 31'h7fff_fff0;
    pass_index = 0;
    pulse_start();
    // A second start while busy is ignored
    repeat (1000) @(posedge clk);
    pulse_start();
    wait_end(outcome, 200000);
    if (outcome != "done") fail({"second adaptation ended with ", outcome});
    check_steps(full_steps);
    check_gram(1);

    // Abort during build 1: the build ends, then the adaptation
    $display("test: abort in build 1");
    pass_index = 0;
    pulse_start();
    wait (seq_step == 4'd5);
    pulse_abort();
    wait_end(outcome, 100000);
    if (outcome != "aborted") fail({"abort ended with ", outcome});
    check_steps('{1, 2, 3, 4, 8, 5, 0});
    if (pass_index != 2 * PASSES) fail($sformatf("%0d passes issued before the abort took effect", pass_index));

    // Abort with start while idle: the start runs
    $display("test: abort with start while idle");
    @(negedge clk);
    cmd_start = 1'b1;
    cmd_abort = 1'b1;
    @(negedge clk);
    cmd_start = 1'b0;
    cmd_abort = 1'b0;
    pass_index = 0;
    wait_end(outcome, 200000);
    if (outcome != "done") fail({"abort with start ended with ", outcome});
    check_steps(full_steps);

    // Abort in the last step
    $display("test: abort in solve 3");
    pass_index = 0;
    pulse_start();
    wait (seq_step == 4'd11);
    pulse_abort();
    wait_end(outcome, 200000);
    if (outcome != "aborted") fail({"abort in solve 3 ended with ", outcome});
    check_steps(full_steps);

    // Feedback that never arrives
    $display("test: capture timeout");
    feedback_answers = 1'b0;
    cfg_capture_timeout = 20'd3000;
    start_time = $time;
    pulse_start();
    fork
      begin
        wait (cap_cancel);
      end
      begin
        repeat (5000) @(posedge clk);
        fail("no capture cancel");
      end
    join_any
    disable fork;
    wait_end(outcome, 10000);
    if (outcome != "capture_timeout") fail({"missing feedback ended with ", outcome});
    $display("capture timeout after %0d cycles", int'(($time - start_time) / 1ns));
    check_steps('{1, 0});
    feedback_answers = 1'b1;

    // Broken feedback
    $display("test: feedback broken");
    feedback_breaks = 1'b1;
    pulse_start();
    wait_end(outcome, 10000);
    if (outcome != "feedback_broken") fail({"broken feedback ended with ", outcome});
    check_steps('{1, 0});
    feedback_breaks = 1'b0;

    // An analysis bank that never answers
    $display("test: analysis bound");
    bank_answers = 1'b0;
    start_time = $time;
    pulse_start();
    wait_end(outcome, 20000);
    if (outcome != "aborted") fail({"silent bank ended with ", outcome});
    $display("silent bank: %s after %0d cycles", outcome, int'(($time - start_time) / 1ns));
    check_steps('{1, 2, 0});
    bank_answers = 1'b1;

    // Clock enables after the end
    repeat (6) @(posedge clk);
    if (bank_clk_en || basis_clk_en || lanes_clk_en || solver_clk_en) fail("clock enabled while idle");

    if (errors == 0) begin
      $display("PASS adapt_seq");
    end else begin
      $display("FAIL adapt_seq: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL adapt_seq: watchdog");
    $finish;
  end

endmodule
