Run 10: M9 straps, M7 pairs over the doorbell macros, scan output buffers and repeaters on long wires
=====================================================================================================

Run 10 keeps the RTL of run 08 and changes the flow against the misses of run 08's sign-off: static drop at side B's doorbell macro, 31 scan outputs without a port buffer, and 5 to 7 pins over the slew limit. Its layout is that of commit 0ae64bf, which equals the flow files of the README's commit. Run 09's clock-tree changes were then tried on this layout and taken back. Five builds ran at eight threads:

- A: M9 straps every 21.6 um in place of 43.2 um, and ``test_mode`` released while the ports are buffered (commits 516b858 and b340542).
- B: A, with repair_design given a 150 um wire length limit at placement, after the tree, at global route and in the ECO. The ECO's repeaters left a macro address path 159 ps short (``max_length117288`` on ``u_tracker.g_bank[1]``'s ``addr_in[5]``), so the stage stopped.
- C: A, with the wire length limit at placement and after the tree only, and the M7 and M9 straps shifted so that an M7 pair runs over each doorbell macro (commits ea6061b and 0ae64bf). This is run 10.
- D: C with both changes of run 09 (SRAM clock buffers and a slew aim of 50 ps).
- E: C with the SRAM clock buffers alone.

Causes
------

- Static drop. With A, the drop at side B's doorbell macro fell from 2.38% and 2.60% to 2.18% and 2.35%. The macro's 48 M4 to M5 vias on each rail were not the limit. The macro sat midway between two M7 pairs (x 183.6 and 205.2 um), so its current and that of the cells around it crossed up to 10 um of the 0.288 um M6 strap, which has about 1.3 ohm per um. The grid script now picks the M7 and M9 offset (16.8 um) that puts a pair within 3.7 um of each doorbell macro's centre.
- Port buffers. The functional mode holds ``test_mode`` at 0, which makes the scan outputs constant, and the port buffering passes by constant outputs. Released for that step, all 32 scan outputs and ``test_mode`` got their buffer (2,826 held port nets against 2,793).
- Slew. Sign-off read 366.8 ps at ``u_ingress_rx.r_data[130]/SI`` where the flow read 245 ps, on a scan hop of 204 um driven by a BUFx3, with the same extracted wire (45.4 against 42.5 fF and 5.04 against 5.09 kohm). The two delay calculators differ on such long RC wires, so wires over 150 um now get repeaters before the tree and timing repair.
- Clocks. The clock report of run 08's layout, rebuilt byte for byte, reads 506.7 ps and 83.4 ps of skew for ``clk_core`` (see run 08's record). In C the tree reaches the registers 35 ps earlier. With run 09's changes on this placement the tree builder put more buffers on the trunk: D met the ``clk_core`` skew but left all three clocks later, and E gained nothing over C.

Figures
-------

======================== ============== ============== ============== ============== ==============
figure                   run 08         A              C (run 10)     D              E
======================== ============== ============== ============== ============== ==============
setup WNS slow (flow)    +2.6 ps        +6.6 ps        +3.6 ps        +7.1 ps        +4.9 ps
hold WNS fast (flow)     +7.4 ps        +7.0 ps        +7.3 ps        +1.8 ps        +7.3 ps
global route overflow    44 edges       53 edges       6 edges        10 edges       67 edges
router DRC               0              0              0              0              0
``clk_core`` slow        506.7 / 83.4   510.8 / 79.8   471.8 / 64.1   499.0 / 54.5   476.6 / 66.9
``clk_host`` slow        442.8 / 18.6   465.7 / 33.4   436.4 / 29.9   476.9 / 39.3   427.7 / 23.2
``clk_mgmt`` slow        452.6 / 19.9   458.7 / 16.0   438.2 / 13.8   477.5 / 21.4   439.6 / 14.6
``clk_core`` fast        --             341.6 / 60.9   325.1 / 58.2   335.2 / 46.7   329.9 / 61.5
crossing slow, worst     22.5 / 20.8    27.5 / 21.3    29.7 / 21.1    44.9 / 30.5    19.5 / 20.7
======================== ============== ============== ============== ============== ==============

