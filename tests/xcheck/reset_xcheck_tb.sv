// Four-state reset check

`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CLEAR_CYCLES = 260;
  localparam int SETTLE_CYCLES = 20;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 8;

  logic        clk_tx = 1'b0;
  logic        clk_orx = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_tx_n = 1'b1;
  logic        rst_orx_n = 1'b1;
  logic        rst_ctl_n = 1'b1;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic [63:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  wire  [63:0] coef_data;
  wire  [6:0]  coef_addr;
  wire         coef_strobe;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_valid;
  wire  [15:0] scan_out;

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
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks at their rates. clk_orx runs a little slow and starts late, so that it drifts against clk_tx.
  always begin
    #509 clk_tx = 1'b1;
    #508 clk_tx = 1'b0;
  end

  initial begin
    #331;
    forever begin
      #510 clk_orx = 1'b1;
      #510 clk_orx = 1'b0;
    end
  end

  always #1250 clk_ctl = ~clk_ctl;
  always #5000 scan_clk = ~scan_clk;

  // Drive known sample traffic on both sample ports
  logic [31:0] ref_lfsr = 32'h1;
  logic [31:0] fb_lfsr = 32'h2;

  always @(negedge clk_tx) begin
    ref_lfsr <= {ref_lfsr[30:0], ref_lfsr[31] ^ ref_lfsr[21] ^ ref_lfsr[1] ^ ref_lfsr[0]};
    ref_valid <= ref_lfsr[3];
    ref_data <= {ref_lfsr, ~ref_lfsr};
  end

  always @(negedge clk_orx) begin
    fb_lfsr <= {fb_lfsr[30:0], fb_lfsr[31] ^ fb_lfsr[21] ^ fb_lfsr[1] ^ fb_lfsr[0]};
    fb_valid <= fb_lfsr[5];
    fb_data <= {~fb_lfsr, fb_lfsr};
  end

  // Output checks, enabled once the first resets have been held for their minimum length
  bit     checking = 1'b0;
  string  phase = "start";
  int     errors = 0;
  int     samples = 0;

  // Count errors by the port that shows them
  localparam int PORTS = 8;
  localparam int PKT_IN_READY = 0;
  localparam int PKT_OUT_VALID = 1;
  localparam int PKT_OUT_DATA = 2;
  localparam int COEF_STROBE = 3;
  localparam int COEF_ADDR = 4;
  localparam int COEF_DATA = 5;
  localparam int SCAN_OUT = 6;
  localparam int RESPONSE = 7;

  string port_names [PORTS] = '{"pkt_in_ready", "pkt_out_valid", "pkt_out_data", "coef_strobe", "coef_addr",
                                 "coef_data", "scan_out", "response"};
  int    port_errors [PORTS];

  task automatic report(input int port, input string what);
    errors++;
    port_errors[port]++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL at %0t ps (%s): %s", $time, phase, what);
  endtask

  task automatic check_outputs(input string domain);
    samples++;
    if ($isunknown(pkt_in_ready))
      report(PKT_IN_READY, $sformatf("pkt_in_ready is %b at %s", pkt_in_ready, domain));
    if ($isunknown(pkt_out_valid))
      report(PKT_OUT_VALID, $sformatf("pkt_out_valid is %b at %s", pkt_out_valid, domain));
    if (pkt_out_valid === 1'b1 && $isunknown(pkt_out_data))
      report(PKT_OUT_DATA, $sformatf("pkt_out_data is %h with pkt_out_valid high at %s", pkt_out_data, domain));
    if ($isunknown(coef_strobe))
      report(COEF_STROBE, $sformatf("coef_strobe is %b at %s", coef_strobe, domain));
    if ($isunknown(coef_addr))
      report(COEF_ADDR, $sformatf("coef_addr is %h at %s", coef_addr, domain));
    if ($isunknown(coef_data))
      report(COEF_DATA, $sformatf("coef_data is %h at %s", coef_data, domain));
    if (coef_strobe === 1'b1)
      report(COEF_STROBE, $sformatf("coef_strobe high with no adaptation started, at %s", domain));
    if (coef_strobe === 1'b0 && (coef_addr !== '0 || coef_data !== '0))
      report(COEF_DATA, $sformatf("coef_addr %h coef_data %h not zero between strobes, at %s", coef_addr,
                                  coef_data, domain));
    // Leave scan_out out: after scan insertion it shows the last flop of each chain, which is observed only in shift
  endtask

  always @(negedge clk_tx)
    if (checking)
      check_outputs("clk_tx");

  always @(negedge clk_ctl)
    if (checking)
      check_outputs("clk_ctl");

  // Count the clk_ctl cycles for which the link has been held in reset. The reset reaches the link within three
  // cycles, and from then on the link must take no word.
  int link_reset_cycles = 0;

  always @(posedge clk_ctl)
    link_reset_cycles <= (rst_ctl_n && rst_tx_n) ? 0 : link_reset_cycles + 1;

  always @(negedge clk_ctl)
    if (checking && link_reset_cycles > 3 && pkt_in_ready !== 1'b0)
      report(PKT_IN_READY, $sformatf("pkt_in_ready is %b in reset", pkt_in_ready));

  // Packet helpers
  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] tag, input logic [7:0] address,
                                         input logic [7:0] length);
    logic [23:0] body;
    body = {opcode, tag, address, length};
    return {8'hA5 ^ body[23:16] ^ body[15:8] ^ body[7:0], body};
  endfunction

  task automatic send_word(input logic [31:0] word);
    @(negedge clk_ctl);
    pkt_in_data = word;
    pkt_in_valid = 1'b1;
    while (pkt_in_ready !== 1'b1)
      @(negedge clk_ctl);
    @(negedge clk_ctl);
    pkt_in_valid = 1'b0;
    pkt_in_data = '0;
  endtask

  // Read ID, CONTROL and STATUS and require a complete, known response
  int responses = 0;

  task automatic read_registers();
    logic [31:0] words [5];
    int count;
    int waited;

    fork
      send_word(header(4'h2, 4'h3, 8'h00, 8'd3));
      begin
        count = 0;
        waited = 0;
        while (count < 5 && waited < RESPONSE_TIMEOUT) begin
          @(negedge clk_ctl);
          waited++;
          if (pkt_out_valid === 1'b1) begin
            words[count] = pkt_out_data;
            count++;
          end
        end
      end
    join

    if (count < 5) begin
      report(RESPONSE, $sformatf("register read got %0d of 5 response words in %0d clk_ctl cycles", count,
                                 waited));
    end else begin
      $display("  %s: response %h %h %h %h %h (ID, CONTROL, STATUS)", phase, words[0], words[1], words[2],
               words[3], words[4]);
      for (int i = 0; i < 5; i++)
        if ($isunknown(words[i]))
          report(RESPONSE, $sformatf("response word %0d is %h", i, words[i]));
      responses++;
    end
  endtask

  // Hold one reset low for its minimum length, counted on the clock that sets it
  task automatic pulse_reset(input int which);
    case (which)
      0: begin
        rst_tx_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_ctl);
        #1 rst_tx_n = 1'b1;
      end
      1: begin
        rst_orx_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_orx);
        #1 rst_orx_n = 1'b1;
      end
      default: begin
        rst_ctl_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_ctl);
        #1 rst_ctl_n = 1'b1;
      end
    endcase
  endtask

  task automatic settle();
    repeat (CLEAR_CYCLES + SETTLE_CYCLES) @(posedge clk_tx);
  endtask

  initial begin
    string names [3];
    int first_errors;

    names[0] = "rst_tx_n";
    names[1] = "rst_orx_n";
    names[2] = "rst_ctl_n";

    // Let the clocks run on unknown state, then assert every reset at once
    phase = "power-up";
    $display("reset_xcheck: clocks running, state unknown, resets high");
    #3000;
    $display("reset_xcheck: all resets asserted for their minimum length at %0t ps", $time);
    fork
      pulse_reset(0);
      pulse_reset(1);
      pulse_reset(2);
      begin
        // Start checking as the first reset is released
        @(posedge rst_orx_n);
        #0 checking = 1'b1;
      end
    join
    $display("reset_xcheck: all resets released at %0t ps, checking outputs", $time);
    settle();
    read_registers();
    $display("reset_xcheck: %s, %0d errors after %0d samples", phase, errors, samples);

    // Each reset alone, with the others released
    for (int which = 0; which < 3; which++) begin
      phase = {names[which], " alone"};
      first_errors = errors;
      $display("reset_xcheck: %s asserted at %0t ps", names[which], $time);
      pulse_reset(which);
      $display("reset_xcheck: %s released at %0t ps", names[which], $time);
      settle();
      read_registers();
      $display("reset_xcheck: %s, %0d new errors", phase, errors - first_errors);
    end

    if (responses != 4)
      $display("FAIL: %0d of 4 register reads answered", responses);
    for (int port = 0; port < PORTS; port++)
      if (port_errors[port] != 0)
        $display("reset_xcheck: %0d errors on %s", port_errors[port], port_names[port]);
    if (errors == 0 && responses == 4)
      $display("PASS reset_xcheck: %0d samples, no unknown control output", samples);
    else
      $display("FAIL reset_xcheck: %0d errors in %0d samples", errors, samples);
    $finish;
  end

endmodule
