Run 13: SRAM clock pins on copies of their leaves, and hold padding trimmed in the ECO
=====================================================================================

Run 13 keeps the RTL, floorplan and placement of run 11 and changes the clock-tree stage and the ECO (commits b405a0c, 257da09 and b1e8389). It answers the two clock misses of run 10's whole sign-off run: register clock pins with up to 145.5 ps of slew at the typical corner against 60 ps, and 12 fabric port registers up to 45.4 ps from the mean clock arrival against 35.7 ps.

Cause
-----

Both misses sat on the tree leaves that take SRAM clock pins. The tree is built without the macros, and each SRAM clock pin then joined the nearest leaf. A macro clock pin is 25 fF, as much as 40 register pins, so a BUFx6f leaf that took two or three macros drove its registers with up to 145.5 ps of slew at the typical corner and clocked them late. On run 11's layout, OpenROAD's timer at the typical corner put all 428 register pins over 60 ps on 15 such leaves, and the project's clock report put all 12 port registers over the limit on two of them (``clkbuf_leaf_447`` and ``clkbuf_leaf_462``, two and three macros), among them ``u_merge.fab_tx_data[228]``, the worst of sign-off. The same leaves held most of the latest ``clk_core`` registers, and with them the skew.

Changes
-------

- Clock tree (``flow/cts.tcl``): each SRAM clock pin that leaves its net for the build gets a copy of the leaf buffer nearest its pin, of the same cell, placed at the leaf's driver and fed from the leaf's own input net. The leaf keeps the load that the tree was balanced for, and the macro arrives with that leaf's registers. Run 12 had instead made those leaves stronger (BUFx24), which cleared the slew but moved their registers early and put the fast-corner skew over its limit. Run 09 had given each macro a BUFx12f at the same place; on run 10's placement that gained nothing in insertion and skew and was taken back, and the slew at the typical corner and the port skew had not been measured then. 24 macros got a copy (BUFx6f, or BUFx4f for three of them); the other 12 sit alone behind a clock gate and keep their own subtree.
- ECO (``flow/eco.tcl``): the first build ended at -0.0 ps of setup, because the ECO's hold repair padded a log macro's address input (``u_log.g_bank[1].u_header.u_macro/addr_in[5]``) from 19 ps of setup slack to none. Both hold repairs of the ECO now keep the setup margin (5 ps). That build then ended at +0.2 ps: the fabric input paths ``u_ingress_rx.r_data[58..63]`` kept about 40 ps of hold slack at the fast corner behind five hold buffers each, put in at the tree stage on estimated wires, and missed setup by up to 5.2 ps after detailed routing. The ECO now takes a hold buffer off each path within the setup margin while the hold slack through the buffer, less its early delay, stays at twice the hold margin (10 ps); the hold repairs that follow put back what either mode needs. It took 12 buffers off, and setup repair then found nothing to do.

Figures
-------

The trial builds started from run 11's placement, which no change reaches, and ran from the clock tree to the final views with eight threads. A build of commit b1e8389 from an empty folder then ran the whole flow, also with eight threads, and gave the same final DEF byte for byte.

============================ ============== ==============
figure                       run 11         run 13
============================ ============== ==============
setup WNS slow (flow)        +4.6 ps        +5.7 ps
hold WNS fast (flow)         +7.3 ps        +7.4 ps
global route overflow        6 edges        50 edges
router DRC                   0              0
hold buffers at the tree     12,288         9,763
instances after the ECO      1,276,786      1,272,999
standard-cell area           62,059 um2     62,116 um2
``clk_core`` slow            471.1 / 64.0   460.9 / 51.7
``clk_host`` slow            435.9 / 30.0   436.3 / 29.9
``clk_mgmt`` slow            437.6 / 13.8   439.5 / 14.3
``clk_core`` fast            324.5 / 58.2   318.2 / 50.2
macros after the earliest    26.5 to 140.6  19.4 to 75.0
register, slow (ps)
crossing slow, worst         29.7 / 21.1    23.9 / 18.9
crossing fast, worst         28.7 / 19.1    25.1 / 18.4
clock pins over 60 ps, TT    428            0
port registers over 35.7 ps  12 of 534      0 of 534
``clk_core``, slow           (45.5 ps)      (19.1 ps)
============================ ============== ==============

