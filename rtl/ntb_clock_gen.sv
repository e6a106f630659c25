// Clock dividers, divider restart and the three clock tree roots.
module ntb_clock_gen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic clk_align,
  input  logic test_mode,
  output logic clk_core_root,
  output logic clk_host_root,
  output logic clk_mgmt_root
);

  logic align_n;          // registered clk_align, low for one cycle
  logic host_phase;
  logic host_next;
  logic clk_host;
  logic mgmt_phase;
  logic mgmt_next;
  logic mgmt_lag;
  logic mgmt_lag_next;
  logic clk_mgmt;

  // Cells are instantiated by name for the constraints and the scan exclusion
  // list. The flops are clocked from the clk_core port ahead of the root mux
  // and have no reset, so the divided clocks keep running through every reset
  // once the registered align pulse has set their phase.

  // ALIGN REGISTER
  DFFHQNx1_ASAP7_75t_SL u_align_flop (
    .CLK(clk_core),
    .D(clk_align),
    .QN(align_n)
  );

  // DIVIDE BY 2
  AND2x2_ASAP7_75t_SL u_host_next (
    .A(host_phase),
    .B(align_n),
    .Y(host_next)
  );

  DFFHQNx1_ASAP7_75t_SL u_host_flop (
    .CLK(clk_core),
    .D(host_next),
    .QN(host_phase)
  );

  BUFx4_ASAP7_75t_SL u_host_buffer (
    .A(host_phase),
    .Y(clk_host)
  );

  // DIVIDE BY 4
  // Two-flop Johnson counter, so clk_mgmt is high for two cycles and low for
  // two. Every one of its four states is on the cycle, so it cannot lock up.
  AND2x2_ASAP7_75t_SL u_mgmt_next (
    .A(mgmt_lag),
    .B(align_n),
    .Y(mgmt_next)
  );

  DFFHQNx1_ASAP7_75t_SL u_mgmt_flop (
    .CLK(clk_core),
    .D(mgmt_next),
    .QN(mgmt_phase)
  );

  NAND2xp5_ASAP7_75t_SL u_mgmt_lag_next (
    .A(mgmt_phase),
    .B(align_n),
    .Y(mgmt_lag_next)
  );

  DFFHQNx1_ASAP7_75t_SL u_mgmt_lag_flop (
    .CLK(clk_core),
    .D(mgmt_lag_next),
    .QN(mgmt_lag)
  );

  BUFx4_ASAP7_75t_SL u_mgmt_buffer (
    .A(mgmt_phase),
    .Y(clk_mgmt)
  );

  // ROOT MUXES
  ntb_clock_mux u_core_root (
    .clk0(clk_core),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk_out(clk_core_root)
  );

  ntb_clock_mux u_host_root (
    .clk0(clk_host),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk_out(clk_host_root)
  );

  ntb_clock_mux u_mgmt_root (
    .clk0(clk_mgmt),
    .clk1(scan_clk),
    .sel(test_mode),
    .clk_out(clk_mgmt_root)
  );

endmodule
