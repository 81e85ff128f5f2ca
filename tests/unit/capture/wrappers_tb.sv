// Wrapper, synchronizer and coefficient port testbench

`timescale 1ps/1fs

module wrappers_tb;

  localparam real HALF_PERIOD = 508.625;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   seed = 1;
  int   errors = 0;

  always #(HALF_PERIOD) clk = ~clk;

  function automatic int pick(input int range);
    pick = ($random(seed) & 32'h7fffffff) % range;
  endfunction

  task automatic fail(input string message);
    $display("FAIL: %t: %s", $realtime, message);
    errors++;
  endtask

  // Memories

  logic         req = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata_wide;
  logic [63:0]  rdata_gram;
  logic [63:0]  rdata_vec;

  sram_256x128 u_wide (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (req),
    .write (write),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  sram_256x64 u_gram (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (req),
    .write (write),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata_gram)
  );

  sram_128x64 u_vec (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (req && !addr[7]),
    .write (write),
    .addr  (addr[6:0]),
    .wdata (wdata[63:0]),
    .rdata (rdata_vec)
  );

  // Keep a reference copy, and expect the macro's read data two cycles after each request, including the old
  // word on a write
  logic [127:0] model [256];
  bit           model_known [256];
  bit           access_pending = 1'b0;
  bit           pending_write;
  logic [7:0]   pending_addr;
  logic [127:0] pending_data;
  bit           check_now = 1'b0;
  bit           expected_known;
  bit           expected_vec;
  logic [127:0] expected;
  int           reads_checked = 0;

  always @(posedge clk) begin
    if (check_now) begin
      if (expected_known) begin
        if (rdata_wide !== expected || rdata_gram !== expected[63:0])
          fail($sformatf("read data %h, expected %h", rdata_wide, expected));
        if (expected_vec && rdata_vec !== expected[63:0])
          fail($sformatf("vector read data %h, expected %h", rdata_vec, expected[63:0]));
        reads_checked++;
      end
    end else if (rst_n && rdata_wide !== 'x) begin
      fail("read data defined without a request");
    end

    check_now = access_pending;
    if (access_pending) begin
      expected = model[pending_addr];
      expected_known = model_known[pending_addr];
      expected_vec = !pending_addr[7];
      if (pending_write) begin
        model[pending_addr] = pending_data;
        model_known[pending_addr] = 1'b1;
      end
    end

    access_pending = req && rst_n;
    pending_write = write;
    pending_addr = addr;
    pending_data = wdata;
  end

  task automatic access(input bit is_write, input int where, input logic [127:0] data);
    req <= 1'b1;
    write <= is_write;
    addr <= 8'(where);
    wdata <= is_write ? data : '0;
    @(posedge clk);
    req <= 1'b0;
    write <= 1'b0;
    addr <= '0;
    wdata <= '0;
  endtask

  function automatic logic [127:0] random_word();
    random_word = {$random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  // Synchronizers

  logic       sync_in = '0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       test_mode = 1'b0;
  logic       own_out;
  logic       foreign_out;

  sync_2ff #(.WIDTH(3)) u_sync (.clk(clk), .d(sync_d), .q(sync_q));
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_own     (.clk(clk), .rst_in_n(sync_in), .test_mode(test_mode), .rst_out_n(own_out), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_foreign (.clk(clk), .rst_in_n(sync_in), .test_mode(test_mode), .rst_out_n(foreign_out), .rst_edge_n());

  // Clock cells

  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic other_clk = 1'b0;
  logic select = 1'b0;
  logic mux_out;

  always #(1250.0) other_clk = ~other_clk;

  clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));
  clock_mux u_mux (.clk0(clk), .clk1(other_clk), .sel(select), .clk_out(mux_out));

  // Coefficient port

  logic        coef_valid = 1'b0;
  logic [6:0]  coef_index = 'x;
  logic [63:0] coef_value = 'x;
  logic [63:0] coef_data;
  logic [6:0]  coef_addr;
  logic        coef_strobe;

  coef_port u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .coef_valid  (coef_valid),
    .coef_index  (coef_index),
    .coef_value  (coef_value),
    .coef_data   (coef_data),
    .coef_addr   (coef_addr),
    .coef_strobe (coef_strobe)
  );

  initial begin
    int edges;
    logic [127:0] first;
    logic [127:0] second;
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Requests and strobes in reset do nothing
    $display("%t: reset", $realtime);
    req <= 1'b1;
    write <= 1'b1;
    coef_valid <= 1'b1;
    repeat (4) @(posedge clk);
    if (coef_strobe !== 1'b0 || coef_data !== '0 || coef_addr !== '0)
      fail("coefficient port active in reset");
    req <= 1'b0;
    write <= 1'b0;
    coef_valid <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (u_wide.u_macro.mem[0] !== 'x)
      fail("a write request in reset reached the memory");

    // A second write replaces the word
    $display("%t: memory writes and reads", $realtime);
    first = random_word();
    second = random_word();
    access(1'b1, 5, first);
    access(1'b1, 5, second);
    access(1'b0, 5, '0);
    repeat (3) @(posedge clk);
    if (u_wide.u_macro.mem[5] !== second)
      fail("a write did not replace the word");

    // Fill every word, then mix reads and writes at random, back to back
    for (int a = 0; a < 256; a++)
      access(1'b1, a, random_word());
    for (int n = 0; n < 3000; n++) begin
      if (pick(4) == 0) begin
        @(posedge clk);
      end else begin
        access(pick(3) == 0, pick(256), random_word());
      end
    end
    repeat (3) @(posedge clk);
    $display("%t: %0d reads checked", $realtime, reads_checked);
    if (reads_checked < 1500)
      fail("too few reads checked");

    // Two-flop synchronizer
    $display("%t: synchronizers", $realtime);
    @(negedge clk);
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    if (sync_q === 3'b101)
      fail("sync_2ff passed data in one cycle");
    @(posedge clk);
    #1;
    if (sync_q !== 3'b101)
      fail("sync_2ff did not pass data in two cycles");

    // Own reset asserts between edges and releases after two edges, foreign after two edges both ways
    sync_in = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (own_out !== 1'b1 || foreign_out !== 1'b1)
      fail("reset synchronizers not released");
    #300;
    sync_in = 1'b0;
    #1;
    if (own_out !== 1'b0)
      fail("own reset did not assert at once");
    if (foreign_out !== 1'b1)
      fail("foreign reset asserted without a clock edge");
    edges = 0;
    while (foreign_out !== 1'b0) begin
      @(posedge clk);
      #1;
      edges++;
    end
    if (edges != 2)
      fail($sformatf("foreign reset asserted after %0d edges", edges));
    @(negedge clk);
    sync_in = 1'b1;
    edges = 0;
    while (own_out !== 1'b1) begin
      @(posedge clk);
      #1;
      edges++;
      if (edges == 2 && foreign_out !== 1'b1)
        fail("foreign reset not released after two edges");
    end
    if (edges != 2)
      fail($sformatf("own reset released after %0d edges", edges));

    // Test mode follows the pin without a clock
    test_mode = 1'b1;
    @(negedge clk);
    sync_in = 1'b0;
    #1;
    if (own_out !== 1'b0 || foreign_out !== 1'b0)
      fail("test mode does not follow the reset pin");
    sync_in = 1'b1;
    #1;
    if (own_out !== 1'b1 || foreign_out !== 1'b1)
      fail("test mode does not follow the reset pin");
    test_mode = 1'b0;

    // Clock gate: off, on, enable changed while the clock is high, test enable
    $display("%t: clock gate and mux", $realtime);
    @(negedge clk);
    enable = 1'b0;
    repeat (3) begin
      @(posedge clk);
      #1;
      if (gated_clk !== 1'b0)
        fail("gated clock runs while disabled");
    end
    @(negedge clk);
    enable = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #1;
      if (gated_clk !== 1'b1)
        fail("gated clock stopped while enabled");
      #400;
      enable = 1'b0;
      #10;
      if (gated_clk !== 1'b1)
        fail("gated clock cut short while high");
      enable = 1'b1;
    end
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    @(posedge clk);
    #1;
    if (gated_clk !== 1'b1)
      fail("test enable does not open the gate");
    test_enable = 1'b0;

    // Clock mux
    for (int s = 0; s < 2; s++) begin
      select = s;
      for (int n = 0; n < 200; n++) begin
        #(pick(300) + 1);
        if (mux_out !== (s ? other_clk : clk))
          fail($sformatf("clock mux output differs from clock %0d", s));
      end
    end

    // Coefficient port: one cycle through, zero between strobes
    $display("%t: coefficient port", $realtime);
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      coef_valid <= pick(2);
      coef_index <= 7'(pick(80));
      coef_value <= {$random(seed), $random(seed)};
    end
    coef_valid <= 1'b0;
    coef_index <= 'x;
    coef_value <= 'x;
    repeat (2) @(posedge clk);
    if (coef_strobe !== 1'b0 || coef_data !== '0 || coef_addr !== '0)
      fail("coefficient port not zero between strobes");

    if (errors == 0)
      $display("PASS wrappers_tb");
    else
      $display("FAIL wrappers_tb: %0d errors", errors);
    $finish;
  end

  // Follow the coefficient port one cycle behind its inputs
  logic        last_valid = 1'b0;
  logic [6:0]  last_index;
  logic [63:0] last_value;

  always @(posedge clk) begin
    if (rst_n) begin
      if (coef_strobe !== last_valid)
        fail("coefficient strobe not one cycle behind its input");
      if (last_valid && (coef_addr !== last_index || coef_data !== last_value))
        fail("coefficient data not one cycle behind its input");
      if (!last_valid && (coef_addr !== '0 || coef_data !== '0))
        fail("coefficient pins not zero between strobes");
    end
    last_valid <= coef_valid && rst_n;
    last_index <= coef_index;
    last_value <= coef_value;
  end

  // Watchdog
  initial begin
    #(50_000_000.0);
    $display("FAIL wrappers_tb: watchdog");
    $finish;
  end

endmodule
