# Desmodium-NTB

`ntb_engine` is the non-transparent bridge failover engine of a dual-host PCIe Gen5 switch. It joins host A (west), host B (east), the crossbar's 256-bit fabric port (south) and the management event ring (north). It translates TLPs through segmented lookup tables, logs the active host's posted writes until a flush read proves they have landed, and on failover swaps table images, retargets doorbells and replays the logged writes ahead of the standby host's traffic. It is one flat ASAP7 block with 36 SRAM macros, closed at 714 ps (`clk_core`, 1.4 GHz) with on-block divide-by-2 (`clk_host`) and divide-by-4 (`clk_mgmt`) clocks.

![placed layout](runs/place.png)

**Status: not signed off.** The design is at the trial-netlist stage: RTL, testbench, constraints and the flow through placement. Clock trees, routing, GDS and the full sign-off run have not been made. The testbench does not pass yet (see below).

## Targets and results

Figures come from commit `504ec79` and the runs named in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| cells (synthesized) | about 80,000 planned, 160,000 ceiling | 111,571 (37,044 flops) | run 03 |
| utilization at the start | 62% | 62.1% | run 03 |
| outline | about 1.5:1 | 242.4 x 362.9 um (1.50) | run 03 |
| placed setup slack, `clk_core` | no worse than -36 ps | -21.9 ps (met) | run 03 |
| placed setup slack, `clk_host` | no worse than -71 ps | +110.3 ps (met) | run 03 |
| placed setup slack, `clk_mgmt` | no worse than -143 ps | +114.1 ps (met) | run 03 |
| 4.7% share | at most 32% of cells | 5.8% | run 03 (synthesis count) |
| scan chains | 32, at most 1,000 flops each | 32 chains of 331 to 1,211 flops (open) | run 03 |
| egress and ingress throughput | 358 Gb/s each | not met on RTL yet | bench |
| egress latency | at most 9 core cycles | not measured yet | bench |
| setup and hold after routing, both modes and corners | met | not run | |
| insertion delay | `clk_core` 380 ps, divided 450 ps | not run (no clock tree yet) | |
| skew, within a clock and across crossings | 60 ps | not run | |
| static IR drop | 2% per rail | not run | |

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design and testbench checks on the RTL, synthesizes, builds the floorplan and places the design, checks the placed design against the floorplan and scan targets (and shows that check failing on a bad case), and runs the sign-off command's early checks on the placed DEF. `make synth`, `make floorplan` and `make place` run single stages into `build/flow/`; each stage reruns only when the content of its inputs changes. `make model` runs the two Murphi protocol models (outside CI; needs Debian's rumur).

Required tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), OpenROAD, Verilator, Python 3, and the ASAP7 kit of OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, place-and-route, simulation and equivalence tools and their versions are listed in `tools/README.rst`, and only `tools/` names them.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the 64x28 macro model |
| `model/` | Python reference model and the Murphi models |
| `tests/cases/` | vectors written by the reference model, and the floorplan check's bad case |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan and placement stages |
| `scripts/` | the floorplan and scan settings check |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, design review, test plan, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## What is open

Every open item stands in `signoff/pending` with its figure. In short:

- Seven of the eleven testbench runs fail (ordering, vectors, config and reset_mgmt pass). The symptoms are in `signoff/pending`: failover replay and the log model disagree, the event ring sends an all-zero message during a reset-started failover, the replay log's overrun assertion fires in the flush run, and the one-DW read workload reaches 313 Gb/s egress and 124 Gb/s ingress against 358. The locked throughput and latency goals are therefore not yet shown on RTL.
- The design has 112,000 cells against the planned 80,000, so 37,000 scan flops overflow 32 chains of 1,000. The specification's planned size is corrected; the chain limit stays open.
- Mutants, coverage and gate-level simulation are not in CI yet, because the bench does not pass.
- Clock trees, routing, GDS, the full sign-off run in both modes, the insertion and crossing-skew reports, the list of paths between clocks, the scan shift simulation and the four-state reset check have not been made.
