Run 17: the port defect repairs, host credits for a registered host, and clocks judged over every pin
=====================================================================================================

Run 17 lays out the RTL after the repairs of the defects found at the ports (commits 7ca58c5 to eec54f8), with the host receive credits sized for a host that registers its credits, and takes the whole flow from synthesis to the GDS once more. The flow changed in three places: each SRAM leaf copy of the clock tree stands at its macro's clock pin, the ECO lifts the dont_touch mark of a clock root mux around a buffer ahead of its select pin, and the scan stitch finds a synchronizer's first stage behind up to 16 buffers and inverters. The clock report now judges insertion and skew over every clock pin of each clock, SRAM clock pins included.

Changes
-------

- RTL. Each repair has its test in the bench, which failed on the RTL before the repair and passes after it (test plan, runs table). In short: ingress tags and egress translation (one final answer for a fabric read that meets a freeze or a host reset, stale tags freed at the end of the host's final completion, also where the freeze discards it); failover capture (reads of the failed side without a fabric tag are discarded at the freeze, its completions are discarded from the freeze on and park their tags until the walk reports the read); fabric receive (a queued completion is discarded once its side has gone down, DROP_COUNT counts completions on free engine flush tags); release logic (a host that holds a queue head without credits for 1,024 cycles is taken down until it returns a credit); failover sequencer (a SWAP that meets the swap step keeps its flip); management link (a failover message is acknowledged once it has left on ``evt_out``, so a management reset loses none); replay log (no extra engine flush read after a covering completion, and none withheld after a failed one).
- Host credits. The bench's host model now uses a credit no earlier than a host with registers at its pins. With it one write-only host reached 331.8 Gb/s and one-DW reads 268.4 to 269.4 Gb/s. The host posted data credits went from 13 to 15 and the non-posted header credits from 3 to 5, with the stores sized to match (1,500 flops), and both runs are back at 358.5 Gb/s (specification, Throughput).
- Clock tree (``flow/cts.tcl``). The SRAM leaf copy stood beside the leaf driver it was taken from, up to 103 um from its macro. On run 13's RTL the tree estimate put the latest macro 87 ps after the latest register, and with the copy at the pin 34 ps. On run 17's RTL the estimate gave 508.6 ps and 77.4 ps of skew over every ``clk_core`` pin with the copy at the leaf, and 494.6 ps and 63.8 ps at the pin, so the copy stands at the pin.
- ECO (``flow/eco.tcl``). In a trial build of the larger stores, ``test_mode``'s slew at the three root mux selects came onto the slew list, and the buffer ahead of them stopped the ECO with RSZ-3006, because the muxes are dont_touch.
- Scan (``flow/scan.py``, ``scripts/check_floorplan.py``). The first build of this RTL ended chain 26 on the first stage of the host-clock core reset synchronizer, which the routed check found: at the stitch its data input came from ``rst_core_n`` through four inverters of the placement's repair, one more than the stitch traced. That layout was rebuilt with the deeper trace; its figures were within a few ps of these.

Figures
-------

============================ ================ ==================
figure                       run 13           run 17
============================ ================ ==================
cells, registers (synthesis) 134,024, 44,453  145,066, 46,266
standard-cell area (synth.)  22,494 um2       24,056 um2
outline                      252.4 x 378.0 um 256.0 x 384.5 um
setup WNS slow (flow)        +5.7 ps          +6.2 ps
hold WNS fast (flow)         +7.4 ps          +7.1 ps
global route overflow        50 edges         5 edges
router DRC                   0                0
hold buffers at the tree     9,763            9,762
instances after the ECO      1,272,999        1,339,886
``clk_core`` slow, all pins  (not judged)     508.5 / 71.5
``clk_core`` slow, registers 460.9 / 51.7     487.0 / 48.2
``clk_core`` fast, all pins  (not judged)     331.5 / 49.2
macros after the earliest    19.4 to 75.0     20.8 to 71.5
register, slow (ps)
``clk_host`` slow            436.3 / 29.9     451.3 / 25.7
``clk_mgmt`` slow            439.5 / 14.3     462.7 / 13.2
crossing slow, worst         23.9 / 18.9      36.8 / 17.5
crossing fast, worst         25.1 / 18.4      22.9 / 24.1
paths between clocks         42,314           56,416
scan chains                  332 to 1,448     337 to 1,521
============================ ================ ==================

Clock rows give insertion and skew in ps from the project's clock report (``make clock-reports``); crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``. No path between clocks fails and none is under a multicycle exception. Instances include fill cells.

Every clock target but the crossing skew is missed at the slow corner: ``clk_core`` insertion (508.5 ps against 380) and skew over all its pins (71.5 ps against 60, the registers alone 48.2 ps), and both divided insertions (451.3 and 462.7 ps against 450), which met in run 13. The whole tree came about 25 ps later with this RTL: both tree estimates on it put the ``clk_align`` register, at the end of the branch matched to the divided clocks, at 429 ps where run 13's RTL put it at 403 ps. Placing the SRAM leaf copies at the pins did not bring the macros in on the routed layout: the far LUT and requester ID macros of side B still arrive about 21 ps after the latest register. All five stand in ``signoff/pending``.

Global routing overflows 5 gcell edges against 50, and the detailed router routes them clean.

Checks on this layout
---------------------

Flow and project checks, from the build of commit 7291612 with eight threads (synthesis taken from the first build of the same RTL, the stages from the floorplan on in 28 minutes 52 seconds): the ECO's slack gate (no negative slack), the router's check (no violation), the routed floorplan and scan check (30 of 31 items; chains of up to 1,521 flops open), the scan shift, the four-state reset check and the SLVT share on the routed netlist, the project's equivalence of the routed netlist with the RTL, and the hand-off views (``make handoff``).

Sign-off checks in parts
------------------------

The sign-off command ran on this layout in four runs side by side, each with four cores and a folder of its own (``--only``): the RTL checks on this commit, and the logic, layout and timing checks on the build above::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed     98.3% of lines, 96.0% of branches
    PASS  mutants      2 of 2 items passed     28 of 30, 19 of 20
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed, 3002 s
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed     235 mW
    PASS  macros       19 of 19 items passed
    OPEN  drc          3 of 4 items passed, 4744 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (6.88, 44.42) in ntb_engine; stock blocks have none
    FAIL  ir           1 of 2 items passed, 4855 s
            fail drop/VSS: 2.1716 % (at most 2), 15.2 mV at g_egress[1].u_egress.g_lut[0].u_lut.u_macro
    PASS  routing      6 of 6 items passed, 6132 s
    PASS  electrical   13 of 13 items passed, 4740 s
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed, 4762 s
    PASS  corners      11 of 11 items passed

The timer's reports of the slack check give +4.9 ps of setup at the slow corner and +6.8 ps of hold at the fast one in the functional mode. The ir row of ``signoff/pending`` was added while the layout run was under way, and that run reported the drop as failed, not open. The deck ran on 203 of the die's 1,014 windows.

The audit-bound checks (clocks, sdc, constrained and exceptions), goals and record did not finish in that session, and the whole run below took their place.

Whole sign-off run
------------------

``signoff run signoff/ntb_engine.toml -j 8 --record`` ran every check on this layout in one run, in 5 hours 32 minutes (19,883 s to the last check), from a checkout of commit 284977d (the RTL, constraints and flow of 7291612, with that commit's bench). The sign-off command runs one step on the routed database at a time, so the per-port constraint audit (1 hour 31 minutes in shift mode, then 1 hour 27 minutes in functional mode) held back power, ir and routing until it ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 83 s
    PASS  design       14 of 14 items passed, 149 s
    PASS  structure    6 of 6 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 764 s
    PASS  bench        15 of 15 items passed, 863 s
    PASS  coverage     3 of 3 items passed, 869 s
    PASS  placement    4 of 4 items passed, 991 s
    PASS  rtl          6 of 6 items passed, 2534 s
    PASS  gatesim      22 of 22 items passed, 2961 s
    PASS  mutants      2 of 2 items passed, 3249 s
    PASS  crossings    3 of 3 items passed, 5087 s
    PASS  grid         7 of 7 items passed, 5803 s
    OPEN  drc          3 of 4 items passed, 6236 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (6.88, 44.42) in ntb_engine; stock blocks have none [open: ...]
    PASS  parasitics   3 of 3 items passed, 6287 s
    PASS  electrical   13 of 13 items passed, 6287 s
    PASS  slack        36 of 36 items passed, 6315 s
    PASS  corners      11 of 11 items passed, 6315 s
    PASS  lvs          7 of 7 items passed, 6414 s
    PASS  exceptions   3 of 3 items passed, 17057 s
    PASS  clocks       16 of 16 items passed, 17060 s
    PASS  constrained  19 of 19 items passed, 17061 s
    PASS  sdc          21 of 21 items passed, 17066 s
    PASS  power        4 of 4 items passed, 17634 s
    PASS  macros       19 of 19 items passed, 18711 s
    OPEN  ir           1 of 2 items passed, 18951 s
            fail drop/VSS: 2.1716 % (at most 2), 15.2 mV at g_egress[1].u_egress.g_lut[0].u_lut.u_macro
            (247.654, 363.264) [open: ...]
    PASS  routing      6 of 6 items passed, 19883 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=1.4503e+05 die_area_um2=98432 cell_area_um2=32222 wire_length_um=2.1997e+06
             power_mw=235.26 period_ns=0.714 setup_slack_ns=0.004937 hold_slack_ns=0.001491
             timed_endpoints=1.949e+05 exceptions=10 excepted_endpoints=36
    SIGNOFF OPEN ntb_engine (not signed off): 26 passed; open: ir, drc; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: the only failing items are the V0 marker and the static drop on VSS, which the pending list holds. Frozen, antenna, rebuilt, levels and faults have nothing to judge, and the record check wrote the run's figures to ``runs/signoff.csv`` in place of run 13's, so it compared nothing. The worst hold slack of the run, +1.5 ps, is scan shift at the fast corner; in the functional mode setup is +4.9 ps at the slow corner and hold +6.8 ps at the fast one. The clocks check gives 44.6 ps as its clock-pin slew figure, against 60.

Further checks on this layout
-----------------------------

- The project's seed sweep on the routed netlist without fill and tap cells (``make seeds-netlist``), with seeds 2 to 17 and the bench of commit 284977d, passed 176 of 176 runs; with the three bench tests added after it, 176 of 176 again.
- The early checks on the placed design ran in CI on commit 284977d, on CI's own build of the same commit, and passed.
- A review draw of mutants (``--only mutants --seed 2``) on this RTL caught 26 of 30 and 19 of 20; three bench tests were added for its survivors and two are argued equivalent (test plan, Mutants). The bench, coverage and mutant checks on the bench with those tests gave the same figures as the whole run: 98.3% of lines, 96.0% of branches, 28 of 30 and 19 of 20.
