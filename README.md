# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 21](runs/21_route.png)

**Status: not signed off.** In the RTL of this commit a read for a host that holds all 64 of its ingress tags waits up to 2,048 cycles at the head of the shared non-posted queue before that side's reads are answered with UR, and the interface allows a host 1,792 cycles to answer a read, so a host that answers in about 1 us is never marked (interface, Credits and link-up). Run 21 took it from synthesis to a routed, filled layout, its GDS and the hand-off views, with the tree's root buffer at the clock port and an ECO that resizes the clock trees' cells on the routed wires and ends in a slew pass that the stage gates on. At the slow corner `clk_core` now reaches its last clock pin at 442.2 ps (cap 380, open; run 20 459.9) and spreads over 63.1 ps (limit 60, open; run 20 87.7), and at the fast corner over 53.2 ps (met; run 20 69.6); the divided clocks stay under their 450 ps cap (438.7 and 440.4 ps). The flow's own slew list after the ECO has no pin over the limit. The sign-off command ran on this layout in parts, each with `--only` and a folder of its own; no whole run was made (see What is open). These checks ended and passed: lock, design, bench, coverage, mutants, size, structure, equivalence, RTL match, placement, grid and the gate-level simulation (22 of 22). The kit's DRC deck finds 2 V0 width markers, as on runs 19 and 20 but in other windows, open on their pending row. Electrical finds no pin over the slew limit in either mode (13 of its 13 own items pass; it failed only on the two pending rows of run 20's slew miss, which have nothing left under them and have now left `signoff/pending`). The per-port constraint audit that the clocks, sdc, constrained and exceptions checks need, and the routing, lvs, crossings, macros, power, ir, parasitics, corners and slack checks, had not ended when this commit was made, so the static drop on VSS is still not known on a current layout. Every bench run passes on the RTL with seeds 1 to 17, with 98.3% of lines and 96.0% of branches covered.

## Targets and results

The layout figures come from run 21, built from commit `2e0276c`, whose RTL, constraints and flow files are those of this README's commit. Rows marked run 21 sign-off come from the sign-off command run in parts on that layout and on this commit's RTL and bench, each part with `--only` and a folder of its own; no whole sign-off run has been made on run 21 (see What is open). Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 144,927 (46,290 registers) | run 21 |
| outline and utilization | 1.5:1, 62% planned | 256.0 x 384.5 um, 61.9% planned, 65% routed | run 21 |
| setup after routing, flow's extraction | not negative | +13.4 ps (`clk_core`) | run 21 |
| hold after routing, fast corner, flow's extraction | not negative | +7.4 ps | run 21 |
| setup and hold, sign-off, both modes and all corners | not negative | had not ended on run 21 (run 20: 36 of 36 items, setup +11.1 ps, hold +6.6 ps) | run 21 sign-off |
| global route overflow | none | 16 gcell edges (open; 23 in run 20) | run 21 |
| router DRC | none | 0 | run 21 |
| sign-off routing check | pass | had not ended on run 21 (run 19: pass, 6 of 6 items) | run 21 sign-off |
| kit DRC deck | no rule beyond a stock block's | 2 V0 width markers in the sampled windows, at (11.74, 33.34) and (223.10, 140.54) (open; 2 elsewhere in runs 19 and 20, 1 in run 17) | run 21 sign-off |
| LVS, grid, parasitics, corners, macros | pass | grid passes (7 of 7 items); LVS, parasitics, corners and macros had not ended on run 21 (run 20: pass, 7, 3, 11 and 19 items) | run 21 sign-off |
| equivalence, RTL match, structure, crossings, size, gate-level simulation | pass | equivalence, RTL match, structure and size pass (6, 6, 6 and 2 items), and the gate-level simulation on the synthesized and routed netlists passes (22 of 22 items); crossings had not ended (run 20: pass); the project's own equivalence of the routed netlist with the RTL passes | run 21 sign-off |
| placement | pass | pass (4 of 4 items) | run 21 sign-off |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | 13 of 13 items: no pin over the 320 ps slew limit in either mode (run 20: one pin 4.9 ps over); the part failed only on run 20's two pending slew rows, which have left `signoff/pending` | run 21 sign-off |
| power and static IR drop | 2% per rail | had not ended on run 21 (run 20: 237 mW, 1.38% on VDD, VSS not ended; run 19: 1.58% on VSS, 1.38% on VDD); the command adds the limits' macro powers to each macro's Liberty power, which is stricter than the requirements' assumption | run 21 sign-off |
| insertion delay, slow corner, every clock pin | `clk_core` 380 ps, divided 450 ps | `clk_core` 442.2 ps (open; run 20 459.9 ps); `clk_host` 438.7 and `clk_mgmt` 440.4 ps (met) | run 21 clock report |
| skew within each clock, every clock pin | 60 ps | `clk_core` 63.1 ps slow (open; run 20 87.7 ps) and 53.2 ps fast (met; run 20 69.6 ps); divided 24.7 ps at most | run 21 clock report |
| skew over every crossing pair | 60 ps | 53.0 ps at most (slow), 44.0 ps at fast | run 21 clock report |
| sign-off clock checks | clock-pin slew 60 ps at typical; port registers within 5% of the period of the mean arrival | had not ended on run 21 (run 17: pass, 16 of 16 items). On the flow's extraction the latest `clk_core` port register lies 22.3 ps from the clock's mean at the slow corner, against 35.7 | run 21 sign-off |
| constraints: sdc, constrained, exceptions | pass in both modes | had not ended on run 21; pass (21, 19 and 3 items) in the early checks on run 19's placed design and in run 17's whole run | run 21 sign-off |
| paths between clocks | listed, multicycles marked | 54,526 paths, none failing, none under a multicycle | run 21 clock report |
| SLVT share | at most 32% of cells | 15.8% of the routed netlist | run 21 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 337 to 1,521 flops (open); all shift on the routed netlist | run 21 |
| four-state reset check | no control output unknown | pass on the RTL, the synthesized and the routed netlist | run 21 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads from one host | run 21 sign-off bench check |
| egress latency | at most 9 core cycles | 8 | run 21 sign-off bench check |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| coverage | 90% of lines and branches | 98.3% of lines and 96.0% of branches (3 of 3 items) | run 21 sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; the three left are argued equivalent at the ports in the test plan. A review draw (`--seed 2`) on an earlier RTL caught 26 of 30 and 19 of 20: three of its five survivors have a test, and two are argued equivalent (test plan, Mutants) | run 21 sign-off mutant check |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 21 |

