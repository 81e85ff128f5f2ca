// Feedback FIFO testbench

`timescale 1ps/1fs

module async_fifo_tb;

  localparam real HALF_PERIOD = 508.625;
  localparam real PERIOD = 1017.25;
  localparam real ORX_RESET = 24.0 * PERIOD;
  localparam real TX_RESET = 60000.0;
  localparam int  RESETS = 24;

  logic        clk_tx = 1'b0;
  logic        clk_orx = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_orx_n = 1'b0;

  logic        tx_rst_n;
  logic        tx_orx_rst_n;
  logic        orx_rst_n;
  logic        orx_tx_rst_n;
  logic        write_rst_n;
  logic        read_rst_n;

  logic [64:0] write_data = '0;
  logic        full;
  logic        running = 1'b0;
  logic [64:0] read_data;
  logic        empty;
  logic [4:0]  read_level;

  int          seed;
  int          seed_arg;
  int          phase_arg;
  real         orx_phase;
  int          errors = 0;
  longint      orx_cycle = 0;
  longint      tx_cycle = 0;
  bit          valid_history [4096];

  function automatic int pick(input int range);
    pick = ($random(seed) & 32'h7fffffff) % range;
  endfunction

  // Reset distribution as in the top level
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_tx_reset      (.clk(clk_tx),  .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(tx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_tx_orx_reset  (.clk(clk_tx),  .rst_in_n(rst_orx_n), .test_mode(1'b0), .rst_out_n(tx_orx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_orx_reset     (.clk(clk_orx), .rst_in_n(rst_orx_n), .test_mode(1'b0), .rst_out_n(orx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_orx_tx_reset  (.clk(clk_orx), .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(orx_tx_rst_n), .rst_edge_n());

  assign write_rst_n = orx_rst_n && orx_tx_rst_n;
  assign read_rst_n = tx_rst_n && tx_orx_rst_n;

  async_fifo #(
    .WIDTH (65),
    .DEPTH (16)
  ) dut (
    .write_clk    (clk_orx),
    .write_rst_n  (write_rst_n),
    .write_enable (1'b1),
    .write_data   (write_data),
    .full         (full),
    .read_clk     (clk_tx),
    .read_rst_n   (read_rst_n),
    .read_enable  (running),
    .read_data    (read_data),
    .empty        (empty),
    .read_level   (read_level)
  );

  // Start both clocks at 983.04 MHz with a random phase between them
  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
    seed = seed_arg * 7919 + 104729;
    repeat (4)
      void'(pick(2));
    orx_phase = pick(1017);
    if ($value$plusargs("phase=%d", phase_arg))
      orx_phase = phase_arg;
    $display("async_fifo_tb: seed %0d, clk_orx %0.0f ps behind clk_tx", seed_arg, orx_phase);
    #(orx_phase);
    forever #(HALF_PERIOD) clk_orx = ~clk_orx;
  end

  always #(HALF_PERIOD) clk_tx = ~clk_tx;

  // Write one entry every clk_orx cycle, numbered by cycle, with random gaps in the valid bit
  longint first_entry = -1;
  bit     write_was_reset = 1'b1;
  int     drops = 0;

  always @(posedge clk_orx) begin
    if (write_rst_n && full)
      drops++;
    if (write_rst_n && write_was_reset)
      first_entry = write_data[63:0];
    write_was_reset = !write_rst_n;
    orx_cycle++;
    valid_history[orx_cycle % 4096] = pick(3) != 0;
    write_data <= {valid_history[orx_cycle % 4096], 64'(orx_cycle)};
  end

  // Prime at a fill of 4, then read every cycle, as the feedback capture does
  longint last_entry = 0;
  longint latency = 0;
  longint reset_latency_min = 1 << 30;
  longint reset_latency_max = -1;
  bit     after_reset = 1'b1;
  bit     after_prime = 1'b1;
  int     pops = 0;
  int     underflows = 0;

  always @(posedge clk_tx) begin
    longint entry;
    tx_cycle++;
    if (!read_rst_n) begin
      running <= 1'b0;
      after_reset = 1'b1;
      after_prime = 1'b1;
    end else if (running && empty) begin
      underflows++;
      running <= 1'b0;
      after_prime = 1'b1;
    end else if (!running && read_level >= 4) begin
      running <= 1'b1;
    end

    if (read_rst_n && running && !empty) begin
      entry = read_data[63:0];
      pops++;
      if (after_reset) begin
        if (entry != first_entry) begin
          $display("FAIL: first entry after reset is %0d, the first written was %0d", entry, first_entry);
          errors++;
        end
      end else if (entry != last_entry + 1) begin
        $display("FAIL: entry %0d follows %0d", entry, last_entry);
        errors++;
      end
      if (read_data[64] !== valid_history[entry % 4096]) begin
        $display("FAIL: entry %0d has valid bit %b", entry, read_data[64]);
        errors++;
      end
      if (after_prime) begin
        latency = tx_cycle - entry;
        if (after_reset) begin
          if (latency < reset_latency_min)
            reset_latency_min = latency;
          if (latency > reset_latency_max)
            reset_latency_max = latency;
        end
      end else if (tx_cycle - entry != latency) begin
        $display("FAIL: latency moved from %0d to %0d cycles at entry %0d", latency, tx_cycle - entry, entry);
        errors++;
      end
      last_entry = entry;
      after_reset = 1'b0;
      after_prime = 1'b0;
    end
  end

  // Check that each pointer crosses as a Gray code, one bit at a time
  logic [4:0] last_write_gray = '0;
  logic [4:0] last_read_gray = '0;

  function automatic bit several_bits(input logic [4:0] change);
    several_bits = (change & (change - 1'b1)) != '0;
  endfunction

  always @(posedge clk_orx) begin
    if (write_rst_n && several_bits(dut.write_gray ^ last_write_gray)) begin
      $display("FAIL: write pointer moved from %b to %b", last_write_gray, dut.write_gray);
      errors++;
    end
    last_write_gray = dut.write_gray;
  end

  always @(posedge clk_tx) begin
    if (read_rst_n && several_bits(dut.read_gray ^ last_read_gray)) begin
      $display("FAIL: read pointer moved from %b to %b", last_read_gray, dut.read_gray);
      errors++;
    end
    last_read_gray = dut.read_gray;
  end

  // Run traffic between resets
  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk_tx);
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

  initial begin
    int kind;
    int pops_before;
    #(TX_RESET);
    rst_tx_n = 1'b1;
    #(pick(3000));
    rst_orx_n = 1'b1;
    run_cycles(400);

    for (int n = 0; n < RESETS; n++) begin
      kind = n % 3;
      #(pick(1017));
      #(pick(1000) / 1000.0);
      pops_before = pops;
      case (kind)
        0: begin
          $display("%t: rst_orx_n alone, %0.0f ps", $realtime, ORX_RESET);
          reset_orx();
        end
        1: begin
          $display("%t: rst_tx_n alone, %0.0f ps", $realtime, TX_RESET);
          reset_tx();
        end
        default: begin
          $display("%t: both resets", $realtime);
          fork
            reset_tx();
            begin
              #(pick(4000));
              reset_orx();
            end
          join
        end
      endcase
      run_cycles(200 + pick(200));
      if (pops - pops_before < 150) begin
        $display("FAIL: only %0d entries read after the reset", pops - pops_before);
        errors++;
      end
    end

    $display("entries read %0d, underflows %0d, drops %0d, latency after resets %0d to %0d cycles",
             pops, underflows, drops, reset_latency_min, reset_latency_max);
    if (underflows != 0 || drops != 0) begin
      $display("FAIL: underflow or drop while both clocks ran");
      errors++;
    end
    if (reset_latency_max - reset_latency_min > 1) begin
      $display("FAIL: latency differs by more than one entry between resets");
      errors++;
    end
    if (errors == 0)
      $display("PASS async_fifo_tb");
    else
      $display("FAIL async_fifo_tb: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000.0);
    $display("FAIL async_fifo_tb: watchdog");
    $finish;
  end

endmodule
