// Polyphase analysis bank

module analysis_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         stream,
  output logic         done,
  input  logic [255:0] prototype,
  output logic         raw_ref_req,
  output logic         raw_ref_write,
  output logic [7:0]   raw_ref_addr,
  input  logic [127:0] raw_ref_rdata,
  output logic         raw_fb_req,
  output logic         raw_fb_write,
  output logic [7:0]   raw_fb_addr,
  input  logic [127:0] raw_fb_rdata,
  output logic         sub_ref_req,
  output logic         sub_ref_write,
  output logic [7:0]   sub_ref_addr,
  output logic [127:0] sub_ref_wdata,
  output logic         sub_fb_req,
  output logic         sub_fb_write,
  output logic [7:0]   sub_fb_addr,
  output logic [127:0] sub_fb_wdata
);

  // The count runs from 0 in the cycle after start. Word w is read at count 8w, block m multiplies at counts
  // 8m + 4 to 8m + 11, and its subband word is written at count 8m + 17.
  localparam logic [11:0] LAST_READ_COUNT = 12'd2039;
  localparam logic [11:0] FIRST_WRITE_COUNT = 12'd16;
  localparam logic [11:0] LAST_WRITE_COUNT = 12'd2056;
  localparam logic [11:0] DONE_COUNT = 12'd2058;
  localparam int BAND_WIDTH = 37;
  localparam int LOW_WIDTH = 21;

  logic                         running;
  logic                         stream_q;
  logic [11:0]                  count;
  logic                         read_next;
  logic                         write_early;
  logic [3:0]                   write_ref;
  logic [3:0]                   write_fb;
  logic [11:0]                  tap_count;
  logic [2:0]                   tap_phase [8];
  logic [7:0]                   tap_block;
  logic signed [15:0]           taps [32];
  logic signed [15:0]           tap [8];
  logic [127:0]                 raw_ref_q;
  logic [127:0]                 raw_fb_q;
  logic [127:0]                 window [8];
  logic signed [31:0]           product_i [4];
  logic signed [31:0]           product_q [4];
  logic [BAND_WIDTH-1:0]        term [8][4];
  logic [BAND_WIDTH-1:0]        band_sum [8];
  logic [BAND_WIDTH-1:0]        band_carry [8];
  logic [BAND_WIDTH-1:0]        base_sum [8];
  logic [BAND_WIDTH-1:0]        base_carry [8];
  logic [BAND_WIDTH-1:0]        level1_sum [8][2];
  logic [BAND_WIDTH-1:0]        level1_carry [8][2];
  logic [BAND_WIDTH-1:0]        level2_sum [8];
  logic [BAND_WIDTH-1:0]        level2_carry [8];
  logic [LOW_WIDTH:0]           low_part [8];
  logic [BAND_WIDTH-1:LOW_WIDTH] high_sum [8];
  logic [BAND_WIDTH-1:LOW_WIDTH] high_carry [8];
  logic [BAND_WIDTH-LOW_WIDTH:0] high_total [8];
  logic signed [BAND_WIDTH-1:15] band_scaled [8];
  logic [127:0]                 subband_word;
  logic [2:0]                   phase [8];
  logic [2:0]                   phase_next [8];
  logic [7:0]                   window_load;
  logic [7:0]                   product_first;

  function automatic logic [15:0] saturate(input logic signed [BAND_WIDTH-1:15] value);
    if (value > (BAND_WIDTH-15)'(32767))
      return 16'h7fff;
    else if (value < -(BAND_WIDTH-15)'(32768))
      return 16'h8000;
    else
      return value[30:15];
  endfunction

  // Add three vectors without carry propagation, returning the carries one place up
  function automatic logic [2*BAND_WIDTH-1:0] compress(input logic [BAND_WIDTH-1:0] a, input logic [BAND_WIDTH-1:0] b,
                                                       input logic [BAND_WIDTH-1:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Sequence one stream
  assign read_next = running && count[2:0] == 3'd7 && count <= LAST_READ_COUNT;
  assign write_early = !start && running && count[2:0] == 3'd7 && count >= FIRST_WRITE_COUNT - 1'b1
                       && count <= LAST_WRITE_COUNT - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      running <= start || (running && count != DONE_COUNT);
      done <= running && count == DONE_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= '0;
      stream_q <= stream;
    end else if (running) begin
      count <= count + 1'b1;
    end
  end

  // Issue raw reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_ref_req <= 1'b0;
      raw_ref_addr <= '0;
      raw_fb_req <= 1'b0;
      raw_fb_addr <= '0;
    end else begin
      raw_ref_req <= start ? !stream : read_next && !stream_q;
      raw_ref_addr <= read_next && !stream_q && !start ? count[10:3] + 1'b1 : '0;
      raw_fb_req <= start ? stream : read_next && stream_q;
      raw_fb_addr <= read_next && stream_q && !start ? count[10:3] + 1'b1 : '0;
    end
  end

  assign raw_ref_write = 1'b0;
  assign raw_fb_write = 1'b0;

  // Register read data at the memory
  always_ff @(posedge clk) begin
    raw_ref_q <= raw_ref_rdata;
    raw_fb_q <= raw_fb_rdata;
  end

  // Copy the phase of the count eight times to keep the fanout of the window, tap and accumulator controls local.
  // Each copy counts on its own, so that synthesis cannot merge the copies.
  always_comb begin
    for (int a = 0; a < 8; a++)
      phase_next[a] = start ? 3'd0 : phase[a] + 3'(running);
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      phase[a] <= phase_next[a];
      window_load[a] <= phase_next[a] == 3'd3;
      product_first[a] <= phase[a] == 3'd5;
    end
  end

  // Rotate the window once a cycle. At phase 3 take the new word in place of the oldest and hold the others.
  always_ff @(posedge clk) begin
    window[0] <= window_load[0] ? (stream_q ? raw_fb_q : raw_ref_q) : window[1];
    for (int i = 1; i < 7; i++)
      window[i] <= window_load[i] ? window[i] : window[i + 1];
    window[7] <= window_load[7] ? window[7] : window[0];
  end

  // Unfold the symmetric prototype
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      taps[k] = prototype[16*k +: 16];
      taps[31 - k] = prototype[16*k +: 16];
    end
  end

  // Select the taps of the next cycle and zero those that fall before the capture. Every multiplier has a tap
  // register of its own, selected by its own phase copy, to halve the fanout into the partial products.
  assign tap_count = count - 12'd3;
  assign tap_block = tap_count[10:3];

  always_comb begin
    for (int a = 0; a < 8; a++)
      tap_phase[a] = phase[a] + 3'd5;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      if ({5'd0, tap_phase[a]} > tap_block)
        tap[a] <= '0;
      else
        tap[a] <= taps[{tap_phase[a], 2'd3 - 2'(a % 4)}];
    end
  end

  // Multiply the four samples of one word by their taps
  for (genvar j = 0; j < 4; j++) begin : g_multiplier
    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_i (
      .clk     (clk),
      .a       (window[0][32*j +: 16]),
      .b       (tap[j]),
      .product (product_i[j])
    );

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_q (
      .clk     (clk),
      .a       (window[0][32*j+16 +: 16]),
      .b       (tap[j + 4]),
      .product (product_q[j])
    );
  end

  // Accumulate every band directly from the products, in carry-save form, so that the loop has no carry chain.
  // Branch k takes the products of sample position 3 - k, and band b weights branch k by (-j)^(b k). A negative
  // weight adds the inverted product, and the start value holds the eight missing ones a block as well as half
  // an output step for rounding. Accumulator 2b holds the in-phase part of band b and 2b + 1 its quadrature part.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [BAND_WIDTH-1:0] branch_i;
      logic [BAND_WIDTH-1:0] branch_q;
      branch_i = BAND_WIDTH'(product_i[3 - k]);
      branch_q = BAND_WIDTH'(product_q[3 - k]);
      term[0][k] = branch_i;
      term[1][k] = branch_q;
      term[4][k] = k[0] ? ~branch_i : branch_i;
      term[5][k] = k[0] ? ~branch_q : branch_q;
      if (k[0]) begin
        term[2][k] = k[1] ? ~branch_q : branch_q;
        term[3][k] = k[1] ? branch_i : ~branch_i;
        term[6][k] = k[1] ? branch_q : ~branch_q;
        term[7][k] = k[1] ? ~branch_i : branch_i;
      end else begin
        term[2][k] = k[1] ? ~branch_i : branch_i;
        term[3][k] = k[1] ? ~branch_q : branch_q;
        term[6][k] = k[1] ? ~branch_i : branch_i;
        term[7][k] = k[1] ? ~branch_q : branch_q;
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      base_sum[a] = product_first[a] ? BAND_WIDTH'(a < 2 ? 16384 : 16400) : band_sum[a];
      base_carry[a] = product_first[a] ? '0 : band_carry[a];
      {level1_sum[a][0], level1_carry[a][0]} = compress(base_sum[a], base_carry[a], term[a][0]);
      {level1_sum[a][1], level1_carry[a][1]} = compress(term[a][1], term[a][2], term[a][3]);
      {level2_sum[a], level2_carry[a]} = compress(level1_sum[a][0], level1_carry[a][0], level1_sum[a][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++)
      {band_sum[a], band_carry[a]} <= compress(level2_sum[a], level2_carry[a], level1_carry[a][1]);
  end

  // Resolve the completed bands over two cycles, low part first
  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      low_part[a] <= {1'b0, band_sum[a][LOW_WIDTH-1:0]} + {1'b0, band_carry[a][LOW_WIDTH-1:0]};
      high_sum[a] <= band_sum[a][BAND_WIDTH-1:LOW_WIDTH];
      high_carry[a] <= band_carry[a][BAND_WIDTH-1:LOW_WIDTH];
    end
  end

  // Add the low carry in below the lowest bit, so that the high part is one plain two-input add
  always_comb begin
    for (int a = 0; a < 8; a++)
      high_total[a] = {high_sum[a], low_part[a][LOW_WIDTH]} + {high_carry[a], low_part[a][LOW_WIDTH]};
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++)
      band_scaled[a] <= {high_total[a][BAND_WIDTH-LOW_WIDTH:1], low_part[a][LOW_WIDTH-1:15]};
  end

  // Scale to 16 bits and saturate
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      subband_word[32*b +: 16] = saturate(band_scaled[2*b]);
      subband_word[32*b+16 +: 16] = saturate(band_scaled[2*b+1]);
    end
  end

  // Decide a cycle ahead which memory takes the next word, in one copy per subband to spread the data gating.
  // The keep stops synthesis from merging the copies.
  for (genvar b = 0; b < 4; b++) begin : g_write
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ref[b] <= 1'b0;
        write_fb[b] <= 1'b0;
      end else begin
        write_ref[b] <= write_early && !stream_q;
        write_fb[b] <= write_early && stream_q;
      end
    end
  end

  // Write the subband word. Address and data need no reset, because they are zero from the second reset cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_ref_req <= 1'b0;
      sub_fb_req <= 1'b0;
    end else begin
      sub_ref_req <= write_ref[0];
      sub_fb_req <= write_fb[0];
    end
  end

  always_ff @(posedge clk) begin
    sub_ref_addr <= write_ref[0] ? count[10:3] - 8'd2 : '0;
    sub_fb_addr <= write_fb[0] ? count[10:3] - 8'd2 : '0;
    for (int b = 0; b < 4; b++) begin
      sub_ref_wdata[32*b +: 32] <= write_ref[b] ? subband_word[32*b +: 32] : '0;
      sub_fb_wdata[32*b +: 32] <= write_fb[b] ? subband_word[32*b +: 32] : '0;
    end
  end

  assign sub_ref_write = sub_ref_req;
  assign sub_fb_write = sub_fb_req;

endmodule
