# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 22](runs/22_route.png)

**Status: not signed off.** In the RTL of this commit a read for a host that holds all 64 of its ingress tags waits at the head of the shared non-posted queue for 2,048 counted cycles before that side's reads are answered with UR. Cycles in which the engine itself holds the host's answers are not counted, up to 4,095 in each wait: those in which a completion of the host is in the egress path, and those in which the engine takes none of the host's TLPs, as when its writes wait for log room and its answers wait behind them (interface, Credits and link-up). A host that answers within its 1,792-cycle bound is thus never marked, also while the replay log is full; one that answers nothing is marked after 2,048 cycles, or after at most 6,143 while its writes wait in the engine. Run 22 took this RTL from synthesis to a routed, filled layout, its GDS and the hand-off views, with an ECO that now also balances the register pairs between `clk_core` and `clk_host`. At the slow corner `clk_core` reaches its last clock pin at 432.7 ps (cap 380, open; run 21 442.2) and spreads over 55.3 ps, and over 52.0 ps at the fast corner (limit 60, met; run 21 63.1 and 53.2). The divided clocks reach theirs at 423.1 and 424.5 ps (cap 450), the crossing pairs lie within 39.0 ps, and the flow's slew list has no pin over the limit. The whole sign-off command ran on this layout in one run, in both modes, from the RTL and bench of commit `2c64b2c`: it had not ended when this commit was made, 3 hours 15 minutes in, with its per-port constraint audit running one mode and corner at a time. Lock, size, design, structure, equivalence, bench, coverage, crossings, RTL match, placement, gate-level simulation (22 of 22), mutants (27 of 30, 19 of 20), electrical (no pin over the slew limit), parasitics, slack (36 of 36, setup +13.9 ps, hold +5.8 ps), corners, grid and power had ended and passed, and drc stands open on its pending row with 7 V0 width markers (2 on run 21). The clocks, sdc, constrained, exceptions, routing, lvs, macros and ir checks had not ended in that run. Runs with `--only` and folders of their own beside it, on the same layout, gave the static drop within the 2% limit on both rails (VDD 1.38%, VSS 1.57%, both at a doorbell macro), 236 mW, and LVS (7 of 7 items), macros (19 of 19) and routing (6 of 6) passing. Every bench run passes on the RTL with seeds 1 to 17, and the coverage check passes (3 of 3 items, at least 90% of lines and branches).

## Targets and results

