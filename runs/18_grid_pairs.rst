Run 18: supply pairs over the edge columns and the doorbell macros, and SLVT clock gates in the ECO
===================================================================================================

Run 18 is three trial builds on top of commit 284977d, with run 17's RTL and synthesis, on the branch ``grid-edge``: the second is commit 3f69c61, the first the same without the doorbell pairs, and the third is commit 7871ac5, which reruns the ECO of the second build with a change of its own. It changes the floorplan's power grid (``flow/grid.tcl``), and in its third build the ECO, and answers the static drop of run 17, which the sign-off command read as 2.17% on VSS against 2% at side B's outer LUT column in the north-east corner. The second build meets the drop on both rails but misses setup after the ECO; the third meets setup and hold as well. The change is not in main yet: it waits for its own whole sign-off run.

Cause
-----

The regular M7 and M9 pairs stand 21.6 um apart from an offset that centres a pair within 4.8 um of each doorbell macro. The outer LUT columns stand against the east and west die edges, and the nearest VSS M7 strap lies 13 um (east) and 10 um (west) from their middle. The sign-off command's static analysis gives each 256-row macro 5.4 mW and each doorbell macro 4.3 mW: the 1.5 and 0.4 mW of the limits are added to the macro Liberty's own power, whose clock pin alone draws about 3.9 mW at 1.4 GHz. That current crosses the gap on the narrow M6 straps. On run 17 the four outer LUT macros of side B read 13.0 to 15.2 mV and those of side A 10.1 to 11.3 mV, and the doorbell macros 14.1 and 12.7 mV.

Changes
-------

- Trial 1: one more M7 pair and one more M9 pair centred over each macro column that touches the east or west edge of the core.
- Trial 2: as trial 1, and one more M7 pair centred over each doorbell macro. A doorbell's M9 pair would meet the regular one, so it gets none.
- Trial 3: trial 2's routed database through an ECO in which each clock gate at the end of a path within the setup margin takes the SLVT cell of its size (``flow/eco.tcl``).

The extra pairs are found by query (macros whose outline meets a side edge of the core, and the doorbell master), and each is drawn with ``add_pdn_stripe -number_of_straps 1``.

Figures
-------

=============================== =============== =============== =============== ===============
figure                          run 17          trial 1         trial 2         trial 3
=============================== =============== =============== =============== ===============
M7 and M9 pairs                 11 and 11       13 and 13       15 and 13       15 and 13
static drop VSS (sign-off)      2.17% (15.2 mV) 2.01% (14.1 mV) 1.58% (11.0 mV) 1.58% (11.0 mV)
worst VSS place                 side B LUT 0    side B doorbell side B doorbell side B doorbell
static drop VDD (sign-off)      passes          1.74%           1.38%           1.38%
setup, global route (ps)        -30.0 (8)       -40.9 (8)       -21.6 (95)      as trial 2
setup, detailed route (ps)      +2.7            -2.3            -7.9 (26)       as trial 2
setup after the ECO (ps)        +6.2            +0.4            -5.4 (12)       +4.9
hold after the ECO, fast (ps)   +7.1            +7.4            +7.1            +7.1
global route overflow           5 edges         6 edges         2 edges         2 edges
router DRC                      0               0               0               0
=============================== =============== =============== =============== ===============

Setup is ``clk_core`` at the slow corner from the flow's own extraction, with the failing endpoints in parentheses; the drop rows come from ``signoff run ... --only ir`` on each build (trial 2's on its ECO database, which the flow's slack gate stopped before the final stage; the final stage was run by hand for this check alone).

Findings
--------

- The pairs over the edge columns took the worst LUT macro from 15.2 to 5.4 mV. The worst place moved to side B's doorbell macro, which had read 14.1 mV in run 17 too.
- The pairs over the doorbell macros took side B's from 14.1 to 11.0 mV. Both rails then pass (1.58% and 1.38%, the doorbell macros worst on each), and the ir check reports that nothing fails under the pending row.
- The grid change moves placement and the tree, and with them ``clk_core`` setup by several ps either way. Trial 2's worst paths after the ECO end at the enables of the ingress tag table's clock gates (for example ``u_tags.u_entries.g_word[54].u_gate.u_icg``): a low-Vt gate with 85 ps of setup time, clocked about 100 ps before the registers that launch the path. Trial 1 met setup by 0.4 ps. Trial 3 swapped 29 such gates to SLVT (59 to 73 ps of setup against 75 to 86 ps for the low-Vt cell at the four lowest slews of the slow corner's table) and the ECO then ended at +4.9 ps of setup, with 2,633 nets rerouted and no router violation. Its static drop reads as trial 2's.

Not run: the other sign-off checks on any trial, the clock report and the project's routed checks.
