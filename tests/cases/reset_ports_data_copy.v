// Reset port case: the coef_strobe register copies a data register that rst_tx_n clears

module reset_ports_data_copy (clk_tx, rst_tx_n, rst_orx_n, rst_ctl_n, test_mode, scan_en, coef_valid, coef_strobe,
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
  wire valid_n;
  wire valid;
  wire strobe_n;

  TIEHIx1_ASAP7_75t_L u_tie_high (.H(one));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(scan_out));
  DFFASRHQNx1_ASAP7_75t_L u_valid (.CLK(clk_tx), .D(coef_valid), .RESETN(rst_tx_n), .SETN(one), .QN(valid_n));
  INVx1_ASAP7_75t_L u_valid_inverter (.A(valid_n), .Y(valid));
  DFFHQNx1_ASAP7_75t_L u_strobe (.CLK(clk_tx), .D(valid), .QN(strobe_n));
  INVx1_ASAP7_75t_L u_strobe_inverter (.A(strobe_n), .Y(coef_strobe));
endmodule
