Run 19: held ingress tags, supply pairs over the edge macros, and the clock root up the centre channel
=====================================================================================================

Run 19 lays out the RTL with the held-tags mend of the release logic (22 flops) and answers three misses of run 17: the static drop on VSS (2.17%), the divided clocks' insertion (451.3 and 462.7 ps against 450) and the ``clk_core`` insertion over the registers (487.0 ps, 460.9 ps in run 13). It takes the whole flow from synthesis to the GDS.

Causes
------

- Static drop. The outer LUT columns stand against the east and west core edges, 10 to 13 um from the nearest regular M7 and M9 pair, and side B's doorbell macro midway between two (run 18's record).
- Divided clocks. The root cluster stood at the registers' middle height (151 um). The ``clk_mgmt`` registers lie along the north edge, by the event ring, and a few host registers sit by their pins at the top of the west and east edges, so their trees ran from the pin down to the cluster and back up the die. The tree builder balances every clock pin from the port, so that detour set the latency of all three clocks.
- ``clk_core``. The builder puts a chain of buffers ahead of the ``clk_core`` root mux to match the divider and root mux of the divided clocks. On the routed wires, the gated ``clk_core`` branches that span the log columns still reach their registers about 60 ps after the divided registers (the FIFO words of the egress read and stream stores and the ingress completion results), so the matched chain only made the whole clock later.

Changes
-------

- Grid (``flow/grid.tcl``): one more M7 and M9 pair over each macro column that touches the east or west core edge, and one more M7 pair over each doorbell macro, as in run 18.
- Clock tree (``flow/cts.tcl``): the root cluster stands 230 um up the channel between the centre log columns (``ROOT_CLUSTER_Y``), and after the tree is built the ``clk_core`` root mux takes its clock from the first net up the matched chain that is at least 30 ps earlier (``CORE_ROOT_ADVANCE``).
- ECO (``flow/eco.tcl``): clock gates at the end of paths within the setup margin take the SLVT cell, as in run 18; the trim of hold padding lists its buffers before it removes any (a trial build stopped with "the object was destroyed"); port registers that the routed tree reaches more than 27.7 ps from their clock's mean arrival move to a leaf of their own clock gate or root within 60 um, whose registers arrive within 22.7 ps of the mean; and a second repair round on the extracted wires follows where setup is missed.

Trials
------

Each trial ran on this RTL and grid with eight threads. "Estimate" is the tree builder's own latency range on estimated wires; the routed rows come from the project's clock report at the slow corner, before the ECO.

=================================== ============ ================= ========= ========= ========== ========
build                               root height  ``clk_core`` mux  estimate  core regs divided    overflow
=================================== ============ ================= ========= ========= ========== ========
tree only                           151 um       matched chain     410-436   --        --         --
tree only                           200 um       matched chain     395-428   --        --         --
routed                              230 um       matched chain     376-406   492.1     429.2 436.6 20
timer, same routing, mux moved up   230 um       38.7 ps earlier   --        452.6     429.2 436.5 --
tree only                           260 um       matched chain     380-402   --        --         --
tree only                           290 um       matched chain     381-411   --        --         --
routed                              230 um       38.7 ps earlier   376-406   459.7     431.1 433.9 23
routed                              200 um       41.3 ps earlier   395-428   460.8     465.2 465.1 35
=================================== ============ ================= ========= ========= ========== ========

