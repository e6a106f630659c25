Run 04: first routed pass and full sign-off
===========================================

The RTL of commit 6d97131 went through the whole flow for the first time, from synthesis to a routed, filled database and its GDS, in about 15 minutes on eight threads. The stage scripts were those that landed in 395e6f0, except that the routed stages still took the router's own extraction for timing and the tree builder's skew limit was written in the stage script. The sign-off command then ran on the result in both modes (`signoff run signoff/ntb_engine.toml -j 4 --record`, up to 18 GB). It was stopped after 105 minutes, while its constraint audit in shift mode searched the paths from each port one by one: it had covered 243 of 2,851 ports in its second pass after 44 minutes. The checks that need that audit (sdc, constrained, exceptions) and those after it (clocks, routing, macros, goals, faults, record) did not report in this run.

Flow
----

============== ========= ========= =========== ========= ========
stage          setup WNS setup TNS hold WNS    overflow  router
               slow (ps) slow (ps) fast (ps)   (edges)   DRC
============== ========= ========= =========== ========= ========
clock tree     -106.4    -1,671.8  +1.1        --        --
global route   +1.0      0         +5.6        66        --
detailed route -6.5      -7.3      -1.6        --        0
ECO            +0.8      0         +5.4        --        0
============== ========= ========= =========== ========= ========

The ECO stage repaired the two setup and four hold misses of the extracted routed design and routed the touched nets again. The overflow sat on 59 M6 and 6 M4 gcell edges under the centre log columns, one or two tracks each, and the detailed router routed it clean. Synthesis gave 112,800 cells (37,205 registers, 19,350 um2); the die is 242.8 x 365.0 um and the routed utilization 64%.

Project checks on the routed design
-----------------------------------

============================= ======================== =====================================
check                         target                   result
============================= ======================== =====================================
scan shift, final netlist     every chain shifts       pass, 32 chains of 332 to 1,211 flops
four-state reset, final       no unknown control       pass, 40 outputs, both release orders
SLVT share, final netlist     at most 32% of cells     12.0%
utilization                   62% planned              64.0%
insertion ``clk_core`` slow   at most 380 ps           458.9 ps (miss)
skew within ``clk_core`` slow at most 60 ps            69.6 ps (miss)
insertion, divided clocks     at most 450 ps           409.8 and 415.4 ps
crossing skew, slow and fast  at most 60 ps            25.0 and 32.6 ps; 16.4 and 15.9 ps
paths between clocks          listed, none failing     35,142 paths, none under a multicycle
============================= ======================== =====================================

The clock report excludes the four root-cluster registers (divider and align flops), which the specification clocks from the port ahead of the root buffer. The clk_core tree reached its registers 372 to 402 ps after the port already at the clock-tree stage: 178 ps go from the north-edge pin through five buffers to the root mux beside the registers, and the tree below the mux has seven levels, padded to match its latest branch. A shorter port trunk and fewer padding levels are the open work.

Sign-off
--------

::

    PASS  lock, size, structure, design, equiv, lvs, rtl, placement, parasitics, corners, crossings
    OPEN  bench        11 of 15 items passed (workload, reset_core, reset_sweep, flush)
    ERROR coverage     run test=workload of ntb_tb does not pass
    ERROR mutants      with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
    FAIL  gatesim      0 of 22 items passed: host B: output changed between clk_host edges (cycle 79)
    ERROR power, ir    the workload test=workload fails on the final netlist
    FAIL  drc          rule/V1.S.3: 93, rule/V0.M1.AUX.3: 2
    FAIL  grid         2037426 supply pins are on no net of their kind: FILLER_0_10/VDD ...
    FAIL  electrical   slew/func/SS: 37 pins over, worst rebuffer2316/A 0.3386 ns (at most 0.32);
                       port_buffers: 1040 ports meet logic with no buffer
    FAIL  slack        setup/func/SS: -0.000522 ns, g_egress[1].u_egress.s1_size[1] to the LUT macro address
    PASS  corners, crossings (hold met at every corner)

Fixes that followed (commit 4bba350): every stage connects the supplies of cells added since the grid before it saves (the grid's connection rules did not travel with the DEF), placement buffers every signal port, repair after global route and in the ECO keeps a 10% slew margin, and the ECO repairs setup to a 5 ps margin, because the sign-off's extraction read the routed design up to 2 ps worse than the flow's. The M6 routing reserve went from 15% to 5%. The DRC markers are rules of the kit's deck that the router's LEF does not carry (V1 corner-to-corner spacing without an M2 end cap); they stay open. The gate-level failure and the workload's one-DW read phase are open RTL and bench items.

The picture (04_route.png) is made by ``make picture-small``.
