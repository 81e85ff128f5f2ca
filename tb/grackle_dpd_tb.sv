// Grackle-DPD top-level testbench

`timescale 1ns / 1ps

module grackle_dpd_tb;
  import grackle_dpd_tb_pkg::*;

  // Design ports
  logic        clk_tx = 1'b0;
  logic        rst_tx_n = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_valid = 1'b0;
  logic [63:0] coef_data;
  logic [6:0]  coef_addr;
  logic        coef_strobe;
  logic        clk_orx = 1'b0;
  logic        rst_orx_n = 1'b0;
  logic [63:0] fb_data = '0;
  logic        fb_valid = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_ready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  logic armed = 1'b0;
  int checker_errors;

  grackle_dpd_tb_checker u_checker (
    .armed         (armed),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .clk_ctl       (clk_ctl),
    .rst_ctl_n     (rst_ctl_n),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .coef_data     (coef_data),
    .coef_addr     (coef_addr),
    .coef_strobe   (coef_strobe),
    .error_count   (checker_errors)
  );

  // Stimulus and expectations

  logic [63:0] ref_words [0:511];
  logic [63:0] fb_words [0:1023];
  bit ref_go = 1'b0;
  int ref_index = 0;
  int ref_gap_percent = 0;
  longint ref_start_orx_cycle = 0;

  localparam int FB_IDLE = 0;
  localparam int FB_STREAM = 1;
  localparam int FB_CODED = 2;
  int fb_mode = FB_IDLE;
  int fb_index = 0;
  int fb_countdown = -1;
  int fb_lead = 16;
  int fb_gap_percent = 0;
  int fb_burst_on = 0;
  int fb_burst_off = 0;
  int fb_burst_left = 0;
  bit fb_burst_high = 1'b1;
  bit fb_valid_cycles [longint];

  logic [63:0] coef_expected [0:79];
  bit coef_check_values = 1'b0;
  int coef_seen = 0;
  int coef_limit = 0;
  longint coef_last_cycle = 0;
  longint coef_first_cycle = 0;
  real coef_last_time = 0.0;

  longint tx_release_cycle = 0;
  real orx_reset_min_ns = 24.5;
  longint planned_ref_start = -1000000;

  // Run control

  string test_name = "basic";
  int errors = 0;
  bit finishing = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  real watchdog_ns = 100000.0;

  task automatic finish_run();
    int total;
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    total = errors + checker_errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total, run_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
  endtask

  // Stop after many errors
  always @(errors or checker_errors) begin
    if (errors + checker_errors >= 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  task automatic progress(input string message);
    $display("[%s] %0.3f us: %s", test_name, $realtime / 1000.0, message);
  endtask

  function automatic logic [31:0] random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Clocks

  real tx_period_ns = 1.01725;
  real orx_high_ns = 0.508625;
  real orx_low_ns = 0.508625;
  real orx_stretch_ns = 0.0;
  real orx_phase_ns = 0.0;
  real ctl_phase_ns = 0.0;
  bit orx_stopped = 1'b0;
  bit tx_stopped = 1'b0;
  real tx_last_edge = 0.0;
  real tx_next_edge = 0.0;
  real orx_last_edge = 0.0;
  real orx_next_edge = 0.0;
  real ctl_last_edge = 0.0;
  real ctl_next_edge = 0.0;
  real ctl_last_rise = 0.0;
  longint tx_cycle = 0;
  longint orx_cycle = 0;
  longint ctl_cycle = 0;

  // Time steps are 1 ps, so the clk_tx period that the simulator keeps is measured rather than taken from its setting
  real tx_last_rise = 0.0;
  real tx_rise_period = 1.0;

  task automatic tx_clock();
    real half;
    half = tx_period_ns / 2.0;
    forever begin
      if (tx_stopped && !clk_tx) begin
        tx_next_edge = 1.0e12;
        wait (!tx_stopped);
      end
      tx_last_edge = $realtime;
      tx_next_edge = $realtime + half;
      #(half);
      if (!clk_tx) begin
        tx_cycle++;
        tx_rise_period = $realtime - tx_last_rise;
        tx_last_rise = $realtime;
      end
      clk_tx = !clk_tx;
    end
  endtask

  task automatic orx_clock();
    orx_next_edge = orx_phase_ns;
    #(orx_phase_ns);
    forever begin
      if (orx_stopped) begin
        orx_next_edge = 1.0e12;
        wait (!orx_stopped);
      end
      orx_cycle++;
      clk_orx = 1'b1;
      orx_last_edge = $realtime;
      orx_next_edge = $realtime + orx_high_ns;
      #(orx_high_ns);
      clk_orx = 1'b0;
      orx_last_edge = $realtime;
      orx_next_edge = $realtime + orx_low_ns + orx_stretch_ns;
      #(orx_low_ns + orx_stretch_ns);
      orx_stretch_ns = 0.0;
    end
  endtask

  task automatic ctl_clock();
    ctl_next_edge = ctl_phase_ns;
    #(ctl_phase_ns);
    forever begin
      clk_ctl = 1'b1;
      ctl_last_edge = $realtime;
      ctl_last_rise = $realtime;
      ctl_cycle++;
      ctl_next_edge = $realtime + CTL_PERIOD_NS / 2.0;
      #(CTL_PERIOD_NS / 2.0);
      clk_ctl = 1'b0;
      ctl_last_edge = $realtime;
      ctl_next_edge = $realtime + CTL_PERIOD_NS / 2.0;
      #(CTL_PERIOD_NS / 2.0);
    end
  endtask

  function automatic real distance(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic bit near_clock_edge(input real now);
    real margin;
    margin = 0.006;
    if (distance(now, tx_last_edge) < margin || distance(now, tx_next_edge) < margin) begin
      return 1'b1;
    end
    if (!orx_stopped && (distance(now, orx_last_edge) < margin || distance(now, orx_next_edge) < margin)) begin
      return 1'b1;
    end
    return distance(now, ctl_last_edge) < margin || distance(now, ctl_next_edge) < margin;
  endfunction

  // Move off every clock edge, so that a reset never changes in the time step of an edge
  task automatic clear_of_edges();
    while (near_clock_edge($realtime)) begin
      #(0.007);
    end
  endtask

  // Give scan_clk some cycles at its 10 ns period
  task automatic pulse_scan_clk(input int cycles);
    repeat (cycles) begin
      #5.0;
      scan_clk = 1'b1;
      #5.0;
      scan_clk = 1'b0;
    end
  endtask

  task automatic wait_tx(input int cycles);
    repeat (cycles) @(posedge clk_tx);
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) @(posedge clk_ctl);
  endtask

  // Packet link: fabric side

  typedef struct packed {
    logic [3:0]  tag;
    logic [3:0]  opcode;
    logic [7:0]  address;
    logic [7:0]  length;
    logic [1:0]  kind;
    logic [31:0] first_word;
    logic [31:0] last_word;
  } command_t;

  localparam logic [1:0] KIND_NEEDED = 2'd0;
  localparam logic [1:0] KIND_OPTIONAL = 2'd1;
  localparam logic [1:0] KIND_SILENT = 2'd2;

  logic [31:0] fabric_words[$];
  command_t pending[$];
  logic [3:0] next_tag = 4'd0;
  int unsigned queued_words = 0;
  int unsigned accepted_words = 0;
  longint accept_cycle_log [0:255];
  real accept_time_log [0:255];
  longint accept_ctl_log [0:255];
  bit fabric_in_reset = 1'b0;
  bit fabric_presenting = 1'b0;
  bit fabric_paused = 1'b0;
  int in_gap_percent = 0;
  int out_stall_percent = 0;
  bit out_budget_mode = 1'b0;
  int out_budget = 0;
  int response_limit = 4000;
  bit ready_timing_check = 1'b0;

  // Offer queued command words
  always @(posedge clk_ctl) begin
    if (pkt_in_valid && pkt_in_ready) begin
      accept_cycle_log[accepted_words % 256] = tx_cycle;
      accept_time_log[accepted_words % 256] = $realtime;
      accept_ctl_log[accepted_words % 256] = ctl_cycle;
      accepted_words++;
      if (!fabric_paused && fabric_words.size() > 0) begin
        void'(fabric_words.pop_front());
      end
      fabric_presenting = 1'b0;
    end
    if (!fabric_paused) begin
      if (fabric_in_reset) begin
        pkt_in_valid <= 1'b0;
        fabric_presenting = 1'b0;
      end else if (fabric_presenting) begin
        pkt_in_valid <= 1'b1;
      end else if (fabric_words.size() > 0 && !(in_gap_percent > 0 && chance(in_gap_percent))) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data <= fabric_words[0];
        fabric_presenting = 1'b1;
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data <= random32();
      end
    end
  end

  // Response parser state
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_DATA = 1;
  localparam int PARSE_TRAILER = 2;

  typedef struct packed {
    logic [7:0] status;
    logic [1:0] kind;
    logic [7:0] count;
  } result_t;

  int parse_state = PARSE_HEADER;
  command_t parse_command;
  int parse_left = 0;
  logic [31:0] parse_words[$];
  result_t results[$];
  logic [31:0] result_words[$];
  int words_received = 0;

  // Check one response word against the oldest command that waits for it
  task automatic parse_word(input logic [31:0] word);
    logic [3:0] expected_opcode;
    int expected_length;
    case (parse_state)
      PARSE_HEADER: begin
        if (!check_passes(word)) begin
          fail($sformatf("response header %08h fails its check byte", word));
        end
        while (pending.size() > 0 && pending[0].tag != word[19:16] && pending[0].kind != KIND_NEEDED) begin
          void'(pending.pop_front());
        end
        if (pending.size() == 0) begin
          fail($sformatf("response header %08h with no command waiting", word));
          return;
        end
        parse_command = pending.pop_front();
        if (word[19:16] != parse_command.tag) begin
          fail($sformatf("response header %08h has tag %0d, expected %0d", word, word[19:16], parse_command.tag));
        end
        if (parse_command.kind == KIND_SILENT) begin
          fail($sformatf("response %08h to a command that rst_tx_n cut", word));
        end
        expected_length = 0;
        case (parse_command.opcode)
          OP_WRITE: expected_opcode = OP_WRITE_RESPONSE;
          OP_READ: begin
            expected_opcode = OP_READ_RESPONSE;
            expected_length = parse_command.length > 16 ? 0 : int'(parse_command.length);
          end
          default: expected_opcode = OP_UNKNOWN_RESPONSE;
        endcase
        if (word[23:20] != expected_opcode) begin
          fail($sformatf("response header %08h has opcode %0h, expected %0h", word, word[23:20], expected_opcode));
        end
        if (int'(word[7:0]) != expected_length) begin
          fail($sformatf("response header %08h has length %0d, expected %0d", word, word[7:0], expected_length));
        end
        if (word[15:8] != parse_command.address) begin
          fail($sformatf("response header %08h has address %02h, expected %02h", word, word[15:8],
                         parse_command.address));
        end
        parse_words.delete();
        parse_left = int'(word[7:0]);
        parse_state = parse_left > 0 ? PARSE_DATA : PARSE_TRAILER;
      end
      PARSE_DATA: begin
        parse_words.push_back(word);
        parse_left--;
        if (parse_left == 0) begin
          parse_state = PARSE_TRAILER;
        end
      end
      default: begin
        if (!check_passes(word) || word[23:20] != OP_TRAILER || word[19:16] != parse_command.tag
            || word[7:0] != 8'h00) begin
          fail($sformatf("bad trailer %08h for tag %0d", word, parse_command.tag));
        end
        if (word[15:8] == ST_CUT && parse_command.kind != KIND_OPTIONAL) begin
          fail($sformatf("trailer status CUT for tag %0d, which no rst_tx_n cut", parse_command.tag));
        end
        if (parse_command.opcode == OP_READ && parse_command.address == REG_ID && parse_words.size() > 0
            && parse_words[0] != ID_VALUE && !(word[15:8] == ST_CUT && parse_words[0] == 32'h0)) begin
          fail($sformatf("read of ID with tag %0d returned %08h", parse_command.tag, parse_words[0]));
        end
        results.push_back('{status: word[15:8], kind: parse_command.kind, count: 8'(parse_words.size())});
        foreach (parse_words[i]) begin
          result_words.push_back(parse_words[i]);
        end
        parse_state = PARSE_HEADER;
      end
    endcase
  endtask

  // Take response words
  always @(posedge clk_ctl) begin
    if (rst_ctl_n && !fabric_in_reset && pkt_out_valid && pkt_out_ready) begin
      words_received++;
      parse_word(pkt_out_data);
      if (out_budget_mode && out_budget > 0) begin
        out_budget--;
      end
    end
    if (out_budget_mode) begin
      pkt_out_ready <= out_budget > 0;
    end else if (out_stall_percent > 0) begin
      pkt_out_ready <= !chance(out_stall_percent);
    end else begin
      pkt_out_ready <= 1'b1;
    end
  end

  // Flag a pkt_in_ready change away from a clk_ctl edge
  always @(pkt_in_ready) begin
    if (ready_timing_check && rst_ctl_n && rst_tx_n && $realtime != ctl_last_rise) begin
      fail("pkt_in_ready changed between clk_ctl edges, so it depends on pkt_in_valid");
    end
  end

  task automatic push_word(input logic [31:0] word);
    fabric_words.push_back(word);
    queued_words++;
  endtask

  // Queue one command and remember the response it needs
  task automatic issue(input logic [3:0] opcode, input logic [7:0] address, input logic [7:0] length,
                       input logic [31:0] payload[$]);
    command_t command;
    command.tag = next_tag;
    command.opcode = opcode;
    command.address = address;
    command.length = length;
    command.kind = KIND_NEEDED;
    command.first_word = queued_words;
    next_tag = next_tag + 4'd1;
    push_word(header_word(opcode, command.tag, address, length));
    foreach (payload[i]) begin
      push_word(payload[i]);
    end
    command.last_word = queued_words - 1;
    pending.push_back(command);
  endtask

  task automatic issue_write(input logic [7:0] address, input logic [31:0] values[$]);
    issue(OP_WRITE, address, 8'(values.size()), values);
  endtask

  task automatic issue_read(input logic [7:0] address, input int count);
    logic [31:0] none[$];
    issue(OP_READ, address, 8'(count), none);
  endtask

  // Results of the last collected response
  logic [7:0] last_status = 8'h0;
  logic [31:0] last_data[$];
  bit last_ok = 1'b0;

  // Take the next result of a command that needed a response
  task automatic collect(input bit take_any = 1'b0);
    result_t result;
    int waited;
    last_ok = 1'b0;
    last_status = 8'hFF;
    last_data.delete();
    forever begin
      waited = 0;
      while (results.size() == 0 && waited < response_limit) begin
        @(posedge clk_ctl);
        waited++;
      end
      if (results.size() == 0) begin
        fail("no response within the time limit");
        return;
      end
      result = results.pop_front();
      last_data.delete();
      repeat (int'(result.count)) begin
        last_data.push_back(result_words.pop_front());
      end
      if (result.kind == KIND_NEEDED || take_any) begin
        break;
      end
    end
    last_status = result.status;
    last_ok = 1'b1;
  endtask

  // Register accesses are served by one process, so that the test thread stays small
  localparam int CALL_WRITE = 0;
  localparam int CALL_READ = 1;
  localparam int CALL_EXPECT = 2;

  int calls_made = 0;
  int calls_done = 0;
  int call_kind = CALL_EXPECT;
  logic [7:0] call_address = 8'h0;
  logic [31:0] call_value = 32'h0;
  int call_count = 0;
  logic [7:0] call_status = 8'h0;
  bit call_check = 1'b0;
  logic [31:0] call_expected = 32'h0;
  string call_what = "";

  task automatic link_call(input int kind, input logic [7:0] address, input logic [31:0] value, input int count,
                           input logic [7:0] status, input bit check, input logic [31:0] expected,
                           input string what);
    call_kind = kind;
    call_address = address;
    call_value = value;
    call_count = count;
    call_status = status;
    call_check = check;
    call_expected = expected;
    call_what = what;
    calls_made++;
    wait (calls_done == calls_made);
  endtask

  task automatic check_status_code(input string what);
    if (last_ok && last_status != call_status) begin
      fail($sformatf("%s: status %02h, expected %02h", what, last_status, call_status));
    end
  endtask

  task automatic serve_call();
    logic [31:0] values[$];
    case (call_kind)
      CALL_WRITE: begin
        values.push_back(call_value);
        issue_write(call_address, values);
        collect();
        check_status_code($sformatf("write %08h to register %02h", call_value, call_address));
        if (call_check) begin
          issue_read(call_address, 1);
          collect();
          if (last_ok && (last_status != ST_OK || last_data[0] !== call_expected)) begin
            fail($sformatf("register %02h reads %08h with status %02h after writing %08h, expected %08h",
                           call_address, last_data[0], last_status, call_value, call_expected));
          end
        end
      end
      CALL_READ: begin
        issue_read(call_address, call_count);
        collect();
        check_status_code($sformatf("%s: read of %0d registers from %02h", call_what, call_count, call_address));
        if (call_check && last_ok && last_data.size() > 0 && last_data[0] !== call_expected) begin
          fail($sformatf("%s: register %02h reads %08h, expected %08h", call_what, call_address, last_data[0],
                         call_expected));
        end
      end
      default: begin
        collect();
        check_status_code(call_what);
      end
    endcase
  endtask

  initial begin
    forever begin
      wait (calls_done != calls_made);
      serve_call();
      calls_done++;
    end
  end

  task automatic expect_response(input logic [7:0] expected_status, input string what);
    link_call(CALL_EXPECT, 8'h0, 32'h0, 0, expected_status, 1'b0, 32'h0, what);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value,
                                input logic [7:0] expected_status);
    link_call(CALL_WRITE, address, value, 0, expected_status, 1'b0, 32'h0, "");
  endtask

  task automatic read_registers(input logic [7:0] address, input int count, input logic [7:0] expected_status);
    link_call(CALL_READ, address, 32'h0, count, expected_status, 1'b0, 32'h0, "");
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    link_call(CALL_READ, address, 32'h0, 1, ST_OK, 1'b0, 32'h0, "");
    value = last_data.size() > 0 ? last_data[0] : 32'hDEAD_BEEF;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    link_call(CALL_READ, address, 32'h0, 1, ST_OK, 1'b1, expected, what);
  endtask

  // Write, then read back what the register must hold
  task automatic write_and_check(input logic [7:0] address, input logic [31:0] value,
                                 input logic [7:0] expected_status, input logic [31:0] expected);
    link_call(CALL_WRITE, address, value, 0, expected_status, 1'b1, expected, "");
  endtask

  task automatic control(input logic [31:0] value, input logic [7:0] expected_status);
    link_call(CALL_WRITE, REG_CONTROL, value, 0, expected_status, 1'b0, 32'h0, "");
  endtask

  // Wait for the link to go quiet, then drop the results and check that no needed response is missing
  task automatic drain_body(input int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk_ctl);
      if (fabric_words.size() > 0 || pkt_out_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    foreach (pending[i]) begin
      if (pending[i].kind == KIND_NEEDED) begin
        fail($sformatf("no response to tag %0d (opcode %0h, address %02h)", pending[i].tag, pending[i].opcode,
                       pending[i].address));
      end
    end
    pending.delete();
    results.delete();
    result_words.delete();
  endtask

  // Resets

  task automatic tx_reset_assert();
    clear_of_edges();
    rst_tx_n = 1'b0;
    stop_stimulus();
    coef_limit = coef_seen + 2;
    mark_cut_commands();
  endtask

  // Commands taken before rst_tx_n may lose their responses, and a partly taken one must get none
  task automatic mark_cut_commands();
    foreach (pending[i]) begin
      if (pending[i].first_word < accepted_words) begin
        pending[i].kind = pending[i].last_word < accepted_words ? KIND_OPTIONAL : KIND_SILENT;
      end
    end
  endtask

  // Release rst_tx_n and sort the commands it may have cut
  task automatic tx_reset_release();
    clear_of_edges();
    rst_tx_n = 1'b1;
    coef_limit = coef_seen;
    mark_cut_commands();
    tx_release_cycle = tx_cycle;
  endtask

  task automatic orx_reset_assert();
    clear_of_edges();
    rst_orx_n = 1'b0;
  endtask

  task automatic orx_reset_release();
    clear_of_edges();
    rst_orx_n = 1'b1;
  endtask

  // Reset the fabric with the link, as the control fabric shares rst_ctl_n
  task automatic ctl_reset_assert();
    clear_of_edges();
    rst_ctl_n = 1'b0;
    fabric_in_reset = 1'b1;
    pkt_in_valid = 1'b0;
    fabric_presenting = 1'b0;
    fabric_words.delete();
    pending.delete();
    results.delete();
    result_words.delete();
    parse_state = PARSE_HEADER;
    queued_words = accepted_words;
  endtask

  task automatic ctl_reset_release();
    clear_of_edges();
    rst_ctl_n = 1'b1;
    fabric_in_reset = 1'b0;
    queued_words = accepted_words;
  endtask

  task automatic pulse_tx_reset(input real length_ns);
    tx_reset_assert();
    #(length_ns);
    tx_reset_release();
  endtask

  task automatic pulse_orx_reset(input real length_ns);
    orx_reset_assert();
    #(length_ns);
    orx_reset_release();
  endtask

  task automatic pulse_ctl_reset(input real length_ns);
    ctl_reset_assert();
    #(length_ns);
    ctl_reset_release();
  endtask

  // Poll STATUS until the post-reset clear has ended
  task automatic wait_clear_end_body(input logic [31:0] expected_after, input string what);
    logic [31:0] status;
    longint accepted_at;
    forever begin
      issue_read(REG_STATUS, 1);
      wait (accepted_words > pending[pending.size() - 1].last_word || fabric_in_reset);
      accepted_at = tx_cycle;
      collect();
      if (!last_ok) begin
        return;
      end
      status = last_data[0];
      if (!status[BIT_CLEARING]) begin
        if (tx_cycle < tx_release_cycle + 258) begin
          fail($sformatf("%s: the clear ended %0d cycles after rst_tx_n released, before 258", what,
                         tx_cycle - tx_release_cycle));
        end
        break;
      end
      if (accepted_at > tx_release_cycle + 340) begin
        fail($sformatf("%s: CLEARING still set %0d cycles after rst_tx_n released", what,
                       accepted_at - tx_release_cycle));
        break;
      end
      wait_ctl(8);
    end
    if (status !== expected_after) begin
      fail($sformatf("%s: STATUS %08h after the clear, expected %08h", what, status, expected_after));
    end
  endtask

  // Offer a start and a STATUS read from the first cycle after rst_tx_n release, and a few refused accesses
  task automatic first_access_after_tx_reset_body(input string what);
    logic [31:0] values[$];
    values.push_back(CONTROL_START);
    issue_write(REG_CONTROL, values);
    values.delete();
    values.push_back(32'h9);
    issue_write(REG_CG_ITERATIONS, values);
    issue_read(REG_DEBUG_DATA0, 1);
    issue_read(REG_STATUS, 1);
    expect_response(ST_BUSY, {what, ": start during the post-reset clear"});
    expect_response(ST_BUSY, {what, ": configuration write during the post-reset clear"});
    expect_response(ST_BUSY, {what, ": debug read during the post-reset clear"});
    if (last_ok && last_data[0] != 32'h0) begin
      fail($sformatf("%s: refused debug read returned %08h", what, last_data[0]));
    end
    expect_response(ST_OK, {what, ": STATUS read during the post-reset clear"});
    if (last_ok && last_data[0] != STATUS_AFTER_RESET_CLEARING) begin
      fail($sformatf("%s: STATUS %08h right after rst_tx_n, expected %08h", what, last_data[0],
                     STATUS_AFTER_RESET_CLEARING));
    end
  endtask

  // Apply every reset at power-up and release them in a random order
  task automatic startup_body();
    int order;
    progress($sformatf("clk_orx phase %0.3f ns, clk_ctl phase %0.3f ns", orx_phase_ns, ctl_phase_ns));
    #20.0;
    armed = 1'b1;
    #100.0;
    order = random_below(6);
    for (int i = 0; i < 3; i++) begin
      case ((order + (order < 3 ? i : 3 - i)) % 3)
        0: orx_reset_release();
        1: ctl_reset_release();
        default: tx_reset_release();
      endcase
      if (i < 2) begin
        #(0.1 + 0.001 * random_below(8000));
      end
    end
    first_access_after_tx_reset_body("power-up");
    wait_clear_end_body(STATUS_AFTER_RESET, "power-up");
    progress("out of reset, clear ended");
  endtask

  // Reference and feedback stimulus

  task automatic stop_stimulus();
    ref_go = 1'b0;
    fb_countdown = -1;
  endtask

  task automatic start_reference();
    ref_index = 0;
    ref_go = 1'b1;
  endtask

  // Drive the reference capture words
  always @(posedge clk_tx) begin
    if (ref_go && ref_index < 512) begin
      if (ref_index > 0 && ref_gap_percent > 0 && chance(ref_gap_percent)) begin
        ref_valid <= 1'b0;
        ref_data <= {random32(), random32()};
      end else begin
        if (ref_index == 0) begin
          ref_start_orx_cycle = orx_cycle;
          fb_index = 0;
          fb_countdown = fb_lead;
        end
        ref_valid <= 1'b1;
        ref_data <= ref_words[ref_index];
        ref_index++;
      end
    end else begin
      ref_go = 1'b0;
      ref_valid <= 1'b0;
      ref_data <= {random32(), random32()};
    end
  end

  // Drive the feedback port
  always @(posedge clk_orx) begin
    bit valid;
    case (fb_mode)
      FB_STREAM: begin
        if (fb_countdown > 0) begin
          fb_countdown--;
          fb_valid <= 1'b0;
          fb_data <= {random32(), random32()};
        end else if (fb_countdown == 0 && fb_index < 1024) begin
          if (fb_index > 0 && fb_gap_percent > 0 && chance(fb_gap_percent)) begin
            fb_valid <= 1'b0;
            fb_data <= {random32(), random32()};
          end else begin
            fb_valid <= 1'b1;
            fb_data <= fb_words[fb_index];
            fb_index++;
          end
        end else begin
          fb_valid <= 1'b0;
          fb_data <= {random32(), random32()};
        end
      end
      FB_CODED: begin
        if (fb_burst_on == 0) begin
          valid = 1'b1;
        end else if (tx_cycle >= planned_ref_start - 30 && tx_cycle < planned_ref_start - 8) begin
          valid = 1'b0;
        end else if (tx_cycle >= planned_ref_start - 8 && tx_cycle < planned_ref_start + 40) begin
          valid = 1'b1;
        end else begin
          if (fb_burst_left <= 0) begin
            fb_burst_high = !fb_burst_high;
            fb_burst_left = fb_burst_high ? 1 + random_below(fb_burst_on) : 1 + random_below(fb_burst_off);
          end
          fb_burst_left--;
          valid = fb_burst_high;
        end
        fb_valid <= valid;
        fb_data <= {coded_sample(32'(2 * orx_cycle + 1)), coded_sample(32'(2 * orx_cycle))};
        if (valid) begin
          fb_valid_cycles[orx_cycle] = 1'b1;
        end
      end
      default: begin
        fb_valid <= 1'b0;
        fb_data <= {random32(), random32()};
      end
    endcase
  end

  // Fill the reference words with counter-coded samples
  task automatic coded_reference(input int base);
    for (int i = 0; i < 512; i++) begin
      ref_words[i] = {coded_sample(32'(base + 2 * i + 1)), coded_sample(32'(base + 2 * i))};
    end
  endtask

  // Coefficient port

  // Strobes are taken until the second clk_tx edge of rst_tx_n, from which the checker requires the strobe low
  int coef_reset_edges = 0;
  int coef_reset_strobes = 0;

  always @(posedge clk_tx) begin
    if (armed && coef_strobe === 1'b1 && (rst_tx_n || coef_reset_edges < 2)) begin
      if (coef_seen >= coef_limit) begin
        fail($sformatf("unexpected coefficient strobe, address %0d, after %0d strobes", coef_addr, coef_seen));
      end else begin
        if (coef_addr != 7'(coef_seen)) begin
          fail($sformatf("coefficient strobe %0d has address %0d", coef_seen, coef_addr));
        end else if (coef_check_values && coef_data !== coef_expected[coef_addr]) begin
          fail($sformatf("coefficient %0d is %016h, expected %016h", coef_addr, coef_data,
                         coef_expected[coef_addr]));
        end
      end
      if (!rst_tx_n) begin
        coef_reset_strobes++;
      end
      if (coef_seen == 0) begin
        coef_first_cycle = tx_cycle;
      end
      coef_seen++;
      coef_last_cycle = tx_cycle;
      coef_last_time = $realtime;
    end
    coef_reset_edges = rst_tx_n ? 0 : coef_reset_edges + 1;
  end

  // Model cases

  logic [31:0] case_config [0:7];
  logic [127:0] expected_wide [0:255];
  logic [63:0] expected_narrow [0:252];
  string case_name = "";
  string coef_case = "";
  int stopped_override = -1;

  function automatic string case_file(input string name);
    return {"tests/cases/", case_name, "/", name};
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    foreach (case_config[i]) begin
      case_config[i] = 32'hDEAD_BEEF;
    end
    $readmemh(case_file("config.hex"), case_config);
    if (case_config[0] == 32'hDEAD_BEEF || case_config[0] == 32'h0) begin
      fail($sformatf("case %s: config.hex missing or empty", name));
    end
    if (case_config[5] != 32'hDEAD_BEEF && case_config[5] > 0) begin
      fb_lead = int'(case_config[5]);
    end
    progress($sformatf("case %s: %0d adaptations, offset %0d, %0d iterations, shift %0d, load %0h", name,
                       case_config[0], case_config[1], case_config[2], case_config[3], case_config[4]));
  endtask

  task automatic load_vectors(input int index, input int coefficients = 80);
    foreach (ref_words[i]) begin
      ref_words[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    end
    foreach (fb_words[i]) begin
      fb_words[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    end
    foreach (coef_expected[i]) begin
      coef_expected[i] = 64'hDEAD_BEEF_DEAD_BEEF;
    end
    $readmemh(case_file($sformatf("ref_%0d.hex", index)), ref_words);
    $readmemh(case_file($sformatf("fb_%0d.hex", index)), fb_words);
    if (coef_case != "") begin
      $readmemh({"tests/cases/", coef_case, "/coef_0.hex"}, coef_expected);
    end else begin
      $readmemh(case_file($sformatf("coef_%0d.hex", index)), coef_expected);
    end
    if (ref_words[511] == 64'hDEAD_BEEF_DEAD_BEEF || fb_words[1023] == 64'hDEAD_BEEF_DEAD_BEEF
        || coef_expected[coefficients - 1] == 64'hDEAD_BEEF_DEAD_BEEF) begin
      fail($sformatf("case %s adaptation %0d: vector files missing or short", case_name, index));
    end
  endtask

  // Write the case configuration registers
  task automatic configure_case(input int iterations);
    write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    write_register(REG_CG_ITERATIONS, 32'(iterations), ST_OK);
    write_register(REG_AVERAGING_SHIFT, case_config[3], ST_OK);
    write_register(REG_DIAG_LOAD, case_config[4], ST_OK);
  endtask

  function automatic int case_iterations(input int index);
    return int'(case_config[2]) + index * int'(case_config[6]);
  endfunction

  function automatic logic [3:0] expected_stopped(input int index);
    if (stopped_override >= 0) begin
      return 4'(stopped_override);
    end
    return 4'(case_config[7] >> (4 * index));
  endfunction

  // Adaptations

  int poll_gap_cycles = 120;
  bit adaptation_checked = 1'b1;
  bit probe_busy_rules = 1'b0;
  logic [31:0] final_status = 32'h0;
  longint start_cycle = 0;

  // Send a start, wait for OK, and begin the reference 100 cycles after the start packet was taken
  task automatic start_and_feed_body(input bit feed);
    logic [31:0] values[$];
    int last;
    values.push_back(CONTROL_START);
    issue_write(REG_CONTROL, values);
    last = int'(pending[pending.size() - 1].last_word);
    wait (accepted_words > last);
    start_cycle = accept_cycle_log[last % 256];
    planned_ref_start = start_cycle + 100;
    expect_response(ST_OK, "start");
    if (!feed) begin
      return;
    end
    if (tx_cycle >= start_cycle + 100) begin
      progress("start response later than 100 cycles, so the reference starts late");
    end
    while (tx_cycle < start_cycle + 100) begin
      @(posedge clk_tx);
    end
    start_reference();
  endtask

  // Refused accesses while an adaptation runs
  task automatic check_busy_rules();
    logic [31:0] values[$];
    write_register(REG_CG_ITERATIONS, 32'h7, ST_BUSY);
    write_register(REG_PROTOTYPE0 + 8'd5, 32'h1, ST_BUSY);
    write_register(REG_DEBUG_SELECT, 32'h4, ST_BUSY);
    read_registers(REG_DEBUG_DATA0, 2, ST_BUSY);
    if (last_ok && (last_data[0] != 0 || last_data[1] != 0)) begin
      fail("refused debug read returned data");
    end
    control(CONTROL_START, ST_BUSY);
    expect_register(REG_PROTOTYPE0 + 8'd5, sign_extend16(default_tap(5)), "refused write while busy");
  endtask

  // First and last poll that saw each step, in clk_tx cycles
  longint step_first [0:15];
  longint step_last [0:15];

  // Poll STATUS until BUSY clears, checking the order of the steps
  task automatic wait_idle_body(input int limit_cycles, input string what);
    logic [31:0] status;
    longint begin_cycle;
    int last_rank;
    int rank;
    begin_cycle = tx_cycle;
    last_rank = 0;
    foreach (step_first[i]) begin
      step_first[i] = -1;
      step_last[i] = -1;
    end
    forever begin
      read_register(REG_STATUS, status);
      if (!last_ok) begin
        break;
      end
      if (!status[BIT_BUSY]) begin
        break;
      end
      rank = step_rank(int'(status[15:12]));
      if (step_first[status[15:12]] < 0) begin
        step_first[status[15:12]] = tx_cycle;
      end
      step_last[status[15:12]] = tx_cycle;
      if (rank < 0) begin
        fail($sformatf("%s: STATUS %08h, STEP %0d is no step", what, status, status[15:12]));
      end else if (rank < last_rank) begin
        fail($sformatf("%s: STEP %0d came after a later step", what, status[15:12]));
      end else begin
        last_rank = rank;
      end
      if (tx_cycle - begin_cycle > limit_cycles) begin
        fail($sformatf("%s: still busy after %0d cycles, STATUS %08h", what, limit_cycles, status));
        break;
      end
      wait_ctl(poll_gap_cycles);
    end
    if (status[15:12] != 4'h0) begin
      fail($sformatf("%s: STEP %0d while idle", what, status[15:12]));
    end
    final_status = status;
  endtask

  // Check the sticky bits after an adaptation ended
  task automatic check_end_status_body(input string what, input bit done, input bit aborted, input bit timeout,
                                  input bit broken);
    if (final_status[BIT_DONE] != done || final_status[BIT_ABORTED] != aborted
        || final_status[BIT_CAPTURE_TIMEOUT] != timeout || final_status[BIT_FEEDBACK_BROKEN] != broken) begin
      fail($sformatf("%s: STATUS %08h, expected DONE %0d ABORTED %0d CAPTURE_TIMEOUT %0d FEEDBACK_BROKEN %0d",
                     what, final_status, done, aborted, timeout, broken));
    end
    if (final_status[BIT_CLEARING]) begin
      fail($sformatf("%s: CLEARING set in STATUS %08h", what, final_status));
    end
  endtask

  // Run one adaptation of the loaded case and compare every coefficient
  task automatic adaptation_body(input int index, output longint duration);
    logic [31:0] count_before;
    logic [31:0] count_after;
    string what;
    what = $sformatf("%s adaptation %0d", case_name, index);
    load_vectors(index);
    read_register(REG_ADAPT_COUNT, count_before);
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = adaptation_checked;
    fb_mode = FB_STREAM;
    start_and_feed_body(1'b1);
    if (probe_busy_rules) begin
      probe_busy_rules = 1'b0;
      check_busy_rules();
    end
    wait_idle_body(200000, what);
    if (coef_seen != 80) begin
      fail($sformatf("%s: %0d coefficient strobes, expected 80", what, coef_seen));
    end
    check_end_status_body(what, 1'b1, 1'b0, 1'b0, 1'b0);
    if (adaptation_checked && final_status[11:8] != expected_stopped(index)) begin
      fail($sformatf("%s: SOLVE_STOPPED %04b, expected %04b", what, final_status[11:8], expected_stopped(index)));
    end
    read_register(REG_ADAPT_COUNT, count_after);
    if (count_after[15:0] != count_before[15:0] + 16'd1) begin
      fail($sformatf("%s: ADAPT_COUNT went from %0d to %0d", what, count_before, count_after));
    end
    duration = coef_last_cycle - start_cycle;
    progress($sformatf("%s: %0d strobes checked, %0d cycles from start to last strobe", what, coef_seen, duration));
    coef_limit = coef_seen;
  endtask

  // Debug reads of the memories

  logic [127:0] memory_word = '0;

  task automatic read_memory_word(input int select, input int address);
    write_register(REG_DEBUG_SELECT, {16'h0, 8'(address), 4'h0, 4'(select)}, ST_OK);
    read_registers(REG_DEBUG_DATA0, 4, ST_OK);
    memory_word = last_data.size() == 4 ? {last_data[3], last_data[2], last_data[1], last_data[0]} : 'x;
  endtask

  // Compare a memory with expected_wide or expected_narrow, with a few reads in flight
  task automatic compare_memory_body(input int select, input int words, input bit wide, input string what);
    logic [31:0] values[$];
    logic [127:0] expected;
    logic [127:0] got;
    int issued;
    int checked;
    int mismatches;
    issued = 0;
    checked = 0;
    mismatches = 0;
    while (checked < words) begin
      while (issued < words && issued - checked < 4) begin
        values.delete();
        values.push_back({16'h0, 8'(issued), 4'h0, 4'(select)});
        issue_write(REG_DEBUG_SELECT, values);
        issue_read(REG_DEBUG_DATA0, 4);
        issued++;
      end
      expect_response(ST_OK, $sformatf("%s: DEBUG_SELECT write", what));
      expect_response(ST_OK, $sformatf("%s: debug read", what));
      if (!last_ok || last_data.size() != 4) begin
        fail($sformatf("%s: debug read of word %0d failed", what, checked));
        return;
      end
      got = {last_data[3], last_data[2], last_data[1], last_data[0]};
      expected = wide ? expected_wide[checked] : {64'h0, expected_narrow[checked]};
      if (got !== expected) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s word %0d: %032h, expected %032h", what, checked, got, expected));
        end
      end
      checked++;
    end
    if (mismatches > 4) begin
      fail($sformatf("%s: %0d of %0d words differ", what, mismatches, words));
    end
    progress($sformatf("%s: %0d words compared", what, words));
  endtask

  task automatic load_expected_wide(input string name);
    foreach (expected_wide[i]) begin
      expected_wide[i] = {4{32'hDEAD_BEEF}};
    end
    $readmemh(case_file(name), expected_wide);
    if (expected_wide[255] == {4{32'hDEAD_BEEF}}) begin
      fail($sformatf("case %s: %s missing or short", case_name, name));
    end
  endtask

  task automatic load_expected_narrow(input string name, input int words = 253);
    foreach (expected_narrow[i]) begin
      expected_narrow[i] = {2{32'hDEAD_BEEF}};
    end
    $readmemh(case_file(name), expected_narrow);
    if (expected_narrow[words - 1] == {2{32'hDEAD_BEEF}}) begin
      fail($sformatf("case %s: %s missing or short", case_name, name));
    end
  endtask

  function automatic logic [31:0] fb_sample(input int index);
    logic [63:0] word;
    word = fb_words[index / 2];
    return index % 2 == 1 ? word[63:32] : word[31:0];
  endfunction

  // Expected raw captures from the driven words and CAPTURE_OFFSET
  task automatic expect_raw_captures();
    for (int w = 0; w < 256; w++) begin
      expected_wide[w] = {ref_words[2 * w + 1], ref_words[2 * w]};
    end
  endtask

  task automatic expect_raw_feedback(input int offset);
    for (int w = 0; w < 256; w++) begin
      expected_wide[w] = {fb_sample(offset + 4 * w + 3), fb_sample(offset + 4 * w + 2),
                          fb_sample(offset + 4 * w + 1), fb_sample(offset + 4 * w)};
    end
  endtask

  // Compare the memories of the last adaptation of the loaded case
  task automatic compare_adaptation_memories(input int index, input bit raw);
    if (raw) begin
      expect_raw_captures();
      compare_memory(MEM_RAW_REF, 256, 1'b1, "raw reference memory");
      expect_raw_feedback(int'(case_config[1]));
      compare_memory(MEM_RAW_FB, 256, 1'b1, "raw feedback memory");
    end
    load_expected_wide($sformatf("sub_ref_%0d.hex", index));
    compare_memory(MEM_SUB_REF, 256, 1'b1, "reference subband memory");
    load_expected_wide($sformatf("sub_fb_%0d.hex", index));
    compare_memory(MEM_SUB_FB, 256, 1'b1, "feedback subband memory");
    for (int s = 0; s < 4; s++) begin
      load_expected_narrow($sformatf("gram_%0d_%0d.hex", index, s));
      compare_memory(MEM_GRAM0 + s, 253, 1'b0, $sformatf("Gram memory %0d", s));
    end
    check_vector_memory(case_iterations(index));
  endtask

  // The x copy of the last solve equals subband 3's stored x, and unused upper bits are zero
  task automatic check_vector_memory(input int iterations);
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < 128; w++) begin
      if (w < 60 || (w >= 64 && (w - 64) % 16 < iterations)) begin
        read_memory_word(MEM_VECTOR, w);
        if (w < 20 && memory_word !== {64'h0, expected_narrow[230 + w]}) begin
          mismatches++;
          fail($sformatf("vector memory word %0d %016h, expected x(%0d) of subband 3 %016h", w, memory_word[63:0], w,
                         expected_narrow[230 + w]));
        end else if (w >= 20 && w < 60 && memory_word[127:32] !== 96'h0) begin
          mismatches++;
          fail($sformatf("vector memory word %0d %016h has upper bits set", w, memory_word[63:0]));
        end else if (w >= 64 && memory_word[127:33] !== 95'h0) begin
          mismatches++;
          fail($sformatf("residual record word %0d %016h has upper bits set", w, memory_word[63:0]));
        end
      end
      if (mismatches > 3) begin
        break;
      end
    end
    progress("vector memory checked against the stored x");
  endtask

  // Captures without a build, for alignment checks

  // Start, abort at once, and let the capture end; the raw memories then hold the capture
  task automatic capture_only_body(input bit send_abort, input string what);
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed_body(1'b0);
    if (send_abort) begin
      control(CONTROL_ABORT, ST_OK);
    end
    while (tx_cycle < start_cycle + 100) begin
      @(posedge clk_tx);
    end
    start_reference();
    wait_idle_body(20000, what);
  endtask

  int captured_first = 0;

  // Read the raw feedback words and check that they are consecutive valid coded samples
  task automatic check_coded_capture(input int words, input string what);
    logic [31:0] index;
    logic [31:0] expected;
    int mismatches;
    mismatches = 0;
    for (int w = 0; w < words; w++) begin
      read_memory_word(MEM_RAW_FB, w);
      for (int i = 0; i < 4; i++) begin
        index = sample_index(memory_word[32 * i +: 32]);
        if (w == 0 && i == 0) begin
          captured_first = int'(index);
        end else if (index !== expected) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("%s: raw feedback word %0d sample %0d is sample %0d, expected %0d", what, w, i, index,
                           expected));
          end
        end
        expected = next_valid_sample(index);
      end
    end
  endtask

  function automatic logic [31:0] next_valid_sample(input logic [31:0] index);
    longint cycle;
    if (index[0] == 1'b0) begin
      return index + 1;
    end
    cycle = longint'(index >> 1) + 1;
    for (int i = 0; i < 10000; i++) begin
      if (fb_valid_cycles.exists(cycle)) begin
        return 32'(2 * cycle);
      end
      cycle++;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // Latency of the feedback path: first captured sample against the orx cycle of the reference start
  function automatic int capture_latency(input int offset);
    return captured_first - offset - 2 * int'(ref_start_orx_cycle);
  endfunction

  // One coded capture, returning its latency measure
  task automatic coded_capture_body(input int words, input string what, output int latency);
    logic [31:0] offset;
    fb_mode = FB_CODED;
    coded_reference(0);
    capture_only_body(1'b1, what);
    check_end_status_body(what, 1'b0, 1'b1, 1'b0, 1'b0);
    read_register(REG_CAPTURE_OFFSET, offset);
    check_coded_capture(words, what);
    latency = capture_latency(int'(offset));
    progress($sformatf("%s: first sample %0d, reference start at orx cycle %0d, latency %0d samples", what,
                       captured_first, ref_start_orx_cycle, latency));
  endtask

  task automatic check_status_bits_body(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if ((status & mask) != expected) begin
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, mask));
    end
  endtask

  // Long procedures are served by one process, so that each is compiled once

  localparam int PROC_STARTUP = 0;
  localparam int PROC_WAIT_IDLE = 1;
  localparam int PROC_START_AND_FEED = 2;
  localparam int PROC_CAPTURE_ONLY = 3;
  localparam int PROC_CODED_CAPTURE = 4;
  localparam int PROC_COMPARE_MEMORY = 5;
  localparam int PROC_CHECK_RESET_VALUES = 6;
  localparam int PROC_FIRST_ACCESS = 7;
  localparam int PROC_WAIT_CLEAR_END = 8;
  localparam int PROC_ADAPTATION = 9;
  localparam int PROC_CHECK_STATUS_BITS = 10;
  localparam int PROC_CHECK_END_STATUS = 11;
  localparam int PROC_DRAIN = 12;
  localparam int PROC_END_TRIAL = 13;

  int procedures_made = 0;
  int procedures_done = 0;
  int procedure_id = PROC_DRAIN;
  int procedure_a = 0;
  int procedure_b = 0;
  int procedure_c = 0;
  logic [31:0] procedure_value = 32'h0;
  logic [31:0] procedure_mask = 32'h0;
  string procedure_text = "";
  string burst_pattern = "";
  longint procedure_duration = 0;
  int procedure_latency = 0;

  task automatic procedure(input int id, input int a, input int b, input int c, input logic [31:0] value,
                           input logic [31:0] mask, input string text);
    procedure_id = id;
    procedure_a = a;
    procedure_b = b;
    procedure_c = c;
    procedure_value = value;
    procedure_mask = mask;
    procedure_text = text;
    procedures_made++;
    wait (procedures_done == procedures_made);
  endtask

  initial begin
    forever begin
      wait (procedures_done != procedures_made);
      case (procedure_id)
        PROC_STARTUP: startup_body();
        PROC_WAIT_IDLE: wait_idle_body(procedure_a, procedure_text);
        PROC_START_AND_FEED: start_and_feed_body(procedure_a != 0);
        PROC_CAPTURE_ONLY: capture_only_body(procedure_a != 0, procedure_text);
        PROC_CODED_CAPTURE: coded_capture_body(procedure_a, procedure_text, procedure_latency);
        PROC_COMPARE_MEMORY: compare_memory_body(procedure_a, procedure_b, procedure_c != 0, procedure_text);
        PROC_CHECK_RESET_VALUES: check_reset_values_body(procedure_text);
        PROC_FIRST_ACCESS: first_access_after_tx_reset_body(procedure_text);
        PROC_WAIT_CLEAR_END: wait_clear_end_body(procedure_value, procedure_text);
        PROC_ADAPTATION: adaptation_body(procedure_a, procedure_duration);
        PROC_CHECK_STATUS_BITS: check_status_bits_body(procedure_mask, procedure_value, procedure_text);
        PROC_CHECK_END_STATUS: check_end_status_body(procedure_text, procedure_a[0], procedure_a[1], procedure_a[2],
                                                     procedure_a[3]);
        PROC_END_TRIAL: end_trial_body(procedure_a, procedure_b, burst_pattern, procedure_text);
        default: drain_body(procedure_a);
      endcase
      procedures_done++;
    end
  end

  task automatic startup();
    procedure(PROC_STARTUP, 0, 0, 0, 32'h0, 32'h0, "");
  endtask

  task automatic wait_idle(input int limit_cycles, input string what);
    procedure(PROC_WAIT_IDLE, limit_cycles, 0, 0, 32'h0, 32'h0, what);
  endtask

  task automatic start_and_feed(input bit feed);
    procedure(PROC_START_AND_FEED, int'(feed), 0, 0, 32'h0, 32'h0, "");
  endtask

  task automatic capture_only(input bit send_abort, input string what);
    procedure(PROC_CAPTURE_ONLY, int'(send_abort), 0, 0, 32'h0, 32'h0, what);
  endtask

  task automatic coded_capture(input int words, input string what, output int latency);
    procedure(PROC_CODED_CAPTURE, words, 0, 0, 32'h0, 32'h0, what);
    latency = procedure_latency;
  endtask

  task automatic compare_memory(input int select, input int words, input bit wide, input string what);
    procedure(PROC_COMPARE_MEMORY, select, words, int'(wide), 32'h0, 32'h0, what);
  endtask

  task automatic check_reset_values(input string what);
    procedure(PROC_CHECK_RESET_VALUES, 0, 0, 0, 32'h0, 32'h0, what);
  endtask

  task automatic first_access_after_tx_reset(input string what);
    procedure(PROC_FIRST_ACCESS, 0, 0, 0, 32'h0, 32'h0, what);
  endtask

  task automatic wait_clear_end(input logic [31:0] expected_after, input string what);
    procedure(PROC_WAIT_CLEAR_END, 0, 0, 0, expected_after, 32'h0, what);
  endtask

  task automatic adaptation(input int index, output longint duration);
    procedure(PROC_ADAPTATION, index, 0, 0, 32'h0, 32'h0, "");
    duration = procedure_duration;
  endtask

  task automatic check_status_bits(input logic [31:0] mask, input logic [31:0] expected, input string what);
    procedure(PROC_CHECK_STATUS_BITS, 0, 0, 0, expected, mask, what);
  endtask

  task automatic check_end_status(input string what, input bit done, input bit aborted, input bit timeout,
                                  input bit broken);
    procedure(PROC_CHECK_END_STATUS, int'({broken, timeout, aborted, done}), 0, 0, 32'h0, 32'h0, what);
  endtask

  task automatic drain(input int quiet_cycles);
    procedure(PROC_DRAIN, quiet_cycles, 0, 0, 32'h0, 32'h0, "");
  endtask

  // Run: basic

  task automatic check_reset_values_body(input string what);
    logic [31:0] expected[$];
    expected = '{ID_VALUE, 32'h0, STATUS_AFTER_RESET, 32'h0, CAPTURE_TIMEOUT_RESET, 32'h4, 32'h2, 32'h0, 32'h0,
                 32'h0};
    read_registers(REG_ID, 10, ST_OK);
    foreach (expected[i]) begin
      if (last_data.size() > i && last_data[i] != expected[i]) begin
        fail($sformatf("%s: register %02h resets to %08h, expected %08h", what, i, last_data[i], expected[i]));
      end
    end
    expect_register(REG_DEBUG_SELECT, 32'h0, what);
    read_registers(REG_PROTOTYPE0, 16, ST_OK);
    for (int k = 0; k < 16; k++) begin
      if (last_data.size() > k && last_data[k] != sign_extend16(default_tap(k))) begin
        fail($sformatf("%s: PROTOTYPE%0d resets to %08h", what, k, last_data[k]));
      end
    end
  endtask

  task automatic check_register_access();
    logic [31:0] values[$];

    // Read-write registers, their widths and their refused values
    write_and_check(REG_CAPTURE_OFFSET, 32'hFFFF_FFFF, ST_OK, 32'h0000_0FFF);
    write_and_check(REG_CAPTURE_OFFSET, 32'h0000_05A5, ST_OK, 32'h0000_05A5);
    write_and_check(REG_CAPTURE_TIMEOUT, 32'hFFFF_FFFF, ST_OK, 32'h000F_FFFF);
    write_and_check(REG_CAPTURE_TIMEOUT, 32'h0, ST_BAD_VALUE, 32'h000F_FFFF);
    write_and_check(REG_CAPTURE_TIMEOUT, 32'h0001_2345, ST_OK, 32'h0001_2345);
    write_and_check(REG_CG_ITERATIONS, 32'h0, ST_BAD_VALUE, 32'h4);
    write_and_check(REG_CG_ITERATIONS, 32'hFFFF_FFF1, ST_OK, 32'h1);
    write_and_check(REG_CG_ITERATIONS, 32'hF, ST_OK, 32'hF);
    write_and_check(REG_AVERAGING_SHIFT, 32'hFFFF_FFFF, ST_OK, 32'h7);
    write_and_check(REG_AVERAGING_SHIFT, 32'h0, ST_OK, 32'h0);
    write_and_check(REG_DIAG_LOAD, 32'h7FFF_FFFF, ST_OK, 32'h7FFF_FFFF);
    write_and_check(REG_DIAG_LOAD, 32'h8000_0000, ST_BAD_VALUE, 32'h7FFF_FFFF);
    write_and_check(REG_DIAG_LOAD, 32'h1234_5678, ST_OK, 32'h1234_5678);
    write_and_check(REG_DEBUG_SELECT, 32'hFFFF_FF08, ST_OK, 32'h0000_FF08);
    write_register(REG_DEBUG_SELECT, 32'h0000_0009, ST_BAD_VALUE);
    write_register(REG_DEBUG_SELECT, 32'h0000_000F, ST_BAD_VALUE);
    write_and_check(REG_DEBUG_SELECT, 32'h0, ST_OK, 32'h0);

    // Several words in one write, with the first failure in the trailer
    values = '{32'h0, 32'h7, 32'h1, 32'h8000_0000, 32'h5};
    issue_write(REG_CAPTURE_TIMEOUT, values);
    expect_response(ST_BAD_VALUE, "write 04 to 08 with two bad values and a read-only register");
    read_registers(REG_CAPTURE_TIMEOUT, 4, ST_OK);
    if (last_data.size() == 4 && (last_data[0] != 32'h0001_2345 || last_data[1] != 32'h7 || last_data[2] != 32'h1
                                  || last_data[3] != 32'h1234_5678)) begin
      fail($sformatf("partly refused write left %08h %08h %08h %08h", last_data[0], last_data[1], last_data[2],
                     last_data[3]));
    end
    values = '{32'h0000_0010, 32'h4, 32'h2, 32'h0};
    issue_write(REG_CAPTURE_TIMEOUT, values);
    expect_response(ST_OK, "restore 04 to 07");
    write_and_check(REG_CAPTURE_TIMEOUT, CAPTURE_TIMEOUT_RESET, ST_OK, CAPTURE_TIMEOUT_RESET);

    // Read-only and unmapped registers
    write_and_check(REG_ID, 32'h0, ST_BAD_ADDRESS, ID_VALUE);
    write_register(REG_STATUS, 32'hFFFF_FFFF, ST_BAD_ADDRESS);
    write_register(REG_DROP_COUNT, 32'h1, ST_BAD_ADDRESS);
    write_register(REG_ADAPT_COUNT, 32'h1, ST_BAD_ADDRESS);
    write_register(REG_DEBUG_DATA0, 32'h1, ST_BAD_ADDRESS);
    write_register(REG_DEBUG_DATA0 + 8'd3, 32'h1, ST_BAD_ADDRESS);
    write_register(8'h0A, 32'h1, ST_BAD_ADDRESS);
    write_register(8'h30, 32'h1, ST_BAD_ADDRESS);
    read_registers(8'h11, 15, ST_BAD_ADDRESS);
    foreach (last_data[i]) begin
      if (last_data[i] != 32'h0) begin
        fail($sformatf("unmapped register %02h reads %08h", 8'h11 + i, last_data[i]));
      end
    end
    read_registers(8'hFF, 1, ST_BAD_ADDRESS);
    read_registers(8'h30, 1, ST_BAD_ADDRESS);
    read_registers(REG_DROP_COUNT, 5, ST_BAD_ADDRESS);
    if (last_data.size() == 5 && (last_data[2] != 0 || last_data[3] != 0)) begin
      fail("unmapped registers 0A and 0B read nonzero");
    end
    expect_register(REG_CONTROL, 32'h0, "CONTROL reads 0");

    // Prototype taps are 16 bits, read sign-extended
    values.delete();
    for (int k = 0; k < 16; k++) begin
      values.push_back({16'hA5A5 ^ 16'(k), k % 2 == 1 ? 16'h8000 | 16'(k * 1021) : 16'h0123 + 16'(k * 517)});
    end
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_OK, "write 16 prototype taps");
    read_registers(REG_PROTOTYPE0, 16, ST_OK);
    foreach (values[k]) begin
      if (last_data.size() > k && last_data[k] != sign_extend16(values[k][15:0])) begin
        fail($sformatf("PROTOTYPE%0d reads %08h after writing %08h", k, last_data[k], values[k]));
      end
    end

    // A write over 16 words is taken off the link and changes nothing
    values.delete();
    for (int k = 0; k < 17; k++) begin
      values.push_back(32'h0000_1111);
    end
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_BAD_LENGTH, "write of 17 words");
    read_registers(REG_PROTOTYPE0, 1, ST_OK);
    if (last_data.size() == 1 && last_data[0] == 32'h0000_1111) begin
      fail("a write of 17 words changed PROTOTYPE0");
    end
    read_registers(REG_ID, 17, ST_BAD_LENGTH);
    read_registers(REG_ID, 255, ST_BAD_LENGTH);
    read_registers(REG_ID, 0, ST_OK);
    values.delete();
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_OK, "write of 0 words");

    // Restore the default taps
    values.delete();
    for (int k = 0; k < 16; k++) begin
      values.push_back(sign_extend16(default_tap(k)));
    end
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_OK, "restore the default taps");

    // Unknown opcodes
    for (int k = 0; k < 4; k++) begin
      logic [31:0] none[$];
      logic [3:0] opcode;
      opcode = k == 0 ? 4'h0 : k == 1 ? 4'h3 : k == 2 ? 4'hA : 4'hF;
      issue(opcode, REG_ID, 8'h0, none);
      expect_response(ST_BAD_OPCODE, $sformatf("opcode %0h", opcode));
    end

    // Sticky bits: ALIGN_STALE clears on an offset write, TX_RESET_SEEN on CONTROL bit 2
    check_status_bits(32'hFFFF_FFFF, 32'h0000_0080, "after CAPTURE_OFFSET writes");
    control(CONTROL_ABORT, ST_OK);
    check_status_bits(32'hFFFF_FFFF, 32'h0000_0080, "after an abort while idle");
    control(CONTROL_CLEAR, ST_OK);
    check_status_bits(32'hFFFF_FFFF, 32'h0000_0000, "after CONTROL clear");
    write_and_check(REG_CAPTURE_OFFSET, 32'h0, ST_OK, 32'h0);

    // The clear leaves zeros, but x(0) = 1.0 in every Gram memory
    for (int s = 0; s < 4; s++) begin
      write_register(REG_DEBUG_SELECT, {16'h0, 8'd230, 4'h0, 4'(MEM_GRAM0 + s)}, ST_OK);
      read_registers(REG_DEBUG_DATA0, 4, ST_OK);
      if (last_ok && (last_data[0] != 32'h0100_0000 || last_data[1] != 0 || last_data[2] != 0 || last_data[3] != 0)) begin
        fail($sformatf("Gram memory %0d word 230 after the clear: %08h %08h %08h %08h, expected x(0) = 1.0", s,
                       last_data[3], last_data[2], last_data[1], last_data[0]));
      end
    end
    write_register(REG_DEBUG_SELECT, {16'h0, 8'd252, 8'h07}, ST_OK);
    read_registers(REG_DEBUG_DATA0, 4, ST_OK);
    foreach (last_data[i]) begin
      if (last_data[i] != 32'h0) begin
        fail($sformatf("Gram memory 3 word 252 not cleared, DEBUG_DATA%0d %08h", i, last_data[i]));
      end
    end
    write_register(REG_DEBUG_SELECT, {16'h0, 8'd127, 4'h0, 4'(MEM_VECTOR)}, ST_OK);
    read_registers(REG_DEBUG_DATA0, 4, ST_OK);
    foreach (last_data[i]) begin
      if (last_data[i] != 32'h0) begin
        fail($sformatf("vector memory word 127 not cleared, DEBUG_DATA%0d %08h", i, last_data[i]));
      end
    end
    write_register(REG_DEBUG_SELECT, 32'h0, ST_OK);
  endtask

  task automatic run_basic();
    longint duration;
    startup();
    check_reset_values("after power-up");
    check_register_access();
    progress("registers, errors and refusals checked");
    load_case("basic");
    configure_case(case_iterations(0));
    probe_busy_rules = 1'b1;
    adaptation(0, duration);
    compare_adaptation_memories(0, 1'b1);
  endtask

  // Run: workload

  task automatic run_workload();
    logic [31:0] long_config [0:7];
    longint durations[$];
    longint duration;
    int iterations[$];
    longint difference;
    longint first_difference;
    real figure;
    startup();
    load_case("workload");
    configure_case(case_iterations(0));
    for (int a = 0; a < int'(case_config[0]); a++) begin
      iterations.push_back(case_iterations(a));
      if (a > 0) begin
        write_register(REG_CG_ITERATIONS, 32'(iterations[a]), ST_OK);
      end
      adaptation(a, duration);
      durations.push_back(duration);
      progress($sformatf("T(%0d) = %0d cycles", iterations[a], duration));
    end
    if (durations.size() < 3 || iterations[1] == iterations[0]) begin
      fail("the workload case needs three adaptations at different iteration counts");
      return;
    end

    // Check that T(n) is linear in n, then print one iteration's cycles
    first_difference = (durations[1] - durations[0]) / (iterations[1] - iterations[0]);
    for (int a = 1; a < durations.size(); a++) begin
      difference = durations[a] - durations[a - 1];
      if (difference != first_difference * (iterations[a] - iterations[a - 1])) begin
        fail($sformatf("T(n) is not linear: T(%0d) - T(%0d) = %0d, expected %0d", iterations[a],
                       iterations[a - 1], difference, first_difference * (iterations[a] - iterations[a - 1])));
      end
    end

    // Time 15 iterations on the same data, against the values of the workload15 case
    write_register(REG_CG_ITERATIONS, 32'd15, ST_OK);
    coef_case = "workload15";
    $readmemh("tests/cases/workload15/config.hex", long_config);
    stopped_override = int'(long_config[7]);
    adaptation(int'(case_config[0]) - 1, duration);
    coef_case = "";
    stopped_override = -1;
    progress($sformatf("T(15) = %0d cycles", duration));
    check_step_lengths("15 iterations");
    difference = duration - durations[durations.size() - 1];
    if (difference != first_difference * (15 - iterations[iterations.size() - 1])) begin
      fail($sformatf("T(n) is not linear: T(15) - T(%0d) = %0d, expected %0d", iterations[iterations.size() - 1],
                     difference, first_difference * (15 - iterations[iterations.size() - 1])));
    end
    figure = real'(durations[1] - durations[0]) / (4.0 * real'(iterations[1] - iterations[0]));
    progress($sformatf("one CG iteration takes %0.2f cycles, bound 1600/8 + 100 = 300", figure));
    $display("FIGURE cg_iteration_cycles %0.2f", figure);
    $display("FIGURE lanes 8");
  endtask

  // Each step seen by the polls must end well inside its bound, with two poll gaps for the polls' own spacing
  task automatic check_step_lengths(input string what);
    longint span;
    longint poll_cycles;
    int bound;
    poll_cycles = longint'(real'(poll_gap_cycles) * CTL_PERIOD_NS / tx_period_ns) + 40;
    for (int step = 2; step <= 11; step++) begin
      bound = step <= 3 ? 8192 : step <= 7 ? 131072 : 16384;
      if (step_first[step] < 0) begin
        fail($sformatf("%s: step %0d never seen by the polls", what, step));
        continue;
      end
      span = step_last[step] - step_first[step] + 2 * poll_cycles;
      progress($sformatf("%s: step %0d lasts at most %0d cycles, bound %0d", what, step, span, bound));
      if (span >= bound) begin
        fail($sformatf("%s: step %0d may last %0d cycles, too near its bound of %0d", what, step, span, bound));
      end
    end
  endtask

  // Runs: average and fullscale

  task automatic run_case_series(input string name, input int gap_percent);
    longint duration;
    int last;
    startup();
    load_case(name);
    configure_case(case_iterations(0));
    ref_gap_percent = gap_percent;
    fb_gap_percent = gap_percent;
    for (int a = 0; a < int'(case_config[0]); a++) begin
      if (a > 0 && case_config[6] != 0) begin
        write_register(REG_CG_ITERATIONS, 32'(case_iterations(a)), ST_OK);
      end
      adaptation(a, duration);
    end
    ref_gap_percent = 0;
    fb_gap_percent = 0;
    last = int'(case_config[0]) - 1;
    compare_adaptation_memories(last, 1'b0);
  endtask

  // Run: reset_tx

  // Cut a write command after some of its words, with data words that would pass as headers
  task automatic cut_command_by_tx_reset(input int words_before);
    logic [31:0] values[$];
    int base;
    for (int k = 0; k < 8; k++) begin
      values.push_back(header_word(OP_READ, 4'(k + 8), REG_ID, 8'd1));
    end
    base = int'(queued_words);
    issue_write(REG_PROTOTYPE0, values);
    wait (accepted_words >= base + words_before);
    #(0.1 + 0.001 * random_below(2000));
    pulse_tx_reset(RESET_TX_MIN_NS);
    first_access_after_tx_reset($sformatf("command cut after %0d words", words_before));
    drain(200);
    wait_clear_end(STATUS_AFTER_RESET, "after a cut command");
    read_registers(REG_PROTOTYPE0, 8, ST_OK);
    for (int k = 0; k < 8; k++) begin
      if (last_data.size() > k && last_data[k] != sign_extend16(default_tap(k))) begin
        fail($sformatf("PROTOTYPE%0d is %08h after a write cut by rst_tx_n", k, last_data[k]));
      end
    end
  endtask

  // Cut a stalled 16-word read response with rst_tx_n
  task automatic cut_response_by_tx_reset(input int words_out);
    int cut;
    int base;
    out_budget_mode = 1'b1;
    out_budget = words_out;
    base = words_received;
    issue_read(REG_PROTOTYPE0, 16);
    pending[pending.size() - 1].kind = KIND_OPTIONAL;
    wait (words_received >= base + words_out);
    wait_ctl(20);
    pulse_tx_reset(RESET_TX_MIN_NS);
    out_budget_mode = 1'b0;
    collect(1'b1);
    if (!last_ok) begin
      return;
    end
    if (last_status != ST_CUT) begin
      fail($sformatf("response cut by rst_tx_n after %0d words has status %02h, expected CUT", words_out,
                     last_status));
    end
    cut = 0;
    foreach (last_data[k]) begin
      if (cut == 0 && last_data[k] != sign_extend16(default_tap(k))) begin
        cut = 1;
      end
      if (cut == 1 && last_data[k] != 32'h0) begin
        fail($sformatf("cut response word %0d is %08h, neither the tap nor a completion zero", k, last_data[k]));
      end
    end
    wait_clear_end(STATUS_AFTER_RESET, "after a cut response");
  endtask

  // Reset in a chosen step of an adaptation
  task automatic reset_in_step(input int step, input int extra_cycles, input int strobes, input string what);
    logic [31:0] status;
    int polls;
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b1;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (int'(status[15:12]) == step || !status[BIT_BUSY] || polls > 2000) begin
        break;
      end
      polls++;
      wait_ctl(20);
    end
    if (int'(status[15:12]) != step) begin
      fail($sformatf("%s: step %0d never seen, STATUS %08h", what, step, status));
    end
    wait_tx(extra_cycles);
    if (strobes > 0) begin
      wait (coef_seen >= strobes);
    end
    pulse_tx_reset(RESET_TX_MIN_NS);
    progress($sformatf("%s: rst_tx_n pulsed in step %0d after %0d strobes", what, step, coef_seen));
    first_access_after_tx_reset(what);
    wait_clear_end(STATUS_AFTER_RESET, what);
    check_reset_values(what);
  endtask

  // The schedule does not depend on the data, so the write-back of the first build pass of subband 0 always takes
  // cycles 4935 to 4955 after the reference starts, from its first sum to the second entry's write. The sweep
  // covers 4934 to 4957. A basic adaptation's first strobe comes 34744 cycles after the reference starts, and if
  // that figure changes, the window must be measured again.
  localparam int BUILD_WRITE_FIRST = 4934;
  localparam int BUILD_WRITE_CYCLES = 24;
  localparam longint BASIC_FIRST_STROBE = 34744;

  // Pulse rst_tx_n in one cycle of the first write-back of a build. The clear must leave both entries zero.
  task automatic reset_in_build_write(input int offset);
    string what;
    what = $sformatf("rst_tx_n %0d cycles after the reference start", offset);
    coef_seen = 0;
    coef_limit = 0;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    while (tx_cycle < planned_ref_start + offset) begin
      @(posedge clk_tx);
    end
    #(0.1 + 0.001 * random_below(int'(800.0 * tx_period_ns)));
    pulse_tx_reset(RESET_TX_MIN_NS);
    wait_clear_end(STATUS_AFTER_RESET, what);
    for (int w = 0; w < 2; w++) begin
      read_memory_word(MEM_GRAM0, w);
      if (memory_word !== 128'h0) begin
        fail($sformatf("%s: Gram memory 0 word %0d is %016h after the clear", what, w, memory_word[63:0]));
      end
    end
  endtask

  // Pulse rst_tx_n some cycles after the strobe of coefficient 2 in the write-out of subband 0. Strobes come every
  // three cycles, so cycles 0 to 2 cover one period: the reset falls in the cycle in which the strobe of coefficient
  // 3 is registered and in the cycle in which it is high. Both halves of coefficient 3 of this case are nonzero, so a
  // strobe that carries part of it differs from it. Strobes seen up to the second clk_tx edge of the reset must carry
  // the next coefficient whole, and the checker requires the strobe low after it.
  task automatic reset_around_strobe(input int cycles, input real fraction);
    string what;
    longint previous;
    int seen;
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b1;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    wait (coef_seen >= 2);
    previous = coef_last_cycle;
    wait (coef_seen >= 3);
    what = $sformatf("rst_tx_n %0.1f cycles after strobe 2", cycles + fraction);
    if (coef_last_cycle - previous != 3) begin
      fail($sformatf("%s: strobes %0d cycles apart, the sweep covers 3", what, coef_last_cycle - previous));
    end
    #((cycles + fraction) * tx_rise_period);
    seen = coef_reset_strobes;
    pulse_tx_reset(RESET_TX_MIN_NS);
    progress($sformatf("%s: %0d strobes, %0d of them while rst_tx_n was low", what, coef_seen,
                       coef_reset_strobes - seen));
    wait_clear_end(STATUS_AFTER_RESET, what);
  endtask

  task automatic run_reset_tx();
    longint duration;
    int strobes;
    startup();

    // Cut commands and responses
    cut_command_by_tx_reset(1);
    cut_command_by_tx_reset(4);
    cut_command_by_tx_reset(9);
    cut_response_by_tx_reset(1);
    cut_response_by_tx_reset(5);
    progress("commands and responses cut by rst_tx_n checked");

    // Reset during the analysis, the Gram build and the coefficient write-out of other data
    load_case("average");
    load_vectors(0);
    configure_case(case_iterations(0));
    reset_in_step(2, random_below(1500), 0, "reset in analysis");
    configure_case(case_iterations(0));
    reset_in_step(4, 2000 + random_below(8000), 0, "reset in the Gram build");
    configure_case(case_iterations(0));
    reset_in_step(8, 0, 2 + random_below(15), "reset in the write-out");

    // Reset early and late in each cycle of a strobe period of the write-out
    strobes = coef_reset_strobes;
    for (int cycles = 0; cycles < 3; cycles++) begin
      for (int late = 0; late < 2; late++) begin
        configure_case(case_iterations(0));
        reset_around_strobe(cycles, late ? 0.7 : 0.3);
      end
    end
    if (coef_reset_strobes == strobes) begin
      fail("no strobe seen while rst_tx_n was low, so the sweep checked none");
    end

    // Reset in each cycle of a Gram write-back
    for (int offset = BUILD_WRITE_FIRST; offset < BUILD_WRITE_FIRST + BUILD_WRITE_CYCLES; offset++) begin
      reset_in_build_write(offset);
    end
    progress($sformatf("rst_tx_n in each of cycles %0d to %0d after the reference start", BUILD_WRITE_FIRST,
                       BUILD_WRITE_FIRST + BUILD_WRITE_CYCLES - 1));

    // Then a whole adaptation must match a fresh one
    load_case("basic");
    configure_case(case_iterations(0));
    adaptation(0, duration);
    if (coef_first_cycle - planned_ref_start != BASIC_FIRST_STROBE) begin
      fail($sformatf("first strobe %0d cycles after the reference start, expected %0d: the schedule moved",
                     coef_first_cycle - planned_ref_start, BASIC_FIRST_STROBE));
    end
    load_expected_narrow("gram_0_0.hex");
    compare_memory(MEM_GRAM0, 253, 1'b0, "Gram memory 0");
  endtask

  // Run: reset_orx

  task automatic run_reset_orx();
    int base_latency;
    int lowest;
    int highest;
    int latency;
    int again;
    longint duration;
    logic [31:0] value;
    startup();
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);

    // Latency stays fixed while both clocks run
    coded_capture(4, "first capture", base_latency);
    coded_capture(4, "second capture", latency);
    if (latency != base_latency) begin
      fail($sformatf("feedback latency moved from %0d to %0d samples without a reset", base_latency, latency));
    end
    check_status_bits(32'h0000_0040, 32'h0, "no reset, no ALIGN_STALE");

    // rst_orx_n alone, then each release order of rst_orx_n and rst_tx_n
    for (int order = 0; order < 3; order++) begin
      string what;
      what = order == 0 ? "rst_orx_n alone" : order == 1 ? "rst_orx_n released first" : "rst_tx_n released first";
      if (order == 0) begin
        pulse_orx_reset(orx_reset_min_ns);
        wait_ctl(10);
        check_status_bits(32'h0000_0043, 32'h0000_0040, {what, ": ALIGN_STALE"});
      end else begin
        tx_reset_assert();
        orx_reset_assert();
        #(RESET_TX_MIN_NS);
        if (order == 1) begin
          orx_reset_release();
          #(0.3 + 0.01 * random_below(4000));
          tx_reset_release();
        end else begin
          tx_reset_release();
          #(0.3 + 0.01 * random_below(4000));
          orx_reset_release();
        end
        first_access_after_tx_reset(what);
        wait_clear_end(STATUS_AFTER_RESET, what);
      end
      expect_register(REG_DROP_COUNT, 32'h0, what);
      write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
      check_status_bits(32'h0000_0040, 32'h0, {what, ": offset write clears ALIGN_STALE"});
      coded_capture(4, {what, ", first capture"}, latency);
      coded_capture(4, {what, ", second capture"}, again);
      if (again != latency) begin
        fail($sformatf("%s: latency moved from %0d to %0d samples while running", what, latency, again));
      end
      if (latency - base_latency > 2 || base_latency - latency > 2) begin
        fail($sformatf("%s: latency %0d samples, more than one word from %0d", what, latency, base_latency));
      end
    end

    // Move clk_orx through one period in eighths with a reset at each step. The latency may move by one word.
    lowest = base_latency;
    highest = base_latency;
    for (int step = 0; step < 8; step++) begin
      string what;
      what = $sformatf("clk_orx moved by %0d/8 of a period", step + 1);
      @(posedge clk_orx);
      orx_stretch_ns = tx_period_ns / 8.0;
      @(posedge clk_orx);
      pulse_orx_reset(orx_reset_min_ns);
      wait_ctl(10);
      write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
      coded_capture(4, what, latency);
      if (latency - base_latency > 2 || base_latency - latency > 2) begin
        fail($sformatf("%s: latency %0d samples, more than one word from %0d", what, latency, base_latency));
      end
      lowest = latency < lowest ? latency : lowest;
      highest = latency > highest ? latency : highest;
    end
    progress($sformatf("latency over one period of clk_orx phase: %0d to %0d samples", lowest, highest));

    // rst_orx_n during a capture breaks the adaptation, and nothing is sent
    load_case("basic");
    load_vectors(0);
    configure_case(case_iterations(0));
    read_register(REG_ADAPT_COUNT, value);
    control(CONTROL_CLEAR, ST_OK);
    fb_mode = FB_STREAM;
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed(1'b1);
    wait (fb_index >= 200);
    pulse_orx_reset(orx_reset_min_ns);
    wait_idle(20000, "rst_orx_n in the capture");
    check_end_status("rst_orx_n in the capture", 1'b0, 1'b0, 1'b0, 1'b1);
    check_status_bits(32'h0000_0040, 32'h0000_0040, "rst_orx_n in the capture: ALIGN_STALE");
    expect_register(REG_ADAPT_COUNT, value, "rst_orx_n in the capture: ADAPT_COUNT");
    wait (fb_index >= 1024);

    // The next capture is whole again
    write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    control(CONTROL_CLEAR, ST_OK);
    capture_only(1'b1, "capture after the broken one");
    check_end_status("capture after the broken one", 1'b0, 1'b1, 1'b0, 1'b0);
    expect_raw_feedback(int'(case_config[1]));
    compare_memory(MEM_RAW_FB, 8, 1'b1, "raw feedback memory after recovery");
  endtask

  // Run: reset_ctl

  // Cut a write command with rst_ctl_n after some of its words
  task automatic cut_command_by_ctl_reset(input int words_before);
    logic [31:0] values[$];
    int base;
    for (int k = 0; k < 4; k++) begin
      values.push_back(header_word(OP_READ, 4'(k + 12), REG_ID, 8'd1));
    end
    base = int'(queued_words);
    issue_write(REG_PROTOTYPE0 + 8'd8, values);
    wait (accepted_words >= base + words_before);
    #(0.1 + 0.001 * random_below(2300));
    pulse_ctl_reset(RESET_CTL_MIN_NS);
    base = words_received;
    wait_ctl(60);
    if (words_received != base) begin
      fail($sformatf("%0d response words after rst_ctl_n cut a command after %0d words", words_received - base,
                     words_before));
    end

    // The first word after the reset is a header and must be taken as one
    read_registers(REG_ID, 1, ST_OK);
    if (last_ok && last_data[0] != ID_VALUE) begin
      fail($sformatf("ID read after rst_ctl_n returned %08h", last_data[0]));
    end
    drain(40);
  endtask

  // Let some response words out, then reset the link
  task automatic cut_response_by_ctl_reset(input int words_out);
    int base;
    out_budget_mode = 1'b1;
    out_budget = words_out;
    base = words_received;
    issue_read(REG_ID, 4);
    wait (words_received >= base + words_out);
    wait_ctl(random_below(8));
    #(0.1 + 0.001 * random_below(2300));
    pulse_ctl_reset(RESET_CTL_MIN_NS);
    out_budget_mode = 1'b0;
    base = words_received;
    wait_ctl(60);
    if (words_received != base) begin
      fail($sformatf("%0d response words after rst_ctl_n cut a response after %0d words", words_received - base,
                     words_out));
    end
    read_registers(REG_ID, 1, ST_OK);
    drain(40);
  endtask

  task automatic run_reset_ctl();
    longint duration;
    logic [31:0] count_before;
    longint next_pulse;
    int pulses;
    startup();
    load_case("basic");
    load_vectors(0);
    configure_case(case_iterations(0));
    read_register(REG_ADAPT_COUNT, count_before);

    // Cut packets at every word position while an adaptation runs
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b1;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    for (int k = 0; k <= 5; k++) begin
      cut_command_by_ctl_reset(k);
    end
    for (int k = 1; k <= 5; k++) begin
      cut_response_by_ctl_reset(k);
    end
    progress("commands and responses cut by rst_ctl_n at every word position");

    // Pulse rst_ctl_n and rst_orx_n together every 151 cycles through the builds of subbands 0 and 1. A build pass
    // takes about 250 cycles, and 151 is a prime, so the pulses land in every cycle of a pass, its write-back
    // included.
    wait_for_step(4, "pulses in the builds");
    pulses = 0;
    next_pulse = tx_cycle + 1;
    while (coef_seen < 40) begin
      while (tx_cycle < next_pulse) begin
        @(posedge clk_tx);
      end
      #(0.25);
      ctl_reset_assert();
      orx_reset_assert();
      #(RESET_CTL_MIN_NS);
      orx_reset_release();
      ctl_reset_release();
      next_pulse = next_pulse + 151;
      pulses++;
    end
    progress($sformatf("%0d pulses of rst_ctl_n and rst_orx_n in the builds", pulses));
    wait_ctl(10);
    check_status_bits(32'h0000_0043, 32'h0000_0041, "after the pulses: BUSY and ALIGN_STALE");
    expect_register(REG_DROP_COUNT, 32'h0, "after the pulses");

    // Reset the link during the coefficient write-out, and offer a read from the first cycle after
    wait (coef_seen >= 43);
    pulse_ctl_reset(RESET_CTL_MIN_NS);
    read_registers(REG_ID, 1, ST_OK);
    wait_idle(200000, "adaptation through rst_ctl_n pulses");
    if (coef_seen != 80) begin
      fail($sformatf("%0d coefficient strobes through rst_ctl_n pulses, expected 80", coef_seen));
    end
    check_end_status("adaptation through rst_ctl_n pulses", 1'b1, 1'b0, 1'b0, 1'b0);
    expect_register(REG_ADAPT_COUNT, count_before + 1, "adaptation through rst_ctl_n pulses");
    coef_limit = coef_seen;
  endtask

  // Run: resets_all

  // A burst of single-word reads and three-word writes of unchanged taps
  task automatic queue_burst(input int commands);
    logic [31:0] values[$];
    for (int c = 0; c < commands; c++) begin
      if (c % 3 == 2) begin
        values.delete();
        values.push_back(sign_extend16(default_tap(0)));
        values.push_back(sign_extend16(default_tap(1)));
        issue_write(REG_PROTOTYPE0, values);
      end else begin
        issue_read(REG_ID, 1);
      end
    end
  endtask

  task automatic run_resets_all();
    int base;
    int latency;
    int base_latency;
    real length_tx;
    real length_orx;
    real length_ctl;
    real elapsed;
    logic [31:0] value;
    startup();

    // All resets together from a random state, each released at its own minimum length
    load_case("basic");
    load_vectors(0);
    configure_case(case_iterations(0));
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b1;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    wait_tx(500 + random_below(8000));
    queue_burst(12);
    wait_ctl(random_below(6));
    #(0.001 * random_below(2500));
    progress($sformatf("all resets together after %0d strobes", coef_seen));
    clear_of_edges();
    rst_tx_n = 1'b0;
    rst_orx_n = 1'b0;
    stop_stimulus();
    coef_limit = coef_seen + 2;
    mark_cut_commands();
    ctl_reset_assert();
    length_tx = RESET_TX_MIN_NS + 0.001 * random_below(3000);
    length_ctl = RESET_CTL_MIN_NS + 0.001 * random_below(3000);
    length_orx = orx_reset_min_ns + 0.001 * random_below(40000);
    elapsed = 0.0;
    for (int i = 0; i < 3; i++) begin
      real next;
      next = 1.0e9;
      if (!rst_tx_n && length_tx < next) next = length_tx;
      if (!rst_orx_n && length_orx < next) next = length_orx;
      if (!rst_ctl_n && length_ctl < next) next = length_ctl;
      #(next - elapsed);
      elapsed = next;
      if (!rst_orx_n && length_orx == next) begin
        orx_reset_release();
      end else if (!rst_ctl_n && length_ctl == next) begin
        ctl_reset_release();
      end else begin
        tx_reset_release();
      end
    end
    first_access_after_tx_reset("all resets together");
    wait_clear_end(STATUS_AFTER_RESET, "all resets together");
    check_reset_values("all resets together");

    // The feedback path works again
    write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    load_vectors(0);
    fb_mode = FB_STREAM;
    capture_only(1'b1, "capture after all resets");
    check_end_status("capture after all resets", 1'b0, 1'b1, 1'b0, 1'b0);
    expect_raw_captures();
    compare_memory(MEM_RAW_REF, 4, 1'b1, "raw reference memory after all resets");
    expect_raw_feedback(int'(case_config[1]));
    compare_memory(MEM_RAW_FB, 4, 1'b1, "raw feedback memory after all resets");
    control(CONTROL_CLEAR, ST_OK);

    // rst_tx_n swept over each clk_ctl cycle and phase of a command burst
    for (int phase = 0; phase < 16; phase++) begin
      base = int'(queued_words);
      queue_burst(14);
      wait (accepted_words >= base + 2 + phase % 9);
      #(0.02 + phase * CTL_PERIOD_NS / 16.0);
      pulse_tx_reset(RESET_TX_MIN_NS);
      drain(150);
      wait_clear_end(STATUS_AFTER_RESET, $sformatf("rst_tx_n sweep %0d", phase));
    end
    progress("rst_tx_n swept across a command burst");

    // rst_ctl_n swept likewise
    for (int phase = 0; phase < 8; phase++) begin
      base = int'(queued_words);
      queue_burst(12);
      wait (accepted_words >= base + 1 + phase);
      #(0.02 + phase * CTL_PERIOD_NS / 8.0);
      pulse_ctl_reset(RESET_CTL_MIN_NS);
      base = words_received;
      wait_ctl(40);
      if (words_received != base) begin
        fail($sformatf("rst_ctl_n sweep %0d: %0d response words after the reset", phase, words_received - base));
      end
      queue_burst(4);
      drain(60);
    end
    progress("rst_ctl_n swept across a command burst");

    // rst_orx_n in each of 16 clk_orx cycles of streaming feedback, a sixteenth of a period later each time
    fb_mode = FB_CODED;
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    coded_capture(4, "capture before the rst_orx_n sweep", base_latency);
    for (int phase = 0; phase < 16; phase++) begin
      @(posedge clk_orx);
      #(0.02 + phase * tx_period_ns * 17.0 / 16.0);
      pulse_orx_reset(orx_reset_min_ns);
      wait_ctl(10);
      check_status_bits(32'h0000_0040, 32'h0000_0040, $sformatf("rst_orx_n sweep %0d: ALIGN_STALE", phase));
      expect_register(REG_DROP_COUNT, 32'h0, $sformatf("rst_orx_n sweep %0d", phase));
      write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    end
    coded_capture(64, "capture after the rst_orx_n sweep", latency);
    if (latency - base_latency > 2 || base_latency - latency > 2) begin
      fail($sformatf("latency %0d samples after the rst_orx_n sweep, more than one word from %0d", latency,
                     base_latency));
    end
    read_register(REG_DROP_COUNT, value);
    if (value != 0) begin
      fail($sformatf("DROP_COUNT %0d after the rst_orx_n sweep", value));
    end

    // rst_tx_n in each of 8 cycles of streaming feedback, then the latency again
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge clk_orx);
      #(0.02 + phase * tx_period_ns * 9.0 / 8.0);
      pulse_tx_reset(RESET_TX_MIN_NS);
      wait_ctl(30);
    end
    wait_clear_end(STATUS_AFTER_RESET, "rst_tx_n sweep over the feedback");
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    coded_capture(64, "capture after the rst_tx_n sweep", latency);
    if (latency - base_latency > 2 || base_latency - latency > 2) begin
      fail($sformatf("latency %0d samples after the rst_tx_n sweep, more than one word from %0d", latency,
                     base_latency));
    end
    expect_register(REG_DROP_COUNT, 32'h0, "after the rst_tx_n sweep");

    reset_in_drop_count();
    reset_in_link_transfers();
    reset_in_test_mode();
  endtask

  // rst_orx_n in each of 12 cycles while the drop count changes every few cycles, from a fast clk_orx
  task automatic reset_in_drop_count();
    logic [31:0] value;
    for (int cycle = 0; cycle < 12; cycle++) begin
      orx_high_ns = 0.4 * tx_period_ns;
      orx_low_ns = 0.4 * tx_period_ns;
      repeat (90 + cycle) @(posedge clk_orx);
      #(0.02 + cycle * 0.8 * tx_period_ns / 12.0);
      orx_reset_assert();
      orx_high_ns = tx_period_ns / 2.0;
      orx_low_ns = tx_period_ns / 2.0;
      #(orx_reset_min_ns);
      orx_reset_release();
      wait_ctl(10);
      read_register(REG_DROP_COUNT, value);
      if (value != 0) begin
        fail($sformatf("DROP_COUNT %0d after rst_orx_n in drop %0d", value, cycle));
      end
    end
    progress("rst_orx_n in each cycle of a changing drop count");
  endtask

  // Three commands whose words and responses cross between the clocks
  task automatic queue_transfer_group();
    logic [31:0] values[$];
    issue_read(REG_ID, 1);
    issue_read(REG_PROTOTYPE0 + 8'd15, 1);
    values.push_back(sign_extend16(default_tap(15)));
    issue_write(REG_PROTOTYPE0 + 8'd15, values);
  endtask

  // Each reset in each clk_tx cycle from the first command word taken to the last response word taken
  task automatic reset_in_link_transfers();
    int first;
    int base;
    longint taken;
    longint span;

    // Time the group without a reset
    drain(30);
    first = int'(queued_words);
    base = words_received;
    queue_transfer_group();
    wait (accepted_words > first);
    taken = accept_cycle_log[first % 256];
    wait (words_received >= base + 8);
    span = tx_cycle - taken;
    drain(30);
    progress($sformatf("three commands and their responses cross in %0d clk_tx cycles", span));

    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        first = int'(queued_words);
        queue_transfer_group();
        wait (accepted_words > first);
        taken = accept_cycle_log[first % 256];
        while (tx_cycle < taken + offset) begin
          @(posedge clk_tx);
        end
        #(0.05 + 0.001 * random_below(int'(900.0 * tx_period_ns)));
        if (kind == 0) begin
          pulse_tx_reset(RESET_TX_MIN_NS);
          drain(30);
        end else begin
          pulse_ctl_reset(RESET_CTL_MIN_NS);
          base = words_received;
          wait_ctl(30);
          if (words_received != base) begin
            fail($sformatf("%0d response words after rst_ctl_n %0d cycles into the transfers",
                           words_received - base, offset));
          end
          drain(20);
        end
      end
      if (kind == 0) begin
        wait_clear_end(STATUS_AFTER_RESET, "after the rst_tx_n sweep over the link");
      end
      expect_register(REG_ID, ID_VALUE, "after the sweep over the link");
      expect_register(REG_PROTOTYPE0 + 8'd15, sign_extend16(default_tap(15)), "after the sweep over the link");
      progress($sformatf("%s in each clk_tx cycle of the transfers", kind == 0 ? "rst_tx_n" : "rst_ctl_n"));
    end
  endtask

  // In test mode scan_clk clocks every domain and each synchronized reset follows its pin, so a reset and clear
  // run entirely on scan_clk. The port rules do not hold in test mode and are not checked there.
  task automatic reset_in_test_mode();
    drain(20);
    armed = 1'b0;
    clear_of_edges();
    test_mode = 1'b1;
    tx_reset_assert();
    pulse_scan_clk(30);
    tx_reset_release();
    pulse_scan_clk(300);
    clear_of_edges();
    test_mode = 1'b0;
    wait_ctl(4);
    armed = 1'b1;
    check_status_bits(32'hFFFF_FFFF, STATUS_AFTER_RESET, "after a reset and clear in test mode");
    check_reset_values("after a reset in test mode");
    progress("reset and clear on scan_clk in test mode");
  endtask

  // Run: orx_stopped

  task automatic run_orx_stopped();
    logic [31:0] status;
    longint begin_cycle;
    startup();
    load_case("basic");
    load_vectors(0);
    configure_case(case_iterations(0));
    write_register(REG_CAPTURE_TIMEOUT, 32'd3000, ST_OK);

    // Stop clk_orx, then start: the capture times out
    fb_mode = FB_STREAM;
    @(negedge clk_orx);
    #0.05;
    orx_stopped = 1'b1;
    progress("clk_orx stopped");
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed(1'b1);
    begin_cycle = start_cycle;
    wait_tx(2500);
    check_status_bits(32'h0000_0001, 32'h0000_0001, "busy before the capture timeout");
    wait_idle(2000, "clk_orx stopped");
    if (tx_cycle - begin_cycle > 3000 + 400) begin
      fail($sformatf("capture timeout ended %0d cycles after the start, bound 3000", tx_cycle - begin_cycle));
    end
    check_end_status("clk_orx stopped", 1'b0, 1'b0, 1'b1, 1'b0);

    // rst_tx_n leaves reset while clk_orx is stopped
    pulse_tx_reset(RESET_TX_MIN_NS);
    first_access_after_tx_reset("rst_tx_n with clk_orx stopped");
    wait_clear_end(STATUS_AFTER_RESET, "rst_tx_n with clk_orx stopped");
    progress("rst_tx_n released with clk_orx stopped");

    // Restart clk_orx at a new phase with rst_orx_n held, and start: the capture times out again
    orx_reset_assert();
    #(0.1 + 0.001 * random_below(1000));
    clear_of_edges();
    orx_stopped = 1'b0;
    write_register(REG_CAPTURE_TIMEOUT, 32'd3000, ST_OK);
    control(CONTROL_CLEAR, ST_OK);
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed(1'b1);
    control(CONTROL_ABORT, ST_OK);
    wait_idle(6000, "rst_orx_n held, abort in the capture");
    check_end_status("rst_orx_n held, abort in the capture", 1'b0, 1'b0, 1'b1, 1'b0);
    orx_reset_release();
    progress("rst_orx_n released");

    // The feedback path works again
    wait_ctl(10);
    write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    write_register(REG_CAPTURE_TIMEOUT, CAPTURE_TIMEOUT_RESET, ST_OK);
    control(CONTROL_CLEAR, ST_OK);
    capture_only(1'b1, "capture after clk_orx restarted");
    check_end_status("capture after clk_orx restarted", 1'b0, 1'b1, 1'b0, 1'b0);
    expect_raw_feedback(int'(case_config[1]));
    compare_memory(MEM_RAW_FB, 16, 1'b1, "raw feedback memory after restart");
    check_status_bits(32'h0000_0040, 32'h0, "ALIGN_STALE after the offset write");
  endtask

  // Run: fb_gaps

  task automatic run_fb_gaps();
    int steady;
    int gapped;
    int latency;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] first_valid;
    startup();
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);

    // Steady feedback, then bursts with a gap just before the reference start
    coded_capture(256, "steady feedback", steady);
    fb_burst_on = 40;
    fb_burst_off = 12;
    coded_capture(256, "feedback with gaps", gapped);
    if (gapped != steady) begin
      fail($sformatf("gaps in fb_valid moved the capture from latency %0d to %0d samples", steady, gapped));
    end

    // An odd offset counts valid samples across the gaps
    write_register(REG_CAPTURE_OFFSET, 32'd101, ST_OK);
    coded_capture(64, "offset 101 with gaps", latency);
    first_valid = 32'(2 * int'(ref_start_orx_cycle) + steady);
    expected = first_valid;
    for (int k = 0; k < 101; k++) begin
      expected = next_valid_sample(expected);
    end
    if (32'(captured_first) != expected) begin
      fail($sformatf("offset 101 with gaps: capture starts at sample %0d, expected %0d", captured_first, expected));
    end
    fb_burst_on = 0;

    // Phase drift over one period never drops a word
    for (int step = 0; step < 50; step++) begin
      wait_ctl(8);
      @(posedge clk_orx);
      orx_stretch_ns = tx_period_ns / 50.0;
    end
    wait_ctl(20);
    read_register(REG_DROP_COUNT, value);
    if (value != 0) begin
      fail($sformatf("DROP_COUNT %0d after a long run with phase drift", value));
    end
    check_status_bits(32'h0000_0070, 32'h0, "no underflow or broken feedback with steady clocks");

    // A fast clk_orx overfills the FIFO and the drops are counted
    orx_high_ns = 0.4 * tx_period_ns;
    orx_low_ns = 0.4 * tx_period_ns;
    repeat (100) @(posedge clk_orx);
    orx_high_ns = tx_period_ns / 2.0;
    orx_low_ns = tx_period_ns / 2.0;
    wait_ctl(20);
    read_register(REG_DROP_COUNT, value);
    if (value == 0 || value > 25) begin
      fail($sformatf("DROP_COUNT %0d after 25 extra feedback words", value));
    end
    progress($sformatf("fast clk_orx: DROP_COUNT %0d", value));
    check_status_bits(32'h0000_0040, 32'h0000_0040, "fast clk_orx: ALIGN_STALE");
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    check_status_bits(32'h0000_0040, 32'h0, "offset write clears ALIGN_STALE");

    // A slow clk_orx drains the FIFO and ALIGN_STALE is set
    orx_high_ns = 0.625 * tx_period_ns;
    orx_low_ns = 0.625 * tx_period_ns;
    repeat (100) @(posedge clk_orx);
    orx_high_ns = tx_period_ns / 2.0;
    orx_low_ns = tx_period_ns / 2.0;
    wait_ctl(20);
    check_status_bits(32'h0000_0040, 32'h0000_0040, "slow clk_orx: ALIGN_STALE");

    // rst_orx_n clears the drop count
    pulse_orx_reset(orx_reset_min_ns);
    wait_ctl(10);
    expect_register(REG_DROP_COUNT, 32'h0, "after rst_orx_n");

    // A drop in a capture breaks the adaptation
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    control(CONTROL_CLEAR, ST_OK);
    coded_reference(0);
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed(1'b1);
    control(CONTROL_ABORT, ST_OK);
    orx_high_ns = 0.4 * tx_period_ns;
    orx_low_ns = 0.4 * tx_period_ns;
    repeat (100) @(posedge clk_orx);
    orx_high_ns = tx_period_ns / 2.0;
    orx_low_ns = tx_period_ns / 2.0;
    wait_idle(20000, "drops in a capture with an abort");
    check_end_status("drops in a capture with an abort", 1'b0, 1'b0, 1'b0, 1'b1);
    overfill_by_stopped_tx();
  endtask

  // Stop clk_tx for some clk_orx cycles, so that the feedback FIFO fills and drops words
  task automatic stop_tx_for_orx_cycles(input int cycles);
    @(negedge clk_tx);
    #(0.1);
    tx_stopped = 1'b1;
    repeat (cycles) @(posedge clk_orx);
    tx_stopped = 1'b0;
    wait_ctl(10);
  endtask

  // A full FIFO gives the same latency whether it filled while streaming or while its read side waited in reset
  task automatic overfill_by_stopped_tx();
    int full_latency;
    int latency;
    logic [31:0] value;
    fb_mode = FB_CODED;
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    control(CONTROL_CLEAR, ST_OK);

    // Overfill while streaming
    stop_tx_for_orx_cycles(40);
    read_register(REG_DROP_COUNT, value);
    if (value == 0) begin
      fail("DROP_COUNT 0 after clk_tx stopped for 40 clk_orx cycles");
    end
    check_status_bits(32'h0000_0040, 32'h0000_0040, "clk_tx stopped: ALIGN_STALE");
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    coded_capture(16, "full FIFO after clk_tx stopped", full_latency);

    // Overfill after rst_orx_n, with clk_tx stopped before the release reaches the read side
    orx_reset_assert();
    #(orx_reset_min_ns);
    @(negedge clk_tx);
    #(0.1);
    tx_stopped = 1'b1;
    orx_reset_release();
    repeat (40) @(posedge clk_orx);
    tx_stopped = 1'b0;
    wait_ctl(10);
    read_register(REG_DROP_COUNT, value);
    if (value == 0) begin
      fail("DROP_COUNT 0 after rst_orx_n released with clk_tx stopped");
    end
    write_register(REG_CAPTURE_OFFSET, 32'h0, ST_OK);
    coded_capture(16, "full FIFO after rst_orx_n with clk_tx stopped", latency);
    if (latency != full_latency) begin
      fail($sformatf("latency %0d samples after filling in reset, %0d after filling while streaming", latency,
                     full_latency));
    end
  endtask

  // Run: link

  logic [31:0] shadow_taps [0:15];

  task automatic run_link();
    logic [31:0] values[$];
    int counts[$];
    logic [31:0] expected_words[$];
    int start;
    int count;

    startup();
    foreach (shadow_taps[k]) begin
      shadow_taps[k] = sign_extend16(default_tap(k));
    end

    // Back-to-back commands with random stalls on both sides
    for (int round = 0; round < 3; round++) begin
      in_gap_percent = round == 0 ? 0 : 30;
      out_stall_percent = round == 2 ? 60 : round == 1 ? 20 : 0;
      counts.delete();
      expected_words.delete();
      for (int c = 0; c < 40; c++) begin
        start = random_below(16);
        count = 1 + random_below(16 - start);
        if (chance(50)) begin
          values.delete();
          for (int k = 0; k < count; k++) begin
            values.push_back(random32());
            shadow_taps[start + k] = sign_extend16(values[k][15:0]);
          end
          issue_write(REG_PROTOTYPE0 + 8'(start), values);
          counts.push_back(0);
        end else begin
          issue_read(REG_PROTOTYPE0 + 8'(start), count);
          for (int k = 0; k < count; k++) begin
            expected_words.push_back(shadow_taps[start + k]);
          end
          counts.push_back(count);
        end
      end
      foreach (counts[c]) begin
        expect_response(ST_OK, $sformatf("round %0d command %0d", round, c));
        for (int k = 0; k < counts[c] && last_ok; k++) begin
          if (last_data[k] != expected_words[0]) begin
            fail($sformatf("round %0d command %0d word %0d: %08h, expected %08h", round, c, k, last_data[k],
                           expected_words[0]));
          end
          void'(expected_words.pop_front());
        end
      end
      out_stall_percent = 0;
      in_gap_percent = 0;
      progress($sformatf("round %0d: 40 commands back to back", round));
    end

    // Hold pkt_out_ready low until the link pushes back, then release
    out_budget_mode = 1'b1;
    out_budget = 0;
    for (int c = 0; c < 24; c++) begin
      issue_read(REG_ID, 16);
    end
    wait_ctl(400);
    if (fabric_words.size() == 0) begin
      fail("24 read commands all taken while no response could leave");
    end
    out_budget_mode = 1'b0;
    for (int c = 0; c < 24; c++) begin
      collect();
      if (last_ok && last_data[0] != ID_VALUE) begin
        fail($sformatf("stalled read %0d returned %08h for ID", c, last_data[0]));
      end
    end
    progress("back pressure from pkt_out_ready checked");

    // A header that fails its check is dropped with every word up to the next good header
    push_word(header_word(OP_READ, 4'd3, REG_ID, 8'd1) ^ 32'h0100_0000);
    push_word(32'h0000_0000);
    push_word(32'h1234_5678);
    read_registers(REG_ID, 1, ST_OK);
    if (last_ok && last_data[0] != ID_VALUE) begin
      fail("read after a bad header returned the wrong data");
    end
    values = '{header_word(OP_READ, 4'd5, REG_ID, 8'd1)};
    push_word(header_word(OP_WRITE, 4'd4, REG_PROTOTYPE0, 8'd1) ^ 32'h8000_0000);
    issue_write(REG_PROTOTYPE0 + 8'd1, values);
    expect_response(ST_OK, "write after a bad header");
    drain(60);

    // Unknown opcodes and long lengths
    for (int opcode = 0; opcode < 16; opcode++) begin
      logic [31:0] none[$];
      if (opcode != 1 && opcode != 2) begin
        issue(4'(opcode), 8'(opcode), 8'h0, none);
      end
    end
    for (int opcode = 0; opcode < 14; opcode++) begin
      expect_response(ST_BAD_OPCODE, "unknown opcode");
    end
    values.delete();
    for (int k = 0; k < 20; k++) begin
      values.push_back(header_word(OP_READ, 4'(k), REG_ID, 8'd1));
    end
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_BAD_LENGTH, "write of 20 words");
    read_registers(REG_ID, 200, ST_BAD_LENGTH);
    expect_register(REG_ID, ID_VALUE, "after a write of 20 words");
    drain(60);

    // pkt_in_ready must not follow pkt_in_valid within a cycle
    fabric_paused = 1'b1;
    ready_timing_check = 1'b1;
    for (int c = 0; c < 60; c++) begin
      @(negedge clk_ctl);
      pkt_in_valid = chance(50);
      pkt_in_data = 32'h0000_0000;
    end
    @(negedge clk_ctl);
    pkt_in_valid = 1'b0;
    @(posedge clk_ctl);
    ready_timing_check = 1'b0;
    fabric_paused = 1'b0;
    queued_words = accepted_words;
    read_registers(REG_ID, 1, ST_OK);
    if (last_ok && last_data[0] != ID_VALUE) begin
      fail("read after dropped words returned the wrong data");
    end
  endtask

  // Run: abort

  task automatic wait_for_step(input int step, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(REG_STATUS, status);
      if (int'(status[15:12]) == step || !status[BIT_BUSY] || polls > 5000) begin
        break;
      end
      polls++;
      wait_ctl(40);
    end
    if (int'(status[15:12]) != step) begin
      fail($sformatf("%s: step %0d never seen, STATUS %08h", what, step, status));
    end
  endtask

  task automatic run_abort();
    logic [31:0] count_before;
    startup();
    load_case("basic");
    load_vectors(0);
    configure_case(case_iterations(0));
    read_register(REG_ADAPT_COUNT, count_before);
    fb_mode = FB_STREAM;

    // Abort in the capture: the capture completes, nothing else runs
    coef_seen = 0;
    coef_limit = 0;
    start_and_feed(1'b1);
    wait_for_step(1, "abort in the capture");
    control(CONTROL_ABORT, ST_OK);
    wait_idle(20000, "abort in the capture");
    check_end_status("abort in the capture", 1'b0, 1'b1, 1'b0, 1'b0);
    expect_raw_captures();
    compare_memory(MEM_RAW_REF, 256, 1'b1, "raw reference memory after the abort");
    expect_raw_feedback(int'(case_config[1]));
    compare_memory(MEM_RAW_FB, 256, 1'b1, "raw feedback memory after the abort");

    // Abort in the reference analysis: the step completes
    start_and_feed(1'b1);
    check_status_bits(32'h0000_000D, 32'h0000_0001, "a start clears ABORTED and DONE");
    wait_for_step(2, "abort in the analysis");
    control(CONTROL_ABORT, ST_OK);
    wait_idle(20000, "abort in the analysis");
    check_end_status("abort in the analysis", 1'b0, 1'b1, 1'b0, 1'b0);
    load_expected_wide("sub_ref_0.hex");
    compare_memory(MEM_SUB_REF, 256, 1'b1, "reference subband memory after the abort");

    // Abort with a refused start in the solve of subband 1: subbands 0 and 1 are sent
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b1;
    start_and_feed(1'b1);
    wait_for_step(9, "abort in solve 1");
    control(CONTROL_START, ST_BUSY);
    control(CONTROL_ABORT | CONTROL_START, ST_BUSY);
    wait_idle(40000, "abort in solve 1");
    check_end_status("abort in solve 1", 1'b0, 1'b1, 1'b0, 1'b0);
    if (coef_seen != 40) begin
      fail($sformatf("abort in solve 1: %0d strobes, expected the 40 of subbands 0 and 1", coef_seen));
    end
    coef_limit = coef_seen;
    expect_register(REG_ADAPT_COUNT, count_before, "aborted adaptations are not counted");

    // Abort in the last solve: all 80 coefficients leave, the adaptation ends aborted and uncounted
    coef_seen = 0;
    coef_limit = 80;
    coef_check_values = 1'b0;
    start_and_feed(1'b1);
    wait_for_step(11, "abort in solve 3");
    control(CONTROL_ABORT, ST_OK);
    wait_idle(40000, "abort in solve 3");
    check_end_status("abort in solve 3", 1'b0, 1'b1, 1'b0, 1'b0);
    if (coef_seen != 80) begin
      fail($sformatf("abort in solve 3: %0d strobes, expected 80", coef_seen));
    end
    coef_limit = coef_seen;
    expect_register(REG_ADAPT_COUNT, count_before, "abort in the last solve is not counted");

    // Abort and start together while idle: the start is taken
    coef_seen = 0;
    coef_limit = 0;
    control(CONTROL_ABORT | CONTROL_START, ST_OK);
    check_status_bits(32'h0000_0009, 32'h0000_0001, "abort and start while idle");
    control(CONTROL_ABORT, ST_OK);
    start_reference();
    wait_idle(20000, "abort after abort and start");
    check_end_status("abort after abort and start", 1'b0, 1'b1, 1'b0, 1'b0);
    control(CONTROL_CLEAR, ST_OK);
    check_status_bits(32'h0000_0FBD, 32'h0, "CONTROL clear");
    run_taps_case();
  endtask

  // Run one adaptation of the loaded case with an abort in the solve of subband 0, which then sends its 20
  // coefficients and ends the adaptation
  task automatic adaptation_to_solve_0(input int index);
    logic [31:0] count_before;
    string what;
    what = $sformatf("%s adaptation %0d", case_name, index);
    load_vectors(index, 20);
    read_register(REG_ADAPT_COUNT, count_before);
    coef_seen = 0;
    coef_limit = 20;
    coef_check_values = 1'b1;
    fb_mode = FB_STREAM;
    start_and_feed(1'b1);
    wait_for_step(8, what);
    control(CONTROL_ABORT, ST_OK);
    wait_idle(60000, what);
    check_end_status(what, 1'b0, 1'b1, 1'b0, 1'b0);
    if (coef_seen != 20) begin
      fail($sformatf("%s: %0d strobes, expected the 20 of subband 0", what, coef_seen));
    end
    coef_limit = coef_seen;
    if (final_status[11:8] != {3'b000, expected_stopped(index)[0]}) begin
      fail($sformatf("%s: SOLVE_STOPPED %04b, expected %04b", what, final_status[11:8], expected_stopped(index)));
    end
    expect_register(REG_ADAPT_COUNT, count_before, {what, ": ADAPT_COUNT"});
    progress($sformatf("%s: 20 strobes checked", what));
  endtask

  // After a reset, two adaptations with other taps and AVERAGING_SHIFT 0, each as far as the solve of subband 0
  task automatic run_taps_case();
    logic [31:0] values[$];
    logic [15:0] taps [0:15];
    pulse_tx_reset(RESET_TX_MIN_NS);
    first_access_after_tx_reset("taps case");
    wait_clear_end(STATUS_AFTER_RESET, "taps case");

    // The clear leaves the whole vector memory zero, records of earlier solves included
    foreach (expected_narrow[i]) begin
      expected_narrow[i] = 64'h0;
    end
    compare_memory(MEM_VECTOR, 128, 1'b0, "vector memory after the clear");

    load_case("taps");
    foreach (taps[k]) begin
      taps[k] = 16'hDEAD;
    end
    $readmemh(case_file("taps.hex"), taps);
    foreach (taps[k]) begin
      values.push_back({16'h0, taps[k]});
    end
    issue_write(REG_PROTOTYPE0, values);
    expect_response(ST_OK, "write the case's taps");
    read_registers(REG_PROTOTYPE0, 16, ST_OK);
    foreach (taps[k]) begin
      if (last_data.size() > k && last_data[k] != sign_extend16(taps[k])) begin
        fail($sformatf("PROTOTYPE%0d reads %08h, expected %04h sign-extended", k, last_data[k], taps[k]));
      end
    end
    configure_case(case_iterations(0));

    adaptation_to_solve_0(0);
    load_expected_narrow("vec_0.hex", 128);
    compare_memory(MEM_VECTOR, 128, 1'b0, "vector memory");

    write_register(REG_CG_ITERATIONS, 32'(case_iterations(1)), ST_OK);
    adaptation_to_solve_0(1);
    load_expected_wide("sub_ref_1.hex");
    compare_memory(MEM_SUB_REF, 256, 1'b1, "reference subband memory");
    load_expected_wide("sub_fb_1.hex");
    compare_memory(MEM_SUB_FB, 256, 1'b1, "feedback subband memory");
    load_expected_narrow("gram_1_0.hex");
    compare_memory(MEM_GRAM0, 253, 1'b0, "Gram memory 0");
    load_expected_narrow("vec_1.hex", 128);
    compare_memory(MEM_VECTOR, 128, 1'b0, "vector memory");
  endtask

  // Runs: status_end and abort_end

  // Ends of an adaptation that a burst of commands can meet
  localparam int END_TIMEOUT = 0;
  localparam int END_BROKEN = 1;
  localparam int END_DONE = 2;

  // STATUS bits that the end rules cover: BUSY, CLEARING, the four outcome flags and STEP
  localparam logic [31:0] END_RULE_MASK = 32'h0000_F03F;

  localparam int BURST_STATUS = 0;
  localparam int BURST_COUNT = 1;
  localparam int BURST_CONTROL = 2;

  int burst_kinds[$];
  int burst_words[$];
  logic [31:0] burst_control = 32'h0;
  bit burst_started = 1'b0;

  // The adaptation that a burst meets, and what it must end with
  logic [31:0] end_outcome = 32'h0;
  logic [15:0] end_count = 16'h0;
  bit end_counted = 1'b0;
  bit end_abortable = 1'b0;
  longint trial_trigger_ctl = 0;
  real trial_trigger_time = 0.0;
  real trial_target = -1.0;

  // Tallies of a sweep, with the times of first commands in clk_tx cycles after the trigger
  int tally_early = 0;
  int tally_late = 0;
  int tally_straddle = 0;
  int tally_start_ok = 0;
  int tally_start_busy = 0;
  real latest_early = -1.0e9;
  real earliest_late = 1.0e9;

  // Queue the commands of a burst so that they leave back to back: S reads STATUS, A reads ADAPT_COUNT, C writes
  // burst_control to CONTROL
  task automatic queue_burst_commands(input string pattern);
    logic [31:0] values[$];
    burst_kinds.delete();
    burst_words.delete();
    for (int i = 0; i < pattern.len(); i++) begin
      burst_words.push_back(int'(queued_words));
      if (pattern[i] == "S") begin
        issue_read(REG_STATUS, 1);
        burst_kinds.push_back(BURST_STATUS);
      end else if (pattern[i] == "A") begin
        issue_read(REG_ADAPT_COUNT, 1);
        burst_kinds.push_back(BURST_COUNT);
      end else begin
        values = '{burst_control};
        issue_write(REG_CONTROL, values);
        burst_kinds.push_back(BURST_CONTROL);
      end
    end
  endtask

  // Check every response of a burst against the end rules, then let the adaptation end unless a start was taken
  task automatic check_burst(input string what);
    int phase;
    int last_busy;
    bit saw_early;
    bit saw_late;
    real taken;
    real first_time;
    logic [31:0] word;
    logic [31:0] outcome;
    logic [15:0] final_count;
    logic [3:0] stopped;
    bit stopped_seen;
    logic [15:0] counts[$];
    int count_index[$];
    int count_phase[$];
    string trace;

    // Phases: 0 the adaptation runs, 1 its end was read, 2 a start of the burst was taken
    phase = 0;
    last_busy = -1;
    saw_early = 1'b0;
    saw_late = 1'b0;
    outcome = end_outcome;
    final_count = end_count + 16'(end_counted);
    stopped = 4'h0;
    stopped_seen = 1'b0;
    burst_started = 1'b0;
    trace = "";
    first_time = 0.0;
    foreach (burst_kinds[i]) begin
      collect();
      if (!last_ok) begin
        return;
      end
      taken = (accept_time_log[burst_words[i] % 256] - trial_trigger_time) / tx_rise_period;
      if (i == 0) begin
        first_time = taken;
      end
      word = last_data.size() > 0 ? last_data[0] : 32'h0;
      trace = {trace, $sformatf(" %0.2f ", taken)};
      case (burst_kinds[i])
        BURST_STATUS: begin
          trace = {trace, $sformatf("STATUS %08h", word)};
          if (last_status != ST_OK) begin
            fail($sformatf("%s: STATUS read %0d answered %02h", what, i, last_status));
          end else if (phase == 2) begin
            if (!word[BIT_BUSY] || word[15:12] == 4'h0 || word[5:1] != 5'h0 || word[11:8] != 4'h0) begin
              fail($sformatf("%s: STATUS read %0d is %08h after a start was taken, expected BUSY, a STEP, no outcome",
                             what, i, word));
            end
          end else if (word[BIT_BUSY]) begin
            last_busy = i;
            saw_early = 1'b1;
            if (phase == 1) begin
              fail($sformatf("%s: STATUS read %0d is %08h, BUSY again after the end was read", what, i, word));
            end else if (word[15:12] == 4'h0 || word[5:1] != 5'h0) begin
              fail($sformatf("%s: STATUS read %0d is %08h, BUSY with STEP 0, CLEARING or an outcome flag", what, i,
                             word));
            end
          end else begin
            saw_late = 1'b1;
            if ((word & END_RULE_MASK) != outcome) begin
              fail($sformatf("%s: STATUS read %0d is %08h at the end, expected %08h under mask %08h", what, i, word,
                             outcome, END_RULE_MASK));
            end
            if (stopped_seen && word[11:8] != stopped) begin
              fail($sformatf("%s: STATUS read %0d is %08h, SOLVE_STOPPED changed after the end", what, i, word));
            end
            stopped = word[11:8];
            stopped_seen = 1'b1;
            phase = 1;
          end
        end
        BURST_COUNT: begin
          trace = {trace, $sformatf("ADAPT_COUNT %0d", word[15:0])};
          counts.push_back(word[15:0]);
          count_index.push_back(i);
          count_phase.push_back(phase);
        end
        default: begin
          trace = {trace, $sformatf("CONTROL=%0h %s", burst_control, last_status == ST_OK ? "OK" :
                                    last_status == ST_BUSY ? "BUSY" : "?")};
          if (last_status == ST_OK && burst_control[0]) begin
            tally_start_ok++;
            saw_late = 1'b1;
            burst_started = 1'b1;
            phase = 2;
          end else if (last_status == ST_BUSY && burst_control[0]) begin
            tally_start_busy++;
            saw_early = 1'b1;
            if (phase != 0) begin
              fail($sformatf("%s: start %0d refused with BUSY after STATUS showed the end", what, i));
            end
            if (burst_control[1] && end_abortable) begin
              outcome = 32'h1 << BIT_ABORTED;
              final_count = end_count;
            end
          end else begin
            fail($sformatf("%s: CONTROL write %08h answered %02h", what, burst_control, last_status));
          end
        end
      endcase

      // Keep the first command's side of the end
      if (i == 0) begin
        if (saw_late) begin
          tally_late++;
          earliest_late = first_time < earliest_late ? first_time : earliest_late;
        end else begin
          tally_early++;
          latest_early = first_time > latest_early ? first_time : latest_early;
        end
      end
    end
    if (saw_early && saw_late) begin
      tally_straddle++;
    end

    // ADAPT_COUNT must agree with the STATUS reads around it
    foreach (counts[k]) begin
      if (count_phase[k] != 0 && counts[k] != final_count) begin
        fail($sformatf("%s: ADAPT_COUNT read %0d is %0d after the end, expected %0d", what, count_index[k], counts[k],
                       final_count));
      end else if (count_phase[k] == 0 && count_index[k] < last_busy && counts[k] != end_count) begin
        fail($sformatf("%s: ADAPT_COUNT read %0d is %0d before a BUSY read, expected %0d", what, count_index[k],
                       counts[k], end_count));
      end else if (counts[k] != end_count && counts[k] != final_count) begin
        fail($sformatf("%s: ADAPT_COUNT read %0d is %0d, expected %0d or %0d", what, count_index[k], counts[k],
                       end_count, final_count));
      end
    end
    progress($sformatf("%s:%s", what, trace));

    // Without a start taken the adaptation ends as the burst left it
    if (!burst_started) begin
      wait_idle_body(200000, what);
      if ((final_status & END_RULE_MASK) != outcome) begin
        fail($sformatf("%s: STATUS %08h after the end, expected %08h under mask %08h", what, final_status, outcome,
                       END_RULE_MASK));
      end
      if (stopped_seen && final_status[11:8] != stopped) begin
        fail($sformatf("%s: STATUS %08h after the end, SOLVE_STOPPED changed", what, final_status));
      end
    end
    read_register(REG_ADAPT_COUNT, word);
    if (word[15:0] != final_count) begin
      fail($sformatf("%s: ADAPT_COUNT %0d after the burst, expected %0d", what, word[15:0], final_count));
    end
    end_count = final_count;
  endtask

  // Start the adaptation that a trial meets
  task automatic begin_trial(input int kind);
    logic [31:0] values[$];
    int last;
    coef_seen = 0;
    coef_limit = kind == END_DONE ? 80 : 0;
    coef_check_values = 1'b0;
    if (kind == END_TIMEOUT) begin
      fb_mode = FB_IDLE;
    end else begin
      load_vectors(0);
      fb_mode = FB_STREAM;
    end
    values.push_back(CONTROL_START);
    issue_write(REG_CONTROL, values);
    last = int'(pending[pending.size() - 1].last_word);
    wait (accepted_words > last);
    start_cycle = accept_cycle_log[last % 256];
    trial_trigger_ctl = accept_ctl_log[last % 256];
    trial_trigger_time = accept_time_log[last % 256];
    expect_response(ST_OK, "start of a trial");

    // Start the reference a few cycles late at random, up to 15 before a normal end and 2 before a broken capture,
    // whose sweep is timed from the start. The burst and the start both come through clk_ctl, so without this the
    // number of clk_tx edges between them is only ever one of two values, and some cycles of the end could never be
    // met.
    if (kind != END_TIMEOUT) begin
      while (tx_cycle < start_cycle + 100) begin
        @(posedge clk_tx);
      end
      repeat (random_below(kind == END_DONE ? 16 : 3)) @(posedge clk_tx);
      start_reference();
    end
    if (kind == END_BROKEN) begin
      wait (fb_index >= 200);
      pulse_orx_reset(orx_reset_min_ns);
    end
  endtask

  // Meet one end with a burst. The trigger is the start being taken (time-out and broken capture) or the first
  // strobe of subband 3 (normal end). The burst is queued offset clk_ctl cycles after the trigger, so its first word
  // is taken two clk_ctl edges later. With trial_target set, the offset is chosen instead so that the first word is
  // taken nearest to that many clk_tx cycles after the strobe.
  task automatic end_trial_body(input int kind, input int offset, input string pattern, input string what);
    logic [31:0] count;
    logic [31:0] expected;
    real planned;
    real taken;
    real best;
    read_register(REG_ADAPT_COUNT, count);
    end_count = count[15:0];
    begin_trial(kind);
    end_counted = kind == END_DONE;
    end_abortable = kind == END_DONE;
    end_outcome = kind == END_TIMEOUT ? 32'h1 << BIT_CAPTURE_TIMEOUT : kind == END_BROKEN ?
                  32'h1 << BIT_FEEDBACK_BROKEN : 32'h1 << BIT_DONE;
    planned = -1.0;
    if (kind == END_DONE) begin
      wait (coef_seen >= 61);
      trial_trigger_ctl = ctl_cycle;
      trial_trigger_time = coef_last_time;
      if (trial_target >= 0.0) begin
        best = 1.0e9;
        for (int candidate = 1; candidate < 60; candidate++) begin
          taken = (ctl_last_rise + (candidate + 2) * CTL_PERIOD_NS - trial_trigger_time) / tx_rise_period;
          if (distance(taken, trial_target) < best) begin
            best = distance(taken, trial_target);
            offset = candidate;
            planned = taken;
          end
        end
      end
    end
    if (ctl_cycle >= trial_trigger_ctl + offset) begin
      fail($sformatf("%s: offset %0d clk_ctl cycles already passed", what, offset));
    end
    while (ctl_cycle < trial_trigger_ctl + offset) begin
      @(posedge clk_ctl);
    end
    #(0.1);
    queue_burst_commands(pattern);
    check_burst(what);
    taken = (accept_time_log[burst_words[0] % 256] - trial_trigger_time) / tx_rise_period;
    if (planned >= 0.0 && distance(planned, taken) > 0.01) begin
      fail($sformatf("%s: first word planned %0.2f clk_tx cycles after the strobe but taken at %0.2f", what, planned,
                     taken));
    end
    if (kind == END_DONE && coef_seen != 80) begin
      fail($sformatf("%s: %0d strobes, expected 80", what, coef_seen));
    end

    // A start taken by the burst runs a new adaptation, which must not carry the old outcome. After a normal end it
    // is aborted in its capture to keep the run short, and must end with ABORTED alone.
    if (burst_started) begin
      coef_seen = 0;
      coef_limit = 0;
      if (kind == END_DONE) begin
        start_reference();
        control(CONTROL_ABORT, ST_OK);
      end
      wait_idle_body(20000, {what, ", the adaptation of the start taken"});
      expected = kind == END_DONE ? 32'h1 << BIT_ABORTED : 32'h1 << BIT_CAPTURE_TIMEOUT;
      if ((final_status & END_RULE_MASK) != expected) begin
        fail($sformatf("%s: STATUS %08h after the adaptation of the start taken, expected %08h under mask %08h",
                       what, final_status, expected, END_RULE_MASK));
      end
      expect_register(REG_ADAPT_COUNT, 32'(end_count), {what, ", the adaptation of the start taken"});
    end
    if (kind == END_BROKEN) begin
      wait (fb_index >= 1024);
      write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    end
  endtask

  task automatic end_trial(input int kind, input int offset, input string pattern, input logic [31:0] control_value,
                           input string what);
    burst_control = control_value;
    burst_pattern = pattern;
    procedure(PROC_END_TRIAL, kind, offset, 0, 32'h0, 32'h0, what);
  endtask

  // Place the next first command in the middle of the gap across the end, or four cycles past the side not met yet
  function automatic real next_target();
    if (earliest_late > 1.0e8) begin
      return latest_early + 4.0;
    end
    if (latest_early < -1.0e8) begin
      return earliest_late - 4.0;
    end
    return (latest_early + earliest_late) / 2.0;
  endfunction

  // Check that a sweep met the end from both sides, and with exact set that two first commands less than a
  // clk_tx cycle apart did, one in the last BUSY cycle and one in the cycle after
  task automatic check_sweep(input string what, input bit exact);
    progress($sformatf("%s: first command before the end in %0d bursts and after it in %0d, %0d bursts saw both sides",
                       what, tally_early, tally_late, tally_straddle));
    if (tally_early == 0 || tally_late == 0) begin
      fail($sformatf("%s: the sweep did not cross the end, so its offsets must be measured again", what));
    end
    if (exact) begin
      progress($sformatf("%s: latest first command before the end %0.2f, earliest after it %0.2f clk_tx cycles", what,
                         latest_early, earliest_late));
      if (earliest_late - latest_early >= 1.0) begin
        fail($sformatf("%s: no first commands less than a cycle apart across the end (%0.2f and %0.2f)", what,
                       latest_early, earliest_late));
      end
    end
    tally_early = 0;
    tally_late = 0;
    tally_straddle = 0;
    tally_start_ok = 0;
    tally_start_busy = 0;
    latest_early = -1.0e9;
    earliest_late = 1.0e9;
  endtask

  // Clear the sticky bits that the end rules leave out
  task automatic quiet_status();
    control(CONTROL_CLEAR, ST_OK);
    write_register(REG_CAPTURE_OFFSET, case_config[1], ST_OK);
    check_status_bits(32'hFFFF_FFFF, 32'h0, "before the trials");
  endtask

  task automatic run_status_end();
    int values[$];
    startup();
    load_case("basic");
    configure_case(1);
    quiet_status();

    // Capture time-out at 300 cycles with fb_valid low, which ends about 123 clk_ctl cycles after the start is
    // taken. Three reads of STATUS, then a start of each kind and two reads, from each clk_ctl cycle around it. The
    // time-out counts from the start, which comes through clk_ctl like the burst, so it is run at 301 as well to
    // meet every clk_tx cycle of the end.
    for (int timeout = 300; timeout <= 301; timeout++) begin
      write_register(REG_CAPTURE_TIMEOUT, 32'(timeout), ST_OK);
      for (int pass = 0; pass < 2; pass++) begin
        for (int offset = 117; offset <= 124; offset++) begin
          end_trial(END_TIMEOUT, offset, "SSS", 32'h0, $sformatf("time-out %0d, reads from %0d", timeout, offset));
        end
      end
    end
    check_sweep("time-out, reads", 1'b0);
    values = '{CONTROL_START, CONTROL_START | CONTROL_ABORT, CONTROL_START | CONTROL_CLEAR};
    foreach (values[v]) begin
      for (int timeout = 300; timeout <= 301; timeout++) begin
        write_register(REG_CAPTURE_TIMEOUT, 32'(timeout), ST_OK);
        for (int offset = 117; offset <= 124; offset++) begin
          end_trial(END_TIMEOUT, offset, "CSS", values[v], $sformatf("time-out %0d, CONTROL=%0d at %0d", timeout,
                                                                     values[v], offset));
        end
      end
      check_sweep($sformatf("time-out, CONTROL=%0d", values[v]), 1'b0);
    end

    // Broken capture: rst_orx_n in the capture, which then ends about 263 clk_ctl cycles after the start is taken
    write_register(REG_CAPTURE_TIMEOUT, 32'd3000, ST_OK);
    for (int pass = 0; pass < 3; pass++) begin
      for (int offset = 256; offset <= 263; offset++) begin
        end_trial(END_BROKEN, offset, "SSS", 32'h0, $sformatf("broken capture, reads from %0d", offset));
      end
    end
    check_sweep("broken capture, reads", 1'b0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 256; offset <= 263; offset++) begin
        end_trial(END_BROKEN, offset, "CSS", CONTROL_START, $sformatf("broken capture, CONTROL=1 at %0d", offset));
      end
    end
    check_sweep("broken capture, CONTROL=1", 1'b0);
    write_register(REG_CAPTURE_TIMEOUT, CAPTURE_TIMEOUT_RESET, ST_OK);

    // Normal end at CG_ITERATIONS 1. The first read is placed 47.5 and 51 clk_tx cycles after the first strobe of
    // subband 3, across the end, and then in the middle of the gap left until reads less than a cycle apart have
    // seen both sides.
    trial_target = 47.5;
    end_trial(END_DONE, 0, "SASCS", CONTROL_START, "normal end, first read at 47.50");
    trial_target = 51.0;
    end_trial(END_DONE, 0, "SASCS", CONTROL_START, "normal end, first read at 51.00");
    for (int trial = 0; trial < 8 && earliest_late - latest_early >= 1.0; trial++) begin
      trial_target = next_target();
      end_trial(END_DONE, 0, "SASCS", CONTROL_START, $sformatf("normal end, first read at %0.2f", trial_target));
    end
    trial_target = -1.0;
    check_sweep("normal end", 1'b1);
  endtask

  task automatic run_abort_end();
    startup();
    load_case("basic");
    configure_case(1);
    quiet_status();

    // CONTROL = 3 by single clk_ctl cycles from about 34 to 49 clk_tx cycles after the first strobe of subband 3,
    // executed across its last strobe 57 cycles after it
    for (int offset = 13; offset <= 18; offset++) begin
      end_trial(END_DONE, offset, "CSAS", CONTROL_ABORT | CONTROL_START, $sformatf("CONTROL=3 at %0d", offset));
    end

    // Then in the middle of the gap between the latest write answered BUSY and the earliest answered OK, until
    // they are less than a cycle apart, so that one came in the last BUSY cycle
    for (int trial = 0; trial < 8 && earliest_late - latest_early >= 1.0; trial++) begin
      trial_target = next_target();
      end_trial(END_DONE, 0, "CSAS", CONTROL_ABORT | CONTROL_START, $sformatf("CONTROL=3 at %0.2f", trial_target));
    end
    trial_target = -1.0;
    progress($sformatf("CONTROL=3 answered BUSY %0d times and OK %0d times", tally_start_busy, tally_start_ok));
    check_sweep("CONTROL=3", 1'b1);
  endtask

  // Run: ctl_reset_ready

  // Offer the header of a read of ID up to a given time, then expect that it was never taken
  task automatic offer_refused(input real first_edge, input real end_time, input string what);
    int unsigned base;
    int edge_number;
    base = accepted_words;
    fabric_paused = 1'b1;
    pkt_in_data = header_word(OP_READ, 4'd9, REG_ID, 8'd1);
    pkt_in_valid = 1'b1;
    #(end_time - $realtime);
    @(negedge clk_ctl);
    pkt_in_valid = 1'b0;
    fabric_paused = 1'b0;
    if (accepted_words != base) begin
      edge_number = $rtoi((accept_time_log[base % 256] - first_edge) / CTL_PERIOD_NS + 1.5);
      fail($sformatf("%s: a header offered after the first clk_ctl edge of rst_ctl_n was taken at edge %0d",
                     what, edge_number));
    end
  endtask

  int taken_at_first_edge = 0;
  int responding_at_first_edge = 0;

  // Assert rst_ctl_n a fraction of a clk_ctl cycle after an edge, and offer a read of ID from after the first
  // edge of the reset to its release. The fabric keeps offering until that first edge, so a word may be taken
  // there and dropped, but none later.
  task automatic refuse_in_ctl_reset(input real fraction, input string what);
    real previous_edge;
    real asserted;
    real first_edge;
    int unsigned accepted;
    int received;

    // Assert within the cycle
    @(posedge clk_ctl);
    previous_edge = $realtime;
    #(fraction * CTL_PERIOD_NS);
    clear_of_edges();
    rst_ctl_n = 1'b0;
    asserted = $realtime;
    accepted = accepted_words;
    responding_at_first_edge += int'(pkt_out_valid === 1'b1);
    if (asserted - previous_edge >= CTL_PERIOD_NS) begin
      fail($sformatf("%s: rst_ctl_n fell %0.3f ns after a clk_ctl edge, outside the cycle planned", what,
                     asserted - previous_edge));
    end

    // Offer between the first and second edges of the reset
    @(posedge clk_ctl);
    first_edge = $realtime;
    #((0.2 + 0.6 * fraction) * CTL_PERIOD_NS);
    taken_at_first_edge += int'(accepted_words - accepted);
    ctl_reset_assert();
    offer_refused(first_edge, asserted + RESET_CTL_MIN_NS, what);
    ctl_reset_release();

    // Expect nothing from before the reset, then a working link
    received = words_received;
    wait_ctl(40);
    if (words_received != received) begin
      fail($sformatf("%s: %0d response words after rst_ctl_n", what, words_received - received));
    end
    expect_register(REG_ID, ID_VALUE, what);
  endtask

  task automatic run_ctl_reset_ready();
    real phases[$] = '{0.01, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 0.99};
    real first_edge;
    int unsigned base;
    int received;
    int edge_count;

    // Power-up, with rst_ctl_n low from before the first clk_ctl edge
    @(posedge clk_ctl);
    first_edge = $realtime;
    #(0.4 * CTL_PERIOD_NS);
    offer_refused(first_edge, first_edge + 20.0, "power-up");
    armed = 1'b1;
    #100.0;
    orx_reset_release();
    tx_reset_release();
    ctl_reset_release();
    progress("read of ID offered through the power-up reset");

    // Pulse rst_ctl_n again as soon as pkt_in_ready rises, during the clear that follows power-up
    edge_count = 0;
    while (pkt_in_ready !== 1'b1 && edge_count < 40) begin
      @(posedge clk_ctl);
      edge_count++;
    end
    if (pkt_in_ready !== 1'b1) begin
      fail("pkt_in_ready still low 40 clk_ctl cycles after power-up");
    end
    refuse_in_ctl_reset(0.3, "first cycle out of power-up reset");
    wait_clear_end(STATUS_AFTER_RESET, "power-up");
    progress("rst_ctl_n in the first cycle of pkt_in_ready after power-up, clear ended");

    // Idle link
    foreach (phases[p]) begin
      drain(20);
      refuse_in_ctl_reset(phases[p], $sformatf("idle, rst_ctl_n at %0.3f of the cycle", phases[p]));
    end
    progress($sformatf("rst_ctl_n at %0d phases of an idle link", phases.size()));

    // Commands and responses moving
    taken_at_first_edge = 0;
    responding_at_first_edge = 0;
    foreach (phases[p]) begin
      base = queued_words;
      received = words_received;
      queue_burst(12);
      wait (accepted_words >= base + 3 + p && words_received > received);
      refuse_in_ctl_reset(phases[p], $sformatf("in traffic, rst_ctl_n at %0.3f of the cycle", phases[p]));
      drain(20);
    end
    progress($sformatf("rst_ctl_n at %0d phases of traffic both ways", phases.size()));
    progress($sformatf("at its first edge %0d words taken, pkt_out_valid high %0d times", taken_at_first_edge,
                       responding_at_first_edge));
  endtask

  // Main sequence

  // A run holds one test or several separated by commas, which run one after another with every reset between them
  string run_name = "basic";
  string run_tests[$];

  task automatic split_run_name();
    string test;
    test = "";
    for (int i = 0; i < run_name.len(); i++) begin
      if (run_name[i] == ",") begin
        run_tests.push_back(test);
        test = "";
      end else begin
        test = {test, run_name.substr(i, i)};
      end
    end
    run_tests.push_back(test);
  endtask

  // Put the block and the bench back to their power-up state, so that the next test starts as a run does
  task automatic reset_for_next_test();
    drain(40);
    tx_reset_assert();
    orx_reset_assert();
    ctl_reset_assert();
    fb_mode = FB_IDLE;
    coef_seen = 0;
    coef_limit = 0;
    coef_check_values = 1'b0;
    coef_case = "";
    stopped_override = -1;
    ref_gap_percent = 0;
    fb_gap_percent = 0;
    in_gap_percent = 0;
    out_stall_percent = 0;
    fb_burst_on = 0;
  endtask

  task automatic run_test();
    foreach (run_tests[i]) begin
      test_name = run_tests[i];
      if (i > 0) begin
        reset_for_next_test();
      end
      case (test_name)
        "basic": run_basic();
        "workload": run_workload();
        "average": run_case_series("average", 10);
        "fullscale": run_case_series("fullscale", 0);
        "reset_tx": run_reset_tx();
        "reset_orx": run_reset_orx();
        "reset_ctl": run_reset_ctl();
        "resets_all": run_resets_all();
        "orx_stopped": run_orx_stopped();
        "fb_gaps": run_fb_gaps();
        "link": run_link();
        "abort": run_abort();
        "status_end": run_status_end();
        "abort_end": run_abort_end();
        "ctl_reset_ready": run_ctl_reset_ready();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      progress("done");
    end
  endtask

  function automatic real watchdog_for(input string name);
    case (name)
      "fullscale": return 900000.0;
      "workload": return 800000.0;
      "average": return 600000.0;
      "basic", "reset_ctl": return 400000.0;
      "reset_tx": return 700000.0;
      "abort": return 400000.0;
      "status_end": return 2000000.0;
      "abort_end": return 2000000.0;
      default: return 150000.0;
    endcase
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", tx_period_ns));
    split_run_name();
    test_name = run_tests[0];
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    orx_high_ns = tx_period_ns / 2.0;
    orx_low_ns = tx_period_ns / 2.0;
    orx_reset_min_ns = RESET_ORX_MIN_CYCLES * tx_period_ns + 0.01;
    orx_phase_ns = 0.011 + tx_period_ns * random_below(997) / 1000.0;
    ctl_phase_ns = 0.013 + CTL_PERIOD_NS * random_below(997) / 1000.0;
    watchdog_ns = 0.0;
    foreach (run_tests[i]) begin
      watchdog_ns += watchdog_for(run_tests[i]);
    end
    $display("[%s] seed %0d, clk_tx period %0.5f ns", run_name, seed, tx_period_ns);
    fork
      tx_clock();
      orx_clock();
      ctl_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
