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
  localparam int ACC_WIDTH = 35;

  logic                         running;
  logic                         stream_q;
  logic [11:0]                  count;
  logic                         read_next;
  logic                         write_next;
  logic [11:0]                  tap_count;
  logic [2:0]                   tap_phase;
  logic [7:0]                   tap_block;
  logic signed [15:0]           taps [32];
  logic signed [15:0]           tap_q [4];
  logic [127:0]                 raw_ref_q;
  logic [127:0]                 raw_fb_q;
  logic [127:0]                 window [8];
  logic signed [31:0]           product_i [4];
  logic signed [31:0]           product_q [4];
  logic signed [ACC_WIDTH-1:0]  acc_i [4];
  logic signed [ACC_WIDTH-1:0]  acc_q [4];
  logic signed [ACC_WIDTH:0]    sum02_i;
  logic signed [ACC_WIDTH:0]    sum02_q;
  logic signed [ACC_WIDTH:0]    diff02_i;
  logic signed [ACC_WIDTH:0]    diff02_q;
  logic signed [ACC_WIDTH:0]    sum13_i;
  logic signed [ACC_WIDTH:0]    sum13_q;
  logic signed [ACC_WIDTH:0]    diff13_i;
  logic signed [ACC_WIDTH:0]    diff13_q;
  logic signed [ACC_WIDTH+1:0]  band_i [4];
  logic signed [ACC_WIDTH+1:0]  band_q [4];
  logic [127:0]                 subband_word;
  logic                         product_first;
  logic signed [ACC_WIDTH-1:0]  acc_start [4];

  function automatic logic [15:0] scale_saturate(input logic signed [ACC_WIDTH+1:0] value);
    logic signed [ACC_WIDTH+1:0] rounded;
    rounded = value >>> 15;
    if (rounded > (ACC_WIDTH+2)'(32767))
      return 16'h7fff;
    else if (rounded < -(ACC_WIDTH+2)'(32768))
      return 16'h8000;
    else
      return rounded[15:0];
  endfunction

  assign acc_start[0] = ACC_WIDTH'(16384);
  assign acc_start[1] = '0;
  assign acc_start[2] = '0;
  assign acc_start[3] = '0;

  // Sequence one stream
  assign read_next = running && count[2:0] == 3'd7 && count <= LAST_READ_COUNT;
  assign write_next = running && count[2:0] == 3'd0 && count >= FIRST_WRITE_COUNT && count <= LAST_WRITE_COUNT;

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

  // Rotate the window once a cycle and take the new word in place of the oldest at phase 7
  always_ff @(posedge clk) begin
    if (count[2:0] == 3'd3) begin
      window[0] <= stream_q ? raw_fb_q : raw_ref_q;
    end else begin
      for (int i = 0; i < 7; i++)
        window[i] <= window[i + 1];
      window[7] <= window[0];
    end
  end

  // Unfold the symmetric prototype
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      taps[k] = prototype[16*k +: 16];
      taps[31 - k] = prototype[16*k +: 16];
    end
  end

  // Select the taps of the next cycle and zero those that fall before the capture
  assign tap_count = count - 12'd3;
  assign tap_phase = count[2:0] + 3'd5;
  assign tap_block = tap_count[10:3];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if ({5'd0, tap_phase} > tap_block)
        tap_q[j] <= '0;
      else
        tap_q[j] <= taps[{tap_phase, 2'd3 - 2'(j)}];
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
      .b       (tap_q[j]),
      .product (product_i[j])
    );

    pipelined_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_multiplier_q (
      .clk     (clk),
      .a       (window[0][32*j+16 +: 16]),
      .b       (tap_q[j]),
      .product (product_q[j])
    );
  end

  // Accumulate the polyphase sums, sample position j feeding branch 3 - j. Branch 0 starts from half an output
  // step, because it enters every band with weight 1, and so rounds all four bands.
  always_ff @(posedge clk) begin
    product_first <= count[2:0] == 3'd5;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      acc_i[3 - j] <= (product_first ? acc_start[3 - j] : acc_i[3 - j]) + ACC_WIDTH'(product_i[j]);
      acc_q[3 - j] <= (product_first ? acc_start[3 - j] : acc_q[3 - j]) + ACC_WIDTH'(product_q[j]);
    end
  end

  // Form the first DFT butterflies from the completed sums
  always_ff @(posedge clk) begin
    sum02_i <= acc_i[0] + acc_i[2];
    sum02_q <= acc_q[0] + acc_q[2];
    diff02_i <= acc_i[0] - acc_i[2];
    diff02_q <= acc_q[0] - acc_q[2];
    sum13_i <= acc_i[1] + acc_i[3];
    sum13_q <= acc_q[1] + acc_q[3];
    diff13_i <= acc_i[1] - acc_i[3];
    diff13_q <= acc_q[1] - acc_q[3];
  end

  // Form the four bands, rotating the odd difference by -j and +j
  always_ff @(posedge clk) begin
    band_i[0] <= sum02_i + sum13_i;
    band_q[0] <= sum02_q + sum13_q;
    band_i[1] <= diff02_i + diff13_q;
    band_q[1] <= diff02_q - diff13_i;
    band_i[2] <= sum02_i - sum13_i;
    band_q[2] <= sum02_q - sum13_q;
    band_i[3] <= diff02_i - diff13_q;
    band_q[3] <= diff02_q + diff13_i;
  end

  // Scale to 16 bits and saturate
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      subband_word[32*b +: 16] = scale_saturate(band_i[b]);
      subband_word[32*b+16 +: 16] = scale_saturate(band_q[b]);
    end
  end

  // Write the subband word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_ref_req <= 1'b0;
      sub_ref_addr <= '0;
      sub_ref_wdata <= '0;
      sub_fb_req <= 1'b0;
      sub_fb_addr <= '0;
      sub_fb_wdata <= '0;
    end else begin
      sub_ref_req <= write_next && !stream_q;
      sub_ref_addr <= write_next && !stream_q ? count[10:3] - 8'd2 : '0;
      sub_ref_wdata <= write_next && !stream_q ? subband_word : '0;
      sub_fb_req <= write_next && stream_q;
      sub_fb_addr <= write_next && stream_q ? count[10:3] - 8'd2 : '0;
      sub_fb_wdata <= write_next && stream_q ? subband_word : '0;
    end
  end

  assign sub_ref_write = sub_ref_req;
  assign sub_fb_write = sub_fb_req;

endmodule
