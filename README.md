# Hot-page tiering engine

The tiering engine sits in the request path of a CXL memory expander
controller, between the CXL.mem transaction layer and the memory fabric. It
translates every 64-bit host request header through a 4-way remap table of
2,048 sets held in SEC-DED SRAMs, counts sampled accesses in 16 banks of
tagged counters, keeps the hottest slow-tier pages in a sorted list, and
swaps a hot slow page with the coldest fast page of its set through a staging
buffer while host traffic continues. It is one flat level, `tiering_engine`,
in ASAP7 at 1.0 GHz at the slow corner, with 22 SRAM macros.

<img src="runs/layout.png" width="360" alt="Final layout of the tiering engine">

The picture is the final layout of run 30, drawn by `make picture`: the 22
SRAMs in grey with their pin edges in yellow, the floorplan regions framed
in blue, the sensor keep-out in red, the cells tinted by unit (banks green,
copy red, output stage violet, lookup orange) and M6 and M7 faint. Cells
whose names lost their unit in synthesis take the unit of their net
neighbours.

## Targets and measured results

The outline is fixed at 222.480 x 333.720 um. The closed design is
`tiering_engine` and the late change's ECO on it `tiering_engine-eco`.
The table is release 1.0.1's, the signed-off release. The head of main
carries release 1.1's clock tree, which is not yet signed off; its figures
follow in the next section. Every figure of the table is run 30's, the release run of release 1.0.1: `make signoff
SIGNOFF_ARGS=--release` from an empty build folder on a clean clone of
commit 158071e. Both designs gave `SIGNOFF PASS` (29 and 30 checks
passed, `record` among them) and every own step passed. `record`
compared run 30 with runs 27 and 29's figures. Run 31 then wrote
`runs/signoff.csv` from run 30's layouts (`signoff run --record --only` on
the checks that give its figures, commit c60ff3a). The testbench figures
are sign-off's bench runs on the RTL of each.

| target | specification | closed design (run 30) | ECO (run 30) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | +2.5 ps (a staging SRAM input) | +2.5 ps (the same path) |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +13.1, +7.6, +12.2 ps | +12.0, +7.7, +14.9 ps |
| Flow against sign-off | (own aim: within about 2 ps) | within 1.9 ps at every corner | within 0.4 ps at every corner |
| Bank loop room | 60 ps of setup slack into each bank's held word and SRAM, channels below 60% | 64.1 ps worst of 32 figures, channels 21.5 to 42.4% | 19.1 ps worst at the 0 ps bar of the ECO database, channels 22.2 to 42.7% |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | 0 and 0 |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | 0 and 0 |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | unchanged |
| Size | about 68,000 `logic_cells` at `SORTER_DEPTH` 16 (the trial figure) | 68,880 `logic_cells` | 69,589 `logic_cells` |
| Late change | under 2% of the closed design's instances touched (filler and taps out), same limits | n/a | 627 cells added (588 for the banks, a clock buffer and a scan delay cell for each bank, 7 chain-join delay cells), none removed, resized or moved (`frozen` passed; 957 nets routed again): 0.77% of 81,344, `goals` passed |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.2% at the floorplan | unchanged (`frozen`: ports, pins, pin order, outline and placement) |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, no wire in it on M1 to M5 | the same |
| Region density | 40% at the trial netlist, copy region 60% after routing | copy 55.4%, others at most 43.8% | copy 55.4%, others at most 44.2% |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 | no net above M7 |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | 0 violations (`routing` passed) |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass |
| Transition, capacitance, fanout | Liberty's limits | 0 pins over, worst transition 279.4 ps at SS | 0 pins over, worst transition 279.8 ps at SS |
| Clock pin slew | 60 ps at TT (sign-off) | 34.2 ps | 34.2 ps |
| Power, uniform workload | about 116 mW planned | 119.6 mW at 1 GHz, estimate | 118.8 mW |
| Static IR drop | within 3% per rail | VDD 2.63%, VSS 1.94%, estimate | VDD 2.60%, VSS 1.93% |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 363 to 447 ps at SS (skew 83.9 ps), 184 to 241 ps at FF (56.7 ps) | 363 to 447 ps at SS (83.7 ps), 185 to 241 ps (56.6 ps) at FF, own physical check |
| Hold repair cells | (own figure) | 4,038, all of them delay cells | the closed design's, 7 `HB4xp67` at the chain joins and 16 ahead of the banks' new flops |
| SLVT share | at most 25% | 6.5% (5,270 of 81,344 cells) | 6.4% (5,270 of 81,971 cells) |
| Scan | full scan, 8 core chains and 1 management chain | 12,130 flops on 9 chains, shift simulation passes | 12,258 flops on 9 chains, core chains 1,520 and 1,521 flops, shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6%, 99.5% |
| Hand-off views | Liberty within a few ps of flat timing | SS, TT and FF within 1.36 ps of flat timing on 1,347 ports | within 1.35, 1.26 and 1.22 ps at SS, TT and FF on 1,347 ports |

## Release 1.1, in development

Release 1.1 clocks each SRAM ahead of the registers that launch into it
by a planned offset (ways 20 ps, banks 25 ps, staging 55 ps at FF, each
within 10 ps), builds the tree from `BUFx8` leaves of up to 16 registers
under `BUFx12`, and runs the mirroring pass on a saved database so that
the tree stage repeats (the specification, section 12.5, and the record
Release 1.1). Run 37 took commit 58ff712 from run 30's placement to the
final database. Its figures in the following table are the flow's (hold
classes and clock report on the flow's extraction, the own physical check
and the flow's final timing report), not sign-off's, against run 30's.

| figure | target | run 30 (release 1.0.1) | run 37 (58ff712, flow) |
|---|---|---|---|
| Hold repair cells (`make hold-classes`, FF) | at most 2,400 | 4,038 | 1,247 |
| SRAM-input hold cells | at most 1,000 | 2,799 | 1 |
| Input-port hold cells | (own figure) | 754 | 768 |
| Worst setup at SS | at least +5 ps | +2.5 ps (sign-off) | +6.0 ps (flow) |
| Hold at SS, FF, TT | FF at least 6 ps | +13.1, +7.6, +12.2 ps (sign-off) | +7.1, +7.9, +9.8 ps (flow) |
| Register skew, core_clk, SS and FF | at most 70 and 45 ps | 71.3 and 49.2 ps (clock report) | 59.8 and 42.6 ps (physical check) |
| Insertion, core_clk, SS | within 500 ps | 362.8 to 446.7 ps | 274.1 to 438.9 ps |
| SRAMs within their planned window | 22 of 22 | 0 of 22 (not built to the plan) | 22 of 22 (staging -55.5 and -56.2 ps, banks -15.7 to -29 ps) |
| Clock tree cells and area | (own figure) | 2,297 (389.3 um2) | 980 (179.6 um2) |
| Clock power | 15% below run 30 | 6.66 mW sign-off; 14.70 mW estimate | sign-off not run; 9.28 mW estimate (-37%) |
| Standard-cell area | at most 11,527.5 um2 | 11,527.5 um2 | 11,371 um2 (flow) |
| Total power | at most 119.6 mW | 119.6 mW | not run |
| Late change | under 2%, own `SIGNOFF PASS` | 0.77%, passed | not run |

Not done for release 1.1: the release run and its sign-off of both
designs, `runs/signoff.csv` from its layouts, the late change on the new
closed database, the bank loop check and sign-off's power on the new
layout, and the picture. Figures marked n/a were not measured.

## Status

Closed: release 1.0.1, run 30 of the table of runs, signed off at both
levels with `record` passing and every own step passing. It can be built
again from commit 158071e with `make signoff SIGNOFF_ARGS=--release` on a
clean clone, though such a rebuild need not repeat run 30's layout digit
for digit (the record Release 1.0.1, section 9.1). Release 1.0, run 23,
can be built from commit f31b465. Release 1.0.1 fixes what release 1.0's
hand-off found (the record Release 1.0.1).

Open: release 1.1, on the head of main, with the work listed above not
done. The head of main builds release 1.1's layout, not run 30's. The
integration notes' figures are still run 30's.

Pending: nothing is listed in `signoff/pending`. Nothing is waived.

Open (weaknesses and aims not met):

- Release 1.1's skew and SRAM windows are met on run 37's flow figures
  only; the staging SRAMs hang near the root and their wires load the
  trunk (design review C3; trial 34j's stub, not committed, takes part of
  it back).
- The bank SRAMs reach their window only at the first net below their
  clock gate, with no level left to climb, and the tree stage reports an
  SRAM outside its window without stopping (design review C1). The tree
  stage and the physical check take the launching registers' median in
  two ways (design review C2).
- The tree stage repeats, but no release run has yet shown that a release
  run's sign-off figures equal those of the run that wrote
  `runs/signoff.csv` for the same commit.
- The routed repair puts a delay cell at each register pin, so a port net
  with three registers under the hold margin takes three cells.
- The slack through `decrement_enable` lies below the bank loop figures,
  since its worst paths end at the offer registers, which the loop trim
  does not cover.
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair and the ECO's seven chain joins (`HB4xp67`).
- Sign-off's mutant draw cannot be pointed at the late change's logic; 17
  hand-made mutants of it were all caught by `late_change`, outside the
  repository's checks.
- Waits and swap time are those of the Interface, sections 6.1 and 7.4. A
  waiting header can stay at the queue head for up to `2L + 460` cycles at
  a read latency of `L` (198 cycles measured at `L` = 10, because a wait
  can last for the writes of up to 62 other pairs), and a swap takes at
  least 163,848 cycles, one line pair every 5 cycles, where the plan had
  65,536.
- The bench checks a header's wait at the queue head against the
  Interface, section 7.4, only in directed cases, not in the random swap
  traffic; this is how the first-write wait fixed in commit 151744a got
  past the random runs. The directed case of that fix runs with
  `fab_req_ready` held high.
- Between an epoch tick and its bank's flip (2 to 4 cycles, 17 seen with a
  full bank queue) a counter read returns the count before the halving,
  and the sorted list can show a count above COUNT_RESULT's until the
  page's next offer. This was found by reading the RTL and was not
  simulated; the Interface, section 10.1, says that a counter read always
  returns the halved value.
- A counter read through COUNT_PAGE, or the promotion controller's occupant
  query, waits without bound while two alternating words saturate the bank's
  SRAM port.
- The scrub against a remap update (second review, case 4) can be set up
  from the ports, by a single-bit error on the victim's entry and lookups
  of the set just before the update's `host_req_ready` low cycle while
  another set's scrub holds the scrub slot. Only the lookup unit test sets
  it up; the top-level testbench does not.
- The bench's runs take about 50 s of simulation together, and the ECO
  bench has 11 of the 12 runs that its configuration allows.
- CI's global placement leaves out the timing-driven mode, whose two
  passes took about 21 of the stage's 23 minutes in run 32, so CI does not
  run the flow's own placement; `make signoff` does. A rehearsal of
  `.ci/run` on commit d06da32 with an empty home passed 9 of 9 steps in
  1,011 s (17 min) while other runs loaded the machine (the record Release
  1.0.1, section 5, for the change).
- `make model` needs Debian's `rumur`, which CI does not install.
- Detailed routing is capped at 24 iterations.

The passes, releases and what each delivered are in the record History.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: the flow through detailed placement, with global placement untimed, then the floorplan and scan targets, early sign-off and SLVT share and utilization on its database; beside the flow, `signoff run --only lock,design,bench,coverage,mutants` on the closed design and on the late change's patched copy, the lookup unit test and the reset simulation; every step's time is listed |
| `make signoff` | from a clean checkout, the flow to GDS, then side by side the closed design's level (`signoff run signoff/tiering_engine.toml` beside the own checks and views) and the late change's (`make eco`, then `signoff/tiering_engine_eco.toml` beside its own checks and views), each bank loop check after its sign-off; `SIGNOFF_ARGS` passes `--release` or `--record` to both sign-off runs, never both at once, since `signoff` writes the record only in a run of its own (several hours from an empty build folder) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `clock-tree`, `global-route`, `detail-route`, `route-repair`, `route-eco`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
| `make views`, `views-eco` | GDS, LEF, netlists, SDC of both modes, SPEF, and late and early Liberty of SS, TT and FF, in `build/views` (closed) or `build/eco/views` |
| `make check-views`, `pin-order` | the views timed in a wrapper against the block's flat timing; the pin order file |
| `make check-scan`, `check-reset`, `check-physical`, `check-bank-loop`, `check-bad-inputs` | the project's own checks (scan shift through every chain, four-state reset simulation, SLVT share, utilization, register clock skew, insertion delay and each SRAM's clock window, bank loop room) and their runs on bad inputs |
| `make clock-report` | the clock network of a database: tree cells by master and level with their area, insertion and skew by register group and SRAM group, each SRAM's offset against its plan, sign-off's clock power and an estimate, in `build/checks/clock_report` |
| `make hold-classes` | the hold repair cells of a database by endpoint class and adding stage, the input ports' hold paths, and each SRAM's cells and clock arrival, in `build/checks/hold_classes` |
| `make picture` | `runs/layout.png` from the final database and GDS |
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