The layout figures come from run 22, built from commit `51f149f`, whose RTL, constraints and flow files are those of this README's commit (later commits changed the bench and the documents). Rows marked run 22 sign-off come from the whole sign-off run on that layout (`signoff run signoff/ntb_engine.toml -j 8 --record`), with the RTL and bench of commit `2c64b2c`; the `queued_answers` test came after it (see Mutants under What is open). Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 144,934 (46,332 registers) | run 22 |
| outline and utilization | 1.5:1, 62% planned | 256.0 x 384.5 um, 61.9% planned, 65% routed | run 22 |
| setup after routing, flow's extraction | not negative | +10.2 ps (`clk_core`) | run 22 |
| hold after routing, fast corner, flow's extraction | not negative | +6.8 ps | run 22 |
| setup and hold, sign-off, both modes and all corners | not negative | 36 of 36 items: setup +13.9 ps (func, slow), hold +5.8 ps (shift, fast) and +7.1 ps (func, fast) (run 21: had not ended) | run 22 sign-off |
| global route overflow | none | 12 gcell edges (open; 16 in run 21) | run 22 |
| router DRC | none | 0 | run 22 |
| sign-off routing check | pass | pass (6 of 6 items), in a run with `--only` beside the whole run | run 22 sign-off |
| kit DRC deck | no rule beyond a stock block's | 7 V0 width markers in the sampled windows (203 of 1,014), at (32.19, 95.44), (179.36, 86.54), (218.24, 123.52), (16.61, 186.70), (84.75, 44.96), (22.76, 191.02) and (187.78, 135.95) (open; 2 in runs 19 to 21, 1 in run 17) | run 22 sign-off |
| LVS, grid, parasitics, corners, macros | pass | grid, parasitics and corners pass (7, 3 and 11 items); LVS (7 of 7 items) and macros (19 of 19) pass, and the static drop on VSS and VDD was read, in runs with `--only` beside the whole run | run 22 sign-off |
| equivalence, RTL match, structure, crossings, size, gate-level simulation | pass | equivalence, RTL match, structure, crossings and size pass (6, 6, 6, 3 and 2 items), and the gate-level simulation on the synthesized and routed netlists passes (22 of 22 items); the project's own equivalence of the routed netlist with the RTL passes | run 22 sign-off |
| placement | pass | pass (4 of 4 items) | run 22 sign-off |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | 13 of 13 items: no pin over the 320 ps slew limit in either mode | run 22 sign-off |
| power and static IR drop | 2% per rail | 236 mW at typical on the workload; static drop VDD 1.38% (9.68 mV) and VSS 1.57% (11.0 mV), both at a doorbell macro (4 of 4 and 2 of 2 items), in a run with `--only` beside the whole run (run 19: 1.58% on VSS); the command adds the limits' macro powers to each macro's Liberty power, which is stricter than the requirements' assumption | run 22 sign-off |
| insertion delay, slow corner, every clock pin | `clk_core` 380 ps, divided 450 ps | `clk_core` 432.7 ps (open; run 21 442.2 ps); `clk_host` 423.1 and `clk_mgmt` 424.5 ps (met) | run 22 clock report |
| skew within each clock, every clock pin | 60 ps | `clk_core` 55.3 ps slow and 52.0 ps fast (met; run 21 63.1 and 53.2 ps); divided 14.8 ps at most | run 22 clock report |
| skew over every crossing pair | 60 ps | 39.0 ps at most (slow), 36.7 ps at fast | run 22 clock report |
| sign-off clock checks | clock-pin slew 60 ps at typical; port registers within 5% of the period of the mean arrival | had not ended in the whole run (run 17: pass, 16 of 16 items); the ECO needed no port register move | run 22 sign-off |
| constraints: sdc, constrained, exceptions | pass in both modes | had not ended in the whole run; pass (21, 19 and 3 items) in the early checks on run 22's placed design (`make early`, ideal clocks, no parasitics) | run 22 sign-off |
| paths between clocks | listed, multicycles marked | 56,416 paths, none failing, none under a multicycle | run 22 clock report |
| SLVT share | at most 32% of cells | 11.0% of the routed netlist | run 22 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 337 to 1,521 flops (open); all shift on the routed netlist | run 22 |
| four-state reset check | no control output unknown | pass on the RTL, the synthesized and the routed netlist | run 22 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads from one host | run 22 sign-off bench check |
| egress latency | at most 9 core cycles | 8 | run 22 sign-off bench check |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| coverage | 90% of lines and branches | 3 of 3 items, at least 90% of lines and branches | run 22 sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 19 of 20 (one of them hung); of the four survivors the `queued_answers` test, added after the run, catches one on a copy of the RTL with the mutation made by hand, and three are argued equivalent at the ports in the test plan | run 22 sign-off mutant check |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 22 |

