# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 13](runs/13_route.png)

**Status: not signed off.** The design goes from RTL to a routed, filled layout, its GDS and the hand-off views at full size. The whole sign-off command ran on the layout of run 13 in one run, in both modes and all corners: SIGNOFF OPEN, 28 checks passed, drc open on 1 V0 marker that `signoff/pending` holds, and antenna, frozen, rebuilt, levels and faults with nothing to judge. Every testbench run passes on RTL and on both netlists with the sign-off's seed, with 98.2% of lines and 96.0% of branches covered; other seeds fail two runs on the netlists (below). Its misses stand in `signoff/pending` and below. The RTL was frozen at commit `4bba350`, and changed after the freeze for design review findings R5 and R7 and for the host credit loop, as the specification's RTL freeze section records. Run 13's layout and every sign-off figure predate the host credit change, which adds 1,500 registers (15 posted data and 5 non-posted header credits per host).

## Targets and results

The layout figures come from run 13, whose flow files (commit `b1e8389`) are those of this README's commit; a build of that commit from an empty folder gave the trial build's final DEF byte for byte. Run 13 changed the clock-tree stage and the ECO of run 11. Every sign-off check ran on its layout first in parts and then in one whole run (5 hours 11 minutes, from a checkout of commit `100b158`), which gave the same figures; rows marked run 13 sign-off checks come from these runs. The testbench and gate-level rows were run again after the scoreboard change of commit `b22be9d`, which left the layout as it was. Run 12, a clock-tree trial, was taken back. Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 134,024 (44,453 registers) | run 08 |
| outline and utilization | 1.5:1, 62% planned | 252.4 x 378.0 um, 62.1% planned, 64.7% routed | run 13 |
| setup after routing, flow's extraction | not negative | +5.7 ps (`clk_core`) | run 13 |
| hold after routing, fast corner, flow's extraction | not negative | +7.4 ps | run 13 |
| setup and hold, sign-off, both modes and all corners | not negative | met (36 of 36 items; setup +6.8 ps, hold +6.9 ps) | run 13 sign-off checks |
| global route overflow | none | 50 gcell edges (open; 6 in runs 10 and 11) | run 13 |
| router DRC | none | 0 | run 13 |
| sign-off routing check | pass | pass (6 of 6 items) | run 13 sign-off checks |
| kit DRC deck | no rule beyond a stock block's | 1 V0 width marker in the sampled windows (open; 3 in runs 10 and 11); 3 more in a second draw of windows (`--seed 2`) | run 13 sign-off checks |
| LVS, equivalence, RTL match, structure, crossings, grid, parasitics, corners, macros | pass | pass; the project's own equivalence of the routed netlist with the RTL passes too | run 13 sign-off checks |
| placement | pass | pass | run 13 sign-off checks |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | met (13 of 13 items; 7 pins over 320 ps in run 10) | run 13 sign-off checks |
| power and static IR drop | 2% per rail | power passes (234.2 mW); 1.82% VDD, 1.97% VSS, at the doorbell macros | run 13 sign-off checks |
| insertion delay, slow corner | `clk_core` 380 ps, divided 450 ps | 460.9 ps (open), 436.3 and 439.5 ps | run 13 clock report |
| skew within each clock | 60 ps | `clk_core` 51.7 ps slow, 50.2 ps fast; divided 29.9 ps at most | run 13 clock report |
| skew over every crossing pair | 60 ps | 23.9 ps at most (slow), 25.1 ps at fast | run 13 clock report |
| sign-off clock checks | clock-pin slew 60 ps at typical; port registers within 5% of the period of the mean arrival | pass (16 of 16 items): slew at most 59.1 ps, 0 of 44,453 pins over; `clk_core` port registers within 19.0 ps of the mean against 35.7 (run 10: 145.5 ps and 45.4 ps, both failed) | run 13 sign-off checks |
| constraints: sdc, constrained, exceptions | pass in both modes | pass (21, 19 and 3 items; 187,647 timed endpoints, 10 exceptions) | run 13 sign-off checks |
| paths between clocks | listed, multicycles marked | 42,314 paths, none failing, none under a multicycle | run 13 clock report |
| SLVT share | at most 32% of cells | 13.6% of the routed netlist | run 13 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 332 to 1,448 flops (open); all shift on the routed netlist | run 13 |
| four-state reset check | no control output unknown | pass on RTL and synthesized netlists (run 08) and on the routed netlist (run 13) | runs 08 and 13 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads | bench |
| egress latency | at most 9 core cycles | 8 | bench |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| gate-level simulation | every run, both netlists | pass (22 of 22, seed 1); seeds 2 to 17: 174 of 176 on each netlist (open) | run 13 sign-off checks; `make seeds-netlist` |
| coverage | 90% of lines and branches | 98.2% of lines, 96.0% of branches | commit `c65ba0e`, bench, mutant and coverage checks |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20; the two left are argued equivalent in the test plan. A second draw for review (`--seed 2`, commit `9b808ab`): 25 of 30 (missed) and 18 of 20, seven survivors without a test yet | commit `c65ba0e`, bench, mutant and coverage checks |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 13, build from an empty folder |

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; every test of the bench on the RTL with seeds 2 to 17 as well (`make seeds`; the sign-off command runs seed 1 alone); each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 15 minutes on eight threads, 25 with other runs beside it), where the ECO stage buffers the pins that OpenROAD's timer reads within 10% of the slew limit and fails on negative slack and the routing stages on router violations that `signoff/pending` does not name; the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. `.ci/run` passed in 33 minutes on this machine at commit `be1c76d`, from a clean clone with an empty HOME; its routed layout was run 13's, byte for byte (51 minutes at `b22be9d`, beside other runs).

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 36 GB; 5 hours 11 minutes with eight cores for run 13's layout, of which the per-port constraint audit took about an hour and a half in functional mode and two hours in shift mode), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, the scan shift simulation, four-state reset check and SLVT share on the routed netlist, and the seed sweep on the routed netlist (`make seeds-netlist`, which fails today on two runs). `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur).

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

