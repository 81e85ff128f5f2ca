// Scan shift check

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int MARKER_CYCLES = 24;
  localparam int PATTERN_CYCLES = 64;
  localparam int REPORT_LIMIT = 4;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [63:0] coef_data;
  wire  [6:0]  coef_addr;
  wire         coef_strobe;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_valid;

  // The functional clocks are deselected in test mode and stay low. Resets stay released.
  grackle_dpd dut (
    .clk_tx        (1'b0),
    .rst_tx_n      (1'b1),
    .ref_data      (64'd0),
    .ref_valid     (1'b0),
    .coef_data     (coef_data),
    .coef_addr     (coef_addr),
    .coef_strobe   (coef_strobe),
    .clk_orx       (1'b0),
    .rst_orx_n     (1'b1),
    .fb_data       (64'd0),
    .fb_valid      (1'b0),
    .clk_ctl       (1'b0),
    .rst_ctl_n     (1'b1),
    .pkt_in_data   (32'd0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 100 MHz shift clock
  always #5000 scan_clk = ~scan_clk;

  // Chain k sees a single one at cycle k, then 0011 repeated, so that chains swapped at either end show up
  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < 0)
      return 1'bx;
    if (cycle < MARKER_CYCLES)
      return cycle == chain;
    return ((cycle - MARKER_CYCLES) % 4) >= 2;
  endfunction

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   mismatches [CHAINS];
  logic observed [CHAINS][MAX_CYCLES];

  // Find the shift that best explains what came out of a chain, for the failure message
  task automatic measure(input int chain, input int cycles);
    int best_delay;
    int best_hits;
    int hits;
    bit best_invert;

    best_delay = -1;
    best_hits = 0;
    best_invert = 1'b0;
    for (int delay = 0; delay + MARKER_CYCLES < cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        hits = 0;
        for (int cycle = delay; cycle < delay + MARKER_CYCLES + 8; cycle++)
          if (observed[chain][cycle] === (pattern(chain, cycle - delay) ^ polarity[0]))
            hits++;
        if (hits > best_hits) begin
          best_hits = hits;
          best_delay = delay;
          best_invert = polarity[0];
        end
      end
    end
    $display("  chain %0d: the marker best fits a length of %0d, %s (%0d of %0d bits)", chain, best_delay,
             best_invert ? "inverting" : "not inverting", best_hits, MARKER_CYCLES + 8);
  endtask

  initial begin
    int cycles;
    int longest;
    int failed;
    int checked;
    int value;
    logic expected;

    // Take the chains given on the command line. A chain without arguments is simulated elsewhere.
    longest = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      mismatches[chain] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        length[chain] = value;
        if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
          $display("FAIL scan_shift: no +invert%0d argument", chain);
          $finish;
        end
        invert[chain] = value[0];
        if (length[chain] > longest)
          longest = length[chain];
        checked++;
      end
    end
    if (checked == 0) begin
      $display("FAIL scan_shift: no chain given");
      $finish;
    end
    cycles = longest + MARKER_CYCLES + PATTERN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: test_mode and scan_en high, %0d chains, %0d shift cycles, longest chain %0d", checked,
             cycles, longest);

    // Sample every output ahead of each shift edge, then drive the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle % 500 == 499)
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0)
        continue;
      $display("scan_shift: chain %2d, length %4d, %s, %4d bits checked, %0d wrong", chain, length[chain],
               invert[chain] ? "inverting    " : "not inverting", cycles - length[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
        measure(chain, cycles);
      end
    end

    if (failed == 0)
      $display("PASS scan_shift: %0d chains shift their length and pattern", checked);
    else
      $display("FAIL scan_shift: %0d of %0d chains wrong", failed, checked);
    $finish;
  end

endmodule