Clock rows give insertion and skew in ps from the project's clock report; crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``; 42,314 paths between clocks, none failing and none under a multicycle exception. Instances include fill cells. The clock pins over 60 ps are counted by OpenROAD's timer at the typical corner on the flow's extraction. The port-register row is a one-off reading of the sign-off rule, not sign-off's check: the 534 ``clk_core`` port registers that run 10's sign-off audit listed, with each register's arrival (the mean of early and late) from the clock report against their mean, at the slow corner. On run 11's layout this reading gave 45.5 ps and 12 registers over, where run 10's sign-off gave 45.4 ps and 12, with the same worst register.

``clk_core`` now meets its skew limit at both corners; its insertion delay is still 81 ps over the cap of 380 ps.

Global routing overflows 50 gcell edges against 6, by one or two tracks each, in 29 places along the pin edges of the log macros (x of about 84, 117 and 167 um, y from 155 to 280 um), where run 11 had two of its places. Run 10's trial with a BUFx12f for each macro had 67. The detailed router routes them clean. The cause was not isolated: the copies sit at their leaves' drivers, away from those edges, and the tree stage now puts in 2,500 fewer hold buffers, so the placement that global routing sees differs in many small ways.

Sign-off
--------

``signoff run signoff/ntb_engine.toml --only bench,size,power,slack,goals,placement,electrical,drc --record`` on the trial build of this layout (the same final DEF as the build from an empty folder), with run 11's pending list::

    PASS  size         2 of 2 items passed, 62 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  placement    4 of 4 items passed, 390 s
    PASS  power        4 of 4 items passed, 2648 s
    OPEN  drc          3 of 4 items passed, 3602 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (21.89, 223.96) in ntb_engine; stock blocks have none
            note: the deck ran on 198 of the die's 988 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 5096 s
    PASS  slack        36 of 36 items passed, 5102 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row ntb_engine:record: remove the row
            note: 13 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=30679 power_mw=234.17 period_ns=0.714 setup_slack_ns=0.006832 hold_slack_ns=0.006914

The record row went from the pending list, and ``runs/signoff.csv`` holds these 13 figures. ``--only routing --record`` then passed (6 of 6 items, 1,357 s) and added the wire length (2,099,840 um).

``--only lvs,equiv,gatesim,crossings,grid,ir,parasitics,corners,macros,structure,rtl,antenna`` on the same build passed every check (antenna N/A, the kit has no antenna rules): lvs 7 of 7, gatesim 22 of 22, crossings 3 of 3, macros 19 of 19, ir 1.82% on VDD and 1.97% on VSS at the doorbell macros.

Sign-off's clocks check waits for the per-port constraint audit. A first attempt was stopped for want of time, and the clock-pin slew and port-register spread were read with the project's means instead: OpenROAD's timer at the typical corner found no register clock pin over 60 ps (428 on run 11's layout), and the clock report's arrivals put the 534 fabric port registers within 19.1 ps of their mean. ``--only clocks,sdc,exceptions,constrained --record`` then ran on the same build in 4 hours 33 minutes (the audit took 2 hours 1 minute in shift mode and 1 hour 33 minutes in functional mode)::

    PASS  exceptions   3 of 3 items passed, 16400 s
    FAIL  clocks       16 of 18 items passed, 16402 s
            fail pending/slew/*/TT: nothing fails under the pending row ntb_engine:clocks:slew/*/TT: remove the row
            fail pending/port_skew/func/*/clk_core: nothing fails under the pending row ntb_engine:clocks:port_skew/func/*/clk_core: remove the row
    PASS  constrained  19 of 19 items passed, 16402 s
    PASS  sdc          21 of 21 items passed, 16404 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: timed_endpoints=1.8765e+05 exceptions=10 excepted_endpoints=36 max_delays_ns=0.5

