Run 14: wider gaps between stacked macros, trials to global route
=================================================================

Run 14 asks whether the global route overflow of run 13 (50 gcell edges over their adjusted capacity) comes from too little horizontal room across the log columns, and whether gaps between the stacked macros give enough of it. It is a pair of trials: each ran from synthesis to global route only, the setting is not in the flow, and the layout of this commit is still run 13's.

Cause
-----

Read on run 13's databases with probe scripts that are not part of the flow:

- The 50 edges lie in 29 places at the pin edges of the two pairs of log columns, and 239 of the 287 nets through them have pins more than 1 um on both sides of the edge. Over a macro only M6 runs horizontally (M1 to M4 lie under its obstruction, M5 and M7 run upright), so those edges hold 7 to 9 tracks.
- The log macros' own nets make most of that crossing. Banks 0 and 1 stand back to back, with bank 0's pins facing the west channel and bank 1's the middle one; banks 2 and 3 likewise, with bank 3's pins facing the east channel. The log's logic sits mostly in the middle channel. Of bank 0's three macros, 336 of the 384 output nets and 198 of the 414 input nets have a pin beyond the far edge of the pair, and of bank 3's, 254 outputs and 14 inputs; banks 1 and 2 send 22 and 95 outputs across theirs. About 900 macro nets therefore cross a pair of log columns on M6.
- The stacked macros stood 0.576 um apart, so the gaps between them added almost no horizontal track.

Change
------

``MACRO_STACK_GAP`` from 0.576 to 2.0 um (2.016 um on the M4 grid) on top of commit b22be9d, in every column. With the rows' halo of 1.0 um from each macro no row fits in such a gap, so each gap is a horizontal routing channel on M2, M4 and M6. The log columns reach 2.9 um lower and the lookup-table columns 4.3 um lower. A second build then tried 4.0 um (4.032 um), where a row of cells fits in each gap.

Figures
-------

The builds ran from synthesis with eight threads (run 13) and four threads (run 14); figures are the global route stage's own.

=================================== ============ ============ ============
figure (global route)               run 13       gap 2.0 um   gap 4.0 um
=================================== ============ ============ ============
overflowing gcell edges             50           34           40
share of the die above what         10.4%        9.2%         8.8%
detailed routing can fill
setup WNS ``clk_core`` slow         +3.2 ps      +10.2 ps     +0.9 ps
hold WNS ``clk_core`` fast          +5.0 ps      +5.1 ps      +5.6 ps
standard-cell area                  61,741 um2   61,737 um2   61,504 um2
=================================== ============ ============ ============

With gaps of 2.0 um, the 34 edges lie in 26 places. 22 of them are still at the pin edges of the log pairs between y of 160 and 237 um, in the macros' bodies, where M6 is again the only horizontal layer; 4 lie in the gap between the log header and data macros at y of 205 to 207 um, three of them with 32 nets on 31 tracks. With gaps of 4.0 um, 30 of the 36 places lie at the outer pin edges of the western pair (banks 0 and 1, x of about 84 and 117 um), where bank 0's nets cross.

Decision
--------

The gaps lower the share of crowded die but do not remove the overflow, and twice the gap did not halve it again, because most of the crossing runs over the macros' bodies and the gaps add room only at two heights. The setting was not taken into the flow: it would change the layout that the sign-off runs of run 13 judged, for a figure that still misses. The cause points at the floorplan instead: bank 0's and bank 3's pins face away from the log's logic, so about 800 of their nets cross the neighbouring bank. Turning those banks' pin edges towards the logic, or placing their read and write registers in their own channels, would remove most of the demand; neither was tried.