The bench's host models use an engine credit no earlier than a host with registers at its pins can, one `clk_host` edge after they sample it, so the throughput rows hold for the port budgets of the requirements.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; every run of the bench on the RTL with seeds 2 to 17 as well (`make seeds`; the sign-off command runs seed 1 alone); each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 21 minutes on eight threads for run 22 on this machine, 5 of them in the ECO); the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. The ECO stage resizes the clock trees' buffers and clock gates on the routed wires towards a 56 ps window for `clk_core` and under 440 ps for the divided clocks, slows the `clk_core` leaves of registers that see `clk_host` more than 56 ps earlier or later than their partners across the crossing, moves port registers whose clock arrives near the sign-off's bar to other leaves, buffers the pins that OpenROAD's timer reads within 10% of the slew limit and holds those buffers at their size, repairs setup to a 12 ps margin, and repeats on the routed wires in up to three more rounds while a clock sink lies more than 4 ps outside its window, a crossing pair more than 58 ps apart, a port register within 4 ps of the bar or an end within 8 ps of setup. It then takes OpenROAD's slew list again and strengthens the driver of any pin still over the limit, in up to two passes. The stage fails on a pin still over the limit and on negative slack, and the routing stages on router violations that `signoff/pending` does not name. CI passed on commit `f719b2b`, the last one to land, in 126 minutes; it was not run locally on this commit, whose `heartbeat` run holds the `log_full_reads` test and whose ECO adds the crossing balance. The `make test` parts that run the bench on the RTL (the sign-off command's bench, mutant and coverage checks and `make seeds`) pass on this commit: the whole run's bench check (15 of 15 runs, before `queued_answers`), and `make seeds` with every run of the bench of this commit on seeds 2 to 17 (176 of 176).

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 36 GB; on run 22's layout with eight cores it had not ended after 3 hours 15 minutes, its six timing sessions and per-port constraint audit running one mode and corner at a time, and the gate-level simulation and mutants taking about an hour and a half), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, the scan shift simulation, four-state reset check and SLVT share on the routed netlist, and the seed sweep on the routed netlist (`make seeds-netlist`, which failed two runs on run 13's netlists; a gate-level run takes minutes where the RTL takes seconds). `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur). Checks can also run in parts, each with `--only` and an `--out` of its own; five such parts side by side at once ran this 47 GB machine out of memory twice, and the kernel stopped the part given the highest out-of-memory score.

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

- Sign-off: the whole sign-off run on run 22's layout had not ended when this commit was made, 3 hours 15 minutes in: of its checks, all that ended passed but drc, whose 7 V0 markers stand on their pending row, and clocks, sdc, constrained and exceptions had not ended (the per-port constraint audit runs one mode and corner at a time). Runs with `--only` beside it passed ir (VDD 1.38%, VSS 1.57%), power, lvs and macros, and routing. Run 22 (commit `51f149f`) is the last finished layout. `runs/signoff.csv` still holds run 17's figures, from the last whole run that ended. Together with the project's own misses below, the design is not signed off.
- Scan: 46,328 scan flops do not fit 32 chains of 1,000 flops (longest 1,521). Every credit-backed buffer is at its measured loop; the R5 and R7 changes added about 4,400 registers and the host credits for a registered host 1,500 more. Meeting the limit needs about 14,300 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: at the slow corner `clk_core` reaches its last clock pin 432.7 ps after the port (cap 380) and spreads over 55.3 ps, 52.0 ps at the fast corner (limit 60, met). `clk_host` and `clk_mgmt` reach theirs at 423.1 and 424.5 ps (cap 450, met), and the crossing pairs lie within 39.0 ps. The tree builder balances the three clocks as one tree from the port. The root cluster stands 230 um up the centre channel, the `clk_core` root mux is fed up the chain of buffers that the builder matched to the divided clocks' divider and root mux (run 19's record), and the root buffer stands at the clock pin. On the routed wires the ECO resizes the tree's buffers and clock gates one trial at a time, towards a 56 ps window for `clk_core` that leaves 4 ps for the routing of the resized cells, and slows `clk_core` leaves whose registers see `clk_host` too early or late (run 22's record; its third build slowed 28 clock cells and took the worst pair from 65.8 to 53.0 ps). Resizing cannot reach the 380 ps cap, which needs a shallower tree: trees built apart, with the divided trees shallower than the `clk_core` tree, are the route that design review finding R12 plans. The ECO moves port registers whose clock arrives near the sign-off's bar to nearby leaves; run 22 needed no move.
- Global routing leaves 12 overflowing gcell edges in run 22 (16 in run 21, 23 in runs 19 and 20, 5 in run 17, 50 in run 13), which the detailed router routes clean. Most lie on M6 in the centre channel around the root cluster; the crossing demand over the pairs of log columns, where M6 is the only horizontal layer, is the older cause (runs 13, 14 and 16).
- The kit's DRC deck finds 7 V0 width markers in its sampled windows of run 22, at (32.19, 95.44), (179.36, 86.54), (218.24, 123.52), (16.61, 186.70), (84.75, 44.96), (22.76, 191.02) and (187.78, 135.95); runs 19 to 21 had 2, run 17 had 1, and run 13 had 1 and 3 more in a second draw of windows. In the markers examined on run 13 the router reached an input pin with two vias on either side of the cell's short M1 stub at its V0 and joined them with M1 across it; the router's rules have no V0 layer. Removing the router's two M1 patches by hand cleared one marker on run 13. No repair is in the flow.
- Slew: the electrical check finds no pin over the limit on run 22 in either mode (13 of 13 items). The ECO holds its slew buffers at their size, and after it takes OpenROAD's slew list again and strengthens the driver of any pin still over the limit, in up to two passes; the stage fails on a pin left over. OpenROAD's list reads higher than the sign-off timer (352.1 against 324.9 ps at run 20's miss), so its gate is the stricter of the two.
- Gate-level seeds: the sign-off command runs every test with seed 1 alone. The project's seed sweep on run 22's routed netlist (`make seeds-netlist`, in `make signoff`, not in CI) ran beside the whole sign-off run and was stopped after 18 runs had ended, all passed (seed 2 of every test but `failover`, and seed 3 of eight), to leave the cores to the sign-off's own gate-level runs; the rest of seeds 2 to 17 was not run. On run 13's netlists the sweep had failed 2 of 176 runs that passed on the RTL, and that cause was not found (test plan, Seed sweep).
- Mutants: the whole run's draw on the RTL of this commit caught 27 of 30 and 19 of 20 (one of the 20 by a time-out). Its four survivors: bit 1 of side B's count of final completions in the egress stream queue held at 0 (`ntb_egress_xlate.sv`, line 517), which the `queued_answers` test, added after the run, now catches on a copy of the RTL with the mutation made by hand (B's waiting reads get UR 6,149 cycles after B held every tag instead of 2,054); the capture step held at 1 for the replay start and bit 1 of the bubble wait counter held at 0, argued equivalent at the ports (test plan, Mutants); and the sent flag of the management link held valid, which shows only under a core reset shorter than the interface allows. The review draw with `--seed 2` on an earlier RTL left five survivors: the `scan_clocks`, `window_registers` and `replay_banks` tests catch three of them on hand-made copies of the mutation, and two are argued equivalent at the ports. The argument for the flush completion term rests on the interface's one-beat Cpl for a zero-length read; a crossbar that answered with a one-DW CplD would reach logic that no test drives. `scan_clocks` runs test mode only with `scan_en` low, with the engine's assertions and the scoreboard off, and judges the ports itself.
- Weaknesses found and not yet covered: a host that holds all 64 of its ingress tags holds the other host's reads for up to 2,048 counted cycles before its own reads get UR, and up to 4,095 more while the engine holds its answers or its writes, so a read for the other host behind a host whose writes wait for log room can be answered up to 4,095 cycles past the switch's completion latency; the engine cannot tell a host whose answers wait behind its writes from one that answers nothing, so the latter is marked only after up to 6,143 cycles while its writes wait; a host that sends a steady stream of completions for no open read also stops its count, within the same cap; one that frees a tag at least once every 2,048 counted cycles is never marked, so reads for the other host queued behind its reads move at its pace (with the 1,024-cycle wait, one read answered every 600 cycles held a read for the other host 12,042 cycles in a probe, a pace that is itself far past the switch's completion latency); a crossbar that holds completion credits longer than 4,095 cycles while a host holds every tag gets that host marked; the cycles from a read's tag to its host port are a fixed few (the core-to-host gearbox is always ready) and are counted; the bench does not check that its host models keep to the 1,792-cycle bound, and its held-tag bound counts the engine's hold from the host model's credits and queue rather than from the engine's store, applies the held cycles of a wait to every read that waits in it, and credits a host's own sending time to the engine; `log_full_reads` assumes the four-bank build and flush latencies of 3,600 cycles or more, and its check that the log was full behind part 1 did not run against the case that first failed it in the `heartbeat` run; a host that trickles credits can delay the other side by up to 1,024 cycles each time; a host failed over while it still holds fabric reads keeps their ingress tags until it answers them or its link falls; a host that sends two final completions for one read could free the tag of a newer read; failover messages now each wait for the one before to leave `evt_out`, so a failover with 508 open reads took 8,152 cycles at the full ring rate, during which the capture holds the standby's traffic; a READ_LOST sent again after a management reset can follow pass-through messages that arrived after it, an order the interface does not give; a write that commits in the cycle its destination becomes covered does not restart the flush interval; the new tests run behind the first test of their theme in one simulation, because the sign-off command takes at most 12 runs; the sign-off command runs every test with seed 1 alone, and CI's seed sweep (seeds 2 to 17) runs on the RTL only; the one-DW read rate and the host posted credits have no margin (15 posted data credits, 5 non-posted header credits and a read queue of 10 are the smallest that reach 358 Gb/s with a host that registers its credits); engine flush reads use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; the bench checks completions to the fabric against the host's data, never against the read's address; the rule that a host write longer than its length is dropped and counted is the testbench's reading, which the interface does not state; the place-and-route tool reads slew on long, thin wires lower than the sign-off timer, and only the ECO's slew list (OpenROAD's timer at the slow corner, 10% margin) makes up for it; the ECO's trim of hold padding judges each hold buffer by the functional mode's hold slack through it, and scan-shift hold is repaired only after it; the M7 supply straps take some of the M7 tracks that the top owns (67 of 1,314 in run 08, 5.0% of their length); the flow's own extraction reads delays about 1% shorter than the sign-off command's (6.2 ps on run 19's worst fabric input path), which only the ECO's 12 ps margin makes up for; the ECO's later rounds repair slew by the place-and-route tool's own reading and may size cells down (the ECO's own slew buffers are now held at their size, and the slew pass after the ECO catches the rest on OpenROAD's reading, which read 352.1 ps where the sign-off timer read 324.9 ps on run 20); the slew pass strengthens a driver once for each listed pin on its net, which took one scan enable buffer from BUFx2 to BUFx24 in one pass; the clock resizing reads the slow corner's arrivals alone, and the fast corner follows it unjudged until the clock report; a resized cell is timed on the wires of the cell it replaces, and routed anew it came out up to 6 ps off (the SRAM clock pins, 4.1 ps above the `clk_core` window); the ECO's crossing balance covers the `clk_core`-`clk_host` pairs alone, reads the slow corner's late arrivals and only slows `clk_core` leaves; `queued_answers` catches its mutant only when an odd number of pops follows the queued completions, and its check that two answers waited together counts answers anywhere in the engine, not in the stream queue alone.
