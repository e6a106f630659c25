Run 21: the held-tag wait at 2,048 cycles, the root buffer at the clock port, clock trees resized on the routed wires, and a gated slew pass
==========================================================================================================================================

Run 21 lays out the RTL with the held-tag wait at 2,048 cycles and takes the whole flow from synthesis to the GDS from commit 2e0276c. It answers three misses of run 20: ``clk_core`` skew (87.7 ps slow and 69.6 ps fast, against 60), the slew pin that a later repair of the ECO left behind a BUFx2 (324.9 ps against 320 in the sign-off timer), and an ECO stage that neither repaired from nor failed on the flow's own slew list after it.

Causes
------

- Skew. On run 20 the gated FIFO words of the egress read stores were the latest ``clk_core`` sinks. Their subtrees run from the clock gate across the log columns, and one leaf hung 90 um from its parent (``clkbuf_leaf_3__048190_`` under ``clkbuf_2_0__f__048190_``, 69 ps for that stage). The earliest were the leaves beside the ingress receive stores' clock gates, at 368.5 ps. Both ends are a few leaves: above 440 ps there were 28 pins, below 372 ps about 30. Moving registers to other leaves of the same clock gate, as the ECO does for port registers, found no leaf within 60 um for most of them. On the timer, with run 20's routed wires, upsizing a subtree's second level from BUFx6f to BUFx12f took 11 ps off its latest leaf, and a BUFx6f leaf made a BUFx4f delayed an early leaf by 6.5 ps.
- Trunk. The first build of this RTL put every clock about 20 ps later than run 20 (``clk_core`` 397.4 to 482.0 ps on the ECO's timer, and ``clk_host`` 453.2 and ``clk_mgmt`` 458.1 ps in the routed stage's latency report). The tree builder had left the root buffer 22 um inside the north edge behind the constraints' BUFx4 port driver (9 um in run 20), and matched the ``clk_mgmt`` divider with one more buffer level.
- Slew. Run 20's ECO put a BUFx4f slew buffer on the ``scan_in[9]`` path in its first round, and a later repair took it down to a BUFx2. The flow's slew list after the ECO read 352.1 ps at its load, and nothing acted on that list.

Changes
-------

- Root buffer (``flow/cts.tcl``): the buffer on the ``clk_core`` port's net goes to the top row at the pin after the tree is built. The builder's estimate of every clock fell by 8.5 ps.
- Clock trees (``flow/eco.tcl``, ``flow/eco_procs.tcl``): before the port register moves, and again in each later round, the tree's buffers and clock gates are resized one at a time on the extracted wires. Each step times every larger size of each cell on the chain of the latest sink outside its window, up to the port, and smaller sizes and slower thresholds at the leaf and parent of the earliest one, and keeps the trial that cuts the sinks' summed distance outside the window most. The latest sink of the clock may not get later, and no other clock may pass the top of its own window. ``clk_core`` has a 60 ps window above its 0.2nd percentile and under 455 ps, and the divided clocks have everything under 440 ps. A later round acts only where a sink lies more than 4 ps outside its window.
- Slew (``flow/eco.tcl``, ``flow/eco_slew.tcl``, ``Makefile``): the ECO's slew buffers are held at their size. After the ECO the timer's slew list is taken again, and a pin over the limit gets a stronger driver (a buffer takes the next of BUFx12f, BUFx16f and BUFx24), or a buffer beside a driver that is not a buffer, in up to two passes. The stage's summary fails on any pin still over the limit (checked on a bad case in ``make slack-gate-bad``).
- Routing in the ECO (``flow/eco_procs.tcl``): a routing call that leaves violations is followed by up to two more, because the next round's extraction stops on shorts.

Builds
------

Each build ran with eight threads from the same synthesis, placement and, after the root buffer change, the same tree and routing (144,927 cells, 16 overflowing gcell edges, setup +5.3 ps and hold -6.7 ps at detailed route).

- The first ECO resized ``clk_core`` alone, before the root buffer change. Its second round left shorts beside a log macro's pins at (119, 207 to 211), and the round's extraction stopped.
- The second ECO ran with the root buffer change and all three clocks. Taking up the marked nets and routing them anew left eight nets open at their pins by the root cluster, and the extraction stopped again. The router now goes on from its own wires instead.
- The third ECO met timing, but the divided clocks could not get under 440 ps while any trial that moved another clock's latest sink by a fraction of a picosecond was refused: ``clk_mgmt`` ended at 453.7 ps. Its slew pass put a buffer midway on a long wire by the root cluster; the legalizer placed it 19 um off, across a macro column, and the pin read 546.9 ps, then 561.3 ps after a second buffer. The slew gate stopped the build.
- The fourth ECO, from commit 2e0276c, lets other clocks move within their windows and makes the slew pass strengthen drivers. Round 1 resized 7 ``clk_host``, 4 ``clk_mgmt`` and 6 ``clk_core`` cells and added 44 slew buffers and 3,704 hold buffers; round 2 found every sink within 4 ps of its window and no end within 8 ps of setup. The slew list then named six pins over the limit. The first pass made three drivers stronger and put two buffers beside other drivers, and the second made one more driver stronger. No pin was left over the limit, and no port register had to move.

The slew pass strengthens a driver once for each listed pin on its net, so the buffer that drives the scan enables of three egress stream clock gates went from BUFx2 to BUFx24 in one pass.

Figures
-------

