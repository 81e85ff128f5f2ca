// Response framing, control clock

module ctl_responder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        tx_rst_n,
  output logic        fifo_read_enable,
  input  logic [32:0] fifo_read_data,
  input  logic        fifo_empty,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready
);

  localparam logic [3:0] OPCODE_TRAILER = 4'hE;
  localparam logic [7:0] STATUS_CUT     = 8'h06;

  logic        in_response_q;
  logic [7:0]  remaining_q;
  logic [3:0]  tag_q;
  logic        cut_q;
  logic        completing;
  logic [31:0] cut_trailer;
  logic [32:0] source_word;
  logic        source_valid;
  logic        hold_valid_q;
  logic [31:0] hold_q;
  logic        accept;
  logic        load_out;

  // Complete a response that rst_tx_n cut, with zero words and a CUT trailer
  assign completing  = in_response_q & (cut_q | !tx_rst_n);
  assign cut_trailer = {8'hA5 ^ {OPCODE_TRAILER, tag_q} ^ STATUS_CUT, OPCODE_TRAILER, tag_q, STATUS_CUT, 8'h00};

  always_comb begin
    if (completing) begin
      source_word = (remaining_q == 8'd0) ? {1'b0, cut_trailer} : 33'd0;
    end else begin
      source_word = fifo_read_data;
    end
  end

  assign source_valid     = completing | (tx_rst_n & !fifo_empty);
  assign accept           = source_valid & !hold_valid_q;
  assign fifo_read_enable = accept & !completing;

  // Follow the response boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_response_q <= 1'b0;
      remaining_q   <= 8'd0;
      tag_q         <= 4'd0;
    end else if (accept) begin
      if (source_word[32]) begin
        in_response_q <= 1'b1;
        remaining_q   <= source_word[7:0];
        tag_q         <= source_word[19:16];
      end else if (remaining_q != 8'd0) begin
        remaining_q <= remaining_q - 8'd1;
      end else begin
        in_response_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
    end else begin
      cut_q <= completing & !(accept & !source_word[32] & (remaining_q == 8'd0));
    end
  end

  // Drive the port from a register, with one word of skid behind it. The port register takes rst_ctl_n from
  // the copy that asserts on a clock edge, so that the reset never reaches its D pin between edges.
  assign load_out = !pkt_out_valid | pkt_out_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pkt_out_valid <= 1'b0;
    end else if (load_out) begin
      pkt_out_valid <= hold_valid_q | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else if (load_out) begin
      hold_valid_q <= 1'b0;
    end else if (accept) begin
      hold_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out & (hold_valid_q | accept)) begin
      pkt_out_data <= hold_valid_q ? hold_q : source_word[31:0];
    end
    if (!load_out & accept) begin
      hold_q <= source_word[31:0];
    end
  end

endmodule
