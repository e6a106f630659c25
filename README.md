# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 20](runs/20_route.png)

**Status: not signed off.** The RTL of this commit answers a host that holds all its ingress tags: after 1,024 cycles of a read waiting for a tag at the head of the shared non-posted queue, that side's reads are answered with UR until it frees a tag, so the other host's reads go on (interface, Credits and link-up). Run 20 took it from synthesis to a routed, filled layout, its GDS and the hand-off views: run 19's floorplan, grid and clock tree, with an ECO that aims at 12 ps of setup margin and repairs in rounds on the routed wires until no end lies within 8 ps and no port register within 4 ps of the sign-off's bar. The whole sign-off command ran on that layout (`signoff run signoff/ntb_engine.toml -j 8 --record`) and had not ended when this commit was made, four hours and twenty minutes in, with the per-port constraint audit of the functional mode still running. The checks that had ended all passed but two: the kit's DRC deck finds the 2 V0 markers of run 19, and electrical finds one pin 4.9 ps over the slew limit, where run 19 met it; both stand in `signoff/pending`, the second added while the run went on. Setup now passes at every corner (+11.1 ps), the static drop on VDD is 1.38%, and the netlist seed sweep passes all 176 runs on the routed netlist. The routing, ir on VSS, clocks, sdc, constrained and exceptions checks had not ended. Every bench run passes on the RTL with seeds 1 to 17, with 98.3% of lines and 96.0% of branches covered. At the slow corner the divided clocks meet their insertion cap, while `clk_core` is at 459.9 ps against 380 and its skew (87.7 ps slow, 69.6 ps fast) is over the 60 ps limit; these misses stand in `signoff/pending` and below.

## Targets and results