All 16 items of the clocks check pass, and the two failures only ask for the rows of run 10's misses to go, which they did. Clock-pin slew at the typical corner is at most 59.1 ps against 60 (0 of 44,453 pins over, at ``g_egress[0].u_egress.u_read.g_store.u_store.g_word[1].value[24]``), in both modes. The ``clk_core`` port registers lie within 19.0 ps of their mean arrival at the slow corner against 35.7 (18.8 ps at typical, 18.5 ps at fast), and over the three corners the ``clk_host`` ones lie within 20.9 ps against 71.4 and the ``clk_mgmt`` ones within 12.7 ps against 142.8; in shift mode the ``scan_clk`` port registers lie within 33.5 ps against 500. ``runs/signoff.csv`` now also holds the four figures of the audit.

After the scoreboard change of commit b22be9d (run 13's layout unchanged), ``--only gatesim`` passed again on this build (22 of 22 items, 1,303 s), and ``--only lock,design,bench,mutants,coverage`` passed on the RTL with the same figures as before (98.2% of lines, 96.0% of branches, 29 of 30 and 19 of 20 mutants).

With these runs every check of the sign-off command had run on run 13's layout or on its RTL, in runs of a few checks each: all pass but drc (1 V0 marker, pending); antenna, frozen, rebuilt, levels and faults have nothing to judge. The whole run below then ran them all at once.

On the routed netlist of the build from an empty folder, the equivalence with the RTL passes (93 s), the scan shift simulation passes through all 32 chains (332 to 1,448 flops), the four-state reset check passes (40 outputs known in every sampled cycle, resets together and staggered), SLVT is 13.6% of the cells (11.0% in run 11) at 64.7% utilization, and the floorplan and scan settings check passes 31 items with the chain length open. ``make handoff`` wrote every view from that build. The picture is 13_route.png.

Causes read after the run
-------------------------

These readings were taken on run 13's databases after the run, with probe scripts that are not part of the flow, and changed nothing in it.

- Global route overflow. The congestion report lists the 50 edges in 29 places; 287 nets cross them, of which 47 reach a macro pin and 239 have pins more than 1 um on both sides of the edge, so most of the demand is wiring that crosses the log columns rather than wiring into their pins. The edges hold 7 to 9 tracks, which is M6 alone: over the macros M1 to M4 lie under the macro's obstruction and M5 and M7 run upright, and the log columns stand in two pairs 33.4 um wide with no gap inside a pair. 34 of the 50 edges are on M6, 8 on M2 and 8 on M4. The router's congestion rounds ended at round 26 of 50 in run 13 and at round 32 in run 11, with every overflowing edge still below its full track count; the share of the die above what detailed routing can fill is the same in both (10.4% and 10.5%). Run 13's global route stage run again with the number of rounds given outright ended at the same round with the same 50 edges. The difference between runs 11 and 13 is therefore where the router stopped, not a new crowded place; the crowding itself is the horizontal wiring over the log pairs, which has one layer. Most of that wiring is the log macros' own nets, as run 14's record shows.
- V0 marker. The marker at (21.89, 223.96) lies inside ``_212045_`` (OAI21x1), on its A2 pin, net ``_043114_``. The router drew two M1 patches 7 nm wide beside the pin's M1 wire, above and below the cell's V0, and the marker sits in the 18 nm step between them, where the V0 no longer matches the M1 width. The router's rules have no V0 layer, so it cannot see the rule.
- ``clk_core`` insertion. The tree builder balances the three clocks as one tree from the ``clk_core`` port (44,465 sinks). The host divider flop is clocked at 109.0 ps at the slow corner (late arrival), the management divider at 124.7 ps, and the ``clk_core`` root mux at 161.2 ps, behind two further buffers that each drive one or two pins: about 52 ps of delay matched to the divided branches, which the design review's finding R12 rules out. Taking D ps off the ``clk_core`` branch alone would move the worst crossing pair's late arrivals apart (computed from this run's clock-report arrivals, not run): D of 40 ps gives 59.3 ps against the 60 ps limit, and D of 52 ps gives 71.3 ps. Alone, that change would bring the insertion to about 421 ps; the rest of the miss is the tree below the root mux, about 300 ps at the slow corner in seven levels, among them buffers with one load that balance the gated branches. Trees built apart, with the divided trees shallower than the ``clk_core`` tree, are the route that R12 plans; run 07's trunk built outside the tree builder spent the crossing budget.

Whole sign-off run
------------------

``signoff run signoff/ntb_engine.toml -j 8`` on the trial build of this layout (the same final DEF as the build from an empty folder), from a checkout of commit 100b158, ran every check in one run, in both modes and all corners, in 5 hours 11 minutes (18,637 s; the per-port constraint audit took 1 hour 34 minutes in functional mode and about 2 hours in shift mode)::

    PASS  bench        15 of 15 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  gatesim      22 of 22 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 1542 s
    OPEN  drc          3 of 4 items passed, 1965 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (21.89, 223.96) in ntb_engine; stock blocks have none [open: ...]
    PASS  lvs          7 of 7 items passed, 2996 s
    PASS  electrical   13 of 13 items passed, 5068 s
    PASS  slack        36 of 36 items passed, 5087 s
    PASS  power        4 of 4 items passed, 5864 s
    PASS  clocks       16 of 16 items passed, 17251 s
    PASS  sdc          21 of 21 items passed, 17252 s
    PASS  ir           2 of 2 items passed, 17778 s
    PASS  routing      6 of 6 items passed, 18637 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=30679 wire_length_um=2.0998e+06 power_mw=234.17 period_ns=0.714
             setup_slack_ns=0.006832 hold_slack_ns=0.006914 timed_endpoints=1.8765e+05 exceptions=10
    SIGNOFF OPEN ntb_engine (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
             rebuilt, levels, faults

The other checks (lock, size, structure, design, crossings, rtl, grid, placement, parasitics, corners, exceptions, constrained, macros, goals) passed as well. The verdict is SIGNOFF OPEN: the only failing item is the V0 marker, which the pending list holds, and the figures match ``runs/signoff.csv`` (the record check, 20 of 20). This is the whole run on this layout that the earlier runs in parts stood in for.

V0 markers over more of the die
-------------------------------

The kit's deck runs on 198 of the die's 988 windows. ``signoff run signoff/ntb_engine.toml --only drc --seed 2`` on the trial build drew 198 others and found 3 more markers of the same rule, at (8.00, 146.75), (152.61, 103.00) and (35.83, 80.06), and no other rule beyond a stock block's::

    OPEN  drc          3 of 4 items passed, 1487 s
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (8.00, 146.75) in ntb_engine, (152.61, 103.00) in
            ntb_engine, (35.83, 80.06) in ntb_engine; stock blocks have none

Four markers in two draws of 198 windows suggest about ten over the whole die; no draw has covered it all. All four lie on an input pin whose V0 sits on a short horizontal M1 stub of the cell (OR2x2 pin B twice, AO21x1 pin A1, OAI21x1 pin A2), where the router reached the pin with two V1 vias 36 nm apart on the V0's vertical track, one on each side of the stub, joined by M1 across it. In the three new places the router drew no M1 patch, so its M1 crosses the stub at the V0 and no M1 edge meets the V0's edges; at (21.89, 223.96) it also drew the two 7 nm patches.

A copy of the trial build's final DEF without those two patches (net ``_043114_``), streamed to GDS with the flow's script and checked with ``--only drc`` and the same windows, left no marker of this rule there and the same 179,703 markers in the rules that stock blocks break too; the only failing item was the pending row that no longer applied. The patches alone made that marker; the other three need the router's jog across the stub gone. This was a hand edit to find the cause, not a flow step, and no repair is in the flow.

Open
----

- The deck's V0 rule: 1 marker in the sampled windows, 4 in two draws.
- ``clk_core`` misses its insertion cap by 81 ps at the slow corner.
- Global routing leaves 50 overflowing edges, which the detailed router routes clean.
- The scan chains are still up to 1,448 flops long.