The bench's host models use an engine credit no earlier than a host with registers at its pins can, one `clk_host` edge after they sample it, so the throughput rows hold for the port budgets of the requirements.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; every run of the bench on the RTL with seeds 2 to 17 as well (`make seeds`; the sign-off command runs seed 1 alone); each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 70 minutes on eight threads for run 21, 43 of them in the ECO); the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. The ECO stage resizes the clock trees' buffers and clock gates on the routed wires towards a 60 ps window for `clk_core` and under 440 ps for the divided clocks, moves port registers whose clock arrives near the sign-off's bar to other leaves, buffers the pins that OpenROAD's timer reads within 10% of the slew limit and holds those buffers at their size, repairs setup to a 12 ps margin, and repeats on the routed wires in up to three more rounds while a clock sink lies more than 4 ps outside its window, a port register within 4 ps of the bar or an end within 8 ps of setup. It then takes OpenROAD's slew list again and strengthens the driver of any pin still over the limit, in up to two passes. The stage fails on a pin still over the limit and on negative slack, and the routing stages on router violations that `signoff/pending` does not name. CI passed on commit `8d264ea`, the last one to land, in 99 minutes on this machine; it was not run locally on this commit, whose flow takes about 30 minutes longer (the ECO's clock resizing and slew passes) and whose `heartbeat` run holds the `slow_host` test.

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 36 GB, and over 4 hours 20 minutes with eight cores for run 20's layout, where it had not ended; its per-port constraint audit takes about an hour and a half in each mode), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, the scan shift simulation, four-state reset check and SLVT share on the routed netlist, and the seed sweep on the routed netlist (`make seeds-netlist`, which failed two runs on run 13's netlists). `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur). Checks can also run in parts, each with `--only` and an `--out` of its own; five such parts side by side at once ran this 47 GB machine out of memory twice, and the kernel stopped the part given the highest out-of-memory score.

Required tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, KLayout, Verilator, Python 3, and the ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route, simulation and equivalence tools, their versions and which of them runs each stage are listed in `tools/README.rst`, and only `tools/` names them.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the 64x28 macro model |
| `model/` | Python reference model and the Murphi models |
| `tests/` | vectors from the reference model, the four-state and scan shift benches, and the bad cases of the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | stages from the floorplan to the GDS, with their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, test plan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Sign-off: no whole sign-off run has been made on run 21's layout. A whole run on this design takes more than four hours and twenty minutes here (run 20's had not ended then), more than a session leaves once the layout is built, so the checks ran in parts (see the rows marked run 21 sign-off). Of the checks that ended on run 21, all passed their own items (electrical failed only on run 20's two pending slew rows, which have left `signoff/pending`) but drc, whose 2 V0 markers stand on their pending row; crossings, routing, lvs, macros, power, ir, parasitics, corners, slack, clocks, sdc, constrained and exceptions had not ended, and the static drop on VSS has not been read on a layout since run 19. A whole run needs a session that starts with the layout built. `runs/signoff.csv` still holds run 17's figures, from its whole run. Together with the project's own misses below, the design is not signed off.
- Scan: 46,286 scan flops do not fit 32 chains of 1,000 flops (longest 1,521). Every credit-backed buffer is at its measured loop; the R5 and R7 changes added about 4,400 registers and the host credits for a registered host 1,500 more. Meeting the limit needs about 14,300 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: at the slow corner `clk_core` reaches its last clock pin 442.2 ps after the port (cap 380) and spreads over 63.1 ps (limit 60); at the fast corner it spreads over 53.2 ps, which meets the limit. `clk_host` and `clk_mgmt` reach theirs at 438.7 and 440.4 ps (cap 450, met). The tree builder balances the three clocks as one tree from the port. The root cluster stands 230 um up the centre channel, the `clk_core` root mux is fed up the chain of buffers that the builder matched to the divided clocks' divider and root mux (run 19's record), and the root buffer stands at the clock pin. On the routed wires the ECO resizes the tree's buffers and clock gates one trial at a time: it took `clk_core` from 373.8 to 454.7 ps down to 377.8 to 435.2 ps on its own timer, and the divided clocks from 447.2 and 456.9 ps to 438.7 and 440.3 ps once routed. Once the resized cells were routed, the SRAM clock pins came out 4.1 ps above the `clk_core` window, within the later rounds' 4 ps tolerance, and they set the 63.1 ps (51.7 ps over the registers alone). Resizing cannot reach the 380 ps cap, which needs a shallower tree: trees built apart, with the divided trees shallower than the `clk_core` tree, are the route that design review finding R12 plans. The ECO moves port registers whose clock arrives near the sign-off's bar to nearby leaves; run 21 needed no move, and the latest `clk_core` port register lies 22.3 ps after the mean on the flow's extraction, against 35.7 ps.
- Global routing leaves 16 overflowing gcell edges in run 21 (23 in runs 19 and 20, 5 in run 17, 50 in run 13), which the detailed router routes clean. Most lie on M6 in the centre channel around the root cluster, near (117, 221); the crossing demand over the pairs of log columns, where M6 is the only horizontal layer, is the older cause (runs 13, 14 and 16).
- The kit's DRC deck finds 2 V0 width markers in its sampled windows of run 21, at (11.74, 33.34) and (223.10, 140.54); runs 19 and 20 had 2 at (193.44, 241.51) and (211.87, 155.66), run 17 had 1, and run 13 had 1 and 3 more in a second draw of windows. In the markers examined on run 13 the router reached an input pin with two vias on either side of the cell's short M1 stub at its V0 and joined them with M1 across it; the router's rules have no V0 layer. Removing the router's two M1 patches by hand cleared one marker on run 13. No repair is in the flow.
- Slew: the electrical check finds no pin over the limit on run 21 in either mode. The ECO holds its slew buffers at their size, and after it takes OpenROAD's slew list again and strengthens the driver of any pin still over the limit, in up to two passes; the stage fails on a pin left over. OpenROAD's list reads higher than the sign-off timer (352.1 against 324.9 ps at run 20's miss), so its gate is the stricter of the two. Run 20's two pending slew rows have left `signoff/pending`.
- Gate-level seeds: the sign-off command runs every test with seed 1 alone. The project's seed sweep on run 21's routed netlist (`make seeds-netlist`, in `make signoff`, not in CI) was stopped at the end of the session after 48 runs of seeds 2 to 6: 47 passed, none failed in the bench, and one (`failover`, seed 4) hit the sweep's 1,200 s time-out while the machine ran three sign-off parts beside it, which counts as a failure and was not run again, with `held_tags` and `slow_host` in the bench. On run 13's netlists the sweep had failed 2 of 176 runs that passed on the RTL, and that cause was not found (test plan, Seed sweep).
- Mutants: the draw on this commit caught 28 of 30 and 19 of 20, and its three survivors are argued equivalent at the ports (test plan, Mutants); one of them, the sent flag of the management link held valid, shows only under a core reset shorter than the interface allows. The review draw with `--seed 2` on this RTL left five survivors: the `scan_clocks`, `window_registers` and `replay_banks` tests now catch three of them on hand-made copies of the mutation, and two are argued equivalent at the ports. The argument for the flush completion term rests on the interface's one-beat Cpl for a zero-length read; a crossbar that answered with a one-DW CplD would reach logic that no test drives. `scan_clocks` runs test mode only with `scan_en` low, with the engine's assertions and the scoreboard off, and judges the ports itself.
- Weaknesses found and not yet covered: a host that holds all 64 of its ingress tags holds the other host's reads for up to 2,048 cycles before its own reads get UR, and one that frees a tag at least once every 2,048 cycles is never marked, so reads for the other host queued behind its reads move at its pace (with the 1,024-cycle wait, one read answered every 600 cycles held a read for the other host 12,042 cycles in a probe, a pace that is itself far past the switch's completion latency); the host's 1,792 cycles count from the read leaving on its host port, but its tag is given out earlier, so a wait between the two, or a crossbar that holds completion credits, uses up the 256 cycles between the host's bound and the 2,048-cycle mark, and no test covers that; the bench does not check that its host models keep to the 1,792-cycle bound; a host that trickles credits can delay the other side by up to 1,024 cycles each time; a host failed over while it still holds fabric reads keeps their ingress tags until it answers them or its link falls; a host that sends two final completions for one read could free the tag of a newer read; failover messages now each wait for the one before to leave `evt_out`, so a failover with 508 open reads took 8,152 cycles at the full ring rate, during which the capture holds the standby's traffic; a READ_LOST sent again after a management reset can follow pass-through messages that arrived after it, an order the interface does not give; a write that commits in the cycle its destination becomes covered does not restart the flush interval; the new tests run behind the first test of their theme in one simulation, because the sign-off command takes at most 12 runs; the sign-off command runs every test with seed 1 alone, and CI's seed sweep (seeds 2 to 17) runs on the RTL only; the one-DW read rate and the host posted credits have no margin (15 posted data credits, 5 non-posted header credits and a read queue of 10 are the smallest that reach 358 Gb/s with a host that registers its credits); engine flush reads use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; the bench checks completions to the fabric against the host's data, never against the read's address; the rule that a host write longer than its length is dropped and counted is the testbench's reading, which the interface does not state; the place-and-route tool reads slew on long, thin wires lower than the sign-off timer, and only the ECO's slew list (OpenROAD's timer at the slow corner, 10% margin) makes up for it; the ECO's trim of hold padding judges each hold buffer by the functional mode's hold slack through it, and scan-shift hold is repaired only after it; the M7 supply straps take some of the M7 tracks that the top owns (67 of 1,314 in run 08, 5.0% of their length); the flow's own extraction reads delays about 1% shorter than the sign-off command's (6.2 ps on run 19's worst fabric input path), which only the ECO's 12 ps margin makes up for; the ECO's later rounds repair slew by the place-and-route tool's own reading and may size cells down (the ECO's own slew buffers are now held at their size, and the slew pass after the ECO catches the rest on OpenROAD's reading, which read 352.1 ps where the sign-off timer read 324.9 ps on run 20); the slew pass strengthens a driver once for each listed pin on its net, which took one scan enable buffer from BUFx2 to BUFx24 in one pass; the clock resizing reads the slow corner's arrivals alone, and the fast corner follows it unjudged until the clock report; a resized cell is timed on the wires of the cell it replaces, and routed anew it came out up to 6 ps off (the SRAM clock pins, 4.1 ps above the `clk_core` window).
