# Hot-page tiering engine

The tiering engine sits in the request path of a CXL memory expander
controller, between the CXL.mem transaction layer and the memory fabric. It
translates every 64-bit host request header through a 4-way remap table of
2,048 sets held in SEC-DED SRAMs, counts sampled accesses in 16 banks of
tagged counters, keeps the hottest slow-tier pages in a sorted list, and
swaps a hot slow page with the coldest fast page of its set through a staging
buffer while host traffic continues. It is one flat level, `tiering_engine`,
in ASAP7 at 1.0 GHz at the slow corner, with 22 SRAM macros.

<img src="runs/placement.png" width="300" alt="Placed tiering engine, cells coloured by unit">

The picture shows the detailed placement of the trial netlist: remap ways in
the south half, counter banks in the north half, the sensor keep-out (red
outline), the sorter (orange) and lookup (blue) below it, the output stage
(purple), the copy unit (red) beside the staging SRAMs, and the bank logic
(green).

## Targets and measured results

The figures come from RTL commit b95c140 with the flow of commit 95dde02
(run 5 of the table of runs) and, for the testbench, from the sign-off run of
commit 06c489b onwards. Placement figures are before the clock tree, with
ideal clocks and placement parasitics.

| target | specification | measured | status |
|---|---|---|---|
| Core clock at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | placed WNS 0 ps, worst slack +7.7 ps | met at placement; no tree or routing yet |
| Hold at FF | met | not run | open |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | met (bench) |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | met (bench) |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | met (bench) |
| Size | about 50,000 cells | 67,712 `logic_cells` at `SORTER_DEPTH` 16 | 35% over the plan, under the 150,000 limit |
| Outline | 2:3, 52% starting utilization | 222.480 x 333.720 um, 52.00% | met (not frozen) |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty of cells and macros, M1 to M5 blocked | met at placement |
| Region density | at most 40% of free area at the trial netlist | densest: copy region 44.5% | open (over by 4.5 points) |
| SLVT share | at most 25% | 7.1% | met at placement |
| Scan | full scan, 8 core chains and 1 management chain | 11,778 flops on 9 chains (1,460/1,461 and 91), shift simulation passes | met at placement |
| Signal layers | M1 to M7 | not routed | open |
| Static IR drop | within 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 16 of 20 | met |
| Coverage | 90% lines and branches | passed (run of commit 491963d) | met |

## Status

The trial netlist is closed: specification, swap models, reference model,
RTL, testbench, constraints, synthesis and the flow through detailed
placement, with placed timing met at SS. All ten testbench runs pass, and
`signoff run --only lock,design,bench,mutants` passes. The design is not
signed off: no clock tree, routing or GDS exists yet, so every layout,
timing and deck check of a whole `signoff` run stands open in
`signoff/pending`, and the RTL is not frozen.

Open items and known weaknesses:

- The clock tree, routing, GDS, `make signoff`, the hand-off views and the
  RTL freeze are not done.
- The design is 35% above the planned cell count (the counter banks, the copy
  unit and the output stage are each above their estimates), and the copy
  region is at 44.5% of its free area against the 40% budget.
- A copy operation waits for the fabric's read latency more than once for a
  second write to a staged outgoing line, and under heavy traffic to the two
  pages of a swap a header can wait up to about 400 cycles at the queue head.
  A swap takes about 167,000 cycles (one read every two cycles).
- A counter read through COUNT_PAGE, or the promotion controller's occupant
  query, waits without bound while two alternating words saturate the bank's
  SRAM port.
- The path from `fab_req_ready` into the copy unit is met by sizing at
  placement (7.7 ps of margin), not by the RTL.
- The scrub against a remap update (second review, case 4) cannot be reached
  from the ports; it is covered by the lookup unit test, not by the
  top-level testbench.
- The mutant margin is exactly at the bar (26 of 30); the survivors are
  listed in the last sign-off run's `mutants.csv`.
- `make model` needs Debian's `rumur`, which CI does not install.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,mutants` |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place` | synthesis and the project's own stages through detailed placement, in `build/flow` |
| `make check-scan`, `check-reset`, `check-physical`, `check-bad-inputs` | the project's own checks (scan shift through every chain, four-state reset simulation, SLVT share, utilization, clock skew, insertion delay and slew) and their runs on bad inputs |
| `make model` | the two Murphi models of the swap (needs Debian's `rumur`; outside CI) |
| `make unit` | the lookup unit test |

The project needs the installed tools: the `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. Only a `SIGNOFF PASS` of
`signoff run signoff/tiering_engine.toml` signs the design off.

The design is specified in `doc/`: the specification (the plan as built,
with floorplan and clocking), the interface (ports, handshakes, registers,
resets and every ordering rule), the integration notes and the design review
table. Runs and their records are in `runs/`.
