// Basis term generator

module basis_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [1:0]   pass_subband,
  input  logic [4:0]   pass_u0,
  input  logic [4:0]   pass_v0,
  input  logic [4:0]   pass_u1,
  input  logic [4:0]   pass_v1,
  output logic         sub_ref_req,
  output logic         sub_ref_write,
  output logic [7:0]   sub_ref_addr,
  input  logic [127:0] sub_ref_rdata,
  output logic         sub_fb_req,
  output logic         sub_fb_write,
  output logic [7:0]   sub_fb_addr,
  input  logic [127:0] sub_fb_rdata,
  output logic         op_valid,
  output logic         op_first,
  output logic         op_last,
  output logic [31:0]  op_u0,
  output logic [31:0]  op_v0,
  output logic [31:0]  op_u1,
  output logic [31:0]  op_v1
);

  // A pass reads feedback words 7 to 255 and streams samples 10 to 255. Stage n of the tag pipeline holds the
  // word whose feedback read was requested n cycles earlier.
  localparam int STAGES = 11;
  localparam logic [4:0] TARGET = 5'd20;
  localparam logic [4:0] NO_TERM = 5'd31;
  localparam logic [1:0] ROUTE_TARGET = 2'd3;

  logic [4:0]      selector [4];
  logic            selector_loaded;
  logic            selector_compared;
  logic [3:0]      selector_target;
  logic [3:0][3:0] selector_same;
  logic [2:0][4:0] slot_term;
  logic [3:0][1:0] route;
  logic [1:0]      slots_used;
  logic            matched;
  logic [2:0][4:0] pending_term;
  logic [3:0][1:0] pending_route;
  logic [1:0]      issue_band;
  logic            issue_target;
  logic            head_issue;
  logic            valid_issue;
  logic            first_issue;
  logic            last_issue;
  logic [STAGES:1] head_tag;
  logic [STAGES:1] valid_tag;
  logic [STAGES:1] first_tag;
  logic [STAGES:1] last_tag;
  logic [6:1]      target_tag;
  logic [10:1][1:0] band_tag;
  logic [7:0]      ref_count;
  logic [7:0]      ref_word;
  logic            ref_next;

  logic [127:0]    fb_q;
  logic [127:0]    fb_sample_q;
  logic [127:0]    ref_q;
  logic [30:0]     byte_squares [4][2];
  logic signed [12:0] cross_upper [4][2];
  logic signed [12:0] cross_lower [4][2];
  logic [31:0]     energy_parts [4][6];
  logic [31:0]     energy_level1_sum [4][2];
  logic [31:0]     energy_level1_carry [4][2];
  logic [31:0]     energy_level2_sum [4];
  logic [31:0]     energy_level2_carry [4];
  logic [31:0]     energy_level3_sum [4];
  logic [31:0]     energy_level3_carry [4];
  logic [16:0]     energy_low [4];
  logic [15:0]     energy_high_sum [4];
  logic [15:0]     energy_high_carry [4];
  logic [16:0]     energy_high [4];
  logic [3:0][14:0] energy_next;
  logic [3:0][14:0] energy;
  logic [14:0]     own_energy_next;
  logic [14:0]     own_energy;
  logic [3:0]      own_band;
  logic [3:0][14:0] energy_delayed;
  logic [31:0]     energy_square;
  logic [31:0]     sample_delay [4];
  logic [31:0]     history_sample [4];
  logic [1:0][3:0][14:0] history_energy;
  logic [14:0]     history_own_energy [2:3];
  logic [14:0]     quartic;
  logic [14:0]     history_quartic [1:3];
  logic [14:0]     history_other [2:3];
  logic [1:0][15:0] other_pair;
  logic [16:0]     other_total;
  logic [3:0]      other_band;
  logic [14:0]     other_energy [4];
  logic [127:0]    samples;
  logic [239:0]    factors;
  logic [3:0]      sample_select [3];
  logic [16:0]     factor_select [3];
  logic [3:0][1:0] term_route;
  logic [3:0][1:0] output_route;
  logic [31:0]     term [3];
  logic [31:0]     target;
  logic [31:0]     source [4];
  logic [3:0]      operand_enable;

  function automatic logic [15:0] clamp(input logic [15:0] value);
    return value == 16'h8000 ? 16'h8001 : value;
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Decode a term into its sample delay and factor source. Factor sources, by select bit: 0 unity, 1-4 the
  // energy of each band at delay 0, 5-8 at delay 1, 9-10 the own band at delay 2 and 3, 11-14 the quartic
  // envelope at delays 0 to 3, 15-16 the other-band envelope at delays 2 and 3.
  function automatic logic [20:0] term_decode(input logic [4:0] k, input logic [1:0] band);
    logic [3:0]  sample_bits;
    logic [16:0] factor_bits;
    logic [1:0]  other;
    sample_bits = '0;
    factor_bits = '0;
    if (k < 5'd4) begin
      sample_bits[k[1:0]] = 1'b1;
      factor_bits[0] = 1'b1;
    end else if (k < 5'd8) begin
      sample_bits[k[1:0]] = 1'b1;
      case (k[1:0])
        2'd0: factor_bits[1 + band] = 1'b1;
        2'd1: factor_bits[5 + band] = 1'b1;
        2'd2: factor_bits[9] = 1'b1;
        default: factor_bits[10] = 1'b1;
      endcase
    end else if (k < 5'd12) begin
      sample_bits[k[1:0]] = 1'b1;
      factor_bits[11 + int'(k[1:0])] = 1'b1;
    end else if (k < 5'd15) begin
      other = 2'(k - 5'd11) + band;
      sample_bits[0] = 1'b1;
      factor_bits[1 + other] = 1'b1;
    end else if (k < 5'd18) begin
      other = 2'(k - 5'd14) + band;
      sample_bits[1] = 1'b1;
      factor_bits[5 + other] = 1'b1;
    end else if (k < 5'd20) begin
      sample_bits[k[1:0]] = 1'b1;
      factor_bits[15 + k[0]] = 1'b1;
    end
    return {sample_bits, factor_bits};
  endfunction

  // Take the selectors with the pass start, compare them in the next cycle, and give each distinct basis term
  // its own slot in the cycle after, in operand order
  always_ff @(posedge clk) begin
    selector_loaded <= pass_start;
    if (pass_start) begin
      selector[0] <= pass_u0;
      selector[1] <= pass_v0;
      selector[2] <= pass_u1;
      selector[3] <= pass_v1;
    end
  end

  always_ff @(posedge clk) begin
    selector_compared <= selector_loaded;
    for (int o = 0; o < 4; o++) begin
      selector_target[o] <= selector[o] == TARGET;
      for (int p = 0; p < 4; p++)
        selector_same[o][p] <= selector[o] == selector[p];
    end
  end

  // A selector equal to an earlier one takes its slot. Equal selectors are either both the target or both not.
  always_comb begin
    slots_used = 2'd0;
    for (int s = 0; s < 3; s++)
      slot_term[s] = NO_TERM;
    for (int o = 0; o < 4; o++) begin
      route[o] = ROUTE_TARGET;
      matched = 1'b0;
      if (!selector_target[o]) begin
        for (int p = 0; p < o; p++) begin
          if (!matched && selector_same[o][p]) begin
            route[o] = route[p];
            matched = 1'b1;
          end
        end
        if (!matched) begin
          for (int s = 0; s < 3; s++) begin
            if (2'(s) == slots_used)
              slot_term[s] = selector[o];
          end
          route[o] = slots_used;
          slots_used = slots_used + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (selector_compared) begin
      pending_term <= slot_term;
      pending_route <= route;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      issue_band <= pass_subband;
      issue_target <= pass_v0 == TARGET || pass_v1 == TARGET || pass_u0 == TARGET || pass_u1 == TARGET;
    end
  end

  // Read feedback words 7 to 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_fb_req <= 1'b0;
      sub_fb_addr <= '0;
    end else if (pass_start) begin
      sub_fb_req <= 1'b1;
      sub_fb_addr <= 8'd7;
    end else if (sub_fb_req && sub_fb_addr != 8'd255) begin
      sub_fb_addr <= sub_fb_addr + 1'b1;
    end else begin
      sub_fb_req <= 1'b0;
      sub_fb_addr <= '0;
    end
  end

  assign sub_fb_write = 1'b0;

  // Tag each word and carry the tags along the pipeline
  assign head_issue = sub_fb_req && sub_fb_addr == 8'd7;
  assign valid_issue = sub_fb_req && sub_fb_addr >= 8'd10;
  assign first_issue = sub_fb_req && sub_fb_addr == 8'd10;
  assign last_issue = sub_fb_req && sub_fb_addr == 8'd255;

  // Tags need no reset, because reset lasts far longer than the pipeline and flushes it
  always_ff @(posedge clk) begin
    head_tag <= {head_tag[STAGES-1:1], head_issue};
    valid_tag <= {valid_tag[STAGES-1:1], valid_issue};
    first_tag <= {first_tag[STAGES-1:1], first_issue};
    last_tag <= {last_tag[STAGES-1:1], last_issue};
    target_tag <= {target_tag[5:1], issue_target};
    band_tag <= {band_tag[9:1], issue_band};
  end

  // Read the reference word of each streamed sample so that it arrives with its terms
  assign ref_next = valid_tag[6] && target_tag[6];
  assign ref_word = first_tag[6] ? 8'd10 : ref_count;

  always_ff @(posedge clk) begin
    ref_count <= ref_word + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_ref_req <= 1'b0;
      sub_ref_addr <= '0;
    end else begin
      sub_ref_req <= ref_next;
      sub_ref_addr <= ref_next ? ref_word : '0;
    end
  end

  assign sub_ref_write = 1'b0;

  // Register read data at the memories. The feedback word is registered twice, once for the squarers and once
  // for the sample delay, to halve its fanout. Both copies need the keep, because synthesis otherwise merges
  // the plain one into the kept one.
  always_ff @(posedge clk) begin
    ref_q <= sub_ref_rdata;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fb_q <= sub_fb_rdata;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fb_sample_q <= sub_fb_rdata;
  end

  // Square both parts of every band, taking the parts of each square
  for (genvar b = 0; b < 4; b++) begin : g_band
    squarer u_square_i (
      .clk          (clk),
      .value        (fb_q[32*b +: 16]),
      .byte_squares (byte_squares[b][0]),
      .cross_upper  (cross_upper[b][0]),
      .cross_lower  (cross_lower[b][0]),
      .square       ()
    );

    squarer u_square_q (
      .clk          (clk),
      .value        (fb_q[32*b+16 +: 16]),
      .byte_squares (byte_squares[b][1]),
      .cross_upper  (cross_upper[b][1]),
      .cross_lower  (cross_lower[b][1]),
      .square       ()
    );
  end

  // Add the six parts of each band energy in carry-save form and resolve the low half, so that the next cycle
  // holds only the high half add and the limit. The sum of two squares is below 2^31 + 1, so the parts can be
  // added modulo 2^32.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 2; n++) begin
        energy_parts[b][3*n] = {1'b0, byte_squares[b][n]};
        energy_parts[b][3*n+1] = {{6{cross_upper[b][n][12]}}, cross_upper[b][n], 13'd0};
        energy_parts[b][3*n+2] = {{10{cross_lower[b][n][12]}}, cross_lower[b][n], 9'd0};
        {energy_level1_sum[b][n], energy_level1_carry[b][n]} =
          compress(energy_parts[b][3*n], energy_parts[b][3*n+1], energy_parts[b][3*n+2]);
      end
      {energy_level2_sum[b], energy_level2_carry[b]} =
        compress(energy_level1_sum[b][0], energy_level1_carry[b][0], energy_level1_sum[b][1]);
      {energy_level3_sum[b], energy_level3_carry[b]} =
        compress(energy_level2_sum[b], energy_level2_carry[b], energy_level1_carry[b][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      energy_low[b] <= {1'b0, energy_level3_sum[b][15:0]} + {1'b0, energy_level3_carry[b][15:0]};
      energy_high_sum[b] <= energy_level3_sum[b][31:16];
      energy_high_carry[b] <= energy_level3_carry[b][31:16];
    end
  end

  // Resolve the high half with the low carry added in below its lowest bit, and limit the energy (bits 31:15)
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      energy_high[b] = {energy_high_sum[b], energy_low[b][16]} + {energy_high_carry[b], energy_low[b][16]};
      energy_next[b] = (energy_high[b][16] || energy_high[b][15]) ? 15'h7fff
                                                                  : {energy_high[b][14:1], energy_low[b][15]};
    end
  end

  // Pick the own band for its square with a band mask decoded a cycle ahead
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      own_band[b] <= band_tag[4] == 2'(b);
  end

  always_comb begin
    own_energy_next = '0;
    for (int b = 0; b < 4; b++)
      own_energy_next = own_energy_next | (energy_next[b] & {15{own_band[b]}});
  end

  always_ff @(posedge clk) begin
    energy <= energy_next;
    own_energy <= own_energy_next;
  end

  // Square the own band energy
  squarer u_square_energy (
    .clk          (clk),
    .value        ({1'b0, own_energy}),
    .byte_squares (),
    .cross_upper  (),
    .cross_lower  (),
    .square       (energy_square)
  );

  // Delay the own band sample to meet its envelopes
  always_ff @(posedge clk) begin
    sample_delay[0] <= fb_sample_q[32*band_tag[3] +: 32];
    for (int n = 1; n < 4; n++)
      sample_delay[n] <= sample_delay[n - 1];
    energy_delayed <= energy;
  end

  // Keep the history of the last four words
  always_ff @(posedge clk) begin
    history_sample[0] <= sample_delay[3];
    history_energy[0] <= energy_delayed;
    history_quartic[1] <= quartic;
    for (int n = 1; n < 4; n++)
      history_sample[n] <= history_sample[n - 1];
    for (int n = 2; n < 4; n++)
      history_quartic[n] <= history_quartic[n - 1];
    history_energy[1] <= history_energy[0];
    history_own_energy[2] <= history_energy[1][band_tag[9]];
    history_own_energy[3] <= history_own_energy[2];
    history_other[2] <= other_total > 17'd32767 ? 15'h7fff : other_total[14:0];
    history_other[3] <= history_other[2];
  end

  assign quartic = energy_square[29:15];

  // Sum the other bands in pairs two cycles ahead of their limit, with the band mask decoded a cycle before that
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      other_band[b] <= 2'(b) != band_tag[6];
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      other_energy[b] = other_band[b] ? energy_delayed[b] : '0;
  end

  always_ff @(posedge clk) begin
    other_pair[0] <= 16'(other_energy[0]) + 16'(other_energy[1]);
    other_pair[1] <= 16'(other_energy[2]) + 16'(other_energy[3]);
    other_total <= 17'(other_pair[0]) + 17'(other_pair[1]);
  end

  // Gather the slot inputs
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      samples[32*n +: 32] = history_sample[n];
      factors[15*n +: 15] = history_energy[0][n];
      factors[15*(n+4) +: 15] = history_energy[1][n];
    end
    factors[15*10 +: 15] = quartic;
    for (int n = 1; n < 4; n++)
      factors[15*(n+10) +: 15] = history_quartic[n];
    factors[15*8 +: 15] = history_own_energy[2];
    factors[15*9 +: 15] = history_own_energy[3];
    factors[15*14 +: 15] = history_other[2];
    factors[15*15 +: 15] = history_other[3];
  end

  // Switch the slots to the new pass when its first word reaches them
  always_ff @(posedge clk) begin
    if (head_tag[8]) begin
      for (int s = 0; s < 3; s++)
        {sample_select[s], factor_select[s]} <= term_decode(pending_term[s], issue_band);
      term_route <= pending_route;
    end
    if (head_tag[11])
      output_route <= term_route;
  end

  // Form three terms a cycle
  for (genvar s = 0; s < 3; s++) begin : g_slot
    basis_term u_term (
      .clk           (clk),
      .sample_select (sample_select[s]),
      .factor_select (factor_select[s]),
      .samples       (samples),
      .factors       (factors),
      .term          (term[s])
    );
  end

  // Clamp the target
  always_ff @(posedge clk) begin
    target[15:0] <= clamp(ref_q[32*band_tag[10] +: 16]);
    target[31:16] <= clamp(ref_q[32*band_tag[10]+16 +: 16]);
  end

  // Route terms and target to the operands
  assign source[0] = term[0];
  assign source[1] = term[1];
  assign source[2] = term[2];
  assign source[3] = target;

  // Zero every operand outside a valid cycle, so that the lanes need no gate of their own. Each operand has its
  // own copy of the enable to cut the fanout, and the keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++)
      operand_enable[o] <= valid_tag[STAGES - 1];
  end

  always_ff @(posedge clk) begin
    op_u0 <= operand_enable[0] ? source[output_route[0]] : '0;
    op_v0 <= operand_enable[1] ? source[output_route[1]] : '0;
    op_u1 <= operand_enable[2] ? source[output_route[2]] : '0;
    op_v1 <= operand_enable[3] ? source[output_route[3]] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
    end else begin
      op_valid <= valid_tag[STAGES];
      op_first <= first_tag[STAGES];
      op_last <= last_tag[STAGES];
    end
  end

endmodule
