Run 06: closer M5 and M6 straps against the static drop
=======================================================

Run 05's sign-off found a static drop of 12.9% on VDD and 13.9% on VSS against the specification's 2%, with 41% of the cell supply pins beyond 2%. The block is fed along the full length of its M9 straps, so the drop lay below them: the current runs to each cell through 0.018 um M1 rails between M5 straps that stood 10.8 um apart. The M5 straps now stand 2.7 um apart and the M6 straps 5.4 um, on the same layers as before (commit 1619d13). The RTL is that of run 05.

======================== =============== ===============
figure                   run 05          run 06
======================== =============== ===============
static drop VDD          12.85%          4.33%
static drop VSS          13.89%          4.98%
global route overflow    19 edges        11 edges
router DRC               0               0
setup WNS slow (flow)    +9.5 ps         +16.9 ps
hold WNS fast (flow)     +7.8 ps         +7.7 ps
routed utilization       65%             65%
``clk_core`` insertion   477.4 ps        467.1 ps
``clk_core`` skew        71.9 ps         60.6 ps
crossing skew, worst     22.1 ps         44.1 ps
SLVT share               10.5%           11.3%
======================== =============== ===============

The flow ran from a clean build folder in about 15 minutes. The sign-off command ran only its power, IR and grid checks on the result (``--only power,ir,grid``); the grid check passes 7 of 7 items. The scan shift simulation, the four-state reset check, the SLVT share and the floorplan check pass on it; the chain tracer first stopped at a clock inverter cell that repair had put on chain 9, and follows such cells since e2ff16b. The other sign-off checks were not run on this layout, so the sign-off figures of the README stay those of run 05 except the drop.

::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed (224.8 mW on the saturating phase of the workload run)
    FAIL  ir           drop/VDD: 4.3349 % (at most 2), 30.3 mV at u_ingress_xlate.g_side[1].g_lut[0].u_lut.u_macro
                       drop/VSS: 4.9833 % (at most 2), 34.9 mV at u_ingress_xlate.g_side[1].u_doorbell.u_macro

The drop fell to a third, and its worst points moved to the SRAMs, whose M4 supply pins reach the grid only where M5 straps cross them; 17% of the VDD and 25% of the VSS pins are still beyond 2%. The macros' own connection to the grid and the M6 to M7 lift under the M9 straps are the next places to look. The drop stays in the open items at its run 06 figure.

The picture is 06_route.png, made by ``make picture-small``.