The layout figures come from run 20, built from commit `0da0f07`, whose RTL, constraints and flow files are those of this README's commit. Rows marked run 20 sign-off come from the whole sign-off run on that layout and on this commit's RTL and bench (the run had not ended when this commit was made; rows whose check had not ended give run 19's figures from its checks in parts and say so). Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 145,164 (46,288 registers) | run 20 |
| outline and utilization | 1.5:1, 62% planned | 256.0 x 384.5 um, 61.9% planned, 65% routed | run 20 |
| setup after routing, flow's extraction | not negative | +12.2 ps (`clk_core`) | run 20 |
| hold after routing, fast corner, flow's extraction | not negative | +6.8 ps | run 20 |
| setup and hold, sign-off, both modes and all corners | not negative | 36 of 36 items: setup +11.1 ps at the slow corner in the functional mode (run 19: -0.024 ps), hold +6.6 ps at the fast corner in both modes | run 20 sign-off |
| global route overflow | none | 23 gcell edges (open; 5 in run 17) | run 20 |
| router DRC | none | 0 | run 20 |
| sign-off routing check | pass | had not ended (run 19: pass, 6 of 6 items) | run 20 sign-off |
| kit DRC deck | no rule beyond a stock block's | 2 V0 width markers in the sampled windows (open; the same 2 in run 19, 1 in run 17) | run 20 sign-off |
| LVS, grid, parasitics, corners, macros | pass | pass (7, 7, 3, 11 and 19 items) | run 20 sign-off |
| equivalence, RTL match, structure, crossings, size, gate-level simulation | pass | pass (6, 6, 6, 3 and 2 items), and the gate-level simulation on the synthesized and routed netlists passes (22 of 22 items); the project's own equivalence of the routed netlist with the RTL passes too | run 20 sign-off |
| placement | pass | pass (4 of 4 items) | run 20 sign-off |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | 11 of 13 items: one pin 4.9 ps over the 320 ps slew limit at the slow corner, in both modes (open; run 19 met all 13) | run 20 sign-off |
| power and static IR drop | 2% per rail | power passes (237 mW); static drop 1.38% on VDD, and VSS had not ended (run 19: 1.58% on VSS, 1.38% on VDD, met); the command adds the limits' macro powers to each macro's Liberty power, which is stricter than the requirements' assumption | run 20 sign-off |
| insertion delay, slow corner, every clock pin | `clk_core` 380 ps, divided 450 ps | `clk_core` 459.9 ps (open; run 17 508.5 ps, 487.0 over the registers); `clk_host` 431.0 and `clk_mgmt` 433.9 ps (met) | run 20 clock report |
| skew within each clock, every clock pin | 60 ps | `clk_core` 87.7 ps slow and 69.6 ps fast (both open; run 17 71.5 and 49.2 ps); divided 27.5 ps at most | run 20 clock report |
| skew over every crossing pair | 60 ps | 44.0 ps at most (slow), 40.8 ps at fast | run 20 clock report |
| sign-off clock checks | clock-pin slew 60 ps at typical; port registers within 5% of the period of the mean arrival | had not ended (run 17: pass, 16 of 16 items). On the flow's extraction the latest `clk_core` port register lies 27.9 ps from the clock's mean at the slow corner, against 35.7 | run 20 sign-off |
| constraints: sdc, constrained, exceptions | pass in both modes | had not ended on run 20; pass (21, 19 and 3 items) in the early checks on the placed design, which is run 19's, and in run 17's whole run | run 20 sign-off |
| paths between clocks | listed, multicycles marked | 56,416 paths, none failing, none under a multicycle | run 20 clock report |
| SLVT share | at most 32% of cells | 12.6% of the routed netlist | run 20 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 337 to 1,521 flops (open); all shift on the routed netlist | run 20 |
| four-state reset check | no control output unknown | pass on the RTL and the routed netlist | run 20 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads from one host | run 20 sign-off bench check |
| egress latency | at most 9 core cycles | 8 | run 20 sign-off bench check |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| coverage | 90% of lines and branches | pass (3 of 3 items); 98.3% of lines and 96.0% of branches in run 19's check of this RTL and bench | run 20 sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; the three left are argued equivalent at the ports in the test plan. A review draw (`--seed 2`) on the RTL before this commit caught 26 of 30 and 19 of 20: three of its five survivors have a test, and two are argued equivalent (test plan, Mutants) | run 20 sign-off mutant check |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 20 |

The bench's host models use an engine credit no earlier than a host with registers at its pins can, one `clk_host` edge after they sample it, so the throughput rows hold for the port budgets of the requirements.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; every run of the bench on the RTL with seeds 2 to 17 as well (`make seeds`; the sign-off command runs seed 1 alone); each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 40 minutes on eight threads), where the ECO stage moves port registers whose clock arrives near the sign-off's bar to other leaves, buffers the pins that OpenROAD's timer reads within 10% of the slew limit, repairs setup to a 12 ps margin, repeats on the routed wires in up to three more rounds while a port register lies within 4 ps of the bar or an end within 8 ps of setup, and fails on negative slack and the routing stages on router violations that `signoff/pending` does not name; the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. `.ci/run` last passed on this machine at commit `909be71`, in 66 minutes from a clean clone with an empty HOME. Its run on commit `30bbfe7` stopped after 52 minutes, when this machine's disk filled during the flow's global route; it was not run again locally on this commit, which adds the `held_tags` test to the `heartbeat` run (about 4% longer), the clock root and port register steps, and the ECO rounds.

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 36 GB, and over 4 hours 20 minutes with eight cores for run 20's layout; its per-port constraint audit takes about an hour and a half in each mode), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, the scan shift simulation, four-state reset check and SLVT share on the routed netlist, and the seed sweep on the routed netlist (`make seeds-netlist`, which failed two runs on run 13's netlists). `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur). Checks can also run in parts, each with `--only` and an `--out` of its own; five such parts side by side at once ran this 47 GB machine out of memory twice, and the kernel stopped the part given the highest out-of-memory score.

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

- Sign-off: the whole sign-off run on run 20's layout had not ended when this commit was made (see Status); its routing, ir, clocks, sdc, constrained and exceptions checks, and its verdict, are not known. Of the checks that ended, drc finds 2 V0 markers and electrical one pin over the slew limit, both open on their pending rows, and every other check passed. `runs/signoff.csv` still holds run 17's figures, from its whole run. Together with the project's own misses below, the design is not signed off.
- Scan: 46,284 scan flops do not fit 32 chains of 1,000 flops (longest 1,521). Every credit-backed buffer is at its measured loop; the R5 and R7 changes added about 4,400 registers and the host credits for a registered host 1,500 more. Meeting the limit needs about 14,300 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: at the slow corner `clk_core` reaches its last clock pin 459.9 ps after the port (cap 380), where run 17 read 508.5 ps over every pin and 487.0 ps over the registers, and spreads over 87.7 ps (limit 60; run 17 71.5 ps). At the fast corner its skew is 69.6 ps, also over the limit, where run 17 met it at 49.2 ps. `clk_host` and `clk_mgmt` reach theirs at 431.0 and 433.9 ps (cap 450, met; run 17 451.3 and 462.7 ps). The tree builder balances the three clocks as one tree from the port. Since run 19 the root cluster stands 230 um up the centre channel, so that the trees of the north-edge registers no longer run back up the die, and the `clk_core` root mux is fed 38.7 ps up the chain of buffers that the builder matched to the divided clocks' divider and root mux (run 19's record). The latest `clk_core` registers are the gated FIFO words whose branches span the log columns, which the builder's estimate puts within 30 ps of the rest and the routed wires 60 ps later; the earliest are those on the first branches out of the root cluster. The ECO moves the port registers that the routed tree reaches more than 23.7 ps from their clock's mean to nearby leaves, in rounds on the routed wires (82 moves in run 20); the latest of them lies 27.9 ps after the mean on the flow's extraction, against the sign-off's bar of 35.7 ps. Trees built apart, with the divided trees shallower than the `clk_core` tree, are the route that design review finding R12 plans.
- Global routing leaves 23 overflowing gcell edges in runs 19 and 20 (5 in run 17, 50 in run 13), which the detailed router routes clean. Most lie on M6 in the centre channel around the root cluster, near (117, 221); the crossing demand over the pairs of log columns, where M6 is the only horizontal layer, is the older cause (runs 13, 14 and 16).
- The kit's DRC deck finds 2 V0 width markers in its sampled windows of run 20, at (193.44, 241.51) and (211.87, 155.66), the same as in run 19 (run 17 had 1, run 13 had 1 and 3 more in a second draw of windows). In the markers examined on run 13 the router reached an input pin with two vias on either side of the cell's short M1 stub at its V0 and joined them with M1 across it; the router's rules have no V0 layer. Removing the router's two M1 patches by hand cleared one marker on run 13. No repair is in the flow.
- Slew: one pin misses the 320 ps slew limit at the slow corner by 4.9 ps in the sign-off timer, `load_slew82520/A` at 324.9 ps, in both modes. It lies on the `scan_in[9]` input path, where the ECO's slew buffer (a BUFx2, `eco_slew107373`) stands midway between the north-edge port and the pin and drives 93 um of wire to it; run 19 had the same buffer and passed. The flow's own slew list after the ECO (OpenROAD's timer) read 352.1 ps there, but the ECO stage neither repairs from that list nor fails on it. A stronger slew buffer, or a second one on such long nets, and a gate on that list are the next steps; neither is in the flow yet.
- Gate-level seeds: the sign-off command runs every test with seed 1 alone. The project's seed sweep on run 20's routed netlist (`make seeds-netlist`, in `make signoff`, not in CI) passed all 176 runs of seeds 2 to 17, with `held_tags` in the bench. On run 13's netlists the sweep had failed 2 of 176 runs that passed on the RTL, and that cause was not found (test plan, Seed sweep).
- Mutants: the draw on this commit caught 28 of 30 and 19 of 20, and its three survivors are argued equivalent at the ports (test plan, Mutants); one of them, the sent flag of the management link held valid, shows only under a core reset shorter than the interface allows. The review draw with `--seed 2` on this RTL left five survivors: the `scan_clocks`, `window_registers` and `replay_banks` tests now catch three of them on hand-made copies of the mutation, and two are argued equivalent at the ports. The argument for the flush completion term rests on the interface's one-beat Cpl for a zero-length read; a crossbar that answered with a one-DW CplD would reach logic that no test drives. `scan_clocks` runs test mode only with `scan_en` low, with the engine's assertions and the scoreboard off, and judges the ports itself.
- Weaknesses found and not yet covered: a host that holds all 64 of its ingress tags holds the other host's reads for up to 1,024 cycles before its own reads get UR, and one that frees a tag at least once every 1,024 cycles is never marked, so reads for the other host queued behind its reads move at its pace (one read answered every 600 cycles held a read for the other host 12,042 cycles in a probe, a pace that is itself far past the switch's completion latency); a host that trickles credits can delay the other side by up to 1,024 cycles each time; a host failed over while it still holds fabric reads keeps their ingress tags until it answers them or its link falls; a host that sends two final completions for one read could free the tag of a newer read; failover messages now each wait for the one before to leave `evt_out`, so a failover with 508 open reads took 8,152 cycles at the full ring rate, during which the capture holds the standby's traffic; a READ_LOST sent again after a management reset can follow pass-through messages that arrived after it, an order the interface does not give; a write that commits in the cycle its destination becomes covered does not restart the flush interval; the new tests run behind the first test of their theme in one simulation, because the sign-off command takes at most 12 runs; the sign-off command runs every test with seed 1 alone, and CI's seed sweep (seeds 2 to 17) runs on the RTL only; the one-DW read rate and the host posted credits have no margin (15 posted data credits, 5 non-posted header credits and a read queue of 10 are the smallest that reach 358 Gb/s with a host that registers its credits); engine flush reads use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; the bench checks completions to the fabric against the host's data, never against the read's address; the rule that a host write longer than its length is dropped and counted is the testbench's reading, which the interface does not state; the place-and-route tool reads slew on long, thin wires lower than the sign-off timer, and only the ECO's slew list (OpenROAD's timer at the slow corner, 10% margin) makes up for it; the ECO's trim of hold padding judges each hold buffer by the functional mode's hold slack through it, and scan-shift hold is repaired only after it; the M7 supply straps take some of the M7 tracks that the top owns (67 of 1,314 in run 08, 5.0% of their length); the flow's own extraction reads delays about 1% shorter than the sign-off command's (6.2 ps on run 19's worst fabric input path), which only the ECO's 12 ps margin makes up for; the ECO's later rounds repair slew by the place-and-route tool's own reading and may size cells down, and a repair took a slew buffer down a size (the slew miss above).
