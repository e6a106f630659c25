Run 07: denser upper grid, held port buffers, shift-mode hold and the hand-off views
===================================================================================

Run 07 is the flow of commits 478d96a to 8d0faa9 on the RTL of run 06, built in ``build/flow4``. It answers four misses of runs 05 and 06 in the flow alone.

- Static drop (4.33% and 4.98% in run 06). Run 06 fed its M6 straps through M7 straps under the M9 straps only, and M8 crossed those every 43.2 um, so each M7 strap carried the current of a 43 um square. An estimate on run 06's placement (the block's M9 straps as sources, the cell powers of run 06's sign-off, the kit's layer resistances) put the drop at 4.7% and 5.5%, and its worst points on the east SRAM column and in the bottom row beside the fabric pins. M8 straps every 10.8 um, M7 straps every 21.6 um, wider M5 straps and M2 rails beside the M1 rails brought the estimate to 1.6% and 1.9%. Wider M6 straps in place of the added M7 straps reached the same, but left the router shorts on M6 in the middle of the die. Without the M2 rails the bottom row stayed at 2.9% on VSS.
- Port buffers (43 ports in run 05). Repair had replaced some port buffers with pairs of inverters. The port nets are now held after ``buffer_ports``: 2,793 of them.
- Slew on the scan_en tree and on scan inputs (run 05). The functional mode holds ``scan_en`` at 0, and the timer gives a constant net no slew, so the flow never repaired that tree. Electrical repair now runs with ``scan_en`` released.
- Hold in shift mode (-1.5 ps in run 05, -0.2 ps at ``fab_rx_data[14]`` in a sign-off of run 06's layout). The ECO stage adds scan shift at the fast corner as a second mode after the functional repair and repairs its hold misses with no margin. With the functional 5 ps margin over both modes the repair had added 4,530 hold buffers and touched 10,140 nets, and the rerouted nets came back with three end-of-line markers on M2.

The router also left one marker in this run (a corner spacing on M1 at an AOI221 pin), which stopped the stage. Its net is now routed again after the router's last pass, and the stage was clean after that.

======================== =============== ===============
figure                   run 06          run 07
======================== =============== ===============
setup WNS slow (flow)    +16.9 ps        +7.9 ps
hold WNS fast (flow)     +7.7 ps         +7.1 ps
global route overflow    11 edges        31 edges
router DRC               0               0 (1 before the reroute)
routed utilization       65%             65%
``clk_core`` insertion   467.1 ps        470.1 ps
``clk_core`` skew        60.6 ps         66.2 ps
crossing skew, worst     44.1 ps         40.3 ps
top's M7 tracks touched  31 of 1,285     61 of 1,285
======================== =============== ===============

::

    ECO: 0 setup ends within the margin and 0 hold misses before repair
    ECO: 1 hold misses in scan shift before repair
    nets of leftover markers routed again: 1
    final: setup WNS 7.9 ps, TNS at the slow corner 0.0 ps, hold WNS 7.1 ps, overflow 31, router violations 0

The sign-off's IR check could not run on this layout. It takes its activity from the workload run on the final netlist, and the testbench on this commit already expects the credit counts of the RTL of run 08, so the workload run failed on run 07's netlist (``host 0 holds 2/12 credits of class 0 after drain, engine grants 2/13``). The drop of the new grid is therefore measured on run 08 only.

``make handoff`` wrote the abstract, the timing models, the constraints of both modes, the netlist and the parasitics from this layout. The denser M7 straps lie on 61 of the 1,285 M7 tracks that the top owns (4.7% of their length, 2.4% before), which the abstract shows as obstructions.

Clock insertion experiments
---------------------------

The ``clk_core`` insertion (467.1 ps in run 06 against 380) was taken apart on run 06's placement at the clock-tree stage, with estimated wires at the slow corner. These were experiments with copies of the tree stage that are not in the repository, and no routed run followed them. Their latencies are the tree stage's own estimates, which gave 480.3 ps for the latest register where the routed run 06 gave 467.1 ps.

- The path to a late register runs 185 ps from the pin to the root mux, through five buffers that the tree builder put on the port net (a BUFx24 at the pin, then BUFx6f and BUFx8 cells on the 217 um to the root cluster), then seven tree levels of 27 to 43 ps each below the mux.
- Larger sink clusters (40 and 64 sinks) made the tree slower (latest 432 ps and 447 ps against 410 ps in the tree builder's own figure), and a longer distance between tree buffers changed nothing.
- An own trunk of three BUFx24 cells on the straight way from the pin to the root cluster, in place of the tree builder's five buffers, brought the mux input to 123.5 ps and the latest register from 480.3 to 446.5 ps (mean 416.4 to 382.5 ps). The divided clocks keep their dividers on the trunk's end, so their registers then arrive 36 ps after those of ``clk_core`` on average, against 2 ps before, which spends most of the 60 ps crossing budget. Tapping the dividers one trunk buffer earlier slowed the last trunk stage to 79 ps and gave nothing.

None of these reaches 380 ps: even with the trunk, the tree below the root mux takes 290 to 320 ps to cover a die 369 um tall with 26,800 register sinks. The trunk was not taken into the flow, because it costs the crossing budget about as much as it gains, and the insertion stays in the open items.

The picture is 07_route.png.
