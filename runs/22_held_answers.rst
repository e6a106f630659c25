Run 22: the held-tag count stops while the engine holds the host's answers, and the ECO balances the crossing pairs
===================================================================================================================

Run 22 lays out the RTL in which the held-tag count leaves out the cycles that the engine itself holds a host's answers, and takes the whole flow from synthesis to the GDS. The layout of record is the fourth build, from commit 51f149f (RTL) with the flow of commit 409ab07.

Cause
-----

With the replay log full, the active host's posted writes wait for log room, and its completions wait behind them: in the engine's stream queue and host-to-core store, and, for a host that orders its answers behind its own writes as PCIe requires, in the host itself while the engine returns no posted credits. The count of run 21 went on in all those cycles. In the new ``log_full_reads`` test, host A answers every read within 40 to 200 core cycles of its arrival, the log is full from cycle 1,181 to 4,050, and 32 of the 96 reads got UR from cycle 3,255, 2,053 cycles after A held every tag.

Changes
-------

- RTL (commits a420b20 and 51f149f): each egress translation tells whether a completion of its host is in its pipeline, its stream queue or still arriving, up to the tag release. The held-tag count stops in every cycle in which that holds or the host-to-core store offers a beat that the egress translation does not take, taken from a register, for at most 4,095 cycles of each wait (12 bits per side). A host that answers nothing is marked after at most 6,143 cycles of waiting while its writes wait in the engine, and after 2,048 otherwise (Interface, Credits and link-up).
- Flow (commit 409ab07): the ECO takes the register pairs between ``clk_core`` and ``clk_host`` from the timer and slows the ``clk_core`` leaf or leaf parent of the register furthest behind its partners, one trial at a time, towards 56 ps on the late arrivals, while ``clk_core``'s latest sink may not get later. ``clk_core``'s window narrows from 60 to 56 ps.

Builds
------

All builds ran with eight threads.

- Build 1 (a420b20 as first written, with the host side counting completion header credits straight from its receive pins): synthesis mapped the host-to-core stores' write multiplexers anew, 173,007 cells against 144,963 for the RTL before, and missed its estimate by 99 ps. The larger outline (258.2 x 386.6 um) left six pins without access, and detailed routing stopped with DRT-0073. The credit count was taken from a register instead (144,357 cells).
- Build 2 (a420b20): the ECO left ``clk_host``'s latest sink at 448.9 ps and the host-to-core gearbox registers of ``clk_core`` 65.8 ps before their ``clk_host`` partners (clock report, slow corner), and ``clk_core`` at 63.5 ps of skew.
- Build 3 (a420b20 with the crossing balance, 409ab07): 28 clock cells slowed; ``clk_core`` 427.8 / 57.6 ps, ``clk_host`` 447.1 ps, crossing pairs 53.0 ps. The bench then showed that a host which orders its answers behind its writes holds them in itself, where the credit count cannot see them (``log_full_reads`` still failed), and the RTL changed to the blocked-store term with the cap.
- Build 4 (51f149f, 409ab07), the layout of record: synthesis 144,934 cells. The ECO resized 5 ``clk_core`` tree cells, found the crossing pairs within 56 ps, and needed one round.

Bench
-----

``log_full_reads`` (in the ``heartbeat`` run) drives the case above, then a host A that answers nothing on the same full log, with flush reads answered after 3,600 to 3,900 and after 9,000 cycles. With the bench of commit 2c64b2c, on the RTL of commit f719b2b its first part fails (32 of 96 reads get UR, the first 2,053 cycles after A held every tag) and the silent host is marked after 2,053 cycles. On the RTL of commit 51f149f all 96 reads get A's data, the last at cycle 4,961 to 5,077, and the silent host is marked 4,909 to 4,966 cycles after it held every tag with flush answers at 3,600 cycles, and 6,149 to 6,163 cycles (the 6,143-cycle cap) with its writes still waiting when flush answers take 9,000 cycles. ``slow_host``, ``held_tags`` and ``hung_host`` pass on both. Every bench run passes on the RTL with seeds 2 to 17 (176 runs, ``make seeds``).

Figures
-------