On the 230 um routing with the matched chain, the ``clk_core`` to ``clk_mgmt`` crossing skew was 70.3 ps against 60; with the mux moved up it was 38.4 ps, and 35.8 ps to ``clk_host``, with 9.3 ps of setup left on paths from ``clk_host`` to ``clk_core``. The first routed build with the moved mux missed setup by 9.8 ps after the ECO, on a path whose slew buffer from the ECO drove a 47 fF wire with 150 ps of slew; the second repair round took it to +5.4 ps. That build would have failed the sign-off's port rule, by the project's clock report: 21 fabric output registers placed beside the root cluster arrived up to 52.7 ps after the mean of ``clk_core``, where the bar is 35.7 ps (5% of the period). Moving the late port registers to nearby leaves brought them within 25.8 ps on the timer (that build's routing, not rerouted).

Tried and not taken:

- Stronger trunk buffers from the pin (run 17's layout, by the timer): the trunk is wire-bound, and a BUFx24 in place of the BUFx6f halfway made it 0.5 ps slower.
- ``repair_clock_tree`` on the routed 230 um trial: ``clk_core`` 492.1 to 484.2 ps, but the divided clocks went from 429.2 and 436.6 to 446.5 and 444.7 ps.
- Clock gate copies (``-clone_clock_gates``): an estimate of 383 to 422 ps, and the copies' enables missed setup by up to 134 ps.
- A non-default rule on the root nets (``-apply_ndr root_only``): no change in the estimate.
- Upsizing, one at a time, the clock buffers on the path to the latest register: 492.1 to 485.0 ps, then no single change gained.

Figures
-------

============================ ================ ==================
figure                       run 17           run 19
============================ ================ ==================
cells, registers (synthesis) 145,066, 46,266  145,164, 46,288
standard-cell area (synth.)  24,056 um2       24,684 um2
outline                      256.0 x 384.5 um 256.0 x 384.5 um
setup WNS slow (flow)        +6.2 ps          +5.7 ps
hold WNS fast (flow)         +7.1 ps          +6.9 ps
global route overflow        5 edges          23 edges
router DRC                   0                0
hold buffers at the tree     9,762            10,109
hold buffers in the ECO      5,508            4,552
instances after the ECO      1,339,886        1,332,974
``clk_core`` slow, all pins  508.5 / 71.5     460.0 / 88.1
``clk_core`` slow, registers 487.0 / 48.2     460.0 / 88.1
``clk_core`` fast, all pins  331.5 / 49.2     311.3 / 69.7
``clk_host`` slow            451.3 / 25.7     431.1 / 28.1
``clk_mgmt`` slow            462.7 / 13.2     437.5 / 20.0
crossing slow, worst         36.8 / 17.5      42.5 / 47.7
crossing fast, worst         22.9 / 24.1      40.5 / 23.8
paths between clocks         56,416           56,416
scan chains                  337 to 1,521     337 to 1,521
SLVT share (routed netlist)  11.5%            12.7%
============================ ================ ==================

Clock rows give insertion and skew in ps from the project's clock report (``make clock-reports``); crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``. No path between clocks fails and none is under a multicycle exception. Instances include fill cells.

The divided clocks meet their 450 ps cap again, and ``clk_core`` is back at 460.0 ps, against 460.9 ps over the registers in run 13; it still misses its 380 ps cap. The price is skew within ``clk_core``: 88.1 ps at the slow corner and 69.7 ps at the fast one, where run 17 met the fast corner at 49.2 ps. Its earliest registers hang on the first branches out of the root cluster and its latest are the gated FIFO words whose branches span the log columns, which the tree builder's estimate put within 30 ps of each other. The global route overflows 23 gcell edges, most on M6 around the root cluster, and the detailed router routes them clean.

Checks on this layout
---------------------

Flow and project checks, from the build of commit 7dfae82 with eight threads (40 minutes from synthesis to the GDS, with trial runs beside it): the ECO's slack gate (no negative slack), the router's check (no violation), the routed floorplan and scan check (30 of 31 items; chains of up to 1,521 flops open), the scan shift on the routed netlist (32 chains), the four-state reset check on the RTL and the routed netlist, the SLVT share (12.7%), the project's equivalence of the routed netlist with the RTL, the clock report, and the hand-off views (``make handoff``).

On the flow's extraction the worst ``clk_core`` register on a port path arrives 35.0 ps after the clock's mean at the slow corner (``fab_tx_data[122]``, one of the moved registers), against the sign-off's bar of 35.7 ps, and 32.0 ps at the fast corner. The leaves that took six moved registers each came out about 10 ps later once routed than the ECO had timed them, so the margin is thin.

Sign-off checks in parts
------------------------

The sign-off command ran on this layout in parts, each check once with ``--only`` and a folder of its own, side by side and not as one whole run. The logic part was stopped by the machine running out of memory after its size, structure and equivalence checks, and its other checks ran again in a part of their own; the coverage check, stopped the same way inside the bench part, ran again alone. The clock, sdc, constrained and exceptions checks need the per-port constraint audit, which took about three hours in the whole run of run 17; that part was stopped, and these four checks did not run on run 19::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  rtl          6 of 6 items passed
          gatesim      not ended: 35 of 44 runs on the synthesized netlist and 22 of 44 on the routed one passed, none failed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       19 of 19 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (193.44, 241.51) in ntb_engine, (211.87, 155.66) in ntb_engine; stock blocks have none
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row ntb_engine:ir:drop/VSS: remove the row
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -2.4e-05 ns (at least 0), fab_rx_data[33] to u_ingress_rx.r_data[33]$_DFF_P_/D; 1 of 96069 endpoints miss, by 2.4e-05 ns in all
    PASS  corners      11 of 11 items passed
    PASS  routing      6 of 6 items passed

The static drop reads 1.58% on VSS (11.0 mV) and 1.38% on VDD (9.7 mV) at 237 mW, so the pending row for it has gone. The bench part figures: egress and ingress 358.5 Gb/s, egress latency 8 cycles, 28 of 30 and 19 of 20 mutants caught, 98.3% of lines and 96.0% of branches covered. Hold reads +6.7 ps at the fast corner in both modes (scan shift +1.5 ps in run 17).

The one setup miss is a fabric input path that the flow's extraction reads at +6.2 ps: the input budget counts from the clock's mean arrival, the register at ``fab_rx_data[33]`` is clocked 16.7 ps before that mean, and the path carries a hold buffer against the port's zero minimum delay. It stands in ``signoff/pending`` with the two V0 markers. A larger ECO margin on the fabric input paths is the next step; it was not tried.

The early checks (``make early``, the sign-off command on the placed design) pass the sdc, constrained and exceptions checks (21, 19 and 3 items) in ten minutes there.

Not run on the routed layout: the clock, sdc, constrained and exceptions checks of the sign-off command, and its whole run. The gate-level simulation check had not ended when the record was written, and the project's seed sweep on the routed netlist (``make seeds-netlist``) was stopped before it ended.
