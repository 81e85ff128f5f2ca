// Reference and feedback capture testbench

`timescale 1ps/1fs

module capture_tb;

  localparam real HALF_PERIOD = 508.625;
  localparam real PERIOD = 1017.25;
  localparam real ORX_RESET = 24.0 * PERIOD;
  localparam real TX_RESET = 60000.0;

  logic         tick_tx = 1'b0;
  logic         tick_orx = 1'b0;
  logic         clk_tx = 1'b0;
  logic         clk_orx = 1'b0;
  bit           tx_running = 1'b1;
  bit           orx_running = 1'b1;
  logic         rst_tx_n = 1'b0;
  logic         rst_orx_n = 1'b0;

  logic         tx_rst_n;
  logic         tx_orx_rst_n;
  logic         orx_rst_n;
  logic         orx_tx_rst_n;

  logic [63:0]  ref_data = '0;
  logic         ref_valid = 1'b0;
  logic [63:0]  fb_data = '0;
  logic         fb_valid = 1'b0;

  logic         start = 1'b0;
  logic         cancel = 1'b0;
  logic [11:0]  offset = '0;
  logic         offset_written = 1'b0;
  logic         first_pair;
  logic         ref_done;
  logic         fb_done;
  logic         broken;
  logic         align_stale;
  logic [15:0]  drop_count;

  logic         ref_req;
  logic         ref_write;
  logic [7:0]   ref_addr;
  logic [127:0] ref_wdata;
  logic [127:0] ref_rdata;
  logic         fb_req;
  logic         fb_write;
  logic [7:0]   fb_addr;
  logic [127:0] fb_wdata;
  logic [127:0] fb_rdata;

  int           seed;
  int           seed_arg;
  int           errors = 0;
  int           tx_cycle = 0;
  int           orx_cycle = 0;
  bit           ref_gaps = 1'b0;
  bit           fb_gaps = 1'b0;
  bit           ref_history [1 << 16];
  bit           fb_history [1 << 16];

  function automatic int pick(input int range);
    pick = ($random(seed) & 32'h7fffffff) % range;
  endfunction

  // Reset distribution as in the top level
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_tx_reset     (.clk(clk_tx),  .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(tx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_tx_orx_reset (.clk(clk_tx),  .rst_in_n(rst_orx_n), .test_mode(1'b0), .rst_out_n(tx_orx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_orx_reset    (.clk(clk_orx), .rst_in_n(rst_orx_n), .test_mode(1'b0), .rst_out_n(orx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_orx_tx_reset (.clk(clk_orx), .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(orx_tx_rst_n), .rst_edge_n());

  ref_capture u_ref (
    .clk        (clk_tx),
    .rst_n      (tx_rst_n),
    .ref_data   (ref_data),
    .ref_valid  (ref_valid),
    .start      (start),
    .cancel     (cancel),
    .first_pair (first_pair),
    .done       (ref_done),
    .raw_req    (ref_req),
    .raw_write  (ref_write),
    .raw_addr   (ref_addr),
    .raw_wdata  (ref_wdata)
  );

  fb_capture u_fb (
    .clk_orx        (clk_orx),
    .orx_rst_n      (orx_rst_n),
    .orx_tx_rst_n   (orx_tx_rst_n),
    .fb_data        (fb_data),
    .fb_valid       (fb_valid),
    .clk            (clk_tx),
    .rst_n          (tx_rst_n),
    .tx_orx_rst_n   (tx_orx_rst_n),
    .start          (start),
    .cancel         (cancel),
    .ref_started    (first_pair),
    .offset         (offset),
    .offset_written (offset_written),
    .done           (fb_done),
    .broken         (broken),
    .align_stale    (align_stale),
    .drop_count     (drop_count),
    .raw_req        (fb_req),
    .raw_write      (fb_write),
    .raw_addr       (fb_addr),
    .raw_wdata      (fb_wdata)
  );

  sram_256x128 u_raw_ref (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .req   (ref_req),
    .write (ref_write),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  sram_256x128 u_raw_fb (
    .clk   (clk_tx),
    .rst_n (tx_rst_n),
    .req   (fb_req),
    .write (fb_write),
    .addr  (fb_addr),
    .wdata (fb_wdata),
    .rdata (fb_rdata)
  );

  // Clocks at 983.04 MHz with a random phase, each of which can be stopped low
  initial begin
    real orx_phase;
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
    seed = seed_arg * 7919 + 104729;
    repeat (4)
      void'(pick(2));
    orx_phase = pick(1017);
    $display("capture_tb: seed %0d, clk_orx %0.0f ps behind clk_tx", seed_arg, orx_phase);
    #(orx_phase);
    forever #(HALF_PERIOD) tick_orx = ~tick_orx;
  end

  always #(HALF_PERIOD) tick_tx = ~tick_tx;

  always @(tick_tx) begin
    if (tx_running || clk_tx)
      clk_tx = ~clk_tx;
  end

  always @(tick_orx) begin
    if (orx_running || clk_orx)
      clk_orx = ~clk_orx;
  end

  // Number every sample by its cycle: sample 2c + i is the i-th sample of cycle c. The counters move with
  // nonblocking assignments, so that every process reads the number of the cycle that just ended.
  always @(posedge clk_tx) begin
    ref_history[(tx_cycle + 1) % (1 << 16)] = !ref_gaps || pick(4) != 0;
    ref_valid <= ref_history[(tx_cycle + 1) % (1 << 16)];
    ref_data <= {32'(2 * tx_cycle + 3), 32'(2 * tx_cycle + 2)};
    tx_cycle <= tx_cycle + 1;
  end

  always @(posedge clk_orx) begin
    fb_history[(orx_cycle + 1) % (1 << 16)] = !fb_gaps || pick(3) != 0;
    fb_valid <= fb_history[(orx_cycle + 1) % (1 << 16)];
    fb_data <= {32'(2 * orx_cycle + 3), 32'(2 * orx_cycle + 2)};
    orx_cycle <= orx_cycle + 1;
  end

  // Count the words that the full FIFO drops
  int drops = 0;

  always @(posedge clk_orx) begin
    if (u_fb.write_rst_n && u_fb.fifo_full && u_fb.entry_valid)
      drops++;
  end

  // Check the memory request rules and the output pulses in every cycle
  bit checking = 1'b0;
  int ref_last_write = -10;
  int fb_last_write = -10;
  int ref_done_cycle = -1;
  int fb_done_cycle = -1;
  int first_pair_count = 0;
  int first_pair_cycle = -1;
  logic [15:0] last_drop_gray = '0;

  always @(posedge clk_tx) begin
    if (checking) begin
      if ((^{ref_req, fb_req, ref_done, fb_done, first_pair, broken, align_stale, drop_count}) === 1'bx) begin
        $display("FAIL: %t: unknown control output %b %b %b %b %b %b %b %h", $realtime, ref_req, fb_req, ref_done,
               fb_done, first_pair, broken, align_stale, drop_count);
        errors++;
      end
      if (!ref_req && (ref_write || ref_addr != '0 || ref_wdata != '0)) begin
        $display("FAIL: %t: reference memory bus not zero between requests", $realtime);
        errors++;
      end
      if (!fb_req && (fb_write || fb_addr != '0 || fb_wdata != '0)) begin
        $display("FAIL: %t: feedback memory bus not zero between requests", $realtime);
        errors++;
      end
      if (ref_req && (!ref_write || ref_addr != 8'(ref_last_write + 1)) && ref_addr != 0) begin
        $display("FAIL: %t: reference write to %0d after %0d", $realtime, ref_addr, ref_last_write);
        errors++;
      end
      if (fb_req && (!fb_write || fb_addr != 8'(fb_last_write + 1)) && fb_addr != 0) begin
        $display("FAIL: %t: feedback write to %0d after %0d", $realtime, fb_addr, fb_last_write);
        errors++;
      end
    end
    if (ref_req)
      ref_last_write = ref_addr;
    if (fb_req)
      fb_last_write = fb_addr;
    if (ref_req && ref_addr == 8'd255)
      ref_done_cycle = tx_cycle + 2;
    if (fb_req && fb_addr == 8'd255)
      fb_done_cycle = tx_cycle + 2;
    if (ref_done && tx_cycle != ref_done_cycle) begin
      $display("FAIL: %t: reference done in cycle %0d, expected %0d", $realtime, tx_cycle, ref_done_cycle);
      errors++;
    end
    if (fb_done && tx_cycle != fb_done_cycle) begin
      $display("FAIL: %t: feedback done in cycle %0d, expected %0d", $realtime, tx_cycle, fb_done_cycle);
      errors++;
    end
    if (first_pair) begin
      first_pair_count++;
      first_pair_cycle = tx_cycle;
    end
  end

  // Check the fill seen by the read side while it runs with both clocks steady
  int level_low = 99;
  int level_high = -1;
  bit watch_fill = 1'b1;

  always @(posedge clk_tx) begin
    if (u_fb.running && watch_fill) begin
      if (int'(u_fb.fifo_level) < level_low)
        level_low = u_fb.fifo_level;
      if (int'(u_fb.fifo_level) > level_high)
        level_high = u_fb.fifo_level;
    end
  end

  // Check that the dropped-word count crosses as a Gray code
  always @(posedge clk_orx) begin
    if ((u_fb.drop_gray ^ last_drop_gray) & ((u_fb.drop_gray ^ last_drop_gray) - 1'b1)) begin
      if (orx_rst_n) begin
        $display("FAIL: %t: drop count moved from %h to %h", $realtime, last_drop_gray, u_fb.drop_gray);
        errors++;
      end
    end
    last_drop_gray = u_fb.drop_gray;
  end

  // Procedures

  int offsets_list [8] = '{0, 1, 2, 3, 7, 100, 101, 1001};

  task automatic write_offset(input int value);
    @(posedge clk_tx);
    offset <= 12'(value);
    offset_written <= 1'b1;
    @(posedge clk_tx);
    offset_written <= 1'b0;
  endtask

  task automatic reset_orx();
    rst_orx_n = 1'b0;
    #(ORX_RESET);
    rst_orx_n = 1'b1;
  endtask

  task automatic reset_tx();
    rst_tx_n = 1'b0;
    #(TX_RESET);
    rst_tx_n = 1'b1;
  endtask

  function automatic logic [31:0] ref_sample(input int n);
    ref_sample = u_raw_ref.u_macro.mem[n / 4][32 * (n % 4) +: 32];
  endfunction

  function automatic logic [31:0] fb_sample(input int n);
    fb_sample = u_raw_fb.u_macro.mem[n / 4][32 * (n % 4) +: 32];
  endfunction

  // Start both captures, wait for both to end, and return the feedback result
  int start_cycle;

  task automatic run_capture(output bit ended, output bit was_broken, input bit at_once = 1'b0);
    int waited;
    if (!at_once)
      @(posedge clk_tx);
    // Resumed after the edge's updates when at once, so the counter already holds this cycle's number
    start <= 1'b1;
    start_cycle = at_once ? tx_cycle : tx_cycle + 1;
    first_pair_count = 0;
    @(posedge clk_tx);
    start <= 1'b0;
    ended = 1'b0;
    was_broken = 1'b0;
    for (waited = 0; waited < 8000; waited++) begin
      @(posedge clk_tx);
      if (fb_done)
        was_broken = broken;
      if (fb_done_cycle > start_cycle && ref_done_cycle > start_cycle
          && tx_cycle > fb_done_cycle && tx_cycle > ref_done_cycle) begin
        ended = 1'b1;
        break;
      end
    end
    if (first_pair_count != 1) begin
      $display("FAIL: first_pair pulsed %0d times", first_pair_count);
      errors++;
    end
  endtask

  // Check the reference memory: 512 valid pairs in order, from the first valid one at or after the start
  int ref_first_cycle;

  task automatic check_ref();
    int cycle;
    int expected;
    expected = start_cycle;
    while (!ref_history[expected % (1 << 16)])
      expected++;
    ref_first_cycle = ref_sample(0) / 2;
    if (ref_first_cycle != expected) begin
      $display("FAIL: reference capture starts at cycle %0d, expected %0d", ref_first_cycle, expected);
      errors++;
    end
    cycle = ref_first_cycle;
    for (int p = 0; p < 512; p++) begin
      while (!ref_history[cycle % (1 << 16)])
        cycle++;
      if (ref_sample(2 * p) !== 32'(2 * cycle) || ref_sample(2 * p + 1) !== 32'(2 * cycle + 1)) begin
        $display("FAIL: reference pair %0d holds %0d, %0d, expected cycle %0d", p, ref_sample(2 * p),
                 ref_sample(2 * p + 1), cycle);
        errors++;
        break;
      end
      cycle++;
    end
  endtask

  // Check the feedback memory: 1,024 valid samples in order, none lost or repeated
  task automatic check_fb_stream();
    int sample;
    sample = fb_sample(0);
    for (int n = 0; n < 1024; n++) begin
      while (!fb_history[(sample / 2) % (1 << 16)])
        sample += 2 - sample % 2;
      if (fb_sample(n) !== 32'(sample)) begin
        $display("FAIL: feedback sample %0d is %0d, expected %0d", n, fb_sample(n), sample);
        errors++;
        break;
      end
      sample++;
    end
  endtask

  // The first feedback word that counts is the first valid one at or after ref_first_cycle + delay
  function automatic int expected_fb_start(input int delay, input int skip);
    int sample;
    sample = 2 * (ref_first_cycle + delay);
    for (int n = 0; n <= skip; n++) begin
      while (!fb_history[(sample / 2) % (1 << 16)])
        sample += 2;
      if (n < skip)
        sample++;
    end
    expected_fb_start = sample;
  endfunction

  // Measure the loop delay with a gap-free capture at offset 0
  task automatic calibrate(output int delay);
    bit ended;
    bit was_broken;
    bit gaps;
    gaps = fb_gaps;
    fb_gaps = 1'b0;
    repeat (20) @(posedge clk_orx);
    write_offset(0);
    run_capture(ended, was_broken);
    fb_gaps = gaps;
    check_ref();
    check_fb_stream();
    delay = fb_sample(0) / 2 - ref_first_cycle;
    if (!ended || was_broken || fb_sample(0) % 2 != 0) begin
      $display("FAIL: calibration capture ended %b, broken %b", ended, was_broken);
      errors++;
    end
    $display("%t: loop delay %0d cycles", $realtime, delay);
  endtask

  // Capture at one offset and check alignment against the measured delay
  task automatic capture_at(input int skip, input int delay);
    bit ended;
    bit was_broken;
    int expected;
    write_offset(skip);
    run_capture(ended, was_broken);
    check_ref();
    check_fb_stream();
    expected = expected_fb_start(delay, skip);
    if (!ended || was_broken || fb_sample(0) != expected) begin
      $display("FAIL: offset %0d: ended %b, broken %b, first sample %0d, expected %0d", skip, ended, was_broken,
               fb_sample(0), expected);
      errors++;
    end else begin
      $display("%t: offset %0d, gaps %b %b: first sample %0d as expected", $realtime, skip, ref_gaps, fb_gaps,
               fb_sample(0));
    end
  endtask

  // Run a capture that a fault interrupts, and expect it to end broken
  task automatic expect_broken(input string cause);
    bit ended;
    bit was_broken;
    run_capture(ended, was_broken);
    if (!ended || !was_broken) begin
      $display("FAIL: %s: capture ended %b, broken %b", cause, ended, was_broken);
      errors++;
    end else begin
      $display("%t: %s: capture ended broken", $realtime, cause);
    end
    if (!align_stale) begin
      $display("FAIL: %s: alignment not marked stale", cause);
      errors++;
    end
  endtask

  task automatic clear_stale();
    write_offset(0);
    @(posedge clk_tx);
    @(posedge clk_tx);
    if (align_stale) begin
      $display("FAIL: offset write left the alignment stale");
      errors++;
    end
  endtask

  initial begin
    int delay;
    int first_delay;
    int drops_before;
    bit ended;
    bit was_broken;

    // Power-up reset with both clocks running
    #(TX_RESET);
    rst_tx_n = 1'b1;
    #(pick(3000));
    rst_orx_n = 1'b1;
    wait (tx_rst_n && tx_orx_rst_n);
    checking = 1'b1;
    if (!align_stale || drop_count != 0 || broken) begin
      $display("FAIL: after reset align_stale %b, drop_count %0d, broken %b", align_stale, drop_count, broken);
      errors++;
    end
    repeat (20) @(posedge clk_tx);
    clear_stale();

    // Offsets, even and odd, with and without gaps
    $display("%t: offsets", $realtime);
    calibrate(first_delay);
    foreach (offsets_list[i])
      capture_at(offsets_list[i], first_delay);
    fb_gaps = 1'b1;
    ref_gaps = 1'b1;
    foreach (offsets_list[i])
      capture_at(offsets_list[i] + 3 * i, first_delay);
    capture_at(4095, first_delay);

    // Cancel in the middle, then capture again
    $display("%t: cancel", $realtime);
    fork
      run_capture(ended, was_broken);
      begin
        wait (fb_req && fb_addr == 8'd40);
        @(posedge clk_tx);
        cancel <= 1'b1;
        @(posedge clk_tx);
        cancel <= 1'b0;
      end
    join_any
    wait fork;
    if (ended) begin
      $display("FAIL: a cancelled capture ended");
      errors++;
    end
    capture_at(5, first_delay);

    // rst_orx_n pulse in the middle of a capture, and while skipping
    $display("%t: rst_orx_n during a capture", $realtime);
    fork
      expect_broken("rst_orx_n while taking");
      begin
        wait (fb_req && fb_addr == 8'd100);
        #(pick(1017));
        reset_orx();
      end
    join
    if (drop_count != 0) begin
      $display("FAIL: drop count %0d after rst_orx_n", drop_count);
      errors++;
    end
    clear_stale();
    calibrate(delay);
    if (delay - first_delay > 1 || first_delay - delay > 1) begin
      $display("FAIL: loop delay moved from %0d to %0d cycles", first_delay, delay);
      errors++;
    end
    fork
      begin
        write_offset(3000);
        expect_broken("rst_orx_n while skipping");
      end
      begin
        wait (first_pair);
        repeat (200 + pick(200)) @(posedge clk_tx);
        reset_orx();
      end
    join
    clear_stale();
    calibrate(delay);

    // Stopped clk_orx: the FIFO runs empty. A stopped clock shifts the cycle numbers, so the delay is measured
    // again afterwards.
    $display("%t: clk_orx stopped", $realtime);
    fork
      expect_broken("clk_orx stopped");
      begin
        wait (fb_req && fb_addr == 8'd60);
        watch_fill = 1'b0;
        orx_running = 1'b0;
        #(50 * PERIOD);
        orx_running = 1'b1;
        repeat (20) @(posedge clk_tx);
        watch_fill = 1'b1;
      end
    join
    clear_stale();
    calibrate(delay);
    capture_at(9, delay);

    // Stopped clk_tx: the FIFO fills and drops words
    $display("%t: clk_tx stopped", $realtime);
    drops_before = drops;
    fork
      expect_broken("clk_tx stopped");
      begin
        wait (fb_req && fb_addr == 8'd60);
        #(pick(1017));
        watch_fill = 1'b0;
        tx_running = 1'b0;
        #(40 * PERIOD);
        tx_running = 1'b1;
      end
    join
    repeat (10) @(posedge clk_tx);
    $display("%t: %0d words dropped, drop_count %0d", $realtime, drops, drop_count);
    if (drops - drops_before < 10 || drop_count != 16'(drops)) begin
      $display("FAIL: drop_count %0d, words dropped %0d", drop_count, drops);
      errors++;
    end
    reset_orx();
    watch_fill = 1'b1;
    repeat (10) @(posedge clk_tx);
    drops = 0;
    if (drop_count != 0) begin
      $display("FAIL: drop count %0d after rst_orx_n", drop_count);
      errors++;
    end
    clear_stale();
    calibrate(first_delay);
    capture_at(2, first_delay);

    // rst_tx_n in the middle, then a start in the first cycle after its release
    $display("%t: rst_tx_n during a capture", $realtime);
    fork
      run_capture(ended, was_broken);
      begin
        wait (fb_req && fb_addr == 8'd30);
        reset_tx();
      end
    join_any
    wait (!tx_rst_n);
    disable fork;
    wait (tx_rst_n);
    if (!align_stale || ref_req || fb_req) begin
      $display("FAIL: after rst_tx_n align_stale %b, requests %b %b", align_stale, ref_req, fb_req);
      errors++;
    end
    run_capture(ended, was_broken, 1'b1);
    if (!ended || was_broken) begin
      $display("FAIL: capture started in the first cycle after rst_tx_n: ended %b, broken %b", ended, was_broken);
      errors++;
    end
    check_ref();
    check_fb_stream();
    clear_stale();
    calibrate(delay);
    if (delay - first_delay > 1 || first_delay - delay > 1) begin
      $display("FAIL: loop delay moved from %0d to %0d cycles", first_delay, delay);
      errors++;
    end

    $display("fill seen while running: %0d to %0d", level_low, level_high);
    // Priming at 4 leaves 4 or 5 entries in sight, because one more arrives before the first read
    if (level_low < 4 || level_high > 5) begin
      $display("FAIL: the read side did not prime at a fill of 4");
      errors++;
    end
    if (errors == 0)
      $display("PASS capture_tb");
    else
      $display("FAIL capture_tb: %0d errors", errors);
    $finish;
  end


  // Watchdog
  initial begin
    #(400_000_000.0);
    $display("FAIL capture_tb: watchdog");
    $finish;
  end

endmodule