Clock rows give insertion and skew in ps from the project's clock report. Crossing rows give ``clk_host`` and then ``clk_mgmt`` against ``clk_core``. Build C's fast corner reads 293.0 and 296.6 ps for the divided clocks and 28.8 and 19.1 ps on the crossing pairs; 42,314 paths between clocks, none failing and none under a multicycle exception.

::

    M7 and M9 strap offset 16.8 um, doorbell macros within 3.7 um of a pair
    port nets held with their buffers: 2826
    final: setup WNS 3.6 ps, TNS at the slow corner 0.0 ps, hold WNS 7.3 ps, overflow 6, router violations 0

Sign-off
--------

Power, IR and electrical ran on build A (``signoff run ... --only power,ir,electrical``)::

    PASS  power        4 of 4 items passed
    FAIL  electrical   11 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row ntb_engine:electrical:port_buffers: remove the row
            fail slew/func/SS: 7 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.3668 ns (at most 0.32), load_slew89571/A 0.3494 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.1836 % (at most 2), 15.3 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro (194.602, 247.392)
            fail drop/VSS: 2.3459 % (at most 2), 16.4 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro (194.602, 247.008)

The same checks with drc ran on build C, the layout of run 10, with the pending list of run 08::

    PASS  power        4 of 4 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 3 of 'V0 must exactly be the same width as M1 ...' at (107.47, 78.44),
            (133.64, 83.83), (228.94, 121.36)
    FAIL  electrical   9 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row ntb_engine:electrical:port_buffers: remove the row
            fail slew/func/SS: 7 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.392 ns (at most 0.32),
            u_host_a.u_h2c.payload_store_n[5][52]$_DFFE_PP_/SI 0.3856 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst u_host_a.u_h2c.payload_store_n[5][52]$_DFFE_PP_/SI 0.3371 ns
    FAIL  ir           2 of 3 items passed
            fail pending/drop/*: nothing fails under the pending row ntb_engine:ir:drop/*: remove the row
            drop/VDD: 1.82 % (at most 2), 12.7 mV at u_ingress_xlate.g_side[0].u_doorbell.u_macro
            drop/VSS: 1.974 % (at most 2), 13.8 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro

The static drop now meets 2% on both rails, and every port has its buffer, so both rows went from the pending list. The repeaters on long wires did not cure the slew misses: the worst scan input still reads 392 ps, so the cause lies in how the two delay calculations treat these scan hops rather than in wire length alone, and it is still open. A clean build of C from an empty folder gave the same final DEF, byte for byte, and ``make handoff`` wrote every view from it. The floorplan and scan settings check passes on C's placement and routed DEF but for the chain length (31 items). On C's routed netlist the scan shift simulation passes through all 32 chains, the four-state reset check passes (40 outputs known in every sampled cycle, resets together and staggered), and SLVT is 11.0% of the cells at 64.7% utilization.

Whole sign-off run
------------------

On a new machine, run 10's layout was built again from an empty folder at commit 46ba455 (eight threads), which gave its flow figures again (setup +3.6 ps, hold +7.3 ps, overflow 6, no router violation), and ``signoff run signoff/ntb_engine.toml -j 4`` ran on it in full, both modes, from 23:39. Results as they came (seconds from the start)::

    PASS  lock, size, design, structure, equiv (281 s), placement, coverage, rtl, bench (1244 s)
    PASS  gatesim      22 of 22 items passed, 1963 s
    PASS  crossings    3 of 3 items passed, 2253 s
    PASS  lvs          7 of 7 items passed, 3294 s
    PASS  grid         7 of 7 items passed, 4565 s
    PASS  mutants      2 of 2 items passed, 4618 s
    OPEN  drc          3 of 4 items passed, 5221 s
            fail rule/V0.M1.AUX.3: 3 at (107.47, 78.44), (133.64, 83.83), (228.94, 121.36)
    OPEN  electrical   9 of 13 items passed, 5947 s
            fail slew/func/SS: 7 pins over; worst u_ingress_rx.r_data[130]$_DFF_P_/SI 0.392 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst u_host_a.u_h2c.payload_store_n[5][52]$_DFFE_PP_/SI 0.3371 ns
            (the same in shift mode)
    PASS  parasitics   3 of 3 items passed, 5951 s
    PASS  slack        36 of 36 items passed, 5964 s
    PASS  corners      11 of 11 items passed, 5966 s

The per-port constraint audit then ran one mode after the other at the slow corner, in two passes over the 2,851 ports each: the shift mode from 01:18 to 03:32, the functional mode from 03:32 to 05:33 (about 34 to 63 ports a minute). It is the first time that the audit finished here::

    PASS  exceptions   3 of 3 items passed, 21208 s
    PASS  constrained  19 of 19 items passed, 21210 s
            note: timed by set_max_delay alone, with no port budget: ha_rst_n, hb_rst_n, rst_core_n, rst_mgmt_n
    OPEN  clocks       12 of 16 items passed, 21211 s
            fail port_skew/func/SS/clk_core: 0.045417 ns (at most 0.0357), u_merge.fab_tx_data[228]$_DFF_P_/CLK
            at 0.446, mean 0.4006; 12 of 534 port registers over
            fail slew/func/TT: 145.51 ps (at most 60), g_egress[1].u_egress.g_rid[1].u_rid.u_arbiter.wait_count[4]
            $_DFFE_PP_/CLK; 427 of 44453 pins over
            fail port_skew/func/TT/clk_core: 0.035828 ns (at most 0.0357); 2 of 534 port registers over
            fail slew/shift/TT: 145.51 ps (at most 60); 427 of 44449 pins over
    PASS  sdc          21 of 21 items passed, 21214 s
    PASS  macros       19 of 19 items passed, 21214 s

So sdc, constrained and exceptions pass in both modes, and their 'tool:' rows went from the pending list. The clocks check, whose row had waited for the audit, has two real misses, now pending with their figures. On run 11's layout, whose trees are those of run 10, OpenROAD's timer at the typical corner puts all 428 register clock pins over 60 ps on 15 tree leaves (BUFx6f) that took one to three SRAM clock pins after the tree was built: 66 to 70 ps behind one macro, 104 ps behind two and 137 to 138 ps behind three. The port registers over their bound are fabric output registers at the south edge.

After the audit::

    PASS  power        4 of 4 items passed, 22435 s
    PASS  ir           2 of 2 items passed, 23258 s    1.82% on VDD, 1.97% on VSS

The run ended at 06:21, 6 hours 42 minutes after it started::

    PASS  routing      6 of 6 items passed, 24107 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ntb_engine: run once with --record, and commit it
    figures: bench_egress_latency_cycles=8 bench_egress_gbps=358.5 bench_ingress_gbps=358.5 synth_cells=1.3399e+05
    die_area_um2=95406 cell_area_um2=30618 wire_length_um=2.1052e+06 power_mw=232.62 period_ns=0.714
    setup_slack_ns=0.004132 hold_slack_ns=0.007024 timed_endpoints=1.8765e+05 exceptions=10 ...
    SIGNOFF FAIL ntb_engine (not signed off): 25 passed; failed: record; open: drc, clocks, electrical

Every check ran in both modes. 25 passed; drc (3 V0 markers), electrical (run 10's slew pins, cleared in run 11) and clocks (clock-pin slew and port skew) are open on the pending list; the record check failed because the project has no recorded figures yet (runs/signoff.csv), which only a whole run with ``--record`` writes. The verdict is therefore FAIL, and a whole run with ``--record`` on the layout of the README's commit is the next step.

Open
----

- ``clk_core`` misses its insertion cap by 92 ps and its skew by 4 ps at the slow corner, and its skew by nothing at the fast corner (58.2 ps).
- Slew at 7 scan inputs (392 ps at worst against 320) and 3 V0 markers.
- The whole sign-off command ran on run 08's layout, not on this one (see run 08's record); this layout had the checks above only.