============================ ================= =================
figure                       run 21            run 22
============================ ================= =================
cells, registers (synthesis) 144,927, 46,290   144,934, 46,332
standard-cell area (synth.)  24,664 um2        24,695 um2
outline                      256.0 x 384.5 um  256.0 x 384.5 um
setup WNS slow (flow)        +13.4 ps          +10.2 ps
hold WNS fast (flow)         +7.4 ps           +6.8 ps
global route overflow        16 edges          12 edges
router DRC                   0                 0
hold buffers in the ECO      3,704             3,192
clock cells resized (ECO)    17                5
instances after the ECO      1,335,037         1,341,170
``clk_core`` slow, all pins  442.2 / 63.1      432.7 / 55.3
``clk_core`` fast, all pins  303.4 / 53.2      298.4 / 52.0
``clk_host`` slow            438.7 / 24.7      423.1 / 13.9
``clk_mgmt`` slow            440.4 / 16.4      424.5 / 13.7
crossing slow, worst         53.0 / 42.2       39.0 / 31.1
crossing fast, worst         44.0 / 30.9       36.7 / 22.0
paths between clocks         54,526            56,416
scan chains                  337 to 1,521      337 to 1,521
SLVT share (routed netlist)  15.8%             11.0%
============================ ================= =================

Insertion and skew are in ps, the crossing rows give ``clk_core``-``clk_host`` and ``clk_core``-``clk_mgmt``.

Project checks on the routed design: floorplan and scan settings 31 pass with the chain length open, scan shift through all 32 chains, the four-state reset check on the RTL, the synthesized and the routed netlist, the equivalence of the routed netlist with the RTL, and the hand-off views.

Sign-off
--------

The whole sign-off command started on this layout at 08:14 with eight cores (``signoff run signoff/ntb_engine.toml -j 8 -D flow=build/flow --record``), with the RTL and bench of commit 2c64b2c. It had not ended when the record was written, 3 hours 15 minutes in: its six timing sessions ran one mode and corner at a time, about 20 minutes each, and its per-port constraint audit then started on the shift mode at the slow corner, also alone. These checks had ended:

============ ======== ============================================================================
check        result   figures
============ ======== ============================================================================
lock         pass     2 of 2
size         pass     2 of 2
design       pass     14 of 14
structure    pass     6 of 6
equiv        pass     6 of 6
bench        pass     15 of 15; 358.5 Gb/s both ways, egress latency 8 cycles
coverage     pass     3 of 3
crossings    pass     3 of 3
rtl          pass     6 of 6
placement    pass     4 of 4
gatesim      pass     22 of 22
mutants      pass     27 of 30, 19 of 20 (one by a time-out)
electrical   pass     13 of 13
parasitics   pass     3 of 3
slack        pass     36 of 36; setup +13.9 ps (func, slow), hold +5.8 ps (shift, fast)
corners      pass     11 of 11
grid         pass     7 of 7
drc          open     3 of 4; 7 V0.M1.AUX.3 markers in 203 of 1,014 windows
power        pass     4 of 4; 236 mW (typical, workload)
============ ======== ============================================================================

Clocks, sdc, constrained and exceptions (behind the audit), and routing, lvs, macros and ir had not ended in that run. Two runs with ``--only`` and folders of their own, on the same layout beside the whole run, gave:

============ ======== ============================================================================
check        result   figures
============ ======== ============================================================================
ir           pass     2 of 2; VDD 1.38% (9.68 mV), VSS 1.57% (11.0 mV), both at a doorbell macro
power        pass     4 of 4; 236 mW
lvs          pass     7 of 7
macros       pass     19 of 19
routing      pass     6 of 6; 2.23 m of wire
============ ======== ============================================================================

From the DRC report::

    OPEN  drc          3 of 4 items passed, 7028 s
            fail rule/V0.M1.AUX.3: 7 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (32.19, 95.44) in ntb_engine, (179.36, 86.54) in ntb_engine,
            (218.24, 123.52) in ntb_engine and 4 more; stock blocks have none

The V0 markers went from 2 to 7 in the sampled windows, on a layout routed anew; no repair is in the flow (pending row). The mutant draw left bit 1 of side B's count of final completion ends in the stream queue alive; the ``queued_answers`` test, added after the run, queues three of host B's answers there while the crossbar holds its completion credits and then lets B hold every tag: on a copy of the RTL with the bit held at 0, B's waiting reads got UR 6,149 cycles after B held every tag instead of 2,054, and the run failed with seeds 1 to 3.

The early checks on the placed design (``make early``) pass sdc, constrained and exceptions (21, 19 and 3 items).

Not run or not ended here: the project's seed sweep on the routed netlist was stopped after 18 runs had ended, all passed, to leave the cores to the sign-off's own gate-level runs.
