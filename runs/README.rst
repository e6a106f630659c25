Runs
====

============ =============== ============= ========= ========= ====== ========== ========= ========== ===========
run          commit          stage reached WNS (ps)  TNS (ps)  hold   overflow   DRC       cells      area (um2)
============ =============== ============= ========= ========= ====== ========== ========= ========== ===========
01           before e7bff36  synthesis     -293 est. --        --     --         --        277,854    42,095
02           c1b7f8c         placement     -33.6     -63.1     --     --         --        113,798    19,631
03           504ec79         placement     -21.9     -170.8    --     --         --        111,571    19,192
04           6d97131         sign-off      +0.8      0         +5.4   66         0         112,800    19,350
05           4bba350         sign-off      +9.5      0         +7.8   19         0         120,807    20,864
06           1619d13         GDS, IR       +16.9     0         +7.7   11         0         120,807    20,864
07           8d0faa9         GDS, timing   +7.9      0         +7.1   31         0         120,843    20,211
08           1e363f2         sign-off      +2.6      0         +7.4   44         0         134,024    22,494
09           cc703b8         clock report  +7.3      0         +7.5   57         0         134,024    22,494
10           0ae64bf         sign-off      +3.6      0         +7.3   6          0         134,024    22,494
11           f1bdb3f         GDS, clocks   +4.6      0         +7.3   6          0         134,024    22,494
12           213b997         GDS, clocks   +5.0      0         +7.3   8          0         134,024    22,494
13           b1e8389         sign-off      +5.7      0         +7.4   50         0         134,024    22,494
14           b22be9d, trial  global route  +10.2     0         +5.1   34         --        134,024    22,494
15           7ef365b, trial  clock report  +20.4     0         +7.0   50         0         134,024    22,494
16           f5be119, trial  routing       +9.9      0         -2.2   44         0         134,024    22,494
17           7291612         sign-off      +6.2      0         +7.1   5          0         145,066    24,056
18           7871ac5, trial  routing, ECO  +4.9      0         +7.1   2          0         145,066    24,056
19           7dfae82         GDS, parts    +5.7      0         +6.9   23         0         145,164    24,684
20           0da0f07         sign-off      +12.2     0         +6.8   23         0         145,164    24,684
21           2e0276c         GDS, parts    +13.4     0         +7.4   16         0         144,927    24,664
22           51f149f         GDS, parts    +10.2     0         +6.8   12         0         144,934    24,695
============ =============== ============= ========= ========= ====== ========== ========= ========== ===========

Run 14 changed one setting on top of commit b22be9d and is not in the flow; its row gives the gap of 2.0 um (4.0 um gave 40 edges and +0.9 ps). Runs 15, 16 and 18 are commits 7ef365b, f5be119 and 7871ac5 on the branches ``r12-tree``, ``log-facing`` and ``grid-edge``, which main does not hold; run 16's row comes from detailed routing, before the ECO, and run 18's from its third trial build. Run 19 carries run 18's grid and ECO changes into main as commits 8c842d1 and afde08e. Run 22's row is its fourth build, the RTL of commit 51f149f with the flow of commit 409ab07. WNS and TNS are the worst setup slack and total negative slack at the slow corner over all clocks (run 01: synthesis's own layout estimate), after the last stage reached, from the flow's own extraction. Hold is the worst hold slack at the fast corner, overflow the global route's overflowing gcell edges, and DRC the router's violation count; the sign-off's own figures stand in each run's record. Area is standard-cell area from synthesis, without the 31,074 um2 of macros.

Records: run 01 (first synthesis and the buffer cuts that followed), run 02 (trial placement), run 03 (placement after the first bench fixes), run 04 (first routed pass and full sign-off), run 05 (routed pass after the sign-off fixes, with the credit changes), run 06 (closer power straps against the static drop, with the power, IR and grid checks alone), run 07 (denser upper grid, held port buffers, shift-mode hold, hand-off views and the clock insertion attempts), run 08 (the RTL changes for R5 and R7, routed, with two whole sign-off runs), run 09 (SRAM clock buffers and a looser slew aim in the clock tree) run 10 (M9 straps, M7 pairs over the doorbell macros, scan output buffers and repeaters on long wires, with run 09's changes tried again, and this layout's whole sign-off run) run 11 (the sign-off timer's slew list in the ECO) run 12 (stronger tree leaves where SRAM clock pins join, taken back) run 13 (SRAM clock pins on copies of their leaves, and hold padding trimmed in the ECO, with this layout's whole sign-off run) run 14 (wider gaps between stacked macros against the global route overflow, two trials to global route, not taken), run 15 (the delay ahead of the ``clk_core`` root mux taken off after the tree build, routed and not taken, because one clock gate's flops across the log put ``clk_core`` skew over its limit) run 16 (the outer log columns facing the inner ones against the global route overflow, routed and not taken) run 17 (the repairs of the defects found at the ports, host credits for a registered host, SRAM leaf copies at their macros and clocks judged over every pin, with sign-off checks in parts and this layout's whole sign-off run) run 18 (supply pairs over the edge macro columns and the doorbell macros against the static drop, and SLVT clock gates in the ECO, three trial builds on a branch) run 19 (the held-tags mend, run 18's grid, the clock root cluster up the centre channel with the ``clk_core`` root mux fed up its matched chain, port registers onto other leaves and a second ECO round, with sign-off checks in parts) run 20 (a 12 ps ECO margin and ECO rounds on the routed repair, three builds, with this layout's whole sign-off run, which had not ended when its record was written) and run 21 (the held-tag wait at 2,048 cycles, the root buffer at the clock port, clock trees resized on the routed wires in the ECO and a gated slew pass after it, four ECO builds, with sign-off checks in parts). The placement picture of run 03 is place.png; runs 04 to 08, 10, 11, 13, 17 and 19 to 21 have a picture of the routed layout each.

``signoff.csv`` is generated: the sign-off command writes it with ``--record`` (``signoff run signoff/ntb_engine.toml --only ... --record``), and it is committed as written. Its figures come from run 17's whole sign-off run.
