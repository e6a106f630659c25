# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 08](runs/08_route.png)

**Status: not signed off.** The design goes from RTL to a routed, filled layout, its GDS and the hand-off views at full size, and the sign-off command has run on it in both modes. Every testbench run passes, on RTL and on both netlists, with 98.1% of lines and 96.0% of branches covered. Its misses stand in `signoff/pending` and below. The RTL was frozen at commit `4bba350`, and changed after the freeze for design review findings R5 and R7, as the specification's RTL freeze section records.

## Targets and results

The figures come from run 08 (layout files of commit `1e363f2`; a clean build at commit `0bf34a4` gave the same final DEF) and its whole sign-off run. Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 134,024 (44,453 registers) | run 08 |
| outline and utilization | 1.5:1, 62% planned | 252.4 x 378.0 um, 62.1% planned, 66.3% routed | run 08 |
| setup after routing, flow's extraction | not negative | +2.6 ps (`clk_core`) | run 08 |
| hold after routing, fast corner, flow's extraction | not negative | +7.4 ps | run 08 |
| setup and hold, sign-off, both modes and all corners | not negative | met (36 of 36 items) | run 08 sign-off |
| global route overflow | none | 57 gcell edges (open; 44 in run 08) | run 09 |
| router DRC | none | 0 | run 08 |
| kit DRC deck | no rule beyond a stock block's | 3 V0 width markers in the sampled windows (open) | run 08 sign-off |
| LVS, equivalence, RTL match, structure, crossings, placement, grid, power | pass | pass | run 08 sign-off |
| slew and port buffers | Liberty's and the SDC's limits; a buffer at each switching port | 5 pins over 320 ps at the slow corner, 31 scan outputs without a buffer (open) | run 08 sign-off |
| static IR drop | 2% per rail | 2.38% VDD, 2.60% VSS at side B's doorbell macro (open; 4.33% and 4.98% in run 06) | run 08 layout, IR check with the testbench of `d9ef9a8` |
| insertion delay, slow corner | `clk_core` 380 ps, divided 450 ps | 466.0 ps (open), 443.7 and 448.5 ps | run 09 clock report |
| skew within each clock | 60 ps | `clk_core` 62.9 ps slow (open), 55.1 ps fast; divided 40.7 ps at most | run 09 clock report |
| skew over every crossing pair | 60 ps | 34.4 ps at most (slow), 37.0 ps at fast | run 09 clock report |
| paths between clocks | listed, multicycles marked | 35,142 paths, none failing, none under a multicycle | run 08 clock report |
| SLVT share | at most 32% of cells | 10.5% of the routed netlist | run 08 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 332 to 1,448 flops (open); all shift on the routed netlist | run 08 |
| four-state reset check | no control output unknown | pass on RTL, synthesized and routed netlists | run 08 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s, saturating and one-DW reads | bench |
| egress latency | at most 9 core cycles | 8 | bench |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench |
| gate-level simulation | every run, both netlists | pass | run 08 sign-off |
| coverage | 90% of lines and branches | 98.1% of lines, 96.0% of branches | run 08 sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 17 of 20 (26 and 14 before the checks for the survivors) | commit `d9ef9a8`, bench and mutant checks |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC from one build | all written by `make handoff` | run 08 |

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, testbench, mutant and coverage checks on the RTL; each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 15 minutes on eight threads), where the ECO stage fails on negative slack and the routing stages on router violations that `signoff/pending` does not name; the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. CI took 31 minutes on this machine at commit `0bf34a4`, with the mutant and coverage checks, while other runs shared the machine (24 to 31 minutes without them, commits `183d3db` to `4123a6c`).

`make signoff` builds the flow and the hand-off views and runs the whole sign-off command on the result (up to 20 GB; its per-port constraint audit takes about two hours for each mode at this size, see below), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, and the scan shift simulation, four-state reset check and SLVT share on the routed netlist. `make handoff` writes the views for the switch top into `build/flow/handoff` (see Hand-off in the specification). Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur).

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

- Scan: 44,449 scan flops do not fit 32 chains of 1,000 flops (longest 1,448). Every credit-backed buffer is at its measured loop, and the R5 and R7 changes added about 4,400 registers; meeting the limit needs about 12,500 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: `clk_core` reaches its registers 466.0 ps after the port at the slow corner (cap 380) with 62.9 ps of skew (cap 60), in run 09. SRAM clock buffers and a slew aim of 50 ps took 40.7 ps and 20.5 ps off the build of the current main. The port reaches the root mux about 150 ps late, and the latest registers sit behind a gated branch with a long routed wire (run 09's record). Larger sink clusters and an own trunk from the pin were tried on run 06's placement (run 07's record): the trunk gained 34 ps and spent as much of the crossing budget.
- Global routing leaves 57 overflowing gcell edges in run 09 (44 in run 08), which the detailed router routes clean. The M2 rails and M7 straps that the static drop needed took that capacity, and the router's margin is small: a trial with 32 more buffers left four markers.
- The kit's DRC deck finds 3 V0 width markers in its sampled windows at cell pins that the router reached.
- Electrical: 5 pins over the 320 ps slew limit at the slow corner (scan inputs at the end of long chain wires and one repair buffer), which the flow's own extraction reads under the limit, and 31 scan outputs without a port buffer, because the port buffering passes by outputs that are constant in the functional mode.
- Static IR drop: 2.38% on VDD and 2.60% on VSS against 2%, at one point each, side B's doorbell macro, whose short M4 supply pins meet few M5 straps; the cells stay under about 1.7%. M8 straps every 10.8 um, M7 straps every 21.6 um and M2 rails took it from 4.33% and 4.98% in run 06. A macro grid with closer M5 straps over the doorbell macros is the next step.
- The sign-off command's per-port constraint audit (sdc, constrained, exceptions and clocks) takes about two hours for each mode on this design: on run 06's layout the functional mode's two passes over the 2,862 ports took over two hours, and the whole run of run 08 was stopped while its audit was still in the functional mode. These checks stay pending with a 'tool:' reason. The early run, which groups bus bits, passes sdc, constrained and exceptions in both modes on the placed design in CI, and the project's clock report stands in for clocks.
- Mutants: five survivors of run 08's draw got checks that catch them. Of the five left, two (the capture step held at 1 for the replay start, and one bit of the bubble wait counter) were argued equivalent at the ports in the test plan, and three have no test yet: one bit of one window's size compare (the egress windows are probed only near their size bit), a host TLP with more payload beats than its length, and host B's receive store filled with all 21 data credits.
- Weaknesses found and not yet covered: the testbench's traffic does not vary with the seed, so every run replays one sequence; two failures seen only after the R5 and R7 changes were merged were testbench faults against the failover steps and were fixed in the testbench, and one of those fixes relaxes the host-side checks for up to 20 cycles after a FAILOVER message; the one-DW read rate and the host posted credits have no margin (13 credits and a read queue of 10 are the smallest that reach 358 Gb/s); engine flush reads now use tags up to 539, so the crossbar and the answering engines must carry 10-bit tags; during a failover capture host B's completions can wait behind a held completion for the length of the walk, which no test measures; the bench checks completions to the fabric against the host's data, never against the read's address; the M7 supply straps take 67 of the 1,314 M7 tracks that the top owns (5.0% of their length); routing again the nets of a marker that the router leaves cleared one marker in run 07 but turned shorts into opens in a trial of run 08's RTL.
