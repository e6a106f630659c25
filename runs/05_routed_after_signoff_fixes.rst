Run 05: routed pass after the sign-off fixes
============================================

Commit 4bba350 carries the fixes that run 04's sign-off called for (supplies of late cells, port buffers, slew and ECO margins, a smaller M6 reserve) and the RTL changes of the throughput work: host posted data credits from 8 to 12 and fabric posted credits from 2/12 to 4/14, each from a measured credit loop. The register count grew from 37,205 to 40,093 with them. The flow ran from a clean build folder on eight threads in about 12 minutes, and the sign-off command then ran in full (`signoff run signoff/ntb_engine.toml -j 4 --record -D flow=build/flow2`).

Flow
----

============== ========= ========= =========== ========= ========
stage          setup WNS setup TNS hold WNS    overflow  router
               slow (ps) slow (ps) fast (ps)   (edges)   DRC
============== ========= ========= =========== ========= ========
placement      +7.8      0         --          --        --
clock tree     -36.5     -619.2    +3.7        --        --
global route   +3.4      0         +6.2        19        --
detailed route +9.5      0         +5.0        --        0
ECO            +9.5      0         +7.8        --        0
============== ========= ========= =========== ========= ========

Placement buffered 1,136 inputs and 1,395 outputs. The M6 reserve took the global route overflow from 66 to 19 gcell edges, all in the channel between the second and third log columns, where both columns face their pins (x 100 to 130 um, y 180 to 220 um); the detailed router routed it clean. The ECO found no setup end within its 5 ps margin and no hold miss, repaired slew, and routed the 1,706 nets it touched again.

Project checks on the routed design
-----------------------------------

::

    CORNER slow
    clock     kind        pins  insertion  limit   skew  limit  result
    clk_core  register   26790      477.4    380   71.9     60  FAIL
    clk_core  root           4      401.3                       ahead of the tree, not judged
    clk_core  macro         36      555.9                       14.1 to 146.6 ps after the earliest register
    clk_host  register   12967      426.5    450   19.0     60  met
    clk_mgmt  register     332      422.7    450   19.5     60  met
    crossing              pairs  worst skew  limit  result
    clk_core-clk_host     16818        22.1     60  met
    clk_core-clk_mgmt      3362        20.3     60  met
    paths between clocks: 40360 (0 under a multicycle exception), 0 failing

    CORNER fast
    clk_core  register   26790      313.9    380   49.0     60  met

    scan-shift: PASS, 32 chains (longest 1297, 2610 shifts at 10 ns)
    reset-x: PASS, 40 outputs known in every sampled cycle (together and staggered)
    vt-check: PASS, SLVT share 10.5% is within 32%
    floorplan: 31 passed, 0 failed (chains of at most 1000 open: 332 to 1297)

The scan chain tracer first failed on this netlist, because port buffers now stand between each `scan_out` gate and its port; it follows buffers since commit 6ac54cf. The `clk_core` insertion is the main clock miss: its tree starts 178 ps after the port, at the root mux beside the registers, and the tree below adds seven levels, padded to its latest branch.

Sign-off
--------

The whole run was stopped after 95 minutes, once its per-port constraint audit in shift mode was all that ran; in run 04 that audit had covered 243 of 2,851 ports of its second pass in 44 minutes. The checks that were still waiting then ran in a run of their own (``--only ir,routing,macros,goals,faults,levels,record``), and gate-level simulation ran again on the same netlists with the bench of a6ca5e1, whose host models take their first output sample at divider alignment.

::

    PASS  lock, size, structure, design, equiv, lvs, placement, rtl, grid, crossings, power, parasitics, corners
    OPEN  bench        13 of 15 items passed (workload, flush)
    ERROR coverage, mutants: run test=workload does not pass
    FAIL  gatesim      0 of 22 (bench of 4bba350); 18 of 22 with the bench of a6ca5e1:
                       synth and final fail only workload and flush, from every start state
    FAIL  drc          rule/V0.M1.AUX.3: 4, rule/V1.S.3: 76 in the sampled windows
    FAIL  electrical   slew/func/SS: 25 pins over; worst load_slew73396/A 0.4572 ns (at most 0.32)
                       port_buffers: 43 ports meet logic with no buffer or pad between: ha_rx_data[113] ...
    FAIL  slack        hold/shift/FF: -0.001504 ns, u_host_b.u_h2c.payload_store_n[7][255] to egr_data_n[255]
    not reached: sdc, constrained, exceptions, clocks (the audit)

    second run (--only ir,routing,macros,goals,faults,levels,record):
    PASS  routing      6 of 6 items passed
    PASS  macros       19 of 19 items passed
    FAIL  ir           drop/VDD: 12.85 % (at most 2), 90 mV at _191626_ (58.968, 311.31)
                       drop/VSS: 13.89 % (at most 2), 97.2 mV at _124609_ (59.913, 311.04)
    ERROR goals        this run measured no figure bench_egress_gbps (the workload run fails)
    N/A   levels, faults; record wrote wire_length_um = 1.89354e+06 to runs/signoff.csv

Against run 04, the supply pins, the setup miss and 997 of the 1,040 unbuffered ports are gone, and power now runs on the saturating phase of the workload run. What remains: the flow's own extraction sees none of the 25 slew violations that the sign-off's does, although the two give the worst net nearly the same capacitance (25.5 and 25.9 fF), so the difference is still to be found; 43 port buffers were removed by repair after placement; the one hold miss is in shift mode, which the flow does not time; the deck's V1 corner and V0 width rules are not in the router's rules; and the static drop is 12.9% on VDD and 13.9% on VSS against 2%, with 41% of the supply pins beyond 2%: the M9 straps feed the grid along their length, and the current then runs through 0.018 um M1 rails between M5 straps 10.8 um apart. Each stands in the open items.

