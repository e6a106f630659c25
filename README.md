# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 17](runs/17_route.png)

**Status: not signed off.** The RTL of this commit carries the repairs of the defects found at the ports, each with a bench test that failed before it, and host credits sized for a host that registers its credits. Run 17 took it from synthesis to a routed, filled layout, its GDS and the hand-off views, and the whole sign-off command ran on that layout in one run (5 hours 32 minutes with eight cores) and gave SIGNOFF OPEN: 26 checks passed, among them slack, clocks, sdc, constrained and exceptions in both modes and all corners, and the only failing items are the two that `signoff/pending` holds, one V0 marker of the kit's DRC deck and 2.17% of static drop on VSS against 2%. Every bench run passes on the RTL with seeds 1 to 17, with 98.3% of lines and 96.0% of branches covered, and with seeds 2 to 17 on run 17's routed netlist. Every clock target but the crossing skew is missed at the slow corner, and the misses stand in `signoff/pending` and below.

## Targets and results

The layout figures come from run 17, built from commit `7291612`, whose RTL, constraints and flow files are those of this README's commit. Rows marked run 17 sign-off come from the whole sign-off run on that layout, on the RTL and bench of commit `284977d`; this commit adds three bench tests, and the bench, coverage and mutant checks ran again on it. Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 145,066 (46,266 registers) | run 17 |
| outline and utilization | 1.5:1, 62% planned | 256.0 x 384.5 um, 61.9% planned, 65% routed | run 17 |
| setup after routing, flow's extraction | not negative | +6.2 ps (`clk_core`) | run 17 |
| hold after routing, fast corner, flow's extraction | not negative | +7.1 ps | run 17 |
| setup and hold, sign-off, both modes and all corners | not negative | met (36 of 36 items); functional mode: setup +4.9 ps at the slow corner, hold +6.8 ps at the fast one; scan shift: hold +1.5 ps at the fast corner | run 17 sign-off |
| global route overflow | none | 5 gcell edges (open; 50 in run 13) | run 17 |
| router DRC | none | 0 | run 17 |
| sign-off routing check | pass | pass (6 of 6 items) | run 17 sign-off |
| kit DRC deck | no rule beyond a stock block's | 1 V0 width marker in the sampled windows (open; 1 in run 13 and 3 more in its second draw) | run 17 sign-off |
| LVS, grid, parasitics, corners, macros | pass | pass (7, 7, 3, 11 and 19 items) | run 17 sign-off |
| equivalence, RTL match, structure, crossings, size, gate-level simulation | pass | pass (6, 6, 6, 3 and 2 items; gate-level 22 of 22, seed 1); the project's own equivalence of the routed netlist with the RTL passes too | run 17 sign-off |
| placement | pass | pass (4 of 4 items) | run 17 sign-off |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | met (13 of 13 items) | run 17 sign-off |
| power and static IR drop | 2% per rail | power passes (235 mW); static drop 2.17% on VSS (open) at the side B egress LUT macro in the north-east corner, VDD within 2% | run 17 sign-off |
| insertion delay, slow corner, every clock pin | `clk_core` 380 ps, divided 450 ps | 508.5 ps (487.0 over the registers), 451.3 and 462.7 ps (all open) | run 17 clock report |
| skew within each clock, every clock pin | 60 ps | `clk_core` 71.5 ps slow (open; registers 48.2 ps, SRAM clock pins 20.8 to 71.5 ps after the earliest register), 49.2 ps fast; divided 25.7 ps at most | run 17 clock report |
| skew over every crossing pair | 60 ps | 36.8 ps at most (slow), 24.1 ps at fast | run 17 clock report |
| sign-off clock checks | clock-pin slew 60 ps at typical; port registers within 5% of the period of the mean arrival | pass (16 of 16 items); clock-pin slew figure 44.6 ps | run 17 sign-off |
| constraints: sdc, constrained, exceptions | pass in both modes | pass (21, 19 and 3 items) | run 17 sign-off |
| paths between clocks | listed, multicycles marked | 56,416 paths, none failing, none under a multicycle | run 17 clock report |
| SLVT share | at most 32% of cells | 11.5% of the routed netlist | run 17 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 337 to 1,521 flops (open); all shift on the routed netlist | run 17 |
| four-state reset check | no control output unknown | pass on the RTL and the routed netlist | run 17 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads from one host | bench |
| egress latency | at most 9 core cycles | 8 | bench |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| coverage | 90% of lines and branches | 98.3% of lines, 96.0% of branches | this commit, bench, mutant and coverage checks |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20; the three left are argued equivalent at the ports in the test plan. A review draw (`--seed 2`) caught 26 of 30 and 19 of 20: three of its five survivors now have a test, and two are argued equivalent (test plan, Mutants) | this commit, bench, mutant and coverage checks |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 17 |

