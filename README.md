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

The picture shows the routed layout of run 9 on M3 (red), M4 (green), M5
(orange), M6 (blue) and M7 (violet): the remap ways in the south half, the
counter banks in three columns in the north half, the staging SRAMs on the
east edge (grey outlines), and the sensor keep-out below the bank band, which
only M6 and M7 cross.

## Targets and measured results

The RTL is frozen at commit d15d5bf, with the outline fixed at 222.480 x
333.720 um. The layout figures come from run 9 of the table of runs:
`make signoff` on a clean checkout of commit a16cee4 (views from commit
12d7a64), with `signoff` 1.6d. The testbench figures come from the same run.

| target | specification | measured (run 9) | status |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | worst setup slack -3.6 ps (1 of 25,505 endpoints), extracted | open (3.6 ps short) |
| Hold at FF and TT | met, 10 ps uncertainty | FF -14.3 ps (82 endpoints, 367 ps in all), TT -4.5 ps (6 endpoints) | open |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | met (bench, RTL and both netlists) |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | met |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | met (bench) |
| Size | about 50,000 cells | 67,671 `logic_cells` at `SORTER_DEPTH` 16 | 35% over the plan, under the 150,000 limit |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.02% | met, frozen |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, M1 to M5 blocked | met (floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met (sign-off `routing` top layer) |
| Routing | no marker, no short | 10 Metal Spacing markers on M4 and 44 shorts of M2 supply rails, all at the joints of stacked counter banks | open |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | met |
| Power, uniform workload | about 116 mW planned | 119.2 mW at 1 GHz, SRAMs at their stated power, estimate | recorded |
| Static IR drop | within 3% per rail | 2.82% (19.8 mV), estimate | met |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 361 to 443 ps at SS (skew 82 ps), 182 to 236 ps at FF (53 ps); port registers within 28.9 ps of the mean | met |
| SLVT share | at most 25% | 6.8% | met |
| Scan | full scan, 8 core chains and 1 management chain | 11,778 flops on 9 chains, shift simulation passes on the final netlist | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | met, in CI |

## Status

The first pass to GDS is done and the RTL is frozen. `make signoff` ran from
a clean checkout to a verdict in both modes at every corner (run 9): SIGNOFF
FAIL. Eighteen checks failed only because `signoff/pending` still held the
rows written at placement ("nothing fails under the pending row"); every
other item of them passed, DRC and LVS included. Two checks fail on their
merits, `slack` and `routing`, and `signoff/pending` now lists only those
and the copy region's density. Of the own steps after it, the scan shift
and reset simulations, the physical check and the hand-off views passed;
the floorplan check and the bad-input runs stopped on script faults that
the routed database exposed, both since fixed and run again by hand on that
database. The design is not signed off. The
record `runs/First Pass to GDS` gives the tool's lines and the figures.

Open items and known weaknesses:

- Timing after routing misses by a few picoseconds: setup by 3.6 ps on one
  staging SRAM write-data path at SS, hold by up to 14.3 ps on 82 endpoints
  at FF (register and SRAM inputs). No repair stage on the routed
  database exists yet. A trial repair on a copy of the routed database (run
  10) met setup but inserted no hold buffer, so it was not taken into the
  flow.
- The counter banks are stacked in their columns without a gap. The first
  read-data pin of each bank, 48 nm above its bottom edge, breaks M4 spacing
  to the bank below (10 markers), and an M2 supply rail runs along each
  joint inside the obstructions (44 shorts). The fix is a gap between
  stacked banks in the macro placement, which moves the floorplan and needs
  a new run.
- Detailed routing is capped at 24 iterations, since it held those 10
  markers from the sixth iteration on.
- The design is 35% above the planned cell count, and the copy region is at
  58% of its free area after routing repair (44.5% at placement) against the
  plan's 40% budget.
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair (about 5,100 of them).
- The timing models keep the SDC's derates, so a chip level that derates
  the block again counts them twice. They list VDD and VSS as plain input
  pins, as `write_timing_model` writes them.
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
- CI takes about 50 minutes (7 steps, last rehearsal on a clean clone of
  commit a16cee4), over the 20-minute aim; global placement is most of it.
- `make model` needs Debian's `rumur`, which CI does not install.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | from a clean checkout, the flow to GDS, `signoff run signoff/tiering_engine.toml` in both modes at every corner, then the own checks and the hand-off views (about four hours) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `clock-tree`, `global-route`, `detail-route`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
| `make views` | LEF, netlists, SDC of both modes, SPEF and Liberty of each corner in `build/views` |
| `make check-scan`, `check-reset`, `check-physical`, `check-bad-inputs` | the project's own checks (scan shift through every chain, four-state reset simulation, SLVT share, utilization, clock skew and insertion delay) and their runs on bad inputs |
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