============================ ================= ================
figure                       run 20            run 21
============================ ================= ================
cells, registers (synthesis) 145,164, 46,288   144,927, 46,290
standard-cell area (synth.)  24,684 um2        24,664 um2
outline                      256.0 x 384.5 um  256.0 x 384.5 um
setup WNS slow (flow)        +12.2 ps          +13.4 ps
hold WNS fast (flow)         +6.8 ps           +7.4 ps
global route overflow        23 edges          16 edges
router DRC                   0                 0
hold buffers in the ECO      4,999             3,704
port registers moved         58, then 16, 6, 2 none
clock cells resized (ECO)    --                17
instances after the ECO      1,332,186         1,335,037
``clk_core`` slow, all pins  459.9 / 87.7      442.2 / 63.1
``clk_core`` slow, registers 459.9 / 87.7      431.5 / 51.7
``clk_core`` fast, all pins  311.2 / 69.6      303.4 / 53.2
``clk_host`` slow            431.0 / 27.5      438.7 / 24.7
``clk_mgmt`` slow            433.9 / 20.0      440.4 / 16.4
crossing slow, worst         42.8 / 44.0       53.0 / 42.2
crossing fast, worst         40.8 / 24.7       44.0 / 30.9
paths between clocks         56,416            54,526
scan chains                  337 to 1,521      337 to 1,521
worst ``clk_core`` port reg. +27.9 ps          +22.3 ps
SLVT share (routed netlist)  12.6%             15.8%
============================ ================= ================

Clock rows give insertion and skew in ps from the project's clock report (``make clock-reports``); crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``. No path between clocks fails and none is under a multicycle exception. Instances include fill cells. The port register row is the latest ``clk_core`` register on a port path against the mean arrival of all ``clk_core`` registers, at the slow corner on the flow's extraction (a timer session on the final database); the sign-off's bar is 35.7 ps (5% of the period).

``clk_core`` insertion fell from 459.9 to 442.2 ps (cap 380, still open), its skew from 87.7 to 63.1 ps at the slow corner and from 69.6 to 53.2 ps at the fast one, which now meets the 60 ps limit. The latest ``clk_core`` pins at the slow corner are now the SRAM clock pins (442.2 ps against 431.5 ps over the registers): the 0.2nd percentile set the window at 378.1 to 438.1 ps, and the second round left the macros' 4.1 ps over it within its 4 ps tolerance. Both divided clocks stay under their 450 ps cap after the resizing; with the root buffer at the port and before the resizing, the ECO's timer read them at 447.2 and 456.9 ps. The worst crossing pair went from 44.0 to 53.0 ps at the slow corner, within its 60 ps limit.

Checks on this layout
---------------------

Flow and project checks, from the fourth build with eight threads (3 minutes from synthesis to placement, 6 for the tree, 11 for global and detailed routing, 43 for the ECO and its slew passes and 4 for the final stage): the ECO's slack gate (no negative slack), the slew gate (no pin over the limit on OpenROAD's list), the router's check (no violation), the routed floorplan and scan check (30 of 31 items; chains of up to 1,521 flops open), the clock report (``clk_core`` insertion and slow-corner skew missed, as above; the divided clocks and every crossing pair met), the scan shift on the routed netlist (32 chains), the four-state reset check on the RTL, the synthesized and the routed netlist, the SLVT share (15.8%), the project's equivalence of the routed netlist with the RTL (2 minutes), the hand-off views (``make handoff``), the seed sweep on the RTL (176 of 176 runs of seeds 2 to 17 passed) and the seed sweep on the routed netlist (``make seeds-netlist``, three at a time beside the sign-off parts), stopped at the end of the session after 48 runs of seeds 2 to 6: 47 passed, and ``failover`` with seed 4 hit the sweep's 1,200 s time-out, a failure that was not run again (the ``failover`` runs of seeds 2, 3 and 5 took 17 to 20 minutes each).

Sign-off checks in parts
------------------------

The sign-off command ran on this layout and on the RTL and bench of the README's commit in four parts, each once with ``--only`` and a folder of its own, side by side after the final stage: the function checks (``lock,design,bench,coverage,mutants``, four cores, started before the layout was done), the layout and logic checks (``gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical``, six cores), the checks that need the per-port constraint audit (``clocks,sdc,constrained,exceptions``, four cores), and electrical once more on its own (four cores), because the layout part had not reached it after an hour. No whole run was made: run 20's had not ended after four hours and twenty minutes. The function part ended; the others were still running when this record was written, two hours and twenty minutes in, and what they had printed is below::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (11.74, 33.34) in ntb_engine, (223.10, 140.54) in ntb_engine; stock blocks have none [open: the pending row]
    PASS  grid         7 of 7 items passed
    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row ntb_engine:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row ntb_engine:electrical:slew/shift/SS: remove the row

Electrical (the part of its own) passed all 13 of its own items, with no pin over the 320 ps slew limit in either mode, and failed only on run 20's two pending slew rows, which have left ``signoff/pending`` since.

The bench part figures: egress and ingress 358.5 Gb/s, egress latency 8 cycles, 28 of 30 and 19 of 20 mutants caught (the survivors of run 20), 98.3% of lines and 96.0% of branches covered. The DRC deck's 2 V0 markers lie in other sampled windows than run 20's and stand on their pending row. The per-port audit of the functional mode was running; crossings, routing, lvs, macros, power, ir, parasitics, corners, slack, clocks, sdc, constrained and exceptions had not printed a result, so run 21 has no verdict, and the static drop on VSS is still not known on a current layout.
