# Hot-page tiering engine

The tiering engine sits in the request path of a CXL memory expander
controller, between the CXL.mem transaction layer and the memory fabric. It
translates every 64-bit host request header through a 4-way remap table of
2,048 sets held in SEC-DED SRAMs, counts sampled accesses in 16 banks of
tagged counters, keeps the hottest slow-tier pages in a sorted list, and
swaps a hot slow page with the coldest fast page of its set through a staging
buffer while host traffic continues. It is one flat level, `tiering_engine`,
in ASAP7 at 1.0 GHz at the slow corner, with 22 SRAM macros.

<img src="runs/routed.png" width="300" alt="Routed tiering engine, M3 to M7">

The picture shows the routed layout of run 16 on M3 (red), M4 (green), M5
(orange), M6 (blue) and M7 (violet): the remap ways in the south half, the
counter banks in three columns in the north half, the staging SRAMs on the
east edge (grey outlines), and the sensor keep-out below the bank band, which
only M6 and M7 cross.

## Targets and measured results

The outline is fixed at 222.480 x 333.720 um. The signed-off figures come
from run 16 of the table of runs: `make signoff` on a clean checkout of
commit 21cad4b (RTL of commit d15d5bf) with `signoff` 1.6d, verdict
`SIGNOFF PASS tiering_engine: 28 passed`. Since then the counter bank's RTL
(commits a9b9ce2 and 8781d9e), the clock tree stage and the flow's
extraction have changed for the late change's room, so the design at this
commit is not signed off. Run 17 is the rebuild of commit 48956d9 with the
timing, parasitics and electrical groups of sign-off and the own checks;
its figures are in the third column. Run 18 (with the hook buffer,
commit 1d3cbb1's flow) was in detailed routing when this README was
written. The testbench figures at this commit come from a CI rehearsal on
commit 1fc9acf.

| target | specification | measured (run 16, signed off) | run 17 (commit 48956d9) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | +2.5 ps (a counter bank SRAM address), met | -4.8 ps at a staging SRAM input behind two hold cells, missed |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +10.6, +4.3, +9.8 ps, met | +26.7, +7.6, +15.3 ps, met |
| Flow against sign-off | (own aim: within about 2 ps) | flow read setup up to 15 ps and hold up to 6 ps away | equal to 0.1 ps at SS, FF and TT |
| Bank loop room | 60 ps of setup slack into each bank's held word and SRAM, channels below 60% | 13 of 32 figures under 60 ps (2.5 ps worst), channels 16.6 to 42.1% | 2 of 32 under 60 ps (41.9 ps worst, banks 2 and 10), channels 22.1 to 42.0%, 92 to 177 ps through `decrement_enable` |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | 0 and 0 (bench, CI) |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | 0 and 0 (bench, CI) |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | unchanged |
| Size | about 68,000 `logic_cells` at `SORTER_DEPTH` 16 (the trial figure) | 67,671 `logic_cells` | 68,984 `logic_cells` |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.02% | unchanged |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, no wire in it on M1 to M5 | same (floorplan check) |
| Region density | 40% at the trial netlist, copy region 60% after routing | copy 57.4%, others at most 44.2% | copy 56.8%, others at most 43.5% |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | not run (`routing`) |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | 0 markers after the routed repair (router), sign-off not run |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | not run |
| Transition, capacitance, fanout | Liberty's limits | 0 pins over, worst transition 283.6 ps at SS | `electrical` passes |
| Clock pin slew | 60 ps at TT (sign-off) | 53.3 ps | 36.5 ps, `clocks` passes (port registers within 27.2 ps of the mean) |
| Power, uniform workload | about 116 mW planned | 119.2 mW at 1 GHz, estimate | not run |
| Static IR drop | within 3% per rail | VDD 2.62%, VSS 2.13%, estimate | not run |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 372 to 469 ps at SS (skew 97.0 ps), 186 to 242 ps at FF (56.3 ps) | 360 to 466 ps at SS (skew 105.5 ps, missed), 190 to 239 ps at FF (49.2 ps) |
| Hold repair cells | (own figure) | 5,482, 5,465 of them delay cells | 3,905, 3,547 of them delay cells |
| SLVT share | at most 25% | 6.7% | 6.8% |
| Scan | full scan, 8 core chains and 1 management chain | 11,778 flops on 9 chains, shift simulation passes | 12,130 flops on 9 chains, shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 28 of 30, 18 of 20 (CI on commit 1fc9acf); ECO design the same |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6%, 99.3% (CI); ECO design 99.6%, 99.5% |
| Late change (ECO) | under 2% of instances touched, same limits | not started | bench 15 of 15 on the patched RTL, ECO stage trialled only on a stand-in database (0.72% touched) |

## Status

Closed: the first full pass to GDS and sign-off, with RTL freeze (run 16,
`SIGNOFF PASS tiering_engine: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, and all eight steps of `make signoff`).

Done since, at this commit:

- The bank loop check (`scripts/check_bank_loop.tcl`, a step of `make
  signoff`, bad input `tests/cases/bank_loop_slowed.tcl`) and the counter
  bank restructured at its paths' causes: the input queue's head and the
  held-word hit are registers, and `loading` and `op_slot` reach the
  64-bit source select through per-slot copies. `op_apply` is a kept net
  and `decrement_enable` the output of a kept hook buffer, both held by
  dont-touch nets, so that the late change finds them by name.
- Hold repair by class (`runs/hold_repair.rst`) and its fixes in the tree
  stage: scan chains re-ordered by leaf net, far sinks split, SRAM clocks
  lifted by up to two buffer levels.
- The flow's extraction and timing equal to sign-off's (no `-lef_res`, the
  SPEF read per corner before the SDC), and a hold margin of 7 ps so that
  6 ps are kept at FF (`runs/flow_signoff.rst`). The code that the hold trim
  repeated from the routed repair is folded into `flow/corners.tcl` and
  `flow/stage_extract.tcl`.
- The planned size is the trial figure, about 68,000 `logic_cells` at
  `SORTER_DEPTH` 16, and the copy region's budget is 60% after routing, each
  with its reason in the specification.
- Two of run 16's surviving mutants and four of a draw held to the counter
  bank are now caught; the rest are listed with the reason that no port
  input reaches them (`runs/mutant_survivors.rst`).
- The late change: specification section 15 and interface section 13, the
  patches in `eco/` (RTL, reference model, testbench with a `late_change`
  run), `make eco-sources`, `bench-eco` and `function-eco` (in CI), the ECO
  stage `make eco`, `signoff/tiering_engine_eco.toml` with `[frozen]` and
  the goal on touched instances, and the ECO level in `make signoff`.
- Hand-off views at SS, TT and FF with supply pins and early models, their
  check against flat timing (`make check-views`, within 1.25 ps on run 16),
  the pin order (`doc/pin_order.txt`) and the floorplan note in the
  integration notes.

Open:

- The closed design at this commit is not signed off. Run 17 misses setup
  at SS by 4.8 ps (a staging SRAM input behind two HB4 delay cells), core
  clock skew at SS by 5.5 ps (a lifted staging SRAM, now held 40 ps after
  the earliest register), and the loop room of banks 2 and 10 (41.9 and
  45.7 ps into the SRAM address, from the offer fill count through
  `op_apply` and the fetch grant). `signoff/pending` lists the three
  misses with run 17's figures.
- Run 18 (the hook buffer, the 40 ps lift margin and the new setup trim of
  the hold trim stage, which took run 17's routed repair from -4.8 to +2.0
  ps on a copy) is the database that the late change is to start from; the ECO
  has not been run on it, and neither configuration has a full sign-off at
  this commit. The ECO stage was tried only on stand-in databases
  (`runs/eco_trial.rst`); its Vt trim ran only for syntax.
- Sign-off's mutant draw cannot be pointed at the late change's logic; 17
  hand-made mutants of it were all caught by `late_change`, outside the
  repository's checks.
- The input-port hold class grew from 682 to 1,663 cells in run 17; its
  cause is not settled.
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair (3,547 in run 17).
- A copy operation waits for the fabric's read latency more than once for a
  second write to a staged outgoing line, and under heavy traffic to the two
  pages of a swap a header can wait up to about 400 cycles at the queue head.
  A swap takes about 167,000 cycles (one read every two cycles).
- A counter read through COUNT_PAGE, or the promotion controller's occupant
  query, waits without bound while two alternating words saturate the bank's
  SRAM port.
- The scrub against a remap update (second review, case 4) cannot be reached
  from the ports; it is covered by the lookup unit test, not by the
  top-level testbench.
- The bench's runs take about 50 s of simulation together, and the ECO
  bench has 11 of the 12 runs that its configuration allows.
- CI takes about 40 minutes (8 steps; rehearsals on clean clones of
  commits 1fc9acf and 508b8fd passed 8 of 8 in 40 minutes 41 seconds and
  37 minutes, beside flow runs), over the 20-minute aim; global placement and the two mutant runs
  are most of it.
- `make model` needs Debian's `rumur`, which CI does not install.
- Detailed routing is capped at 24 iterations.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,coverage,mutants` on the closed design and on the late change's patched copy |
| `make signoff` | from a clean checkout, the flow to GDS, `signoff run signoff/tiering_engine.toml`, the own checks and views, then the same for the late change's ECO with `signoff/tiering_engine_eco.toml` (several hours) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `clock-tree`, `global-route`, `detail-route`, `route-repair`, `route-eco`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
| `make views`, `views-eco` | GDS, LEF, netlists, SDC of both modes, SPEF, and late and early Liberty of SS, TT and FF, in `build/views` (closed) or `build/eco/views` |
| `make check-views`, `pin-order` | the views timed in a wrapper against the block's flat timing; the pin order file |
| `make check-scan`, `check-reset`, `check-physical`, `check-bank-loop`, `check-bad-inputs` | the project's own checks (scan shift through every chain, four-state reset simulation, SLVT share, utilization, clock skew and insertion delay, bank loop room) and their runs on bad inputs |
| `make eco-sources`, `bench-eco`, `function-eco` | the late change's patched copy of the RTL and testbench, and its bench, coverage and mutants |
| `make eco` | the late change on the closed final database, to `build/eco/6_final.odb` and its GDS |
| `make model` | the two Murphi models of the swap (needs Debian's `rumur`; outside CI) |
| `make unit` | the lookup unit test |

The project needs the installed tools: the `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. Only a `SIGNOFF PASS` of
`signoff run signoff/tiering_engine.toml`, and of
`signoff/tiering_engine_eco.toml` for the late change, signs a design off.

The design is specified in `doc/`: the specification (the plan as built,
with floorplan and clocking), the interface (ports, handshakes, registers,
resets and every ordering rule), the integration notes and the design review
table. Runs and their records are in `runs/`.
