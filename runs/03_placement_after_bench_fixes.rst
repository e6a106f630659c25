Run 03: placement after the first bench fixes
=============================================

Commit 504ec79 carried the first RTL fixes found by the testbench (configuration and management-reset runs now pass) and went through the same flow from a clean checkout, in the CI job itself.

========= ============ ============ ======== =====================================================
clock     run 02       run 03       target   worst endpoint in run 03
========= ============ ============ ======== =====================================================
clk_core  -33.6 ps     -21.9 ps     -36 ps   ingress LUT macro address, side B (from the side flop)
clk_host  +116.6 ps    +110.3 ps    -71 ps   host B transmit register
clk_mgmt  +54.5 ps     +114.1 ps    -143 ps  management node command register
========= ============ ============ ======== =====================================================

Total negative slack grew from -63.1 to -170.8 ps, spread over macro address pins whose lookup address is formed in the same cycle as the side select (arrival 659.4 ps against 637.6 ps required on the worst one). Registering the side decision one stage earlier in ingress translation, and the quiet-time decision of run 02 in the tracker, are the RTL changes that follow.

Synthesis gave 111,571 cells (37,044 flops, SLVT 5.8% of cells). The die is 242.4 x 362.9 um at 62.1% planned utilization. The floorplan check passes 29 of 30 items, with the chain-length item open (331 to 1,211 flops per chain), and the early sign-off checks pass in both modes.

Not run: clock trees, hold, routing and the full sign-off.
