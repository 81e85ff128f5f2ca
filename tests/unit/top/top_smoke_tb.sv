// Top-level smoke test

`timescale 1ns / 1ps

module top_smoke_tb;

  localparam real TX_PERIOD = 1.01725;
  localparam real CTL_PERIOD = 2.5;

  logic        clk_tx = 1'b0;
  logic        clk_orx = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic        rst_orx_n = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic [63:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_out_ready = 1'b1;
  logic [63:0] coef_data;
  logic [6:0]  coef_addr;
  logic        coef_strobe;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic [15:0] scan_out;

  initial begin
    #0.3;
    forever #(TX_PERIOD / 2) clk_orx = !clk_orx;
  end

  always #(TX_PERIOD / 2) clk_tx = !clk_tx;
  always #(CTL_PERIOD / 2) clk_ctl = !clk_ctl;

  grackle_dpd dut (
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .coef_data     (coef_data),
    .coef_addr     (coef_addr),
    .coef_strobe   (coef_strobe),
    .clk_orx       (clk_orx),
    .rst_orx_n     (rst_orx_n),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .clk_ctl       (clk_ctl),
    .rst_ctl_n     (rst_ctl_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  string       case_dir;
  logic [31:0] config_words [8];
  logic [63:0] ref_words [512];
  logic [63:0] fb_words [1024];
  logic [63:0] coef_expected [80];
  logic [127:0] sub_ref_expected [256];
  logic [127:0] sub_fb_expected [256];
  logic [63:0] gram_expected [4][253];
  logic [63:0] coef_seen [80];
  bit          coef_valid_seen [80];
  int          strobes = 0;
  int          errors = 0;
  logic [31:0] responses [$];
  logic [3:0]  next_tag = 4'd0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] tag,
                                         input logic [7:0] address, input logic [7:0] length);
    logic [23:0] body;
    body = {opcode, tag, address, length};
    return {8'hA5 ^ body[23:16] ^ body[15:8] ^ body[7:0], body};
  endfunction

  // Collect response words
  always @(posedge clk_ctl) begin
    if (pkt_out_valid && pkt_out_ready) begin
      responses.push_back(pkt_out_data);
    end
  end

  // Record coefficient strobes
  always @(posedge clk_tx) begin
    if (coef_strobe) begin
      strobes++;
      if (coef_addr >= 7'd80) begin
        fail($sformatf("strobe at address %0d", coef_addr));
      end else begin
        coef_seen[coef_addr] = coef_data;
        coef_valid_seen[coef_addr] = 1'b1;
      end
    end
  end

  task automatic send_word(input logic [31:0] word);
    @(negedge clk_ctl);
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    @(posedge clk_ctl);
    while (!pkt_in_ready) @(posedge clk_ctl);
    @(negedge clk_ctl);
    pkt_in_valid = 1'b0;
  endtask

  task automatic take_word(output logic [31:0] word);
    int waited = 0;
    while (responses.size() == 0) begin
      @(posedge clk_ctl);
      waited++;
      if (waited > 2000) begin
        fail("no response word");
        word = '0;
        return;
      end
    end
    word = responses.pop_front();
  endtask

  // Write registers and return the trailer status
  task automatic write_registers(input logic [7:0] address, input logic [31:0] values [$],
                                 output logic [7:0] status);
    logic [31:0] word;
    logic [3:0] tag = next_tag++;
    send_word(header(4'h1, tag, address, 8'(values.size())));
    foreach (values[i]) send_word(values[i]);
    take_word(word);
    if (word[23:20] != 4'h9 || word[19:16] != tag) fail($sformatf("write response header %08x", word));
    take_word(word);
    if (word[23:20] != 4'hE) fail($sformatf("write trailer %08x", word));
    status = word[15:8];
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value,
                               output logic [7:0] status);
    logic [31:0] word;
    logic [3:0] tag = next_tag++;
    send_word(header(4'h2, tag, address, 8'd1));
    take_word(word);
    if (word[23:20] != 4'hA || word[19:16] != tag) fail($sformatf("read response header %08x", word));
    take_word(value);
    take_word(word);
    if (word[23:20] != 4'hE) fail($sformatf("read trailer %08x", word));
    status = word[15:8];
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [7:0] status;
    read_register(8'h02, value, status);
    if (status != 8'h00) fail($sformatf("STATUS read status %02x", status));
  endtask

  // Drive the reference after the start is taken and the feedback after its lead
  task automatic drive_streams(input int lead);
    fork
      begin
        for (int w = 0; w < 512; w++) begin
          @(negedge clk_tx);
          ref_data = ref_words[w];
          ref_valid = 1'b1;
        end
        @(negedge clk_tx);
        ref_valid = 1'b0;
      end
      begin
        @(posedge clk_tx iff ref_valid);
        repeat (lead) @(negedge clk_orx);
        for (int w = 0; w < 1024; w++) begin
          @(negedge clk_orx);
          fb_data = fb_words[w];
          fb_valid = 1'b1;
        end
        @(negedge clk_orx);
        fb_valid = 1'b0;
      end
    join
  endtask

  task automatic load_adaptation(input int a);
    $readmemh($sformatf("%s/ref_%0d.hex", case_dir, a), ref_words);
    $readmemh($sformatf("%s/fb_%0d.hex", case_dir, a), fb_words);
    $readmemh($sformatf("%s/coef_%0d.hex", case_dir, a), coef_expected);
    $readmemh($sformatf("%s/sub_ref_%0d.hex", case_dir, a), sub_ref_expected);
    $readmemh($sformatf("%s/sub_fb_%0d.hex", case_dir, a), sub_fb_expected);
    for (int s = 0; s < 4; s++) begin
      logic [63:0] words [253];
      $readmemh($sformatf("%s/gram_%0d_%0d.hex", case_dir, a, s), words);
      gram_expected[s] = words;
    end
  endtask

  // Time each adaptation from the accepted start to the last strobe, in clk_tx cycles
  longint tx_cycle = 0;
  longint start_cycle = 0;
  longint last_strobe_cycle = 0;

  always @(posedge clk_tx) begin
    tx_cycle++;
    if (dut.cmd_start) start_cycle = tx_cycle;
    if (coef_strobe) last_strobe_cycle = tx_cycle;
  end

  // Count the edges of each gated clock, and those while the engine is idle
  longint gated_edges [4] = '{default: 0};
  longint idle_edges [4] = '{default: 0};
  logic   engine_idle;

  assign engine_idle = rst_tx_n && !dut.seq_busy && !dut.seq_clearing;

  always @(posedge dut.clk_bank) begin
    gated_edges[0]++;
    if (engine_idle) idle_edges[0]++;
  end

  always @(posedge dut.clk_basis) begin
    gated_edges[1]++;
    if (engine_idle) idle_edges[1]++;
  end

  always @(posedge dut.clk_lanes) begin
    gated_edges[2]++;
    if (engine_idle) idle_edges[2]++;
  end

  always @(posedge dut.clk_solver) begin
    gated_edges[3]++;
    if (engine_idle) idle_edges[3]++;
  end

  task automatic compare_memories();
    for (int m = 0; m < 256; m++) begin
      if (dut.u_sub_ref.u_macro.mem[m] !== sub_ref_expected[m]) begin
        fail($sformatf("sub_ref word %0d: %032x, expected %032x", m, dut.u_sub_ref.u_macro.mem[m],
                       sub_ref_expected[m]));
      end
      if (dut.u_sub_fb.u_macro.mem[m] !== sub_fb_expected[m]) begin
        fail($sformatf("sub_fb word %0d: %032x, expected %032x", m, dut.u_sub_fb.u_macro.mem[m],
                       sub_fb_expected[m]));
      end
    end
    for (int w = 0; w < 253; w++) begin
      logic [63:0] got [4];
      got[0] = dut.u_gram0.u_macro.mem[w];
      got[1] = dut.u_gram1.u_macro.mem[w];
      got[2] = dut.u_gram2.u_macro.mem[w];
      got[3] = dut.u_gram3.u_macro.mem[w];
      for (int s = 0; s < 4; s++) begin
        if (got[s] !== gram_expected[s][w]) begin
          fail($sformatf("gram %0d word %0d: %016x, expected %016x", s, w, got[s], gram_expected[s][w]));
        end
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [7:0] status;
    int polls;
    longint adaptation_length = 0;

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/basic";
    $readmemh({case_dir, "/config.hex"}, config_words);
    $display("smoke: case %s, %0d adaptations, offset %0d, iterations %0d + %0d a, shift %0d", case_dir,
             config_words[0], config_words[1], config_words[2], config_words[6], config_words[3]);

    // Reset every domain
    #100;
    rst_tx_n = 1'b1;
    rst_orx_n = 1'b1;
    rst_ctl_n = 1'b1;
    $display("smoke: resets released at %0t", $time);

    // Wait for the clear
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[1] && polls < 50);
    $display("smoke: STATUS %08x after the clear", value);
    if (value != 32'h000000C0) fail($sformatf("STATUS %08x after the clear, expected 000000c0", value));
    read_register(8'h00, value, status);
    if (value != 32'h47504401) fail($sformatf("ID %08x", value));

    for (int a = 0; a < int'(config_words[0]); a++) begin
      logic [31:0] iterations;
      logic [3:0] stopped_expected;
      longint previous_length;
      iterations = config_words[2] + 32'(a) * config_words[6];
      stopped_expected = config_words[7][4 * a +: 4];
      load_adaptation(a);
      strobes = 0;
      coef_valid_seen = '{default: 1'b0};

      // Configure: offset, timeout, iterations, averaging shift, diagonal load
      write_registers(8'h03, '{config_words[1], 32'h10000, iterations, config_words[3], config_words[4]},
                      status);
      if (status != 8'h00) fail($sformatf("configuration write status %02x", status));

      // Start and feed both streams
      write_registers(8'h01, '{32'h1}, status);
      if (status != 8'h00) fail($sformatf("start status %02x", status));
      $display("smoke: adaptation %0d started at %0t with %0d iterations", a, $time, iterations);
      drive_streams(int'(config_words[5]));

      // Wait for the adaptation to end
      polls = 0;
      do begin
        repeat (2000) @(posedge clk_ctl);
        read_status(value);
        polls++;
      end while (value[0] && polls < 200);
      previous_length = adaptation_length;
      adaptation_length = last_strobe_cycle - start_cycle;
      $display("smoke: adaptation %0d STATUS %08x, %0d strobes, %0d cycles from start to last strobe", a, value,
               strobes, adaptation_length);
      if (a > 0 && iterations == config_words[2] + 32'(a - 1) * config_words[6] + 1) begin
        $display("smoke: cg iteration %0d cycles", (adaptation_length - previous_length) / 4);
      end
      if (value[2] != 1'b1) fail("DONE not set");
      if (value[0] != 1'b0) fail("still BUSY");
      if (value[11:8] != stopped_expected) begin
        fail($sformatf("SOLVE_STOPPED %b, expected %b", value[11:8], stopped_expected));
      end

      // Compare the coefficients and the memories
      if (strobes != 80) fail($sformatf("%0d coefficient strobes, expected 80", strobes));
      for (int i = 0; i < 80; i++) begin
        if (!coef_valid_seen[i] || coef_seen[i] !== coef_expected[i]) begin
          fail($sformatf("adaptation %0d coefficient %0d: %016x, expected %016x", a, i, coef_seen[i],
                         coef_expected[i]));
        end
      end
      compare_memories();
      read_register(8'h09, value, status);
      if (value != 32'(a + 1)) fail($sformatf("ADAPT_COUNT %0d", value));
    end

    // Expect every gated clock to stop within a few cycles of the end of each adaptation
    $display("smoke: %0d clk_tx edges; bank %0d, basis %0d, lanes %0d, solver %0d; while idle %0d %0d %0d %0d",
             tx_cycle, gated_edges[0], gated_edges[1], gated_edges[2], gated_edges[3], idle_edges[0],
             idle_edges[1], idle_edges[2], idle_edges[3]);
    for (int g = 0; g < 4; g++) begin
      if (gated_edges[g] == 0 || idle_edges[g] > 6 * longint'(config_words[0])) begin
        fail($sformatf("gated clock %0d ran %0d cycles, %0d of them idle", g, gated_edges[g], idle_edges[g]));
      end
    end

    if (errors == 0) begin
      $display("PASS top smoke");
    end else begin
      $display("FAIL top smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL top smoke: watchdog");
    $finish;
  end

endmodule
