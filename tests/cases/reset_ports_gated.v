// Reset port case: the port is a data register gated after it by the edge stage of the reset synchronizer

module reset_ports_gated (clk_tx, rst_tx_n, rst_orx_n, rst_ctl_n, test_mode, scan_en, coef_valid, coef_strobe,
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
  wire first_n;
  wire first;
  wire second_n;
  wire second;
  wire edge_n;
  wire edge_copy;
  wire test_mode_n;
  wire port_rst_n;
  wire strobe_n;
  wire strobe;

  TIEHIx1_ASAP7_75t_L u_tie_high (.H(one));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(scan_out));
  DFFASRHQNx1_ASAP7_75t_L u_first (.CLK(clk_tx), .D(one), .RESETN(rst_tx_n), .SETN(one), .QN(first_n));
  INVx1_ASAP7_75t_L u_first_inverter (.A(first_n), .Y(first));
  DFFASRHQNx1_ASAP7_75t_L u_second (.CLK(clk_tx), .D(first), .RESETN(rst_tx_n), .SETN(one), .QN(second_n));
  INVx1_ASAP7_75t_L u_second_inverter (.A(second_n), .Y(second));
  DFFHQNx1_ASAP7_75t_L u_edge (.CLK(clk_tx), .D(second), .QN(edge_n));
  INVx1_ASAP7_75t_L u_edge_inverter (.A(edge_n), .Y(edge_copy));
  INVx1_ASAP7_75t_L u_test_inverter (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_L u_bypass (.A1(rst_tx_n), .A2(test_mode), .B1(edge_copy), .B2(test_mode_n), .Y(port_rst_n));
  DFFHQNx1_ASAP7_75t_L u_strobe (.CLK(clk_tx), .D(coef_valid), .QN(strobe_n));
  INVx1_ASAP7_75t_L u_strobe_inverter (.A(strobe_n), .Y(strobe));
  AND2x2_ASAP7_75t_L u_gate (.A(strobe), .B(port_rst_n), .Y(coef_strobe));
endmodule
