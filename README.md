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

The picture shows the routed layout of run 18 on M3 (red), M4 (green), M5
(orange), M6 (blue) and M7 (violet): the remap ways in the south half, the
counter banks in three columns in the north half, the staging SRAMs on the
east edge, and the sensor keep-out below the bank band, which only M6 and
M7 cross.

## Targets and measured results

The outline is fixed at 222.480 x 333.720 um. The closed design is
`tiering_engine`, the late change's ECO on it is `tiering_engine-eco`,
both signed off with `signoff` 1.6d.

Both columns' figures come from run 23 of the table of runs, the release
run: `make signoff` with `SIGNOFF_ARGS=--release` from an empty build
folder on a clean clone of commit f31b465, left on that commit for the
whole run. The closed flow reached GDS in 2 h 21 min, with a final
netlist identical to runs 18 and 21; the late change's stage then wrote
an ECO netlist identical to run 22's. Verdicts: `SIGNOFF PASS
tiering_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults` and `SIGNOFF PASS tiering_engine-eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults`, each figure within 2% of
`runs/signoff.csv` (`record` passed on both). Every own step of run 23
passed: on both designs the scan shift simulation, reset simulation,
floorplan targets, physical targets (SLVT share, utilization, skew and
insertion in both modes), bank loop (at the 0 ps bar for the ECO), views
and their check, and on the closed design the nine bad inputs, each of
which the check under it failed. Run 23 took 4 h 55 min in all, and its 19 steps passed.
The testbench figures are sign-off's
bench runs on the RTL of each.

| target | specification | closed design (run 23) | ECO (run 23) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | +4.7 ps (a staging SRAM input) | +2.0 ps |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +18.3, +7.8, +14.0 ps | +10.4, +7.7, +10.6 ps |
| Flow against sign-off | (own aim: within about 2 ps) | within 0.6 ps at every corner | within 0.4 ps at every corner (final report: +2.0 setup at SS, hold +10.8, +7.7, +10.2 ps) |
| Bank loop room | 60 ps of setup slack into each bank's held word and SRAM, channels below 60% | 64.1 ps worst of 32 figures, channels 17.4 to 42.1%, 33.8 to 68.9 ps through `decrement_enable` | 28.9 ps worst at the 0 ps bar of the ECO database, channels 17.9 to 42.5% |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | 0 and 0 |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | 0 and 0 |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | unchanged |
| Size | about 68,000 `logic_cells` at `SORTER_DEPTH` 16 (the trial figure) | 68,849 `logic_cells` | 69,407 `logic_cells` |
| Late change | under 2% of the closed design's instances touched (filler and taps out), same limits | n/a | 595 cells added (588 for the banks, 7 chain-join delay cells), none removed, resized or moved (`frozen` passed; 918 nets routed again): 0.74% of 80,822, `goals` passed |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.2% at the floorplan | unchanged (`frozen`: ports, pins, pin order, outline and placement) |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, no wire in it on M1 to M5 | the same |
| Region density | 40% at the trial netlist, copy region 60% after routing | copy 53.8%, others at most 43.8% | copy 53.8%, others at most 44.1% |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 | no net above M7 |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | 0 violations (`routing` passed) |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass |
| Transition, capacitance, fanout | Liberty's limits | 0 pins over, worst transition 282.4 ps at FF | `electrical` passes |
| Clock pin slew | 60 ps at TT (sign-off) | 30.9 ps | `clocks` passes |
| Power, uniform workload | about 116 mW planned | 119.5 mW at 1 GHz, estimate | 118.8 mW |
| Static IR drop | within 3% per rail | VDD 2.62%, VSS 1.94%, estimate | VDD 2.60%, VSS 1.93% |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 363 to 458 ps at SS (skew 94.1 ps), 181 to 240 ps at FF (59.4 ps) | 363 to 458 ps at SS (94.4 ps), 181 to 241 ps at FF (59.7 ps), own physical check |
| Hold repair cells | (own figure) | 3,671, 3,670 of them delay cells | the closed design's and 7 `HB4xp67` at the chain joins |
| SLVT share | at most 25% | 6.1% | 6.1% (4,932 of 81,417 cells) |
| Scan | full scan, 8 core chains and 1 management chain | 12,130 flops on 9 chains, shift simulation passes | 12,258 flops on 9 chains, core chains 1,520 and 1,521 flops, shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6%, 99.5% |
| Hand-off views | Liberty within a few ps of flat timing | SS, TT and FF within 0.98 ps of flat timing on 1,347 ports | within 0.97, 0.94 and 0.92 ps at SS, TT and FF on 1,347 ports |

## Status

Closed: the first full pass to GDS with RTL freeze (run 16), and the third
pass, with room for the late change and the late change itself as an ECO.
Release 1.0 is run 23: `make signoff` with the release bars from an
empty build folder on a clean clone of commit f31b465 gave `SIGNOFF PASS`
for both `tiering_engine` and `tiering_engine-eco`, and every own step
passed on both. No check is open, waived or pending; the aims not met and
the weaknesses are listed under Open. The commits after f31b465 change
only the README and the records in `runs/` and `doc/`.

Done in the third pass:

- The bank loop check (`scripts/check_bank_loop.tcl`, a step of `make
  signoff`, bad input `tests/cases/bank_loop_slowed.tcl`) and the counter
  bank restructured at its paths' causes: the input queue's head and the
  held-word hit are registers, and `loading` and `op_slot` reach the
  64-bit source select through per-slot copies. `op_apply` is a kept net
  and `decrement_enable` the output of a kept hook buffer, both held by
  dont-touch nets, so that the late change finds them by name.
- The loop trim of the hold trim stage: faster Vt flavors on every path
  into a bank's held word and SRAM inputs with less than 64 ps, which took
  run 18 from 189 such ends to none with 82 swaps (the record Third
  Pass: Closure for the Late Change, section 4).
- Hold repair by class (the record Hold Repair by Endpoint Class) and its fixes in the tree
  stage: scan chains re-ordered by leaf net, far sinks split, SRAM clocks
  lifted while they stay 40 ps after the earliest register. Hold cells went
  from 5,482 (run 16) to 3,671 (run 18).
- The flow's extraction and timing equal to sign-off's (no `-lef_res`, the
  SPEF read per corner before the SDC), and a hold margin of 7 ps so that
  6 ps are kept at FF (the record Flow Timing Against Sign-off). The code that the hold trim
  repeated from the routed repair is folded into `flow/corners.tcl` and
  `flow/stage_extract.tcl`.
- The planned size is the trial figure, about 68,000 `logic_cells` at
  `SORTER_DEPTH` 16, and the copy region's budget is 60% after routing, each
  with its reason in the specification.
- Two of run 16's surviving mutants and four of a draw held to the counter
  bank are now caught; the rest are listed with the reason that no port
  input reaches them (the record Mutant Survivors of Run 16).
- The late change: specification section 15 and interface section 13, the
  patches in `eco/` (RTL, reference model, testbench with a `late_change`
  run), `make eco-sources`, `bench-eco` and `function-eco` (in CI), the ECO
  stage `make eco` (the record Late Change: ECO on Run 18),
  `signoff/tiering_engine_eco.toml` with `[frozen]` and the goal on
  touched instances, and the ECO level in `make signoff`, which runs beside
  the closed design's level.
- The ECO keeps the eight core chains balanced (1,520 and 1,521 flops) by
  moving flops across each chain boundary, with a delay cell at each of
  the seven new joins for shift hold (specification, section 15), and
  moves the scan-out path only where it leaves the function.
- Hand-off views at SS, TT and FF with supply pins and early models, their
  check against flat timing (`make check-views`), the pin order
  (`doc/pin_order.txt`) and the floorplan note in the integration notes.

Open (weaknesses and aims not met; no check is waived or pending):

- Both configurations list `collect.slot_count`, `collect.slot_upper` and
  `registers.statistic` as renamed by synthesis, so their next states rest
  on `rtl`'s random runs, not on its proof. Yosys merges each array into
  two wide words whose bit names collide with the RTL's entry names. A
  synthesis that keeps the flops' names would remove the listing and needs
  a rebuild.
- The slack through `decrement_enable` is 33.8 to 68.9 ps on run 18,
  below the loop figures, since its worst paths end at the offer registers,
  which the loop trim does not cover.
- The input-port hold class grew from 682 to 1,663 cells in run 17 and
  fell to 634 in run 18; the cause of the swing is not settled.
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair (3,670 in run 18) and the ECO's seven chain joins (`HB4xp67`).
- Sign-off's mutant draw cannot be pointed at the late change's logic; 17
  hand-made mutants of it were all caught by `late_change`, outside the
  repository's checks.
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
- CI takes about 33 to 41 minutes (8 steps; the landing of commit f31b465 passed in 33 minutes), over the 20-minute
  aim; global placement and the two mutant runs are most of it.
- `make model` needs Debian's `rumur`, which CI does not install.
- Detailed routing is capped at 24 iterations.
- The ECO stage's log line `eco: 588 cells added` is printed before the
  seven join delay cells are added; sign-off's `frozen` counts 595. The
  line is left, since changing it changes the stage's content and would
  need a new release run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,coverage,mutants` on the closed design and on the late change's patched copy |
| `make signoff` | from a clean checkout, the flow to GDS, then side by side the closed design's level (`signoff run signoff/tiering_engine.toml`, the own checks and views) and the late change's (`make eco`, `signoff/tiering_engine_eco.toml`, its own checks), then the ECO's views; `SIGNOFF_ARGS` passes `--release` or `--record` to both sign-off runs (several hours from an empty build folder) |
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
