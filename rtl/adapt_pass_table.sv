// Gram build pass table

module adapt_pass_table (
  input  logic       clk,
  input  logic       restart,
  input  logic       advance,
  output logic [4:0] u0,
  output logic [4:0] v0,
  output logic [4:0] u1,
  output logic [4:0] v1,
  output logic [7:0] address0,
  output logic [7:0] address1,
  output logic       diagonal,
  output logic       last
);

  localparam logic [4:0] TARGET = 5'd20;
  localparam logic [7:0] CROSS_BASE = 8'd210;

  logic [4:0] row;
  logic [4:0] column;
  logic       cross_pair;
  logic [7:0] triangle;
  logic       row_end;

  // Select the entries of the current pass
  assign u0 = cross_pair ? row - 5'd2 : row;
  assign v0 = cross_pair ? TARGET : column;
  assign u1 = row;
  assign v1 = cross_pair ? TARGET : column + 5'd1;

  assign address0 = cross_pair ? CROSS_BASE + {3'd0, u0} : triangle;
  assign address1 = (v1 == TARGET) ? CROSS_BASE + {3'd0, row} : triangle + 8'd1;

  assign diagonal = !cross_pair && (column == row);
  assign row_end = !cross_pair && (v1 >= 5'd19);
  assign last = row_end && (row == 5'd19);

  // Walk rows in order, with each cross_pair-row pair after the row that completes it
  always_ff @(posedge clk) begin
    if (restart) begin
      row <= 5'd0;
      column <= 5'd0;
      cross_pair <= 1'b0;
      triangle <= 8'd0;
    end else if (advance) begin
      if (cross_pair) begin
        cross_pair <= 1'b0;
        row <= row + 5'd1;
        column <= row + 5'd1;
      end else if (row_end && row[1:0] == 2'd2) begin
        cross_pair <= 1'b1;
        triangle <= triangle + 8'd2;
      end else if (row_end) begin
        row <= row + 5'd1;
        column <= row + 5'd1;
        triangle <= triangle + ((v1 == TARGET) ? 8'd1 : 8'd2);
      end else begin
        column <= column + 5'd2;
        triangle <= triangle + 8'd2;
      end
    end
  end

endmodule
