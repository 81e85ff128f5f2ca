// Command parser and response sender

module ctl_parser (
  input  logic        clk,
  input  logic        rst_n,

  output logic        command_read_enable,
  input  logic [32:0] command_read_data,
  input  logic        command_empty,
  output logic        response_write_enable,
  output logic [32:0] response_write_data,
  input  logic        response_full,

  output logic [7:0]  address,
  output logic        write_enable,
  output logic [31:0] write_data,
  input  logic [2:0]  write_status,
  output logic        read_enable,
  input  logic [31:0] read_word,
  input  logic [2:0]  read_status,
  input  logic        read_deferred,
  input  logic        debug_valid,
  input  logic [31:0] debug_data
);

  localparam logic [2:0] STATUS_OK         = 3'd0;
  localparam logic [2:0] STATUS_BAD_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_BAD_LENGTH = 3'd3;
  localparam logic [3:0] OPCODE_WRITE      = 4'h1;
  localparam logic [3:0] OPCODE_READ       = 4'h2;
  localparam logic [3:0] OPCODE_TRAILER    = 4'hE;
  localparam logic [7:0] MAX_LENGTH        = 8'd16;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    SETTLE,
    WRITE_DATA,
    READ_ACCESS,
    READ_DEBUG,
    DISCARD,
    TRAILER
  } state_t;

  state_t      state_q;
  logic [32:0] word_q;
  logic        word_valid_q;
  logic        consume;
  logic        is_write_q;
  logic        is_read_q;
  logic [3:0]  tag_q;
  logic [7:0]  address_q;
  logic [7:0]  first_address_q;
  logic [7:0]  remaining_q;
  logic [2:0]  status_q;
  logic [3:0]  opcode;
  logic [7:0]  length;
  logic        last;
  logic        read_accepted;
  logic        word_done;
  logic [2:0]  word_status;
  logic [3:0]  reply_opcode;
  logic [7:0]  reply_length;
  logic [23:0] reply_header;
  logic [23:0] reply_trailer;

  // Hold one command word
  assign command_read_enable = !command_empty & !word_valid_q;
  assign consume = word_valid_q & ((state_q == IDLE) | (state_q == WRITE_DATA) | (state_q == DISCARD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= command_read_enable | (word_valid_q & !consume);
    end
  end

  always_ff @(posedge clk) begin
    if (command_read_enable) begin
      word_q <= command_read_data;
    end
  end

  // Decode the header
  assign opcode = word_q[23:20];
  assign length = word_q[7:0];

  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & word_valid_q) begin
      is_write_q      <= opcode == OPCODE_WRITE;
      is_read_q       <= opcode == OPCODE_READ;
      tag_q           <= word_q[19:16];
      first_address_q <= word_q[15:8];
    end
  end

  // Step through the words of a command
  assign last          = remaining_q == 8'd1;
  assign read_accepted = is_read_q & (status_q == STATUS_OK);

  always_comb begin
    word_done   = 1'b0;
    word_status = STATUS_OK;
    case (state_q)
      WRITE_DATA: begin
        word_done   = word_valid_q;
        word_status = write_status;
      end
      READ_ACCESS: begin
        word_done   = !read_deferred & !response_full;
        word_status = read_status;
      end
      READ_DEBUG: begin
        word_done = debug_valid & !response_full;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      address_q   <= 8'd0;
      remaining_q <= 8'd0;
      status_q    <= STATUS_OK;
    end else begin
      case (state_q)
        // Start at a marked header. Unmarked words here are the rest of a
        // command that rst_tx_n cut, and are consumed and dropped.
        IDLE: begin
          if (word_valid_q & word_q[32]) begin
            address_q   <= word_q[15:8];
            remaining_q <= length;
            if ((opcode == OPCODE_WRITE) & (length > MAX_LENGTH)) begin
              state_q <= DISCARD;
            end else if ((opcode == OPCODE_WRITE) & (length != 8'd0)) begin
              state_q <= SETTLE;
            end else begin
              state_q <= HEADER;
            end
            if ((opcode != OPCODE_WRITE) & (opcode != OPCODE_READ)) begin
              status_q <= STATUS_BAD_OPCODE;
            end else if (length > MAX_LENGTH) begin
              status_q <= STATUS_BAD_LENGTH;
            end else begin
              status_q <= STATUS_OK;
            end
          end
        end
        HEADER: begin
          if (!response_full) begin
            if (read_accepted & (remaining_q != 8'd0)) begin
              state_q <= READ_ACCESS;
            end else begin
              state_q <= TRAILER;
            end
          end
        end
        SETTLE: begin
          if (is_write_q) begin
            state_q <= WRITE_DATA;
          end else begin
            state_q <= READ_ACCESS;
          end
        end
        READ_ACCESS: begin
          if (read_deferred) begin
            state_q <= READ_DEBUG;
          end
        end
        DISCARD: begin
          if (word_valid_q) begin
            remaining_q <= remaining_q - 8'd1;
            if (last) begin
              state_q <= HEADER;
            end
          end
        end
        TRAILER: begin
          if (!response_full) begin
            state_q <= IDLE;
          end
        end
        default: begin
        end
      endcase

      if (word_done) begin
        address_q   <= address_q + 8'd1;
        remaining_q <= remaining_q - 8'd1;
        if (!last) begin
          state_q <= SETTLE;
        end else if (is_write_q) begin
          state_q <= HEADER;
        end else begin
          state_q <= TRAILER;
        end
        if (status_q == STATUS_OK) begin
          status_q <= word_status;
        end
      end
    end
  end

  // Access the register file
  assign address      = address_q;
  assign write_enable = (state_q == WRITE_DATA) & word_valid_q;
  assign write_data   = word_q[31:0];
  assign read_enable  = state_q == READ_ACCESS;

  // Compose the response words
  assign reply_opcode  = is_write_q ? 4'h9 : (is_read_q ? 4'hA : 4'hF);
  assign reply_length  = read_accepted ? remaining_q : 8'd0;
  assign reply_header  = {reply_opcode, tag_q, first_address_q, reply_length};
  assign reply_trailer = {OPCODE_TRAILER, tag_q, 5'd0, status_q, 8'd0};

  always_comb begin
    response_write_enable = 1'b0;
    response_write_data   = {1'b0, 32'd0};
    case (state_q)
      HEADER: begin
        response_write_enable = !response_full;
        response_write_data   = {1'b1, 8'hA5 ^ reply_header[23:16] ^ reply_header[15:8] ^ reply_header[7:0],
                             reply_header};
      end
      READ_ACCESS: begin
        response_write_enable = !read_deferred & !response_full;
        response_write_data   = {1'b0, read_word};
      end
      READ_DEBUG: begin
        response_write_enable = debug_valid & !response_full;
        response_write_data   = {1'b0, debug_data};
      end
      TRAILER: begin
        response_write_enable = !response_full;
        response_write_data   = {1'b0, 8'hA5 ^ reply_trailer[23:16] ^ reply_trailer[15:8], reply_trailer};
      end
      default: begin
      end
    endcase
  end

endmodule
