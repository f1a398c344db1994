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

The picture is the final layout of run 44, drawn by `make picture`: the 22
SRAMs in grey with their pin edges in yellow, the floorplan regions framed
in blue, the sensor keep-out in red, the cells tinted by unit (banks green,
copy red, output stage violet, lookup orange) and M6 and M7 faint. Cells
whose names lost their unit in synthesis take the unit of their net
neighbours.

## Targets and measured results

The outline is fixed at 222.480 x 333.720 um. The closed design is
`tiering_engine` and the late change's ECO on it `tiering_engine-eco`.
Every figure of the table is run 46's: `make signoff
SIGNOFF_ARGS=--record` of commit d332e2c on the build folder of run 44,
which laid out the RTL of commit 4d76b35 (the counter fan-in fix) from an
empty folder on a clean clone beside the locked limits. Run 46 wrote
`runs/signoff.csv` for both designs. The closed design gave `SIGNOFF
PASS` (28 checks passed), and so did the late change (29 passed). The own steps
`physical_targets` and `eco_physical_targets` failed on the register
skew and the SRAM clock windows, which this layout misses (Status).
The clock group's power and the hold repair classes were not measured on
this layout. The testbench figures are sign-off's bench runs on the
RTL of each.

| target | specification | closed design (run 46) | ECO (run 46) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | +32.6 ps | +6.6 ps |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +17.5, +8.0, +14.7 ps | +17.3, +7.6, +14.8 ps |
| Flow against sign-off | (own aim: within about 2 ps) | within 0.7 ps at every corner (setup at TT) | not compared |
| Bank loop room | 60 ps of setup slack into each bank's held word and SRAM, channels below 60% | 64.0 ps worst of 32 figures, channels 18.6 to 40.5% | 24.9 ps worst at the 0 ps bar of the ECO database, channels 19.3 to 41.2% |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | 0 and 0 |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | 0 and 0 |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | unchanged |
| Size | about 68,000 `logic_cells` at `SORTER_DEPTH` 16 (the trial figure) | 68,698 `logic_cells` | 69,311 `logic_cells` |
| Late change | under 2% of the closed design's instances touched (filler and taps out), same limits | n/a | 650 cells added (the 643 of release 1.1 and a delay cell at each of the 7 moved chain entries), none removed, resized or moved; `goals` passed (0.83874%) |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.2% at the floorplan | unchanged (`frozen` passed: ports, pins, pin order, outline and placement) |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, with placement and M1 to M5 routing blockages over it | the same |
| Region density | 40% at the trial netlist, copy region 60% after routing | copy 48.7%, others at most 42.6% | copy 48.7%, others at most 43.0% |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 | no net above M7 |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass |
| Transition, capacitance, fanout | Liberty's limits | 0 pins over, worst transition 284.8 ps at SS | 0 pins over, worst transition 285.1 ps at SS |
| Clock pin slew | 60 ps at TT (sign-off) | 44.0 ps | 44.0 ps |
| Power, uniform workload | about 116 mW planned | 117.3 mW at 1 GHz, TT (clock group not measured) | 116.6 mW |
| Static IR drop | within 3% per rail | VDD 2.62%, VSS 1.94%, estimate | VDD 2.60%, VSS 1.92% |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 294.0 to 496.4 ps at SS, register skew 112.6 ps, **missed**; 159.3 to 261.8 ps at FF (63.3 ps), own physical check | 292.1 to 528.6 ps at SS, register skew 147.5 ps, both **missed**; 77.9 ps at FF |
| SRAM clock windows | each SRAM at its planned offset within 10 ps at FF (the specification's clocking plan) | 18 of 22, **missed**: banks 3 and 12 at -13.1 and -9.5 ps for -25, remap ways 2 and 3 at -8.0 and -8.2 ps for -20 | 18 of 22, **missed**, the same four (way 3 at -8.3 ps, bank 12 at -9.7 ps) |
| Hold repair cells | (own figure) | not counted on this layout | not counted |
| SLVT share | at most 25% | 5.6% (4,325 of 77,497 cells) | 5.5% (4,325 of 78,147 cells) |
| Scan | full scan, 8 core chains and 1 management chain | 12,131 flops on 9 chains, core chains 1,505 flops each, shift simulation passes | 12,259 flops on 9 chains, core chains 1,521 flops each, shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6%, 99.5% |
| Hand-off views | Liberty within a few ps of flat timing | SS, TT and FF within 1.00, 0.93 and 0.91 ps of flat timing on 1,347 ports | within 1.00, 0.93 and 0.92 ps at SS, TT and FF on 1,347 ports |

Against release 1.1 (run 43), run 46's closed design carries the counter
fan-in fix, has setup of +32.6 ps for +5.1 ps, hold at FF of +8.0 ps for
+7.0 ps, 117.3 mW for 117.1 mW and 11,064 um2 of standard cells for
11,046 um2 by sign-off's count, but its clock tree misses the skew and
SRAM window targets that run 43 met. The clock tree is release 1.1's: each
SRAM is clocked ahead of the registers that launch into it by a planned
offset (ways 20 ps, banks 25 ps, staging 55 ps at FF), and the tree is
built from `BUFx8` leaves of up to 16 registers under `BUFx12` (the
specification, section 12.5, and the record Release 1.1). After routing,
stage `5_5_pad_eco` takes out the delay pad of each padded SRAM that
routing left past the late edge of its window; on run 44 it found none.

## Status

Signed off by `signoff` (`SIGNOFF PASS`): the closed design of the head
of main, whose RTL is commit 4d76b35, in run 46, and its late change
(`SIGNOFF PASS`, 29 passed, with `frozen` and `goals` passed). The RTL carries the counter fan-in fix of the record
Counter Fan-in Fairness: a bank held from its epoch halving by another
bank's stream of offers no longer loses a tick or has its sweep cut short,
and the halving starts within 360 cycles of every tick (the Interface,
section 10.1). The testbench run `epoch_starve` fails on the RTL before
the fix and passes on it. The new layout misses two own targets, listed
below, so `make signoff` does not pass every own step. No release has been
made of this RTL.

Release 1.1 is run 43, of commit a79effb, with the RTL before the fix.
It can be built again with `make signoff SIGNOFF_ARGS=--release` on a
clean clone of that commit beside the locked limits, and its layout
passed every own step. Its stage `5_5_pad_eco` took out the pads of a
list of three SRAMs; that form of the stage runs at commit a79effb.

Release 1.0.1, run 30, is the release before. It can be built again
from commit 158071e with `make signoff SIGNOFF_ARGS=--release` on a clean
clone, though such a rebuild need not repeat run 30's layout digit for
digit (the record Release 1.0.1, section 9.1), and it has both function
faults. Release 1.0, run 23, can be built from commit f31b465.

Pending: nothing is listed in `signoff/pending`. Nothing is waived.

Open (weaknesses and aims not met):

- The clock tree of run 44 misses the register skew target at SS: 112.6
  ps for the closed design and 147.5 ps (its insertion also reaches 528.6 ps against 500) for the late change, against 100
  ps (65.4 and 99.0 ps on release 1.1's layout). The tree builder's
  latency balancing put 16 delay buffers in, against 8 on release 1.1's
  layout, and the gated domains spread from 383.8 ps (bank 10) to 496.4
  ps (bank 4) while the ungated registers lie at 446.0 to 491.0 ps. The
  spread is already seen at the tree stage (125 ps on placement
  parasitics); taking the 16 buffers out there gave 164 ps. The fix
  belongs in the tree stage and needs another layout.
- Four SRAMs end outside their clock windows at FF on run 44: banks 3
  and 12 at -13.1 and -9.5 ps against -25, remap ways 2 and 3 at -8.0 and
  -8.2 ps against -20. Banks 3 and 12 hang at the first net below their
  clock gate with no level left to climb (design review C1), and the pad
  stage's measure put the padded bank 3 and ways 2 and 3 3 to 6 ps
  earlier than the physical check's (design review C2), so it left their
  pads in. The tree stage reports an SRAM outside its window without
  stopping. The staging SRAMs hang near the root and their wires load the
  trunk (design review C3).
- The input-port hold class took 961 cells in run 38, against 768 in run
  37 and 754 in run 30, with the same constraints; the swing is not
  explained.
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
- The bench reads one counter just past the 360-cycle bound of the
  Interface, section 10.1, in each run, but with the fix the held bank
  starts its halving about 10 cycles after the tick, so the bound itself
  is derived (specification, section 5.3) and not approached. The random
  probe `make probe-fan-in` saw slot waits of at most 29 cycles against
  the derived 33.
- A bank that streams two slow-tier pages of one word in turn now yields
  the fan-in to other banks' waiting offers, so it can drop samples while
  they wait.
- A counter read through COUNT_PAGE, or the promotion controller's occupant
  query, waits without bound while two alternating words saturate the bank's
  SRAM port.
- The scrub against a remap update (second review, case 4) can be set up
  from the ports, by a single-bit error on the victim's entry and lookups
  of the set just before the update's `host_req_ready` low cycle while
  another set's scrub holds the scrub slot. Only the lookup unit test sets
  it up; the top-level testbench does not.
- The bench's eleven runs took 27.8 s of RTL simulation in run 45 on this
  machine, and the ECO bench has all 12 of the runs that its
  configuration allows, so a further run needs a run merged or the
  configuration's limit raised.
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
| `make place`, `clock-tree`, `global-route`, `detail-route`, `route-repair`, `route-eco`, `pad-eco`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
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
| `make probe-tick-read` | counter reads placed against epoch ticks on the RTL, a measurement outside CI and sign-off with no verdict (the record Counter Reads at Epoch Ticks) |
| `make probe-fan-in` | offer waits in the fan-in and halving starts under random traffic at the shortest epoch, also a measurement with no verdict (the record Counter Fan-in Fairness) |

The project needs the installed tools: the `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. Only a `SIGNOFF PASS` of
`signoff run signoff/tiering_engine.toml`, and of
`signoff/tiering_engine_eco.toml` for the late change, signs a design off.

The design is specified in `doc/`: the specification (the plan as built,
with floorplan and clocking), the interface (ports, handshakes, registers,
resets and every ordering rule), the integration notes and the design review
table. Runs and their records are in `runs/`.