- Scan: 44,449 scan flops do not fit 32 chains of 1,000 flops (longest 1,448). Every credit-backed buffer is at its measured loop, the R5 and R7 changes added about 4,400 registers and the host credit change 1,500 more; meeting the limit needs about 14,000 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: `clk_core` reaches its registers 460.9 ps after the port at the slow corner (cap 380) in run 13; its skew (51.7 ps slow, 50.2 ps fast), the divided clocks and every crossing pair meet their limits. The tree builder balances the three clocks as one tree from the port, so the `clk_core` root mux waits about 52 ps behind the divider flops, a delay that design review finding R12 and the specification (Clocks and modes) rule out; taken off alone, it would spread the worst crossing pair to about 71 ps against 60, so the divided trees would have to be built shallower at the same time, and the tree below the root mux still takes about 300 ps (run 13's record). Larger sink clusters and an own trunk from the pin (run 07's record), SRAM clock buffers and a slew aim of 50 ps (runs 09 and 10) were tried for the insertion delay and did not reach the cap. Run 15, a trial kept on the branch `r12-tree`, took the matched delay off after the tree build, with the divider flops ahead of the root buffer as the plan has them: most `clk_core` registers came 37 to 40 ps earlier and setup gained 15 ps, but the 256 flops of one clock gate, spread across the west log pair, came only 18 ps earlier, so the insertion read 442.2 ps and the skew 74.5 ps at the slow corner and 65.0 ps at the fast one, over the 60 ps limit; without that word it would have read 417.9 and 51.6 ps.
- Global routing leaves 50 overflowing gcell edges in run 13, by one or two tracks each along the pin edges of the log macros (6 in runs 10 and 11), which the detailed router routes clean. Most nets at those edges (239 of 287) cross the pairs of log columns, over which M6 is the only horizontal layer, and about 800 of the log macros' own nets do so, because banks 0 and 3 face away from the log's logic; the router's rounds stopped at 26 of 50 against 32 in run 11, with the die's crowding otherwise the same, so the rise from 6 is where the router stopped rather than a new crowded place. Gaps of 2.0 and 4.0 um between stacked macros brought the global route to 34 and 40 edges (run 14, trials that were not taken). Turning the outer log columns to face the inner ones across an 8 um gap (run 16, a trial on the branch `log-facing`) left 44 edges, now at the edges of the inner log columns, whose M6 then carries the outer banks' nets as well: the crossing demand moved rather than fell. The router's margin is small: a trial of run 08's RTL with 32 more buffers left four markers.
- The kit's DRC deck finds 1 V0 width marker in its sampled windows of run 13 (3 in runs 10 and 11), inside an OAI21x1 cell, where two 7 nm M1 patches of the router beside the A2 pin leave a step at the cell's V0; the router's rules have no V0 layer. The deck runs on a fifth of the die: a second draw of windows found 3 more markers, so the whole die may hold about ten. In all four the router reached an input pin with two vias on either side of the cell's short M1 stub at its V0 and joined them with M1 across it; removing the two patches by hand cleared the first marker without a new one, and the other three need that jog gone. No repair is in the flow.
- Sign-off clock checks: they pass on run 13's layout, but the clock-pin slew at the typical corner is 59.1 ps against 60, a margin of 0.9 ps.
- Mutants: every survivor of the draw has a check but two, which the test plan argues are equivalent at the ports (the capture step held at 1 for the replay start, and one bit of the bubble wait counter). The window-size survivor ends as a time-out of the configuration run rather than as a failed check, because that run waits for completions after its errors.
- Gate-level seeds: the sign-off command runs every test with seed 1 alone. The project's seed sweep on the netlists (`make seeds-netlist`, in `make signoff`, not in CI) failed 2 of 176 runs on both run 13's synthesized and routed netlists, which pass on the RTL: `reset_sweep` with seed 3 ends one completion header credit short at the crossbar, and `failover` with seed 4 loses a completion's place on the fabric. The equivalence check proves the netlist equal to the RTL register by register; the cause was not found, and both stay listed misses (test plan, Seed sweep).
- Mutants, second draw: a review draw of the sign-off command's mutants (`--seed 2`) caught 25 of 30 (83.3%, under the 85% asked) and 18 of 20 in control logic, with 2 proved equivalent; its seven survivors have no test yet and are listed in the test plan.
- Weaknesses found and not yet covered: the sign-off command runs every test with seed 1 alone, and CI's seed sweep (seeds 2 to 17) runs on the RTL only; two failures seen only after the R5 and R7 changes were merged were testbench faults against the failover steps and were fixed in the testbench, and one of those fixes relaxes the host-side checks for up to 20 cycles after a FAILOVER message; the one-DW read rate and the host posted credits have no margin (15 posted data credits, 5 non-posted header credits and a read queue of 10 are the smallest that reach 358 Gb/s with a host that registers its credits); engine flush reads now use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; during a failover capture host B's completions can wait behind a held completion for the length of the walk, which no test measures; the bench checks completions to the fabric against the host's data, never against the read's address; the rule that a host write longer than its length is dropped and counted is the testbench's reading, which the interface does not state; the receive-store fill test depends on the engine's credit timing; the place-and-route tool reads slew on long, thin wires lower than the sign-off timer, and only the ECO's slew list (OpenROAD's timer at the slow corner, 10% margin) makes up for it, so a stage before the ECO can leave such a pin unseen; the ECO's trim of hold padding judges each hold buffer by the functional mode's hold slack through it and the buffer's early delay from its timing arcs, and scan-shift hold is repaired only after it; the M7 supply straps take some of the M7 tracks that the top owns (67 of 1,314 in run 08, 5.0% of their length); routing again the nets of a marker that the router leaves cleared one marker in run 07 but turned shorts into opens in a trial of run 08's RTL.
