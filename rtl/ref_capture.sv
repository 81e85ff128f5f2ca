// Reference capture

module ref_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  ref_data,
  input  logic         ref_valid,

  input  logic         start,
  input  logic         cancel,
  output logic         first_pair,
  output logic         done,

  output logic         raw_req,
  output logic         raw_write,
  output logic [7:0]   raw_addr,
  output logic [127:0] raw_wdata
);

  logic [63:0]  port_data;
  logic         port_valid;
  logic         active;
  logic [8:0]   pair_count;
  logic [63:0]  low_pair;
  logic         take;
  logic         write_word;
  logic         last_request;
  logic         last_written;

  // Port registers
  always_ff @(posedge clk) begin
    port_data <= ref_data;
    port_valid <= ref_valid;
  end

  assign take = active && port_valid;
  assign write_word = rst_n && take && pair_count[0];

  // Capture window
  always_ff @(posedge clk) begin
    if (!rst_n || cancel)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (take && &pair_count)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      pair_count <= '0;
    else if (take)
      pair_count <= pair_count + 1'b1;
  end

  // Pack two pairs into one word
  always_ff @(posedge clk) begin
    if (take && !pair_count[0])
      low_pair <= port_data;
  end

  always_ff @(posedge clk) begin
    raw_req <= write_word;
    raw_write <= write_word;
    raw_addr <= write_word ? pair_count[8:1] : '0;
    raw_wdata <= write_word ? {port_data, low_pair} : '0;
  end

  // Report the first pair and the last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pair <= 1'b0;
      last_request <= 1'b0;
      last_written <= 1'b0;
      done <= 1'b0;
    end else begin
      first_pair <= take && pair_count == '0;
      last_request <= write_word && &pair_count;
      last_written <= last_request;
      done <= last_written;
    end
  end

endmodule
