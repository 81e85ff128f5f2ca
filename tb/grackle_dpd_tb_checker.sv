// Grackle-DPD port rule checker

`timescale 1ns / 1ps

module grackle_dpd_tb_checker (
  input  logic        armed,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        clk_ctl,
  input  logic        rst_ctl_n,
  input  logic        pkt_in_ready,
  input  logic [31:0] pkt_out_data,
  input  logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  input  logic [63:0] coef_data,
  input  logic [6:0]  coef_addr,
  input  logic        coef_strobe,
  output int          error_count
);

  int tx_low_edges = 0;
  int tx_high_edges = 0;
  int tx_last_low_edges = 0;
  int ctl_low_edges = 0;
  int ctl_high_edges = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;
  int tx_reset_edges = 0;

  initial error_count = 0;

  task automatic report(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Count clk_ctl edges since each reset changed
  always @(posedge clk_ctl) begin
    if (!rst_tx_n) begin
      tx_low_edges++;
      tx_high_edges = 0;
    end else begin
      if (tx_high_edges == 0) begin
        tx_last_low_edges = tx_low_edges;
      end
      tx_low_edges = 0;
      tx_high_edges++;
    end
    if (!rst_ctl_n) begin
      ctl_low_edges++;
      ctl_high_edges = 0;
    end else begin
      ctl_low_edges = 0;
      ctl_high_edges++;
    end

    if (armed) begin
      // Check that the link takes nothing after a reset has taken effect in clk_ctl. rst_ctl_n takes effect at
      // the first edge after it falls, so pkt_in_ready must be low at the second and every later edge of the
      // reset. pkt_out_valid may still be high at the second.
      if (pkt_in_ready && !rst_ctl_n && ctl_low_edges >= 2) begin
        report($sformatf("pkt_in_ready high at clk_ctl edge %0d of rst_ctl_n", ctl_low_edges));
      end
      if (pkt_in_ready && rst_ctl_n && ctl_high_edges == 1) begin
        report("pkt_in_ready high in the first clk_ctl cycle after rst_ctl_n released, before its synchronizer");
      end
      if (pkt_in_ready && !rst_tx_n && tx_low_edges >= 4) begin
        report($sformatf("pkt_in_ready high %0d clk_ctl edges after rst_tx_n asserted", tx_low_edges));
      end
      if (pkt_in_ready && rst_tx_n && tx_high_edges == 1 && tx_last_low_edges >= 3) begin
        report("pkt_in_ready high in the first clk_ctl cycle after rst_tx_n released, before its synchronizer");
      end
      if (pkt_out_valid && !rst_ctl_n && ctl_low_edges >= 3) begin
        report("pkt_out_valid high while rst_ctl_n is asserted");
      end

      // Check that an offered response word is held until taken
      if (held_valid && rst_ctl_n) begin
        if (!pkt_out_valid) begin
          report("pkt_out_valid fell before the word was taken");
        end else if (pkt_out_data !== held_data) begin
          report($sformatf("pkt_out_data changed from %08h to %08h before it was taken", held_data, pkt_out_data));
        end
      end

      // Check for unknown control outputs
      if (rst_ctl_n && ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))) begin
        report("pkt_in_ready or pkt_out_valid unknown");
      end
      if (rst_ctl_n && pkt_out_valid === 1'b1 && $isunknown(pkt_out_data)) begin
        report("pkt_out_data unknown while valid");
      end
    end

    held_valid = rst_ctl_n && pkt_out_valid === 1'b1 && pkt_out_ready !== 1'b1;
    held_data = pkt_out_data;
  end

  // Check the coefficient port around rst_tx_n. The port registers take rst_tx_n at the first clk_tx edge after it
  // falls, so the strobe is low from the second.
  always @(posedge clk_tx) begin
    if (armed) begin
      if (tx_reset_edges >= 2 && coef_strobe !== 1'b0) begin
        report($sformatf("coef_strobe high after the clk_tx edge %0d of rst_tx_n", tx_reset_edges));
      end
      if (rst_tx_n && $isunknown(coef_strobe)) begin
        report("coef_strobe unknown");
      end
      if (coef_strobe === 1'b1 && ($isunknown(coef_addr) || $isunknown(coef_data))) begin
        report("coef_addr or coef_data unknown during a strobe");
      end
    end
    tx_reset_edges = rst_tx_n ? 0 : tx_reset_edges + 1;
  end

endmodule