The bench's host models use an engine credit no earlier than a host with registers at its pins can, one `clk_host` edge after they sample it, so the throughput rows hold for the port budgets of the requirements.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; every run of the bench on the RTL with seeds 2 to 17 as well (`make seeds`; the sign-off command runs seed 1 alone); each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (25 to 29 minutes on eight threads with other runs beside it), where the ECO stage buffers the pins that OpenROAD's timer reads within 10% of the slew limit and fails on negative slack and the routing stages on router violations that `signoff/pending` does not name; the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. `.ci/run` last passed on this machine at commit `284977d`, in 71 minutes from a clean clone with an empty HOME; this commit adds three bench tests, which lengthen the `failover` run by about 15%.

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 36 GB, and 5 hours 32 minutes with eight cores for run 17's layout: the command runs one step on the routed database at a time, and its per-port constraint audit took about an hour and a half in each mode), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, the scan shift simulation, four-state reset check and SLVT share on the routed netlist, and the seed sweep on the routed netlist (`make seeds-netlist`, which failed two runs on run 13's netlists). `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur).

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

- Sign-off: the whole sign-off run on run 17's layout gave SIGNOFF OPEN, with 26 checks passed and drc and ir open on their pending rows (run 17's record); it wrote its figures to `runs/signoff.csv`. Together with the project's own misses below, the design is not signed off.
- Scan: 46,262 scan flops do not fit 32 chains of 1,000 flops (longest 1,521). Every credit-backed buffer is at its measured loop; the R5 and R7 changes added about 4,400 registers and the host credits for a registered host 1,500 more. Meeting the limit needs about 14,300 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: at the slow corner `clk_core` reaches its last clock pin 508.5 ps after the port (cap 380) and spreads over 71.5 ps (limit 60), and `clk_host` and `clk_mgmt` reach theirs at 451.3 and 462.7 ps (cap 450). The report now judges every clock pin, SRAM clock pins included: the registers alone span 48.2 ps, and the far LUT and requester ID macros of side B arrive about 21 ps after the latest register. The tree builder balances the three clocks as one tree from the port, so the `clk_core` root mux waits behind a delay matched to the divided branches, which design review finding R12 and the specification (Clocks and modes) rule out, and the whole tree came about 25 ps later with this RTL (run 17's record). Run 15, a trial kept on the branch `r12-tree`, took the matched delay off after the tree build and brought most `clk_core` registers 37 to 40 ps earlier, but one clock gate's flops across the west log pair moved less and the skew went over its limit; larger sink clusters, an own trunk, SRAM clock buffers and a slew aim of 50 ps (runs 07, 09 and 10) did not reach the cap either. Trees built apart, with the divided trees shallower than the `clk_core` tree, are the route that R12 plans.
- Global routing leaves 5 overflowing gcell edges in run 17 (50 in run 13), which the detailed router routes clean. The crossing demand over the pairs of log columns, where M6 is the only horizontal layer, is the known cause (runs 13, 14 and 16).
- The kit's DRC deck finds 1 V0 width marker in its sampled windows of run 17, at (6.88, 44.42) (run 13 had 1, and 3 more in a second draw of windows). In the markers examined on run 13 the router reached an input pin with two vias on either side of the cell's short M1 stub at its V0 and joined them with M1 across it; the router's rules have no V0 layer. Removing the router's two M1 patches by hand cleared one marker on run 13. No repair is in the flow.
- Static IR drop: 2.17% on VSS against 2% at the side B egress LUT macro in the north-east corner of run 17 (VDD within 2%). The sign-off command adds the limits' macro powers (1.5 mW for each 256-row macro, 0.4 mW for each 64-row macro) to the power that each macro's Liberty gives, about 3.9 mW at 1.4 GHz from its clock pin, so it analyses 5.4 and 4.3 mW per macro where the requirements assume 1.5 and 0.4 mW in all; the pending row says so. Run 18, a trial on the branch `grid-edge`, put one more M7 and M9 pair over each edge macro column: the LUT macros then read at most 5.4 mV and the worst place moved to side B's doorbell macro at 2.01%. A further M7 pair over each doorbell macro (trial 2) brought both rails within 2% (VSS 1.58%, VDD 1.38%), and an ECO that gives the clock gates at the end of near-critical paths the SLVT cell (trial 3) then met setup (+4.9 ps) and hold (+7.1 ps) on the flow's extraction, with the same drop. The change waits on that branch for its own whole sign-off run.
- Gate-level seeds: the sign-off command runs every test with seed 1 alone. The project's seed sweep on run 17's routed netlist (`make seeds-netlist`, in `make signoff`, not in CI) passed all 176 runs of seeds 2 to 17, both with the bench before its three newest tests and with this commit's. On run 13's netlists it had failed 2 of 176 runs that passed on the RTL, and that cause was not found (test plan, Seed sweep).
- Mutants: the draw on this commit caught 28 of 30 and 19 of 20, and its three survivors are argued equivalent at the ports (test plan, Mutants); one of them, the sent flag of the management link held valid, shows only under a core reset shorter than the interface allows. The review draw with `--seed 2` on this RTL left five survivors: the `scan_clocks`, `window_registers` and `replay_banks` tests now catch three of them on hand-made copies of the mutation, and two are argued equivalent at the ports. The argument for the flush completion term rests on the interface's one-beat Cpl for a zero-length read; a crossbar that answered with a one-DW CplD would reach logic that no test drives. `scan_clocks` runs test mode only with `scan_en` low, with the engine's assertions and the scoreboard off, and judges the ports itself.
- Weaknesses found and not yet covered: a host that returns credits but never completes the reads it holds can fill its 64 ingress tags and hold the shared non-posted queue without limit, since only credit waits mark a host hung, and a host that trickles credits can delay the other side by up to 1,024 cycles each time; a host failed over while it still holds fabric reads keeps their ingress tags until it answers them or its link falls; a host that sends two final completions for one read could free the tag of a newer read; failover messages now each wait for the one before to leave `evt_out`, so a failover with 508 open reads took 8,152 cycles at the full ring rate, during which the capture holds the standby's traffic; a READ_LOST sent again after a management reset can follow pass-through messages that arrived after it, an order the interface does not give; a write that commits in the cycle its destination becomes covered does not restart the flush interval; the new tests run behind the first test of their theme in one simulation, because the sign-off command takes at most 12 runs; the sign-off command runs every test with seed 1 alone, and CI's seed sweep (seeds 2 to 17) runs on the RTL only; the one-DW read rate and the host posted credits have no margin (15 posted data credits, 5 non-posted header credits and a read queue of 10 are the smallest that reach 358 Gb/s with a host that registers its credits); engine flush reads use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; the bench checks completions to the fabric against the host's data, never against the read's address; the rule that a host write longer than its length is dropped and counted is the testbench's reading, which the interface does not state; the place-and-route tool reads slew on long, thin wires lower than the sign-off timer, and only the ECO's slew list (OpenROAD's timer at the slow corner, 10% margin) makes up for it; the ECO's trim of hold padding judges each hold buffer by the functional mode's hold slack through it, and scan-shift hold is repaired only after it; the M7 supply straps take some of the M7 tracks that the top owns (67 of 1,314 in run 08, 5.0% of their length).
