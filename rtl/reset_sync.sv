// Reset synchronizer

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_edge_n
);

  logic first_stage;
  logic second_stage;
  logic edge_stage;

  if (ASYNC_ASSERT) begin : g_own
    // Assert at once and release through two flops
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
      end
    end

    // Copy that asserts on a clock edge
    // Registers whose outputs leave the block take it. It follows the second stage, so the first stage keeps a
    // single load, and it falls at the first edge after the pin falls and rises one edge after the second stage.
    always_ff @(posedge clk) begin
      edge_stage <= second_stage;
    end
  end else begin : g_foreign
    // Assert and release through two flops, so every register of this domain sees the same edge
    always_ff @(posedge clk) begin
      first_stage <= rst_in_n;
      second_stage <= first_stage;
    end

    assign edge_stage = second_stage;
  end

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_stage;
  assign rst_edge_n = test_mode ? rst_in_n : edge_stage;

endmodule
