// Command framing, control clock

module ctl_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        tx_rst_n,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic        fifo_write_enable,
  output logic [32:0] fifo_write_data,
  input  logic        fifo_full
);

  localparam int unsigned DEPTH = 3;

  logic        side_rst_n;
  logic [31:0] word_q;
  logic        word_valid_q;
  logic        ready_seen_q;
  logic        taken;
  logic        check_ok;
  logic        expect_header;
  logic        is_write;
  logic [7:0]  remaining_q;
  logic        keep;
  logic [32:0] skid_q [DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        pop;
  logic        ready_next;
  logic        ready_q;

  // The write side of the command FIFO and the skid buffer stop while
  // either reset is asserted. The tracker stops only for rst_ctl_n, so it
  // keeps counting the words of a command that rst_tx_n cuts.
  assign side_rst_n = rst_n & tx_rst_n;

  // Register the port
  always_ff @(posedge clk) begin
    word_q       <= pkt_in_data;
    word_valid_q <= pkt_in_valid;
  end

  // Remember the ready that went with the registered word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= pkt_in_ready;
    end
  end

  assign taken = word_valid_q & ready_seen_q;

  // Check the header and count the data words behind it
  assign expect_header = remaining_q == 8'd0;
  assign check_ok      = word_q[31:24] == (8'hA5 ^ word_q[23:16] ^ word_q[15:8] ^ word_q[7:0]);
  assign is_write      = word_q[23:20] == 4'h1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_q <= 8'd0;
    end else if (taken & expect_header & check_ok) begin
      remaining_q <= is_write ? word_q[7:0] : 8'd0;
    end else if (taken & !expect_header) begin
      remaining_q <= remaining_q - 8'd1;
    end
  end

  // Drop failed headers and mark good ones. The parser restarts after
  // rst_tx_n expecting a header, so it drops the unmarked rest of a cut
  // command up to the end counted here.
  assign keep = taken & (check_ok | !expect_header);

  // Buffer the words in flight behind the registered ready
  assign pop        = (count_q != 2'd0) & !fifo_full;
  assign count_next = count_q + {1'b0, keep} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (keep) begin
        tail_q <= (tail_q == 2'(DEPTH - 1)) ? 2'd0 : tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= (head_q == 2'(DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      skid_q[tail_q] <= {expect_header, word_q};
    end
  end

  assign fifo_write_enable = pop;
  assign fifo_write_data   = skid_q[head_q];

  // Offer ready only when the words that may still arrive fit. The registered ready takes rst_ctl_n from the
  // copy that asserts on a clock edge, so that the reset never reaches its D pin between edges, and the same
  // copy gates it after the register: the port refuses from the edge at which the link's reset takes effect.
  assign ready_next = ready_q ? (count_next <= 2'd1) : (count_next <= 2'd2);

  always_ff @(posedge clk) begin
    if (!port_rst_n || !tx_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign pkt_in_ready = ready_q & port_rst_n;

endmodule
