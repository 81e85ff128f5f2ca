// Control link unit testbench

`timescale 1ps/1ps

module ctl_link_tb;

  localparam int CTL_HALF      = 1250;
  localparam int TX_HALF_LOW   = 508;
  localparam int TX_HALF_HIGH  = 509;
  localparam int RESET_MIN_PS  = 60000;
  localparam int CLEAR_CYCLES  = 258;
  localparam logic [31:0] BLOCK_ID = 32'h4750_4401;

  localparam logic [2:0] OK          = 3'd0;
  localparam logic [2:0] BAD_OPCODE  = 3'd1;
  localparam logic [2:0] BAD_ADDRESS = 3'd2;
  localparam logic [2:0] BAD_LENGTH  = 3'd3;
  localparam logic [2:0] BUSY        = 3'd4;
  localparam logic [2:0] BAD_VALUE   = 3'd5;
  localparam logic [2:0] CUT         = 3'd6;

  localparam logic [15:0] DEFAULT_TAPS [16] = '{
    -16'sd21, -16'sd60, -16'sd84, -16'sd52, 16'sd78, 16'sd273, 16'sd387, 16'sd221,
    -16'sd301, -16'sd974, -16'sd1305, -16'sd731, 16'sd1017, 16'sd3642, 16'sd6306, 16'sd7988
  };

  // Pins and nets
  logic         clk_ctl = 1'b0;
  logic         clk = 1'b0;
  logic         rst_tx_n = 1'b0;
  logic         rst_ctl_n = 1'b0;
  logic         ctl_rst_n;
  logic         ctl_port_rst_n;
  logic         ctl_tx_rst_n;
  logic         tx_rst_n;
  logic         tx_ctl_rst_n;
  logic [31:0]  pkt_in_data = 32'd0;
  logic         pkt_in_valid = 1'b0;
  logic         pkt_in_ready;
  logic [31:0]  pkt_out_data;
  logic         pkt_out_valid;
  logic         pkt_out_ready = 1'b0;

  logic [11:0]  cfg_capture_offset;
  logic         cfg_offset_written;
  logic [19:0]  cfg_capture_timeout;
  logic [3:0]   cfg_iterations;
  logic [2:0]   cfg_averaging_shift;
  logic [30:0]  cfg_diag_load;
  logic [255:0] cfg_prototype;
  logic         cmd_start;
  logic         cmd_abort;

  logic         seq_busy = 1'b0;
  logic         seq_clearing;
  logic [3:0]   seq_step = 4'd0;
  logic         ev_done = 1'b0;
  logic         ev_aborted = 1'b0;
  logic         ev_capture_timeout = 1'b0;
  logic         ev_feedback_broken = 1'b0;
  logic [3:0]   ev_solve_stopped = 4'd0;
  logic         align_stale = 1'b1;
  logic [15:0]  drop_count = 16'h1234;

  logic         dbg_req;
  logic [8:0]   dbg_select;
  logic [7:0]   dbg_addr;
  logic [127:0] rdata [9];

  // Reset synchronizers as the top level builds them
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_tx_rst     (.clk(clk),     .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(tx_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_tx_ctl_rst (.clk(clk),     .rst_in_n(rst_ctl_n), .test_mode(1'b0), .rst_out_n(tx_ctl_rst_n), .rst_edge_n());
  reset_sync #(.ASYNC_ASSERT(1'b1)) u_ctl_rst    (.clk(clk_ctl), .rst_in_n(rst_ctl_n), .test_mode(1'b0), .rst_out_n(ctl_rst_n), .rst_edge_n(ctl_port_rst_n));
  reset_sync #(.ASYNC_ASSERT(1'b0)) u_ctl_tx_rst (.clk(clk_ctl), .rst_in_n(rst_tx_n),  .test_mode(1'b0), .rst_out_n(ctl_tx_rst_n), .rst_edge_n());

  ctl_link dut (
    .clk_ctl             (clk_ctl),
    .ctl_rst_n           (ctl_rst_n),
    .ctl_port_rst_n      (ctl_port_rst_n),
    .ctl_tx_rst_n        (ctl_tx_rst_n),
    .pkt_in_data         (pkt_in_data),
    .pkt_in_valid        (pkt_in_valid),
    .pkt_in_ready        (pkt_in_ready),
    .pkt_out_data        (pkt_out_data),
    .pkt_out_valid       (pkt_out_valid),
    .pkt_out_ready       (pkt_out_ready),
    .clk                 (clk),
    .rst_n               (tx_rst_n),
    .tx_ctl_rst_n        (tx_ctl_rst_n),
    .cfg_capture_offset  (cfg_capture_offset),
    .cfg_offset_written  (cfg_offset_written),
    .cfg_capture_timeout (cfg_capture_timeout),
    .cfg_iterations      (cfg_iterations),
    .cfg_averaging_shift (cfg_averaging_shift),
    .cfg_diag_load       (cfg_diag_load),
    .cfg_prototype       (cfg_prototype),
    .cmd_start           (cmd_start),
    .cmd_abort           (cmd_abort),
    .seq_busy            (seq_busy),
    .seq_clearing        (seq_clearing),
    .seq_step            (seq_step),
    .ev_done             (ev_done),
    .ev_aborted          (ev_aborted),
    .ev_capture_timeout  (ev_capture_timeout),
    .ev_feedback_broken  (ev_feedback_broken),
    .ev_solve_stopped    (ev_solve_stopped),
    .align_stale         (align_stale),
    .drop_count          (drop_count),
    .dbg_req             (dbg_req),
    .dbg_select          (dbg_select),
    .dbg_addr            (dbg_addr),
    .raw_ref_rdata       (rdata[0]),
    .raw_fb_rdata        (rdata[1]),
    .sub_ref_rdata       (rdata[2]),
    .sub_fb_rdata        (rdata[3]),
    .gram0_rdata         (rdata[4][63:0]),
    .gram1_rdata         (rdata[5][63:0]),
    .gram2_rdata         (rdata[6][63:0]),
    .gram3_rdata         (rdata[7][63:0]),
    .vec_rdata           (rdata[8][63:0])
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, got, want));
    end
  endfunction

  // Clocks, with a random phase between them
  initial begin
    #($urandom_range(0, 2000));
    forever begin
      #TX_HALF_LOW clk = 1'b1;
      #TX_HALF_HIGH clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #CTL_HALF clk_ctl = 1'b1;
      #CTL_HALF clk_ctl = 1'b0;
    end
  end

  // Sequencer stand-in: busy after a start, clear after every rst_tx_n
  int clear_count = CLEAR_CYCLES;
  int start_pulses = 0;
  int abort_pulses = 0;
  int offset_pulses = 0;

  assign seq_clearing = !tx_rst_n | (clear_count != 0);

  always @(posedge clk) begin
    if (!tx_rst_n) begin
      clear_count <= CLEAR_CYCLES;
      seq_busy    <= 1'b0;
      seq_step    <= 4'd0;
      align_stale <= 1'b1;
    end else begin
      if (clear_count != 0) begin
        clear_count <= clear_count - 1;
      end
      if (cmd_start) begin
        seq_busy <= 1'b1;
        seq_step <= 4'd1;
        start_pulses++;
      end
      if (cmd_abort) begin
        abort_pulses++;
      end
      if (cfg_offset_written) begin
        align_stale <= 1'b0;
        offset_pulses++;
      end
    end
  end

  // Memory stand-in: the selected word two cycles after the request, noise otherwise
  function automatic logic [127:0] memory_word(input int memory, input logic [7:0] word_address);
    logic [127:0] word;
    for (int s = 0; s < 4; s++) begin
      word[32*s +: 32] = {4'(memory), 4'hA, word_address, 8'(s), word_address ^ 8'h5A};
    end
    if (memory >= 4) begin
      word[127:64] = 64'd0;
    end
    return word;
  endfunction

  logic [8:0] select_delayed = 9'd0;
  logic [7:0] address_delayed = 8'd0;
  int         debug_requests = 0;

  always @(posedge clk) begin
    if (tx_rst_n) begin
      if (!dbg_req && (dbg_select != 9'd0 || dbg_addr != 8'd0)) begin
        fail("debug select or address not zero while idle");
      end
      if (dbg_req && !$onehot(dbg_select)) begin
        fail("debug select not one-hot");
      end
    end
    if (dbg_req) begin
      debug_requests++;
    end
    select_delayed  <= dbg_req ? dbg_select : 9'd0;
    address_delayed <= dbg_addr;
    for (int m = 0; m < 9; m++) begin
      rdata[m] <= select_delayed[m] ? memory_word(m, address_delayed)
                                    : {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  end

  // Fabric sender
  logic [31:0] send_queue [$];
  int          send_gap_percent = 0;

  always @(posedge clk_ctl) begin
    if (pkt_in_valid && pkt_in_ready && send_queue.size() != 0) begin
      void'(send_queue.pop_front());
    end
    if (!rst_ctl_n) begin
      pkt_in_valid <= 1'b0;
    end else if (!(pkt_in_valid && !pkt_in_ready)) begin
      if (send_queue.size() != 0 && $urandom_range(0, 99) >= send_gap_percent) begin
        pkt_in_valid <= 1'b1;
        pkt_in_data  <= send_queue[0];
      end else begin
        pkt_in_valid <= 1'b0;
        pkt_in_data  <= $urandom();
      end
    end
  end

  // Words may be taken only while the logic behind the port is out of reset. The port register takes rst_ctl_n
  // at a clock edge, so ready may stay high for the one cycle after the edge at which that reset is first seen.
  logic side_rst_seen = 1'b0;
  logic ctl_rst_last = 1'b1;

  always @(posedge clk_ctl) begin
    if (!side_rst_seen && pkt_in_ready) begin
      fail("pkt_in_ready high in a cycle after the link side was seen in reset");
    end
    side_rst_seen <= (ctl_rst_n | ctl_rst_last) & ctl_tx_rst_n;
    ctl_rst_last  <= ctl_rst_n;
  end

  // Fabric receiver with its own stalls
  logic [31:0] receive_queue [$];
  int          ready_percent = 100;
  bit          manual_ready = 1'b0;
  int          ready_budget = 0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = 32'd0;

  always @(posedge clk_ctl) begin
    if (ctl_rst_n && last_valid && !last_ready) begin
      if (!pkt_out_valid || pkt_out_data !== last_data) begin
        fail($sformatf("pkt_out word 0x%08h withdrawn or changed before it was taken (valid %b, data 0x%08h)",
                       last_data, pkt_out_valid, pkt_out_data));
      end
    end
    if (pkt_out_valid === 1'bx) begin
      fail("pkt_out_valid unknown");
    end
    if (pkt_out_valid && pkt_out_ready) begin
      receive_queue.push_back(pkt_out_data);
      if (manual_ready) ready_budget--;
    end
    last_valid <= pkt_out_valid;
    last_ready <= pkt_out_ready;
    last_data  <= pkt_out_data;
    if (manual_ready) begin
      pkt_out_ready <= (ready_budget - ((pkt_out_valid && pkt_out_ready) ? 1 : 0)) > 0;
    end else begin
      pkt_out_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Packet words
  function automatic logic [31:0] with_check(input logic [23:0] body);
    return {8'hA5 ^ body[23:16] ^ body[15:8] ^ body[7:0], body};
  endfunction

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] tag,
                                          input logic [7:0] address, input logic [7:0] length);
    return with_check({opcode, tag, address, length});
  endfunction

  // Register model
  logic [11:0] m_offset;
  logic [19:0] m_timeout;
  logic [3:0]  m_iterations;
  logic [2:0]  m_shift;
  logic [30:0] m_diag;
  logic [3:0]  m_debug_memory;
  logic [7:0]  m_debug_address;
  logic [15:0] m_taps [16];
  logic        m_done;
  logic        m_aborted;
  logic        m_timeout_seen;
  logic        m_broken;
  logic        m_tx_reset_seen;
  logic [3:0]  m_solve_stopped;
  logic [15:0] m_adapt_count;
  logic        m_align_stale;
  int          m_start_pulses;
  int          m_abort_pulses;
  int          m_offset_pulses;

  function automatic void model_reset_tx();
    m_offset        = 12'd0;
    m_timeout       = 20'h10000;
    m_iterations    = 4'd4;
    m_shift         = 3'd2;
    m_diag          = 31'd0;
    m_debug_memory  = 4'd0;
    m_debug_address = 8'd0;
    for (int k = 0; k < 16; k++) begin
      m_taps[k] = DEFAULT_TAPS[k];
    end
    m_done          = 1'b0;
    m_aborted       = 1'b0;
    m_timeout_seen  = 1'b0;
    m_broken        = 1'b0;
    m_tx_reset_seen = 1'b1;
    m_solve_stopped = 4'd0;
    m_adapt_count   = 16'd0;
    m_align_stale   = 1'b1;
  endfunction

  function automatic logic [31:0] model_status();
    return {16'd0, seq_step, m_solve_stopped, m_tx_reset_seen, m_align_stale, m_broken, m_timeout_seen,
            m_aborted, m_done, seq_clearing, seq_busy};
  endfunction

  function automatic void model_read(input logic [7:0] a, output logic [31:0] value, output logic [2:0] status);
    logic busy;
    busy   = seq_busy | seq_clearing;
    value  = 32'd0;
    status = OK;
    if (a == 8'h00) value = BLOCK_ID;
    else if (a == 8'h01) value = 32'd0;
    else if (a == 8'h02) value = model_status();
    else if (a == 8'h03) value = {20'd0, m_offset};
    else if (a == 8'h04) value = {12'd0, m_timeout};
    else if (a == 8'h05) value = {28'd0, m_iterations};
    else if (a == 8'h06) value = {29'd0, m_shift};
    else if (a == 8'h07) value = {1'b0, m_diag};
    else if (a == 8'h08) value = {16'd0, drop_count};
    else if (a == 8'h09) value = {16'd0, m_adapt_count};
    else if (a == 8'h0C) value = {16'd0, m_debug_address, 4'd0, m_debug_memory};
    else if (a >= 8'h0D && a <= 8'h10) begin
      if (busy) begin
        status = BUSY;
      end else begin
        logic [127:0] word;
        word  = memory_word(int'(m_debug_memory), m_debug_address);
        value = word[32*((a - 8'h0D) & 8'h3) +: 32];
      end
    end else if (a[7:4] == 4'h2) value = {{16{m_taps[a[3:0]][15]}}, m_taps[a[3:0]]};
    else status = BAD_ADDRESS;
  endfunction

  function automatic void model_write(input logic [7:0] a, input logic [31:0] value, output logic [2:0] status);
    logic busy;
    logic guarded;
    busy    = seq_busy | seq_clearing;
    guarded = (a >= 8'h03 && a <= 8'h07) || a == 8'h0C || a[7:4] == 4'h2;
    status  = OK;
    if (a == 8'h01) begin
      if (value[1] && seq_busy) m_abort_pulses++;
      if (value[2]) begin
        m_done = 0; m_aborted = 0; m_timeout_seen = 0; m_broken = 0; m_solve_stopped = 0; m_tx_reset_seen = 0;
      end
      if (value[0]) begin
        if (busy) begin
          status = BUSY;
        end else begin
          m_start_pulses++;
          m_done = 0; m_aborted = 0; m_timeout_seen = 0; m_broken = 0; m_solve_stopped = 0;
        end
      end
    end else if (!guarded) begin
      status = BAD_ADDRESS;
    end else if (busy) begin
      status = BUSY;
    end else if ((a == 8'h04 && value[19:0] == 0) || (a == 8'h05 && value[3:0] == 0) || (a == 8'h07 && value[31])
                 || (a == 8'h0C && value[3:0] > 8)) begin
      status = BAD_VALUE;
    end else begin
      case (a)
        8'h03: begin m_offset = value[11:0]; m_offset_pulses++; m_align_stale = 1'b0; end
        8'h04: m_timeout = value[19:0];
        8'h05: m_iterations = value[3:0];
        8'h06: m_shift = value[2:0];
        8'h07: m_diag = value[30:0];
        8'h0C: begin m_debug_memory = value[3:0]; m_debug_address = value[15:8]; end
        default: m_taps[a[3:0]] = value[15:0];
      endcase
    end
  endfunction

  // Expected responses, built from the model when the command is queued
  logic [31:0] expect_queue [$];
  int          expected_responses = 0;

  task automatic queue_write(input logic [3:0] tag, input logic [7:0] address, input logic [31:0] data [$]);
    logic [2:0] first_failure;
    logic [2:0] status;
    first_failure = OK;
    send_queue.push_back(header(4'h1, tag, address, 8'(data.size())));
    foreach (data[i]) begin
      send_queue.push_back(data[i]);
    end
    if (data.size() > 16) begin
      first_failure = BAD_LENGTH;
    end else begin
      foreach (data[i]) begin
        model_write(address + 8'(i), data[i], status);
        if (first_failure == OK) first_failure = status;
      end
    end
    expect_queue.push_back(header(4'h9, tag, address, 8'd0));
    expect_queue.push_back(with_check({4'hE, tag, 5'd0, first_failure, 8'd0}));
    expected_responses++;
  endtask

  task automatic queue_read(input logic [3:0] tag, input logic [7:0] address, input int length);
    logic [2:0]  first_failure;
    logic [2:0]  status;
    logic [31:0] value;
    first_failure = OK;
    send_queue.push_back(header(4'h2, tag, address, 8'(length)));
    if (length > 16) begin
      expect_queue.push_back(header(4'hA, tag, address, 8'd0));
      first_failure = BAD_LENGTH;
    end else begin
      expect_queue.push_back(header(4'hA, tag, address, 8'(length)));
      for (int i = 0; i < length; i++) begin
        model_read(address + 8'(i), value, status);
        expect_queue.push_back(value);
        if (first_failure == OK) first_failure = status;
      end
    end
    expect_queue.push_back(with_check({4'hE, tag, 5'd0, first_failure, 8'd0}));
    expected_responses++;
  endtask

  task automatic queue_raw(input logic [3:0] opcode, input logic [3:0] tag, input logic [7:0] address,
                           input logic [7:0] length);
    send_queue.push_back(header(opcode, tag, address, length));
    expect_queue.push_back(header(4'hF, tag, address, 8'd0));
    expect_queue.push_back(with_check({4'hE, tag, 5'd0, BAD_OPCODE, 8'd0}));
    expected_responses++;
  endtask

  // Compare every expected word, with a bound on the wait
  task automatic drain(input string what);
    int waited;
    int index;
    waited = 0;
    index  = 0;
    while (expect_queue.size() != 0) begin
      if (receive_queue.size() != 0) begin
        logic [31:0] got;
        logic [31:0] want;
        got  = receive_queue.pop_front();
        want = expect_queue.pop_front();
        expect_equal($sformatf("%s response word %0d", what, index), got, want);
        index++;
        waited = 0;
      end else begin
        @(posedge clk_ctl);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: %0d response words missing", what, expect_queue.size()));
          expect_queue.delete();
        end
      end
    end
    repeat (40) @(posedge clk_ctl);
    if (receive_queue.size() != 0) begin
      fail($sformatf("%s: %0d unexpected response words, first 0x%08h", what, receive_queue.size(),
                     receive_queue[0]));
      receive_queue.delete();
    end
    expected_responses = 0;
  endtask

  // Parse one response from the received words
  task automatic take_response(output logic [31:0] words [$], input string what);
    int waited;
    int needed;
    words.delete();
    needed = 2;
    waited = 0;
    while (words.size() < needed) begin
      if (receive_queue.size() != 0) begin
        words.push_back(receive_queue.pop_front());
        if (words.size() == 1) begin
          needed = 2 + ((words[0][23:20] == 4'hA) ? int'(words[0][7:0]) : 0);
        end
      end else begin
        @(posedge clk_ctl);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: response incomplete after %0d words", what, words.size()));
          return;
        end
      end
    end
    if (words[0] !== with_check(words[0][23:0])) begin
      fail($sformatf("%s: response header 0x%08h has a bad check", what, words[0]));
    end
    if (words[needed-1] !== with_check({4'hE, words[0][19:16], words[needed-1][15:8], 8'd0})) begin
      fail($sformatf("%s: bad trailer 0x%08h", what, words[needed-1]));
    end
  endtask

  // Resets
  task automatic pulse_rst_tx(input int extra_ps);
    rst_tx_n = 1'b0;
    #(RESET_MIN_PS + extra_ps);
    rst_tx_n = 1'b1;
    model_reset_tx();
  endtask

  task automatic pulse_rst_ctl(input int extra_ps);
    rst_ctl_n = 1'b0;
    #(RESET_MIN_PS + extra_ps);
    rst_ctl_n = 1'b1;
  endtask

  task automatic wait_link_idle();
    wait (tx_rst_n && ctl_rst_n && ctl_tx_rst_n && tx_ctl_rst_n);
    wait (clear_count == 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (send_queue.size() != 0 && waited < 20000) begin
      @(posedge clk_ctl);
      waited++;
    end
    if (send_queue.size() != 0) begin
      fail("sender stuck");
    end
  endtask

  task automatic settle_pulses(input string what);
    repeat (20) @(posedge clk);
    if (start_pulses != m_start_pulses) fail($sformatf("%s: %0d start pulses, expected %0d", what, start_pulses, m_start_pulses));
    if (abort_pulses != m_abort_pulses) fail($sformatf("%s: %0d abort pulses, expected %0d", what, abort_pulses, m_abort_pulses));
    if (offset_pulses != m_offset_pulses) fail($sformatf("%s: %0d offset pulses, expected %0d", what, offset_pulses, m_offset_pulses));
  endtask

  task automatic pulse_event(input int which);
    @(posedge clk);
    case (which)
      0: ev_done <= 1'b1;
      1: ev_aborted <= 1'b1;
      2: ev_capture_timeout <= 1'b1;
      3: ev_feedback_broken <= 1'b1;
      default: ev_solve_stopped <= 4'(1 << (which - 4));
    endcase
    @(posedge clk);
    ev_done <= 1'b0;
    ev_aborted <= 1'b0;
    ev_capture_timeout <= 1'b0;
    ev_feedback_broken <= 1'b0;
    ev_solve_stopped <= 4'd0;
    case (which)
      0: begin m_done = 1'b1; m_adapt_count++; end
      1: m_aborted = 1'b1;
      2: m_timeout_seen = 1'b1;
      3: m_broken = 1'b1;
      default: m_solve_stopped[which - 4] = 1'b1;
    endcase
  endtask

  function automatic logic [31:0] random_legal(input logic [7:0] a);
    logic [31:0] value;
    value = $urandom();
    case (a)
      8'h04: if (value[19:0] == 0) value[0] = 1'b1;
      8'h05: if (value[3:0] == 0) value[0] = 1'b1;
      8'h07: value[31] = 1'b0;
      8'h0C: value[3:0] = 4'($urandom_range(0, 8));
      default: ;
    endcase
    return value;
  endfunction

  // Tests

  task automatic test_reset_values();
    $display("test reset_values");
    queue_read(4'h1, 8'h00, 16);
    queue_read(4'h2, 8'h10, 1);
    queue_read(4'h3, 8'h20, 16);
    drain("reset_values");
    expect_equal("cfg_capture_timeout", 32'(cfg_capture_timeout), 32'h10000);
    expect_equal("cfg_iterations", 32'(cfg_iterations), 32'd4);
    expect_equal("cfg_averaging_shift", 32'(cfg_averaging_shift), 32'd2);
    for (int k = 0; k < 16; k++) begin
      expect_equal($sformatf("cfg_prototype tap %0d", k), 32'(cfg_prototype[16*k +: 16]), 32'(DEFAULT_TAPS[k]));
    end
  endtask

  task automatic test_write_read_all();
    logic [31:0] data [$];
    $display("test write_read_all");
    for (int a = 3; a <= 7; a++) begin
      data = {random_legal(8'(a))};
      queue_write(4'(a), 8'(a), data);
    end
    data = {32'h0000_5A07};
    queue_write(4'h8, 8'h0C, data);
    data.delete();
    for (int k = 0; k < 16; k++) begin
      data.push_back($urandom());
    end
    queue_write(4'h9, 8'h20, data);
    queue_read(4'hA, 8'h00, 16);
    queue_read(4'hB, 8'h20, 16);
    drain("write_read_all");
    expect_equal("cfg_capture_offset", 32'(cfg_capture_offset), 32'(m_offset));
    expect_equal("cfg_capture_timeout", 32'(cfg_capture_timeout), 32'(m_timeout));
    expect_equal("cfg_iterations", 32'(cfg_iterations), 32'(m_iterations));
    expect_equal("cfg_averaging_shift", 32'(cfg_averaging_shift), 32'(m_shift));
    expect_equal("cfg_diag_load", 32'(cfg_diag_load), 32'(m_diag));
    for (int k = 0; k < 16; k++) begin
      expect_equal($sformatf("cfg_prototype tap %0d", k), 32'(cfg_prototype[16*k +: 16]), 32'(m_taps[k]));
    end

    // Read-only and unmapped addresses, with later words still processed
    data = {32'h1, 32'h2};
    queue_write(4'hC, 8'h08, data);
    data = {32'h11, 32'h22, 32'h33, 32'h44, 32'h55, 32'h66, 32'h77, 32'h88};
    queue_write(4'hD, 8'h00, data);
    data = {32'h1, 32'h2, 32'h3, 32'h4, 32'h5};
    queue_write(4'hE, 8'h0D, data);
    data = {32'h0000_0444, 32'h0000_0555};
    queue_write(4'hF, 8'h0A, data);
    data = {32'h0000_0001, 32'h0000_0002};
    queue_write(4'h0, 8'h2F, data);
    queue_read(4'h1, 8'h0A, 3);
    queue_read(4'h2, 8'h11, 16);
    queue_read(4'h3, 8'hF8, 16);
    queue_read(4'h4, 8'h30, 2);
    drain("write_read_all addresses");
    settle_pulses("write_read_all");
  endtask

  task automatic test_bad_value();
    logic [31:0] data [$];
    $display("test bad_value");
    data = {32'hFFF0_0000};
    queue_write(4'h1, 8'h04, data);
    data = {32'h0000_00F0};
    queue_write(4'h2, 8'h05, data);
    data = {32'h8000_0001};
    queue_write(4'h3, 8'h07, data);
    for (int m = 9; m < 16; m++) begin
      data = {32'(m) | 32'h0000_3300};
      queue_write(4'(m), 8'h0C, data);
    end
    data = {32'h0000_0123, 32'h0000_0000, 32'h0000_0007, 32'h0000_0003, 32'h8000_0000};
    queue_write(4'h4, 8'h03, data);
    queue_read(4'h5, 8'h03, 5);
    queue_read(4'h6, 8'h0C, 1);
    drain("bad_value");
    settle_pulses("bad_value");
  endtask

  task automatic test_busy();
    logic [31:0] data [$];
    $display("test busy");
    debug_requests = 0;
    data = {32'h0000_0108};
    queue_write(4'h1, 8'h0C, data);
    drain("busy select");
    @(posedge clk);
    seq_busy <= 1'b1;
    seq_step <= 4'd9;
    repeat (2) @(posedge clk);
    for (int a = 3; a <= 7; a++) begin
      data = {random_legal(8'(a))};
      queue_write(4'(a), 8'(a), data);
    end
    data = {32'h0000_0101};
    queue_write(4'h8, 8'h0C, data);
    data = {32'h1234};
    queue_write(4'h9, 8'h25, data);
    data = {32'h1};
    queue_write(4'hA, 8'h01, data);
    data = {32'h3};
    queue_write(4'hB, 8'h01, data);
    queue_read(4'hC, 8'h0D, 4);
    queue_read(4'hD, 8'h00, 3);
    drain("busy");
    settle_pulses("busy");
    if (debug_requests != 0) fail("debug request while busy");
    @(posedge clk);
    seq_busy <= 1'b0;
    seq_step <= 4'd0;
    repeat (2) @(posedge clk);
    data = {32'h2};
    queue_write(4'hE, 8'h01, data);
    drain("abort while idle");
    settle_pulses("abort while idle");
  endtask

  task automatic test_control_status();
    logic [31:0] data [$];
    $display("test control_status");
    for (int e = 0; e < 8; e++) begin
      pulse_event(e);
    end
    queue_read(4'h1, 8'h02, 1);
    queue_read(4'h2, 8'h09, 1);
    drain("events");

    // Start clears the results but not TX_RESET_SEEN
    data = {32'h1};
    queue_write(4'h3, 8'h01, data);
    drain("start");
    @(posedge clk);
    queue_read(4'h4, 8'h02, 1);
    data = {32'h0000_0FFF};
    queue_write(4'h5, 8'h03, data);
    data = {32'h1};
    queue_write(4'h6, 8'h01, data);
    drain("start while busy");
    pulse_event(0);
    pulse_event(2);
    @(posedge clk);
    seq_busy <= 1'b0;
    seq_step <= 4'd0;
    repeat (2) @(posedge clk);
    queue_read(4'h7, 8'h02, 1);
    data = {32'h4};
    queue_write(4'h8, 8'h01, data);
    queue_read(4'h9, 8'h02, 1);
    data = {32'h0000_0ABC};
    queue_write(4'hA, 8'h03, data);
    queue_read(4'hB, 8'h02, 2);
    drain("clear status");

    // Start and abort in one write while idle
    data = {32'h3};
    queue_write(4'hC, 8'h01, data);
    drain("start and abort");
    @(posedge clk);
    seq_busy <= 1'b0;
    seq_step <= 4'd0;
    repeat (2) @(posedge clk);
    settle_pulses("control_status");
  endtask

  task automatic test_debug();
    logic [31:0] data [$];
    $display("test debug");
    debug_requests = 0;
    for (int m = 0; m < 9; m++) begin
      data = {32'(m) | ({24'd0, 8'($urandom())} << 8)};
      queue_write(4'(m), 8'h0C, data);
      queue_read(4'(m + 1), 8'h0C, 5);
      queue_read(4'(m + 2), 8'h0F, 1);
    end
    drain("debug");
    if (debug_requests != 9 * 5) fail($sformatf("%0d debug requests, expected %0d", debug_requests, 9 * 5));
  endtask

  task automatic test_bad_length();
    logic [31:0] data [$];
    $display("test bad_length");
    queue_read(4'h1, 8'h00, 17);
    queue_read(4'h2, 8'h20, 255);
    data.delete();
    for (int i = 0; i < 17; i++) data.push_back(32'h1111_0000 + 32'(i));
    queue_write(4'h3, 8'h03, data);
    data.delete();
    for (int i = 0; i < 255; i++) data.push_back(header(4'h2, 4'h5, 8'h00, 8'h01));
    queue_write(4'h4, 8'h20, data);
    queue_read(4'h5, 8'h03, 16);
    queue_read(4'h6, 8'h20, 16);
    data.delete();
    queue_write(4'h7, 8'h03, data);
    queue_read(4'h8, 8'h05, 0);
    drain("bad_length");
  endtask

  task automatic test_bad_opcode();
    $display("test bad_opcode");
    queue_raw(4'h0, 4'h1, 8'h00, 8'h00);
    queue_raw(4'h3, 4'h2, 8'h05, 8'h02);
    queue_raw(4'h9, 4'h3, 8'h00, 8'h01);
    queue_raw(4'hE, 4'h4, 8'h00, 8'h00);
    queue_raw(4'hF, 4'h5, 8'h20, 8'h10);
    queue_read(4'h6, 8'h00, 1);
    drain("bad_opcode");
  endtask

  task automatic test_bad_check();
    logic [31:0] data [$];
    $display("test bad_check");
    // A write header with a bad check, then its data, then a good command
    send_queue.push_back(header(4'h1, 4'h1, 8'h03, 8'h02) ^ 32'h0100_0000);
    send_queue.push_back(32'h0000_0777);
    send_queue.push_back(32'h0000_0888);
    queue_read(4'h2, 8'h03, 1);
    // A data word that would pass as a header is taken as one
    send_queue.push_back(header(4'h2, 4'h3, 8'h00, 8'h00) ^ 32'h8000_0000);
    send_queue.push_back(32'hFFFF_FFFF);
    data = {32'h0000_0345};
    queue_write(4'h4, 8'h03, data);
    queue_read(4'h5, 8'h03, 1);
    drain("bad_check");
  endtask

  task automatic random_command(input logic [3:0] tag);
    logic [31:0] data [$];
    logic [7:0]  address;
    int          kind;
    int          length;
    kind   = $urandom_range(0, 19);
    length = $urandom_range(0, 16);
    case ($urandom_range(0, 5))
      0: address = 8'($urandom_range(0, 16));
      1: address = 8'($urandom_range(32, 47));
      2: address = 8'($urandom());
      default: address = 8'($urandom_range(0, 47));
    endcase
    if (kind < 9) begin
      queue_read(tag, address, length);
    end else if (kind < 18) begin
      data.delete();
      for (int i = 0; i < length; i++) begin
        logic [7:0] a;
        a = address + 8'(i);
        if (a == 8'h01) data.push_back(32'($urandom_range(0, 1)) << 2);
        else if ($urandom_range(0, 3) == 0) data.push_back($urandom());
        else data.push_back(random_legal(a));
      end
      queue_write(tag, address, data);
    end else if (kind == 18) begin
      queue_raw(4'($urandom_range(3, 15)), tag, address, 8'($urandom_range(0, 20)));
    end else begin
      queue_read(tag, address, $urandom_range(17, 40));
    end
  endtask

  task automatic test_back_to_back(input int commands, input int gap_percent, input int ready_pct);
    $display("test back_to_back commands=%0d gaps=%0d%% ready=%0d%%", commands, gap_percent, ready_pct);
    send_gap_percent = gap_percent;
    ready_percent    = ready_pct;
    for (int c = 0; c < commands; c++) begin
      random_command(4'(c));
    end
    drain($sformatf("back_to_back ready=%0d", ready_pct));
    settle_pulses("back_to_back");
    send_gap_percent = 0;
    ready_percent    = 100;
  endtask

  task automatic test_long_stall();
    logic [31:0] data [$];
    int          low_cycles;
    $display("test long_stall");
    ready_budget = 0;
    manual_ready = 1'b1;
    for (int c = 0; c < 12; c++) begin
      queue_read(4'(c), 8'h20, 16);
      data = {random_legal(8'h07)};
      queue_write(4'(c), 8'h07, data);
    end
    low_cycles = 0;
    repeat (600) begin
      @(posedge clk_ctl);
      if (!pkt_in_ready) low_cycles++;
    end
    if (low_cycles < 100) fail("pkt_in_ready never held off during a long output stall");
    manual_ready = 1'b0;
    drain("long_stall");
  endtask

  // A write of four header-like data words, cut by a reset after some of its words
  task automatic cut_command(input bit use_ctl, input int words_before, input int delay_cycles);
    logic [31:0] words [$];
    logic [31:0] response [$];
    int          before_tx_pulses;
    words = {header(4'h1, 4'h6, 8'h03, 8'h04)};
    for (int i = 0; i < 4; i++) begin
      words.push_back(header(4'h2, 4'hB, 8'h00, 8'h01));
    end
    for (int i = 0; i < words_before; i++) begin
      send_queue.push_back(words[i]);
    end
    wait_sent();
    repeat (delay_cycles) @(posedge clk_ctl);
    if (use_ctl) begin
      send_queue.delete();
      pulse_rst_ctl($urandom_range(0, 3000));
      receive_queue.delete();
    end else begin
      pulse_rst_tx($urandom_range(0, 3000));
      m_offset_pulses = offset_pulses;
      for (int i = words_before; i < 5; i++) begin
        send_queue.push_back(words[i]);
      end
    end
    wait_link_idle();
    // The cut command leaves no response, and the next one is answered
    send_queue.push_back(header(4'h2, 4'h7, 8'h00, 8'h01));
    take_response(response, "cut command probe");
    if (response.size() == 3) begin
      expect_equal($sformatf("cut command %s at word %0d: first response after the reset", use_ctl ? "rst_ctl_n" : "rst_tx_n", words_before),
                   response[0], header(4'hA, 4'h7, 8'h00, 8'h01));
      expect_equal("cut command probe data", response[1], BLOCK_ID);
    end else begin
      fail($sformatf("cut command: first response after the reset has %0d words, header 0x%08h",
                     response.size(), response[0]));
    end
    repeat (50) @(posedge clk_ctl);
    if (receive_queue.size() != 0) begin
      fail($sformatf("cut command: %0d extra response words", receive_queue.size()));
      receive_queue.delete();
    end
  endtask

  task automatic test_cut_commands();
    logic [31:0] data [$];
    logic [2:0]  status;
    $display("test cut_commands");
    for (int words_before = 1; words_before <= 4; words_before++) begin
      for (int delay = 0; delay <= 20; delay += 10) begin
        cut_command(1'b0, words_before, delay);
        queue_read(4'h1, 8'h03, 4);
        drain("cut command registers after rst_tx_n");
      end
    end

    // rst_ctl_n keeps the words executed before it
    for (int words_before = 1; words_before <= 4; words_before++) begin
      data = {32'h0000_0111, 32'h0000_0222, 32'h0000_0003, 32'h0000_0004};
      queue_write(4'h2, 8'h03, data);
      drain("cut command preset");
      cut_command(1'b1, words_before, 40);
      for (int i = 0; i < words_before - 1; i++) begin
        model_write(8'h03 + 8'(i), header(4'h2, 4'hB, 8'h00, 8'h01), status);
      end
      queue_read(4'h3, 8'h03, 4);
      drain("cut command registers after rst_ctl_n");
    end
    settle_pulses("cut_commands");
  endtask

  // A 16-word read response cut by a reset after some of its words have left
  task automatic cut_response(input bit use_ctl, input int words_out);
    logic [31:0] response [$];
    logic [31:0] genuine [$];
    int          zeros_from;
    ready_budget = 0;
    manual_ready = 1'b1;
    for (int k = 0; k < 16; k++) begin
      m_taps[k] = 16'($urandom_range(1, 30000));
    end
    genuine.delete();
    send_queue.push_back(header(4'h1, 4'h2, 8'h20, 8'h10));
    for (int k = 0; k < 16; k++) begin
      send_queue.push_back({16'd0, m_taps[k]});
      genuine.push_back({16'd0, m_taps[k]});
    end
    send_queue.push_back(header(4'h2, 4'h5, 8'h20, 8'h10));
    repeat (150) @(posedge clk_ctl);
    // Let the write response and some words of the read response out
    ready_budget = 2 + words_out;
    wait (ready_budget == 0);
    repeat (3) @(posedge clk_ctl);
    if (use_ctl) begin
      pulse_rst_ctl($urandom_range(0, 3000));
      receive_queue.delete();
    end else begin
      pulse_rst_tx($urandom_range(0, 3000));
    end
    manual_ready = 1'b0;
    wait_link_idle();
    repeat (100) @(posedge clk_ctl);
    if (!use_ctl) begin
      void'(receive_queue.pop_front());
      void'(receive_queue.pop_front());
      take_response(response, "cut response");
      if (response.size() != 18 || response[0] !== header(4'hA, 4'h5, 8'h20, 8'h10)) begin
        fail($sformatf("cut response at word %0d: %0d words, header 0x%08h", words_out, response.size(), response[0]));
      end else begin
        zeros_from = 16;
        for (int i = 0; i < 16; i++) begin
          if (zeros_from == 16 && response[1 + i] === 32'd0) zeros_from = i;
          if (i < zeros_from) expect_equal($sformatf("cut response word %0d", i), response[1 + i], genuine[i]);
          else expect_equal($sformatf("cut response completion word %0d", i), response[1 + i], 32'd0);
        end
        if (zeros_from < words_out - 1) fail($sformatf("cut response: zeros from word %0d after %0d words left", zeros_from, words_out));
        if (zeros_from < 16) begin
          expect_equal("cut response trailer", response[17], with_check({4'hE, 4'h5, 5'd0, CUT, 8'd0}));
        end else if (response[17] !== with_check({4'hE, 4'h5, 5'd0, CUT, 8'd0})) begin
          expect_equal("cut response trailer", response[17], with_check({4'hE, 4'h5, 5'd0, OK, 8'd0}));
        end
        $display("  rst_tx_n after %0d words: %0d genuine data words, trailer status %0d", words_out, zeros_from, response[17][15:8]);
      end
    end
    if (receive_queue.size() != 0) begin
      fail($sformatf("cut response: %0d extra words", receive_queue.size()));
      receive_queue.delete();
    end
    queue_read(4'h6, 8'h20, 16);
    drain("after cut response");
  endtask

  task automatic test_cut_responses();
    int tx_positions [8] = '{0, 1, 2, 5, 9, 15, 16, 17};
    int ctl_positions [5] = '{0, 1, 3, 8, 17};
    $display("test cut_responses");
    foreach (tx_positions[i]) begin
      cut_response(1'b0, tx_positions[i]);
    end
    foreach (ctl_positions[i]) begin
      cut_response(1'b1, ctl_positions[i]);
    end
  endtask

  // rst_tx_n or both resets at every phase of a busy link
  task automatic test_reset_sweep();
    logic [31:0] data [$];
    logic [31:0] response [$];
    int          responses;
    $display("test reset_sweep");
    for (int step = 0; step < 30; step++) begin
      for (int c = 0; c < 10; c++) begin
        data = {32'(c), 32'(step)};
        send_queue.push_back(header(4'h1, 4'(c), 8'h03, 8'h02));
        send_queue.push_back(data[0]);
        send_queue.push_back(data[1]);
        send_queue.push_back(header(4'h2, 4'(c), 8'h20, 8'h04));
      end
      ready_percent = 70;
      #(20000 + step * 431);
      if (step % 3 == 2) begin
        send_queue.delete();
        fork
          pulse_rst_tx($urandom_range(0, 5000));
          pulse_rst_ctl($urandom_range(0, 5000));
        join
        receive_queue.delete();
      end else begin
        pulse_rst_tx($urandom_range(0, 5000));
      end
      wait_link_idle();
      wait_sent();
      send_queue.push_back(header(4'h2, 4'hF, 8'h00, 8'h01));
      // Every response stays well formed, and the probe comes last
      responses = 0;
      do begin
        take_response(response, $sformatf("reset sweep step %0d", step));
        responses++;
      end while (response.size() != 0 && response[0] !== header(4'hA, 4'hF, 8'h00, 8'h01) && responses < 50);
      if (response.size() != 3 || response[1] !== BLOCK_ID) fail($sformatf("reset sweep step %0d: probe not answered", step));
      ready_percent = 100;
      repeat (50) @(posedge clk_ctl);
      if (receive_queue.size() != 0) begin
        fail($sformatf("reset sweep step %0d: %0d words after the probe", step, receive_queue.size()));
        receive_queue.delete();
      end
    end
    model_reset_tx();
  endtask

  // A word waiting at the release is taken within a few cycles
  task automatic test_first_access(input bit use_ctl);
    int cycles;
    logic [31:0] response [$];
    $display("test first_access %s", use_ctl ? "rst_ctl_n" : "rst_tx_n");
    fork
      begin
        if (use_ctl) pulse_rst_ctl(0);
        else pulse_rst_tx(0);
      end
      begin
        #(RESET_MIN_PS / 2);
        send_queue.push_back(header(4'h2, 4'h9, 8'h00, 8'h01));
      end
    join
    cycles = 0;
    while (!(pkt_in_valid && pkt_in_ready) && cycles < 20) begin
      @(posedge clk_ctl);
      cycles++;
    end
    if (cycles > 5) fail($sformatf("first word taken %0d cycles after the release", cycles));
    take_response(response, "first access");
    if (response.size() == 3) expect_equal("first access data", response[1], BLOCK_ID);
    wait_link_idle();
  endtask

  // Watchdog
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("LINK TESTS FAIL");
    $finish;
  end

  initial begin
    string only;
    model_reset_tx();
    m_start_pulses  = 0;
    m_abort_pulses  = 0;
    m_offset_pulses = 0;
    if (!$value$plusargs("test=%s", only)) only = "all";
    #(RESET_MIN_PS);
    rst_ctl_n = 1'b1;
    rst_tx_n  = 1'b1;
    wait_link_idle();

    if (only == "all" || only == "registers") begin
      test_reset_values();
      test_write_read_all();
      test_bad_value();
      test_busy();
      test_control_status();
      test_debug();
    end
    if (only == "all" || only == "framing") begin
      test_bad_length();
      test_bad_opcode();
      test_bad_check();
      test_back_to_back(60, 0, 100);
      test_back_to_back(60, 30, 40);
      test_back_to_back(60, 0, 10);
      test_long_stall();
    end
    if (only == "all" || only == "resets") begin
      test_first_access(1'b0);
      test_first_access(1'b1);
      test_cut_commands();
      test_cut_responses();
      test_reset_sweep();
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("LINK TESTS PASS");
    end else begin
      $display("LINK TESTS FAIL");
    end
    $finish;
  end

endmodule
