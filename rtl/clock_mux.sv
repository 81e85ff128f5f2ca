// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Build the mux from kit cells so that synthesis keeps it whole. The select is static in each mode, so the
  // mux needs no glitch protection, and the clock tree flow swaps the AO22 for its SLVT flavour.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
