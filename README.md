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

The picture is the final layout of run 40, which release run 43 rebuilt
byte for byte, drawn by `make picture`: the 22
SRAMs in grey with their pin edges in yellow, the floorplan regions framed
in blue, the sensor keep-out in red, the cells tinted by unit (banks green,
copy red, output stage violet, lookup orange) and M6 and M7 faint. Cells
whose names lost their unit in synthesis take the unit of their net
neighbours.

## Targets and measured results

The outline is fixed at 222.480 x 333.720 um. The closed design is
`tiering_engine` and the late change's ECO on it `tiering_engine-eco`.
Every figure of the table is run 43's, the release run of release 1.1:
`make signoff SIGNOFF_ARGS=--release` from an empty build folder on a
clean clone of commit a79effb, left on that commit for the whole run. It
rebuilt run 40's final database byte for byte, `record` passed against
the `runs/signoff.csv` of run 41 on both designs, and every sign-off
figure equals run 41's (the record Release 1.1 Runs). Both
designs gave `SIGNOFF PASS` (29 checks passed for the closed design, 30
for the ECO), and every own step of `make signoff` passed at both levels.
The clock group's power, the hold repair classes and the flow against
sign-off were measured on run 41's databases, which run 43 rebuilt byte
for byte. Later commits change only documents and records. The testbench
figures are sign-off's bench runs on the RTL of each.

