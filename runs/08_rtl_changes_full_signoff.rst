Run 08: RTL changes for R5 and R7, routed with a narrower M5 grid, and the whole sign-off
==========================================================================================

Run 08 is the first routed run of the RTL changed after the freeze for design review findings R5 and R7 (see the RTL freeze section of the specification): flush rounds every eighth of the log with up to 32 engine flush reads, one-DW reads back to back, and the credit and queue sizes that they need. Every bench run now passes, so coverage, mutants and the goals could be measured for the first time. The flow is that of run 07 with M5 straps of 0.12 um and a global routing share of 0.10 (commit 1e363f2). A build from a clean folder at the later commit of the README gave the same final DEF and netlist, byte for byte.

The larger RTL (134,024 cells against 120,843, 44,453 registers against 40,093) did not route at first. With run 07's flow the detailed router left five shorts on M6 in the middle of the die, around the foot of the log columns, and routing their nets again from the global routes left them open instead. A larger routing share on M6 (0.15) pushed the global route to 1,468 and 1,007 overflowing edges, and timing at global route to -81 and -44 ps. M5 straps of 0.12 um with a share of 0.10 on the other layers routed clean. A trial that also buffered the 32 scan outputs and raised the slew margin left four markers, so both were taken back.

======================== =============== ===============
figure                   run 07          run 08
======================== =============== ===============
cells (synthesis)        120,843         134,024
die                      246.7 x 369.4   252.4 x 378.0
setup WNS slow (flow)    +7.9 ps         +2.6 ps
hold WNS fast (flow)     +7.1 ps         +7.4 ps
global route overflow    31 edges        44 edges
router DRC               0               0
routed utilization       65%             66.3%
``clk_core`` insertion   470.1 ps        458.9 ps
``clk_core`` skew        66.2 ps         69.6 ps
crossing skew, worst     40.3 ps         32.6 ps
SLVT share               --              10.5%
======================== =============== ===============

The ECO found 1,458 hold misses in scan shift, all on the routed wires of the larger design, and repaired them with 26,307 nets touched and 3,740 rerouted.

Sign-off
--------

``signoff run signoff/ntb_engine.toml`` ran in full on this layout with four jobs. Excerpt::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed          lines 98.1%, branches 96.0%
    PASS  mutants      2 of 2 items passed          26 of 30, and 14 of 20 in control logic
    PASS  equiv, rtl, structure, size, design, lock, crossings, placement, power, lvs,
          parasitics, corners, grid
    PASS  slack        36 of 36 items passed        both modes, slow, fast and typical corners
    FAIL  gatesim      22 of 23 items passed        fail pending/*/test=workload: nothing fails under the pending row
    FAIL  drc          3 of 5 items passed          rule/V0.M1.AUX.3: 3 markers; V1.S.3 gone
    FAIL  electrical   8 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.3939 ns (at most 0.32)
            fail port_buffers: 31 ports meet logic with no buffer or pad between: scan_out[0], ...

The gate-level simulation passes every run on the synthesized and the final netlist, the workload run too, so its pending row went. The V1 corner-spacing markers of runs 04 and 05 are gone. The slew misses are scan inputs at the end of long stitched chain wires and one repair buffer, which the flow's own extraction reads under the limit. The scan outputs leave their ``test_mode`` gates without a port buffer, because the port buffering passes by outputs that are constant in the functional mode.

The whole run was stopped after 3 hours 50 minutes with its per-port constraint audit still in the functional mode (the first pass over the ports done), so sdc, constrained, exceptions and clocks have no result from it. Power, IR, routing, macros and goals ran in runs of their own on the same layout, with the testbench of commit d9ef9a8 for the activity and the goals::

    PASS  power        4 of 4 items passed
    FAIL  ir           drop/VDD: 2.3827 % (at most 2), 16.7 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro
                       drop/VSS: 2.6031 % (at most 2), 18.2 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro
    PASS  macros       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  goals        (358.5 Gb/s each way, 8 cycles)

The drop fell from 4.33% and 4.98% in run 06 to one point on each rail over 2%, the doorbell macro of side B, whose short M4 supply pins meet few M5 straps; the next worst points (the other doorbell macro and cells beside it) read 1.7 to 1.9%.

The project's own checks on the routed netlist and DEF all pass but the chain length: scan shift through all 32 chains (332 to 1,448 flops), the four-state reset check on RTL, synthesized and routed netlists, the SLVT share, and the floorplan check (open: chains over 1,000 flops). ``make handoff`` wrote every view from this layout. The picture is 08_route.png.

The clock figures first given here (``clk_core`` 458.9 ps and 69.6 ps of skew, divided clocks 409.8 and 415.4 ps, crossing pairs 25.0 and 32.6 ps) do not reproduce. The clock report of the rebuilt layout below, whose flow figures are the same, reads ``clk_core`` 506.7 ps with 83.4 ps of skew at the slow corner, ``clk_host`` 442.8 ps and ``clk_mgmt`` 452.6 ps (over its 450 ps cap), and 22.5 and 20.8 ps on the crossing pairs. The insertion figure given first equals run 04's, so those figures most likely came from another report.

Second whole run
----------------

The layout was rebuilt from a clean folder at commit 2447842 (same flow figures: +2.6 ps, +7.4 ps, 44 edges, 0 markers) and ``make signoff`` ran the whole command on it with four jobs, while other runs shared the machine. When this was written the run had been going for over five hours, and 20 checks had a result::

    PASS  lock, design, size, structure, equiv, coverage, bench, rtl, gatesim, placement, lvs,
          grid, mutants, crossings, parasitics, corners, power
    PASS  slack        36 of 36 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (221.59, 122.98),
            (127.38, 103.55), (78.92, 50.36)
    OPEN  electrical   8 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.3939 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.3375 ns (at most 0.32)

The constraint audit of the shift mode had run for over two hours and that of the functional mode had not started, so ir, routing, macros, goals, sdc, constrained, exceptions and clocks had no result from it. The misses are those of the first run. The layout changes of run 10 answer the slew, port buffer and drop misses.
