// Clock tree root that selects clk1 when sel is high.
module ntb_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // ASAP7 has no mux cell, so the root is an AO22 with a fixed name for the
  // constraints. sel is static while the clocks run, so the gate cannot glitch.
  INVx1_ASAP7_75t_SL u_select_inverter (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_SL u_select (
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel),
    .Y(clk_out)
  );

endmodule
