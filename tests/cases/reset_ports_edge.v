// Reset port case: the coef_strobe register takes its reset from a copy that asserts on a clk_tx edge

module reset_ports_edge (clk_tx, rst_tx_n, rst_orx_n, rst_ctl_n, test_mode, scan_en, coef_valid, coef_strobe,
  scan_out);
  input clk_tx;
  input rst_tx_n;
  input rst_orx_n;
  input rst_ctl_n;
  input test_mode;
  input scan_en;
  input coef_valid;
  output coef_strobe;
  output scan_out;
  wire one;
  wire copy_n;
  wire copy;
  wire edge_n;
  wire edge_copy;
  wire test_mode_n;
  wire unit_rst_n;
  wire send;
  wire strobe_n;

  TIEHIx1_ASAP7_75t_L u_tie_high (.H(one));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(scan_out));
  DFFASRHQNx1_ASAP7_75t_L u_copy (.CLK(clk_tx), .D(one), .RESETN(rst_tx_n), .SETN(one), .QN(copy_n));
  INVx1_ASAP7_75t_L u_copy_inverter (.A(copy_n), .Y(copy));
  DFFHQNx1_ASAP7_75t_L u_edge (.CLK(clk_tx), .D(copy), .QN(edge_n));
  INVx1_ASAP7_75t_L u_edge_inverter (.A(edge_n), .Y(edge_copy));
  INVx1_ASAP7_75t_L u_test_inverter (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_bypass (.A1(rst_tx_n), .A2(test_mode), .B1(edge_copy), .B2(test_mode_n), .Y(unit_rst_n));
  AND2x2_ASAP7_75t_L u_send (.A(unit_rst_n), .B(coef_valid), .Y(send));
  DFFHQNx1_ASAP7_75t_L u_strobe (.CLK(clk_tx), .D(send), .QN(strobe_n));
  INVx1_ASAP7_75t_L u_strobe_inverter (.A(strobe_n), .Y(coef_strobe));
endmodule
