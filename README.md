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

The picture shows the routed layout of run 12 on M3 (red), M4 (green), M5
(orange), M6 (blue) and M7 (violet): the remap ways in the south half, the
counter banks in three columns in the north half, the staging SRAMs on the
east edge (grey outlines), and the sensor keep-out below the bank band, which
only M6 and M7 cross.

## Targets and measured results

The RTL is frozen at commit d15d5bf, with the outline fixed at 222.480 x
333.720 um. The layout figures come from run 12 of the table of runs:
`make signoff` on a clean checkout of commit 29af9e2, with the build folder
of run 12's flow up to detailed routing (unchanged inputs, so those stages
were taken as they stood) and `signoff` 1.6d. The testbench figures come
from the same run.

| target | specification | measured (run 12) | status |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | worst setup slack -12.3 ps (7 of 25,505 endpoints, staging SRAM write data), extracted | open |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +11.4 ps at SS, +0.8 ps at FF, +10.3 ps at TT | met |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | met (bench, RTL and both netlists) |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | met |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | met (bench) |
| Size | about 50,000 cells | 67,671 `logic_cells` at `SORTER_DEPTH` 16 | 35% over the plan, under the 150,000 limit |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.02% | met, frozen |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, M1 to M5 blocked, no wire in it on M1 to M5 | met (floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met (sign-off `routing`) |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | met |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | met |
| Transition | Liberty's 320 ps | 45 pins at SS and 34 at FF up to 12 ps over | open |
| Clock pin slew | 60 ps at TT (sign-off) | 82.6 ps at one flop of bank 14's gated subtree, 76 um from its leaf buffer | open |
| Power, uniform workload | about 116 mW planned | 119.2 mW at 1 GHz, SRAMs at their stated power, estimate | recorded |
| Static IR drop | within 3% per rail | VDD 2.62% (18.4 mV), VSS 2.13%, estimate | met |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 368 to 469 ps at SS (skew 101.3 ps), 185 to 242 ps at FF (57.6 ps); port registers within 21.6 ps of the mean | open (skew 1.3 ps over at SS) |
| SLVT share | at most 25% | 6.7% | met |
| Scan | full scan, 8 core chains and 1 management chain | 11,778 flops on 9 chains, shift simulation passes on the final netlist | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | met, in CI |

## Status

The RTL is frozen and the design is routed clean, but not signed off. Run
12 took the new floorplan (rows cut before the power grid, 2.16 um between
stacked counter banks) and the new repair stage on the routed database
through `make signoff` on a clean checkout: SIGNOFF FAIL, with 24 checks
passed and three failed, `slack` (setup -12.3 ps at SS on 7 endpoints),
`electrical` (transition up to 12 ps over 320 ps on 45 pins) and `clocks`
(82.6 ps of clock slew at TT on one flop, against 60). Routing, DRC, LVS,
IR drop, hold at every corner, the bench on both netlists, equivalence,
mutants and coverage passed. Of the own steps after it, the scan shift and
reset simulations, the floorplan check, the bad-input runs and the hand-off
views passed; the physical check failed on core_clk skew at SS (101.3 ps
against 100). All eight steps of `make signoff` ran. The record
`runs/Second Pass: Routed Repair` gives the tool's lines and the figures.

Run 13 repeated the repair stage with fixes for those three misses, on run
12's detailed-routed database, and `make signoff` on a clean checkout of
commit ea79165: SIGNOFF FAIL, 25 checks passed. Its stage freed the hold
delay cells for `repair_design`,
which buffered a 29 fF reset wire with one: sign-off read setup -78.4 ps,
that cell's load and slew over their limits, and hold -2.1 ps at FF on one
staging SRAM input. Its `clocks`, `routing`, DRC, LVS and IR checks passed,
so the leaf-net split mended the clock slew. Run 14 bars the delay cells
outside the hold repair. It ran the stage and the final timing only, on
the flow's extraction, since a sign-off run takes longer than this session
had left: setup -1.9 ps at SS (one staging SRAM write-data path behind a
`BUFx2` of the hold repair, 2.2 ps in all) and hold +1.3 ps at FF (a
counter bank address pin), with 0 routing markers. That extraction read
setup 7 to 15 ps worse than sign-off in runs 9 and 12, and hold within a
few ps; whether run 14 signs off is known only once `make signoff` runs on
it. The table above stays on run 12, the last run that `signoff` judged in
full.

Open items and known weaknesses:

- Not signed off. The last full verdict is run 12's; run 14, whose flow
  timing is within 2 ps of zero, has not been through `signoff`.
- Setup at SS: the repair stage's delay cells cost setup at the staging
  SRAM write-data pins (5 fF each), where run 12 put an HB4 that took
  160 ps. The stage now sizes each delay cell against setup as it goes in;
  run 14 reads -1.9 ps there on the flow's extraction.
- Transition: run 12 had 45 pins at SS up to 12 ps over the Liberty's
  320 ps. The repair stage now runs `repair_design` on the extracted nets;
  run 13's sign-off showed those misses gone, and its one remaining net
  was buffered by a delay cell, which the stage now bars there.
- Clock slew and skew: one flop of bank 14's gated subtree sits 76 um of
  wire from its leaf buffer, which broke the 60 ps clock slew bar at TT and
  made the SS skew 101.3 ps in run 12. The repair stage now splits such a
  leaf net: run 13 passed `clocks` and the physical check (96.9 ps). The
  tree stage itself still allows such a net.
- Hold at FF: run 14 leaves +1.3 ps at a counter bank address pin on the
  flow's extraction, where setup leaves no room for a larger delay cell.
- The design is 35% above the planned cell count, and the copy region is
  at 58% of its free area after routing repair against the plan's 40%
  budget (`signoff/pending`).
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair (about 5,400 of them).
- Detailed routing is capped at 24 iterations; run 12 reached 0 markers at
  iteration 7.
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
- CI takes 35 to 42 minutes (7 steps; rehearsals on clean clones of
  commits 29af9e2 and 00d25ba, the second beside other runs), over the
  20-minute aim; global placement is most of it.
- `make model` needs Debian's `rumur`, which CI does not install.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | from a clean checkout, the flow to GDS, `signoff run signoff/tiering_engine.toml` in both modes at every corner, then the own checks and the hand-off views (about four hours) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `clock-tree`, `global-route`, `detail-route`, `route-repair`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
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
