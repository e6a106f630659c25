`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;

  always #0.357 clk_core = ~clk_core;
  always #5.0 scan_clk = ~scan_clk;

  // RESETS AND TEST
  logic clk_align = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic ha_rst_n = 1'b0;
  logic hb_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  `include "engine_ports.svh"

  ntb_engine dut (.*);

  // SEQUENCE
  // Times in core cycles from power-up. The defaults give every reset exactly its
  // minimum length of 64 core cycles, with the align pulse early in it.
  int align_cycle = 2;
  int release_core = 64;
  int release_mgmt = 64;
  int release_a = 64;
  int release_b = 64;
  int settle = 16;        // three clk_mgmt edges through the synchronizers, and the link-up register
  int window = 4608;      // sweep, link-up, credit returns and the 4,096-cycle quiet time
  int cycle = 0;
  int check_from;
  int check_to;
  int core_up_cycle = -1;
  int host_a_up_cycle = -1;
  int host_b_up_cycle = -1;

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge clk_core) begin
    clk_align <= cycle == align_cycle;
    if (cycle == release_core) rst_core_n <= 1'b1;
    if (cycle == release_mgmt) rst_mgmt_n <= 1'b1;
    if (cycle == release_a) ha_rst_n <= 1'b1;
    if (cycle == release_b) hb_rst_n <= 1'b1;
  end

  // SAMPLING
  int unknown_cycles[string];
  int first_unknown[string];
  int active_cycles[string];
  string value_text[string];

  function automatic void sample(string name, bit unknown, bit active, string value);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
      active_cycles[name] = 0;
      value_text[name] = "";
    end
    if (active) active_cycles[name]++;
    if (unknown) begin
      unknown_cycles[name]++;
      if (first_unknown[name] < 0) first_unknown[name] = cycle;
    end
    if (value != "") value_text[name] = value;
  endfunction

  // A data bus is judged only in a cycle where its valid is high.
  function automatic void sample_data(string name, logic valid, logic [255:0] data);
    bit shown = valid === 1'b1;
    sample(name, shown && $isunknown(data), shown, shown ? $sformatf("%h", data) : "");
  endfunction

  `define SAMPLE(port) sample(`"port`", $isunknown(port), (|port) === 1'b1, $sformatf("%h", port))

  always @(negedge clk_core) begin
    if (cycle >= check_from && cycle < check_to) begin
      `SAMPLE(scan_out);

      `SAMPLE(ha_link_up);
      `SAMPLE(ha_rx_cred_p_hdr);
      `SAMPLE(ha_rx_cred_p_data);
      `SAMPLE(ha_rx_cred_np_hdr);
      `SAMPLE(ha_rx_cred_cpl_hdr);
      `SAMPLE(ha_rx_cred_cpl_data);
      `SAMPLE(ha_tx_valid);
      `SAMPLE(ha_tx_sop);
      `SAMPLE(ha_tx_eop);
      `SAMPLE(ha_tx_nullify);
      sample_data("ha_tx_data[255:0] when valid", ha_tx_valid[0], ha_tx_data[255:0]);
      sample_data("ha_tx_data[511:256] when valid", ha_tx_valid[1], ha_tx_data[511:256]);

      `SAMPLE(hb_link_up);
      `SAMPLE(hb_rx_cred_p_hdr);
      `SAMPLE(hb_rx_cred_p_data);
      `SAMPLE(hb_rx_cred_np_hdr);
      `SAMPLE(hb_rx_cred_cpl_hdr);
      `SAMPLE(hb_rx_cred_cpl_data);
      `SAMPLE(hb_tx_valid);
      `SAMPLE(hb_tx_sop);
      `SAMPLE(hb_tx_eop);
      `SAMPLE(hb_tx_nullify);
      sample_data("hb_tx_data[255:0] when valid", hb_tx_valid[0], hb_tx_data[255:0]);
      sample_data("hb_tx_data[511:256] when valid", hb_tx_valid[1], hb_tx_data[511:256]);

      `SAMPLE(fab_link_up);
      `SAMPLE(fab_rx_cred_p_hdr);
      `SAMPLE(fab_rx_cred_p_data);
      `SAMPLE(fab_rx_cred_np_hdr);
      `SAMPLE(fab_rx_cred_cpl_hdr);
      `SAMPLE(fab_rx_cred_cpl_data);
      `SAMPLE(fab_rx_cred_fl_hdr);
      `SAMPLE(fab_tx_valid);
      `SAMPLE(fab_tx_sop);
      `SAMPLE(fab_tx_eop);
      `SAMPLE(fab_tx_nullify);
      sample_data("fab_tx_data when valid", fab_tx_valid, fab_tx_data);

      `SAMPLE(evt_in_ready);
      `SAMPLE(evt_out_valid);
      sample_data("evt_out_data when valid", evt_out_valid, {192'b0, evt_out_data});

      if (fab_link_up === 1'b1 && core_up_cycle < 0) core_up_cycle = cycle;
      if (ha_link_up === 1'b1 && host_a_up_cycle < 0) host_a_up_cycle = cycle;
      if (hb_link_up === 1'b1 && host_b_up_cycle < 0) host_b_up_cycle = cycle;
    end
  end

  // REPORT
  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  int failures = 0;

  initial begin
    void'($value$plusargs("align=%d", align_cycle));
    void'($value$plusargs("release_core=%d", release_core));
    void'($value$plusargs("release_mgmt=%d", release_mgmt));
    void'($value$plusargs("release_a=%d", release_a));
    void'($value$plusargs("release_b=%d", release_b));
    void'($value$plusargs("window=%d", window));
    check_from = release_core;
    if (release_mgmt > check_from) check_from = release_mgmt;
    if (release_a > check_from) check_from = release_a;
    if (release_b > check_from) check_from = release_b;
    check_from += settle;
    check_to = check_from + window;
    $display("reset-x: align pulse at core cycle %0d, resets released at %0d (core), %0d (mgmt), %0d (A), %0d (B)",
             align_cycle, release_core, release_mgmt, release_a, release_b);
    $display("reset-x: outputs sampled at every falling clk_core edge, core cycles %0d to %0d", check_from, check_to - 1);
    $display("reset-x: data buses are judged only in cycles where their valid is high");

    wait (cycle == check_to);
    @(posedge clk_core);

    $display("%s %8s %8s %8s  %s", pad("output", 32), "unknown", "first", "active", "last value");
    foreach (unknown_cycles[name]) begin
      $display("%s %8d %8d %8d  %s", pad(name, 32), unknown_cycles[name], first_unknown[name], active_cycles[name],
               value_text[name]);
      if (unknown_cycles[name] != 0) failures++;
    end
    $display("reset-x: fab_link_up rose at core cycle %0d, ha_link_up at %0d, hb_link_up at %0d (-1: never)",
             core_up_cycle, host_a_up_cycle, host_b_up_cycle);

    if (unknown_cycles.num() == 0) begin
      $error("reset-x: nothing was sampled");
    end else if (failures != 0) begin
      $error("reset-x: FAIL, %0d of %0d outputs unknown after reset", failures, unknown_cycles.num());
    end else if (core_up_cycle < 0 || host_a_up_cycle < 0 || host_b_up_cycle < 0) begin
      // Credit returns follow link-up, so without it they were never exercised.
      $error("reset-x: FAIL, a link-up output never rose in the window");
    end else begin
      $display("reset-x: PASS, %0d outputs known in every sampled cycle", unknown_cycles.num());
    end
    $finish;
  end

endmodule
