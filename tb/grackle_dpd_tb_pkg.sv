// Grackle-DPD testbench definitions

`timescale 1ns / 1ps

package grackle_dpd_tb_pkg;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CAPTURE_OFFSET = 8'h03;
  localparam logic [7:0] REG_CAPTURE_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_CG_ITERATIONS = 8'h05;
  localparam logic [7:0] REG_AVERAGING_SHIFT = 8'h06;
  localparam logic [7:0] REG_DIAG_LOAD = 8'h07;
  localparam logic [7:0] REG_DROP_COUNT = 8'h08;
  localparam logic [7:0] REG_ADAPT_COUNT = 8'h09;
  localparam logic [7:0] REG_DEBUG_SELECT = 8'h0C;
  localparam logic [7:0] REG_DEBUG_DATA0 = 8'h0D;
  localparam logic [7:0] REG_PROTOTYPE0 = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4750_4401;
  localparam logic [31:0] CAPTURE_TIMEOUT_RESET = 32'h0001_0000;

  // CONTROL bits
  localparam logic [31:0] CONTROL_START = 32'h1;
  localparam logic [31:0] CONTROL_ABORT = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR = 32'h4;

  // Opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE_RESPONSE = 4'h9;
  localparam logic [3:0] OP_READ_RESPONSE = 4'hA;
  localparam logic [3:0] OP_TRAILER = 4'hE;
  localparam logic [3:0] OP_UNKNOWN_RESPONSE = 4'hF;

  // Trailer status codes
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h01;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h02;
  localparam logic [7:0] ST_BAD_LENGTH = 8'h03;
  localparam logic [7:0] ST_BUSY = 8'h04;
  localparam logic [7:0] ST_BAD_VALUE = 8'h05;
  localparam logic [7:0] ST_CUT = 8'h06;

  // STATUS bits
  localparam int BIT_BUSY = 0;
  localparam int BIT_CLEARING = 1;
  localparam int BIT_DONE = 2;
  localparam int BIT_ABORTED = 3;
  localparam int BIT_CAPTURE_TIMEOUT = 4;
  localparam int BIT_FEEDBACK_BROKEN = 5;
  localparam int BIT_ALIGN_STALE = 6;
  localparam int BIT_TX_RESET_SEEN = 7;

  localparam logic [31:0] STATUS_AFTER_RESET_CLEARING = 32'h0000_00C2;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_00C0;

  // DEBUG_SELECT memories
  localparam int MEM_RAW_REF = 0;
  localparam int MEM_RAW_FB = 1;
  localparam int MEM_SUB_REF = 2;
  localparam int MEM_SUB_FB = 3;
  localparam int MEM_GRAM0 = 4;
  localparam int MEM_VECTOR = 8;

  // Minimum reset lengths in ns
  localparam real RESET_TX_MIN_NS = 60.0;
  localparam real RESET_CTL_MIN_NS = 60.0;
  localparam int RESET_ORX_MIN_CYCLES = 24;

  localparam real CTL_PERIOD_NS = 2.5;

  // Default prototype taps P(0) to P(15)
  function automatic logic [15:0] default_tap(input int k);
    case (k)
      0: return -16'sd21;
      1: return -16'sd60;
      2: return -16'sd84;
      3: return -16'sd52;
      4: return 16'sd78;
      5: return 16'sd273;
      6: return 16'sd387;
      7: return 16'sd221;
      8: return -16'sd301;
      9: return -16'sd974;
      10: return -16'sd1305;
      11: return -16'sd731;
      12: return 16'sd1017;
      13: return 16'sd3642;
      14: return 16'sd6306;
      default: return 16'sd7988;
    endcase
  endfunction

  function automatic logic [31:0] sign_extend16(input logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  function automatic logic [7:0] check_byte(input logic [23:0] fields);
    return 8'hA5 ^ fields[23:16] ^ fields[15:8] ^ fields[7:0];
  endfunction

  function automatic logic [31:0] header_word(input logic [3:0] opcode, input logic [3:0] tag,
                                              input logic [7:0] address, input logic [7:0] length);
    logic [23:0] fields;
    fields = {opcode, tag, address, length};
    return {check_byte(fields), fields};
  endfunction

  function automatic bit check_passes(input logic [31:0] word);
    return word[31:24] == check_byte(word[23:0]);
  endfunction

  // Order in which the adaptation steps run
  function automatic int step_rank(input int step);
    case (step)
      1: return 1;
      2: return 2;
      3: return 3;
      4: return 4;
      8: return 5;
      5: return 6;
      9: return 7;
      6: return 8;
      10: return 9;
      7: return 10;
      11: return 11;
      default: return -1;
    endcase
  endfunction

  // Counter-coded feedback and reference samples
  function automatic logic [31:0] coded_sample(input logic [31:0] index);
    return {index[31:16] ^ 16'h5A5A, index[15:0]};
  endfunction

  function automatic logic [31:0] sample_index(input logic [31:0] sample);
    return {sample[31:16] ^ 16'h5A5A, sample[15:0]};
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