| target | specification | closed design (run 43) | ECO (run 43) |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | +5.1 ps | +5.2 ps |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +22.8, +7.0, +14.4 ps | +21.8, +8.1, +13.5 ps |
| Flow against sign-off | (own aim: within about 2 ps) | within 2.0 ps at every corner (setup at TT; 1.1 ps for hold at FF) | within 1.6 ps at every corner (setup at TT) |
| Bank loop room | 60 ps of setup slack into each bank's held word and SRAM, channels below 60% | 64.1 ps worst of 32 figures, channels 19.4 to 40.2% | 31.0 ps worst at the 0 ps bar of the ECO database, channels 20.1 to 40.9% |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | 0 and 0 |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | 0 and 0 |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | unchanged |
| Size | about 68,000 `logic_cells` at `SORTER_DEPTH` 16 (the trial figure) | 68,694 `logic_cells` | 69,779 `logic_cells` |
| Late change | under 2% of the closed design's instances touched (filler and taps out), same limits | n/a | 643 cells added (588 for the banks, a clock buffer, a reset buffer and a scan delay cell for each bank, 7 chain-join delay cells), none removed, resized or moved: 0.83% of 77,149 (`make eco`'s count), `goals` passed (0.83345%) |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.3% at the floorplan | unchanged (`frozen` passed: ports, pins, pin order, outline and placement) |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, with placement and M1 to M5 routing blockages over it | the same |
| Region density | 40% at the trial netlist, copy region 60% after routing | copy 48.8%, others at most 42.1% | copy 48.8%, others at most 42.6% |
| Signal layers | M1 to M7, M8 and M9 power only | no net above M7 | no net above M7 |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | 0 violations, 0 shorts, 0 opens |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | DRC and LVS pass |
| Transition, capacitance, fanout | Liberty's limits | 0 pins over, worst transition 282.6 ps at SS | 0 pins over, worst transition 283.0 ps at SS |
| Clock pin slew | 60 ps at TT (sign-off) | 43.6 ps | 44.4 ps |
| Power, uniform workload | about 116 mW planned | 117.1 mW at 1 GHz, TT, of which the clock group 4.21 mW | 116.4 mW |
| Static IR drop | within 3% per rail | VDD 2.62%, VSS 1.94%, estimate | VDD 2.60%, VSS 1.92% |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 284.9 to 445.7 ps at SS (register skew 65.4 ps), 152.8 to 225.6 ps at FF (36.3 ps), own physical check | 99.0 ps of register skew at SS and 49.9 ps at FF, own physical check |
| SRAM clock windows | each SRAM at its planned offset within 10 ps at FF (the specification's clocking plan) | 22 of 22 (nearest the edge: remap ways 2 and 3 at -10.3 and -10.7 ps for -20) | 22 of 22 |
| Hold repair cells | (own figure) | 1,385 (3 at SRAM inputs, 961 at input ports, 240 in scan shift, 181 register to register), all of them delay cells | the closed design's and the ECO's own |
| SLVT share | at most 25% | 7.1% (5,493 of 77,149 cells) | 7.1% (5,493 of 77,792 cells) |
| Scan | full scan, 8 core chains and 1 management chain | 12,130 flops on 9 chains, core chains 1,504 and 1,505 flops, shift simulation passes | 12,258 flops on 9 chains, core chains 1,520 and 1,521 flops, shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | 99.6%, 99.5% |
| Hand-off views | Liberty within a few ps of flat timing | SS, TT and FF within 0.99, 0.92 and 0.91 ps of flat timing on 1,347 ports | within 0.99, 0.92 and 0.91 ps at SS, TT and FF on 1,347 ports |

Against release 1.0.1 (run 30), run 43's closed design has 1,385 hold
repair cells for 4,038, 3 of them at SRAM inputs for 2,799, setup of
+5.1 ps for +2.5 ps, a clock group of 4.21 mW for 6.66 mW on sign-off's
power check (37% less), 117.1 mW in all for 119.6 mW, and 11,046 um2 of
standard cells for 11,527.5 um2 by sign-off's count. The clock tree is
release 1.1's: each SRAM is clocked ahead of the registers that launch
into it by a planned offset (ways 20 ps, banks 25 ps, staging 55 ps at
FF), and the tree is built from `BUFx8` leaves of up to 16 registers under
`BUFx12` (the specification, section 12.5, and the record Release 1.1).
After routing, stage `5_5_pad_eco` takes out the delay pads of
`copy.staging_high` and counter banks 3 and 5, which routing had made
later than their windows.

## Status

Signed off by `signoff`: release 1.1, the closed design and the late
change of the head of main (RTL of commit 151744a), in release run 43
with every own step passing. They carry the two function fixes of the
record Function Fixes: a first host write to a staged swap line no longer
waits while its pair write is reserved, and an uncorrectable way no longer
sends a page below tag 4 to a frame that holds another page. Each has a
directed testbench case that fails on the RTL before the fix. Release 1.1
can be built again from commit a79effb with `make signoff
SIGNOFF_ARGS=--release` on a clean clone beside the locked limits. Run 42,
the same command on commit 3311788, gave the same figures but did not
compare the lock, because its clone had none beside it.

Release 1.0.1, run 30, is the release before. It can be built again
from commit 158071e with `make signoff SIGNOFF_ARGS=--release` on a clean
clone, though such a rebuild need not repeat run 30's layout digit for
digit (the record Release 1.0.1, section 9.1), and it has both function
faults. Release 1.0, run 23, can be built from commit f31b465.

Pending: nothing is listed in `signoff/pending`. Nothing is waived.

Open (weaknesses and aims not met):

- The late change's register skew is 99.0 ps at SS, against 65.4 ps for
  the closed design, with a bar of 100 ps: the bank flops that it adds
  hang on their neighbours' leaves.
- The tree stage still pads an early SRAM on placement parasitics, and
  routing makes a padded SRAM 6 to 9 ps later than the stage's estimate.
  Stage `5_5_pad_eco` takes out the pads of three named SRAMs after
  routing; a different placement can need a different list, and the stage
  stops only on a named SRAM without a pad. Remap ways 2 and 3 end 0.3 ps
  inside the late edge of their window.
- The bank SRAMs reach their window only at the first net below their
  clock gate, with no level left to climb, and the tree stage reports an
  SRAM outside its window without stopping (design review C1). The tree
  stage and the physical check take the launching registers' median in
  two ways (design review C2). The staging SRAMs hang near the root and
  their wires load the trunk (design review C3).
- The input-port hold class took 961 cells in run 38, against 768 in run
  37 and 754 in run 30, with the same constraints; the swing is not
  explained. The bench's ten runs take 41 s of simulation, over the 40 s
  above which sign-off notes that gate simulation and mutants slow down.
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
- A bank whose offers wait at the fan-in toward the sorted list cannot
  start an epoch's halving: while another bank holds the lane and offers a
  different page in every cycle, the round robin serves no other bank, for
  as long as that stream lasts. Until then a counter read of the waiting
  bank returns the count before the halving, and a tick that arrives during
  the wait is lost to the bank, which halves once for both ticks, against
  the requirement that every count is halved each epoch. The Interface,
  section 10.1, states this. It was found by the probe `make
  probe-tick-read` (the record Counter Reads at Epoch Ticks); the bench does
  not set it up, and the RTL is unchanged.
- The bench does not check the bound of the Interface, section 10.1, for a
  counter read after a tick (more than 12 cycles with traffic to the read's
  bank alone). The bound of 20 cycles from the tick to the bank's halving
  is derived from the RTL; the probe saw at most 17.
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

The project needs the installed tools: the `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout. Only a `SIGNOFF PASS` of
`signoff run signoff/tiering_engine.toml`, and of
`signoff/tiering_engine_eco.toml` for the late change, signs a design off.

The design is specified in `doc/`: the specification (the plan as built,
with floorplan and clocking), the interface (ports, handshakes, registers,
resets and every ordering rule), the integration notes and the design review
table. Runs and their records are in `runs/`.
