`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // CLOCKS
  // clk_core is held low in shift mode, so the dividers and the align register keep still.
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;

  // RESETS AND TEST
  logic clk_align = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mgmt_n = 1'b1;
  logic ha_rst_n = 1'b1;
  logic hb_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  `include "engine_ports.svh"

  ntb_engine dut (.*);

  // PATTERN
  // One xorshift generator per chain, so neighbouring chains never carry the same bits.
  bit sent [CHAINS][$];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes 2 ns after the falling edge and scan_out is read 1 ns before
  // the rising edge, well clear of both edges of the 10 ns scan_clk.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  int longest = 0;
  int shifts;
  int failures = 0;
  realtime started;

  initial begin
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain + 1) * 32'h85eb_ca6b;
      first_bad[chain] = -1;
    end
    shifts = 2 * longest + 16;
    $display("scan-shift: %0d chains, longest %0d, %0d shifts at 10 ns", CHAINS, longest, shifts);
    #20;
    started = $realtime;

    for (int shift = 0; shift < shifts; shift++) begin
      foreach (LENGTH[chain]) begin
        automatic bit value = next_bit(chain);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      #3 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;

      // After shift + 1 rising edges the last flop of a chain of length L holds the bit
      // sent L edges earlier, inverted when the chain has an odd number of inversions.
      foreach (LENGTH[chain]) begin
        automatic int index = shift + 1 - LENGTH[chain];
        if (index >= 0) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = shift + 1;
          end else if (scan_out[chain] !== (sent[chain][index] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = shift + 1;
          end
        end
      end
      #1;
    end

    // REPORT
    $display("%5s %7s %9s %9s %11s %9s %10s  %s", "chain", "length", "inverted", "compared", "mismatches",
             "unknown", "first bad", "result");
    foreach (LENGTH[chain]) begin
      automatic bit pass = compared[chain] >= LENGTH[chain] && mismatches[chain] == 0 && unknowns[chain] == 0;
      if (!pass) failures++;
      $display("%5d %7d %9d %9d %11d %9d %10d  %s", chain, LENGTH[chain], INVERT[chain], compared[chain],
               mismatches[chain], unknowns[chain], first_bad[chain], pass ? "pass" : "FAIL");
    end
    $display("scan-shift: %0.1f us of shifting simulated", ($realtime - started) / 1000.0);
    if (failures != 0) begin
      $error("scan-shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan-shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
