// Feedback capture

module fb_capture (
  input  logic         clk_orx,
  input  logic         orx_rst_n,
  input  logic         orx_tx_rst_n,
  input  logic [63:0]  fb_data,
  input  logic         fb_valid,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_orx_rst_n,

  input  logic         start,
  input  logic         cancel,
  input  logic         ref_started,
  input  logic [11:0]  offset,
  input  logic         offset_written,
  output logic         done,
  output logic         broken,
  output logic         align_stale,
  output logic [15:0]  drop_count,

  output logic         raw_req,
  output logic         raw_write,
  output logic [7:0]   raw_addr,
  output logic [127:0] raw_wdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;
  localparam logic [1:0] TAKE = 2'd3;

  logic [63:0]  port_data;
  logic         port_valid;
  logic         port_open;
  logic         write_rst_n;
  logic         entry_valid;
  logic         fifo_full;

  logic [15:0]  drop_binary;
  logic [15:0]  drop_next;
  logic [15:0]  drop_gray;
  logic [15:0]  drop_gray_synced;
  logic [15:0]  drop_synced_binary;
  logic         dropped;

  logic         read_rst_n;
  logic         running;
  logic         underflow;
  logic         popping;
  logic [64:0]  fifo_word;
  logic         fifo_empty;
  logic [4:0]   fifo_level;
  logic [63:0]  word_data;
  logic         word_valid;

  logic [1:0]   state;
  logic [10:0]  skip_count;
  logic         skip_done;
  logic         odd_offset;
  logic [31:0]  held_sample;
  logic [63:0]  pair;
  logic         take;
  logic [8:0]   pair_count;
  logic [63:0]  low_pair;
  logic         write_word;
  logic         last_request;
  logic         last_written;
  logic         fault;

  // Port registers
  always_ff @(posedge clk_orx) begin
    port_data <= fb_data;
    port_valid <= fb_valid;
    port_open <= write_rst_n;
  end

  // Write every cycle, with the valid bit as bit 64. A word sampled while the write side was in reset is
  // written as invalid.
  assign write_rst_n = orx_rst_n && orx_tx_rst_n;
  assign entry_valid = port_valid && port_open;

  async_fifo #(
    .WIDTH (65),
    .DEPTH (16)
  ) u_fifo (
    .write_clk    (clk_orx),
    .write_rst_n  (write_rst_n),
    .write_enable (1'b1),
    .write_data   ({entry_valid, port_data}),
    .full         (fifo_full),
    .read_clk     (clk),
    .read_rst_n   (read_rst_n),
    .read_enable  (running),
    .read_data    (fifo_word),
    .empty        (fifo_empty),
    .read_level   (fifo_level)
  );

  // Count dropped words in Gray code
  assign drop_next = drop_binary + 1'b1;

  always_ff @(posedge clk_orx) begin
    if (!orx_rst_n) begin
      drop_binary <= '0;
      drop_gray <= '0;
    end else if (write_rst_n && fifo_full && entry_valid) begin
      drop_binary <= drop_next;
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (16)
  ) u_drop_sync (
    .clk (clk),
    .d   (drop_gray),
    .q   (drop_gray_synced)
  );

  // Convert to binary by a prefix XOR in four levels, not a chain of fifteen
  always_comb begin
    drop_synced_binary = drop_gray_synced;
    for (int span = 1; span < 16; span = span * 2)
      drop_synced_binary = drop_synced_binary ^ (drop_synced_binary >> span);
  end

  always_ff @(posedge clk) begin
    drop_count <= drop_synced_binary;
    dropped <= drop_synced_binary != drop_count;
  end

  // Prime the read side at a fill of 4, then read every cycle
  assign read_rst_n = rst_n && tx_orx_rst_n;
  assign underflow = running && fifo_empty;

  always_ff @(posedge clk) begin
    if (!read_rst_n || underflow)
      running <= 1'b0;
    else if (fifo_level >= 5'd4)
      running <= 1'b1;
  end

  // Load only on a read, so that an entry still being written is never sampled
  assign popping = read_rst_n && running && !fifo_empty;

  always_ff @(posedge clk) begin
    if (popping)
      word_data <= fifo_word[63:0];
    word_valid <= popping && fifo_word[64];
  end

  // A dropped word moves the latency as a reset does, so it marks the alignment stale too
  always_ff @(posedge clk) begin
    if (!read_rst_n || underflow || dropped)
      align_stale <= 1'b1;
    else if (offset_written)
      align_stale <= 1'b0;
  end

  // Capture sequence
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      state <= IDLE;
    end else if (start) begin
      state <= ARMED;
    end else begin
      case (state)
        ARMED:
          if (ref_started)
            state <= SKIP;
        SKIP:
          if (word_valid && skip_done)
            state <= TAKE;
        TAKE:
          if (take && &pair_count)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // Skip whole words, then one sample more for an odd offset
  assign skip_done = skip_count == '0;

  always_ff @(posedge clk) begin
    if (start) begin
      skip_count <= offset[11:1];
      odd_offset <= offset[0];
    end else if (state == SKIP && word_valid && !skip_done) begin
      skip_count <= skip_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      held_sample <= word_data[63:32];
  end

  assign pair = odd_offset ? {word_data[31:0], held_sample} : word_data;
  assign take = word_valid && (state == TAKE || (state == SKIP && skip_done && !odd_offset));
  assign write_word = rst_n && take && pair_count[0];

  always_ff @(posedge clk) begin
    if (start)
      pair_count <= '0;
    else if (take)
      pair_count <= pair_count + 1'b1;
  end

  // Pack two pairs into one word
  always_ff @(posedge clk) begin
    if (take && !pair_count[0])
      low_pair <= pair;
  end

  always_ff @(posedge clk) begin
    raw_req <= write_word;
    raw_write <= write_word;
    raw_addr <= write_word ? pair_count[8:1] : '0;
    raw_wdata <= write_word ? {pair, low_pair} : '0;
  end

  // Report the last write and any fault seen since the start
  assign fault = !read_rst_n || underflow || dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_request <= 1'b0;
      last_written <= 1'b0;
      done <= 1'b0;
      broken <= 1'b0;
    end else begin
      last_request <= write_word && &pair_count;
      last_written <= last_request;
      done <= last_written;
      if (start)
        broken <= 1'b0;
      else if (state != IDLE && fault)
        broken <= 1'b1;
    end
  end

endmodule
