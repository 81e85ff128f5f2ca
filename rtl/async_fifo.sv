// Dual-clock FIFO

module async_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 16
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_enable,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_enable,
  output logic [WIDTH-1:0]       read_data,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] read_level
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int HOLD_CYCLES = 16;

  logic [WIDTH-1:0]       store [DEPTH];

  logic [INDEX:0]         write_pointer;
  logic [INDEX:0]         write_pointer_next;
  logic [INDEX:0]         write_gray;
  logic [INDEX:0]         read_gray_synced;
  logic [HOLD_CYCLES-2:0] write_hold;
  logic                   write_push;

  logic [INDEX:0]         read_pointer;
  logic [INDEX:0]         read_pointer_next;
  logic [INDEX:0]         read_gray;
  logic [INDEX:0]         write_gray_synced;
  logic [INDEX:0]         write_pointer_synced;
  logic [HOLD_CYCLES-2:0] read_hold;
  logic                   read_pop;

  // Write side

  sync_2ff #(
    .WIDTH (INDEX + 1)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[INDEX:INDEX-1], read_gray_synced[INDEX-2:0]};
  assign write_push = write_rst_n && write_enable && !full;
  assign write_pointer_next = write_pointer + 1'b1;

  // Count cycles in reset
  always_ff @(posedge write_clk) begin
    if (write_rst_n)
      write_hold <= '0;
    else
      write_hold <= {write_hold[HOLD_CYCLES-3:0], 1'b1};
  end

  // Clear the pointer in the 16th cycle of reset, when the read side has stopped too. Clearing it at once would
  // let a read side that is still running see the fill jump.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n && write_hold[HOLD_CYCLES-2]) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Leave the reset out of the word enables. A word written in reset lands beyond the published pointer, so it
  // is never read, and the reset net stays off the enables of the whole store.
  always_ff @(posedge write_clk) begin
    if (write_enable && !full)
      store[write_pointer[INDEX-1:0]] <= write_data;
  end

  // Read side

  sync_2ff #(
    .WIDTH (INDEX + 1)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // Convert the synchronized pointer to binary
  always_comb begin
    for (int i = 0; i <= INDEX; i++)
      write_pointer_synced[i] = ^(write_gray_synced >> i);
  end

  assign empty = read_gray == write_gray_synced;
  assign read_level = write_pointer_synced - read_pointer;
  assign read_data = store[read_pointer[INDEX-1:0]];
  assign read_pop = read_rst_n && read_enable && !empty;
  assign read_pointer_next = read_pointer + 1'b1;

  // Count cycles in reset
  always_ff @(posedge read_clk) begin
    if (read_rst_n)
      read_hold <= '0;
    else
      read_hold <= {read_hold[HOLD_CYCLES-3:0], 1'b1};
  end

  // Clear the pointer in the 16th cycle of reset
  always_ff @(posedge read_clk) begin
    if (!read_rst_n && read_hold[HOLD_CYCLES-2]) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
