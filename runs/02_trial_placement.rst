Run 02: trial netlist through placement
=======================================

The netlist of commit c1b7f8c (after the buffer cuts of run 01) went through synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement with timing repair, from a clean checkout as CI runs it. The flow took about three minutes to the placed DEF, and the early sign-off checks four more.

Placed timing at the slow corner includes the scan flops, clock gates, 5% derates (10% on the SRAMs, which have only a typical view) and the specification's uncertainty, with ideal clocks.

========= ======= ============ ======== ======================================================
clock     period  worst setup  target   worst endpoint
========= ======= ============ ======== ======================================================
clk_core  714     -33.6 ps     -36 ps   tracker bank 1 macro address (from the quiet-time counter)
clk_host  1,428   +116.6 ps    -71 ps   host A payload store, from the ``ha_rx_sop`` pin
clk_mgmt  2,856   +54.5 ps     -143 ps  management node, lost-read report flag
========= ======= ============ ======== ======================================================

Total negative slack is -63.1 ps. The die is 243.6 x 365.0 um at 62% placed utilization.

The worst path starts at the configuration unit's 4,096-cycle quiet-time counter, runs through the tracker's allocation decision and ends at the tracker macro's address pin (arrival 671.2 ps against 637.6 ps required). The quiet-time decision could be registered a cycle earlier, since the counter changes slowly; this is the next RTL change for timing.

Earlier netlists of the same session placed at -79 ps (226,000 cells, the per-side ingress buffers) and at -2,065 ps (a log coverage compare over all 16 destinations in one cycle, since split over a two-stage pipeline).

Checks on the placed design
---------------------------

- The floorplan and scan check passes 29 of 30 items. Open: chains of up to 1,224 flops against the limit of 1,000, because 38,141 scan flops do not fit in 32 chains of 1,000. The bad case in tests/cases/floorplan_bad fails 15 of 30 items, as it must.
- Early sign-off: SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing in both modes.

::

    PASS  exceptions   3 of 3 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 228 s
    PASS  sdc          21 of 21 items passed, 229 s

Not run: clock trees, hold, routing, GDS and the full sign-off.
