# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![routed layout, run 06](runs/06_route.png)

**Status: not signed off.** The design goes from RTL to a routed, filled layout and its GDS at full size, and the sign-off command has run on it in both modes. Its misses stand in `signoff/pending` and below. The RTL is frozen at commit `4bba350`; the specification says what an RTL change needs from here on.

## Targets and results

The layout figures come from commit `1619d13` (run 06). The sign-off checks that run 06 did not repeat come from commit `4bba350` (run 05), which has the same RTL and the sparser power grid; the last column names the run. Records are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| cells (synthesized) | 160,000 ceiling (80,000 planned) | 120,807 (40,093 registers) | run 06 |
| outline and utilization | 1.5:1, 62% planned | 246.7 x 369.4 um, 62.1% planned, 64.6% routed | run 06 |
| setup after routing, flow's extraction | not negative | +16.9 ps (`clk_core`) | run 06 |
| hold after routing, fast corner, flow's extraction | not negative | +7.7 ps | run 06 |
| setup and hold, sign-off, both modes and corners | not negative | met in every mode and corner but one: hold -1.5 ps in shift mode at the fast corner (open) | run 05 sign-off |
| global route overflow | none | 11 gcell edges (open) | run 06 |
| router DRC | none | 0 | run 06 |
| kit DRC deck | no rule beyond a stock block's | 76 V1 corner-spacing and 4 V0 width markers in the sampled windows (open) | run 05 sign-off |
| LVS, equivalence, RTL match, routing, macros | pass | pass | run 05 sign-off |
| power grid, power | pass | pass, 224.8 mW on the saturating workload | run 06 sign-off |
| static IR drop | 2% per rail | 4.33% VDD, 4.98% VSS (open; 12.9% and 13.9% in run 05) | run 06 sign-off |
| insertion delay, slow corner | `clk_core` 380 ps, divided 450 ps | 467.1 ps (open), 421.1 and 421.1 ps | run 06 clock report |
| skew within each clock | 60 ps | `clk_core` 60.6 ps slow (open), 51.1 fast; divided 19.5 ps at most | run 06 clock report |
| skew over every crossing pair | 60 ps | 44.1 ps at most (slow), 30.1 ps (fast) | run 06 clock report |
| paths between clocks | listed, multicycles marked | 40,360 paths, none failing, none under a multicycle | run 06 clock report |
| SLVT share | at most 32% of cells | 11.3% of the routed netlist | run 06 |
| scan chains | 32, at most 1,000 flops each | 32 chains of 332 to 1,297 flops (open); all shift on the routed netlist | run 06 |
| four-state reset check | no control output unknown | pass on RTL, synthesized and routed netlists | run 06 |
| egress and ingress throughput | 358 Gb/s each | 358.5 and 358.5 Gb/s saturating; one-DW reads 358.5 and 86.2 (open) | bench, run 05 |
| egress latency | at most 9 core cycles | 8 | bench, run 05 |
| write-only host, 600 ns flush latency | 358 Gb/s | 358.5 Gb/s | bench, RTL after run 06 |
| gate-level simulation | every run, both netlists | all but workload and flush, from every start state | run 05 netlists |
| coverage | 90% of lines and branches | not measured (open) | |

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and testbench checks on the RTL; each of the project's own checks on its bad case; the flow at full size from synthesis to the routed, repaired layout and its GDS (about 15 minutes on eight threads), where the ECO stage fails on negative slack and the routing stages on router violations that `signoff/pending` does not name; the floorplan and scan settings check and the sign-off command's early checks on the placed design; and the equivalence of the routed netlist with the RTL. CI took 24 to 31 minutes on this machine (commits `183d3db`, `4badb18`, `1619d13` and `4123a6c`).

`make signoff` builds the flow and runs the whole sign-off command on its result (up to 20 GB; at this size its per-port constraint audit does not end within hours, see below), then the project's own checks on the routed design: `make clock-reports` (insertion, skew, crossing pairs and the paths between clocks, one corner per session), `make check-floorplan-routed`, and the scan shift simulation, four-state reset check and SLVT share on the routed netlist. Single stages run with `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `final`, into `build/flow/` (or `BUILD=`); each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur).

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

- Testbench: the workload run's one-DW read phase reaches 85.0 Gb/s into the engine against 358 (design review finding R7). The other fourteen items pass. The write-only host against 600 ns flush latency (R5) reaches 358.5 Gb/s on the RTL after run 06, and neither the netlists nor the layout have been rebuilt from that RTL yet.
- Coverage and mutants cannot run: the sign-off command runs them only when every bench run passes, so they wait for the workload run. Mutants are therefore not in CI yet.
- Scan: 40,093 registers do not fit 32 chains of 1,000 flops, and the R5 changes raise the synthesized count to 42,237. Every credit-backed buffer is at its measured loop; meeting the limit needs about 8,000 fewer flops, for example buffers moved into SRAM, which the plan's 36 macros do not allow.
- Clocks: `clk_core` reaches its registers 467.1 ps after the port at the slow corner (cap 380) with 60.6 ps of skew (cap 60). Its tree starts 178 ps after the port, at the root mux beside the registers, and the tree below pads seven levels to its latest branch.
- Global routing leaves 11 overflowing gcell edges (19 in run 05, in the channel between the two middle log columns), which the detailed router routes clean.
- Static IR drop: 4.33% on VDD and 4.98% on VSS against 2%. Closer M5 and M6 straps took it from 13.9% to 5.0%; the worst points are now the SRAMs, whose M4 supply pins meet the grid only under the M5 straps.
- The kit's DRC deck finds V1 corner-to-corner spacing (76 markers in the sampled windows) and V0 width markers (4) that the router's rules do not carry.
- Sign-off, run 05 (not repeated on run 06): electrical fails on 25 pins over the slew limit (worst 457 ps against 320, where the flow's own extraction shows none) and on 43 input ports whose buffer later repair removed; slack on the shift-mode hold miss above. Lock, design, size, structure, equivalence, RTL match, crossings, placement, grid, LVS, parasitics, corners and power pass. Gate-level simulation passes every run but workload and flush, on both netlists and from every start state (a separate run on the run 05 netlists with the bench of `a6ca5e1`).
- The sign-off command's per-port constraint audit did not finish on the routed design: it searches from each of 2,862 ports one by one, and in run 04 it covered 243 ports of its second pass in 44 minutes. The sdc, constrained, exceptions and clocks checks are therefore pending with a 'tool:' reason. The early run, which groups bus bits, passes sdc, constrained and exceptions in both modes on the placed design in CI, and the project's clock report stands in for clocks.
- Weaknesses found and not yet covered: the testbench's traffic does not vary with the seed, so every run replays one sequence; failover seed 5, heartbeat seed 7 and reset_mgmt seed 8 fail with a table-switch error and failover seed 8 with an engine flush to an unlogged address, seen outside the sign-off's seed; the bench checks completions to the fabric against the host's data, never against the read's address; it treats flush reads to a side in reset as optional, where the interface says they are always answered; and the one-DW read rate, once raised, has almost no margin in the host credit loop.
