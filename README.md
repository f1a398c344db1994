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

The RTL is frozen at commit d15d5bf, with the outline fixed at 222.480 x
333.720 um. The figures come from run 16 of the table of runs: `make
signoff` on a clean checkout of commit 21cad4b with `signoff` 1.6d, with a
copy of run 14's build folder (stages up to the routed repair had unchanged
inputs and were taken as they stood; the hold trim, fill, GDS and final
report ran). Its verdict is `SIGNOFF PASS tiering_engine: 28 passed`. The
testbench figures come from the same run.

| target | specification | measured (run 16) | status |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | worst setup slack +2.5 ps (a counter bank SRAM input), extracted | met |
| Hold at SS, FF and TT | met, 10 ps uncertainty | +10.6 ps at SS, +4.3 ps at FF, +9.8 ps at TT | met |
| Throughput, uniform traffic | 0 lost cycles, 0 drops | `uniform_lost_cycles` 0, `uniform_dropped` 0 | met (bench, RTL and both netlists) |
| Throughput, one page every cycle | 0 lost cycles, 0 drops | `hotpage_lost_cycles` 0, `hotpage_dropped` 0 | met |
| Translation latency | within 5 cycles | 5 cycles to `fab_req_valid` | met (bench) |
| Size | about 50,000 cells | 67,671 `logic_cells` at `SORTER_DEPTH` 16 | 35% over the plan, under the 150,000 limit |
| Outline | 2:3, 52% starting utilization, fixed at RTL freeze | 222.480 x 333.720 um (74,246 um2), 52.02% | met, frozen |
| Sensor keep-out | 30 x 30 um, no cells, macros or M1 to M5 | empty, M1 to M5 blocked, no wire in it on M1 to M5 | met (floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7 | met (sign-off `routing`) |
| Routing | no marker, no short | 0 violations, 0 shorts, 0 opens | met |
| DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | met |
| Transition | Liberty's 320 ps | 0 pins over, worst 283.6 ps at SS | met |
| Clock pin slew | 60 ps at TT (sign-off) | 53.3 ps at the core reset synchronizer | met |
| Power, uniform workload | about 116 mW planned | 119.2 mW at 1 GHz, SRAMs at their stated power, estimate | recorded |
| Static IR drop | within 3% per rail | VDD 2.62% (18.4 mV), VSS 2.13%, estimate | met |
| Clock tree | insertion within 500 ps, skew within 100 ps | core_clk 372 to 469 ps at SS (skew 97.0 ps), 186 to 242 ps at FF (56.3 ps); port registers within 20.7 ps of the mean | met |
| SLVT share | at most 25% | 6.7% | met |
| Scan | full scan, 8 core chains and 1 management chain | 11,778 flops on 9 chains, shift simulation passes on the final netlist | met |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.3% branches | met, in CI |

## Status

Closed: the first full pass to GDS and sign-off, with RTL freeze. Run 16,
`make signoff` on a clean checkout of commit 21cad4b, gave `SIGNOFF PASS
tiering_engine: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` (the kit has no antenna rules, nothing is frozen
or rebuilt yet, no macro is a hardened block, and no fault or record
comparison is listed). All eight steps of `make signoff` passed: layout,
sign-off, the scan shift simulation through all nine chains on the final
netlist, the four-state reset simulation, the floorplan and scan targets,
the physical check (SLVT share, utilization, clock skew and insertion
delay), the bad-input runs of the own checks and the hand-off views.

Run 15 had signed off run 14's layout with one miss, 0.15 ps of hold at FF
at a staging SRAM write-data pin behind an SLVT buffer. The stage
`5_4_route_eco` now trims hold by Vt swaps on the routed database (three
swaps, no placement or routing change), and run 16 passed with hold +4.3 ps
at FF. The record `runs/Second Pass: Routed Repair` gives the tool's lines
and the figures of runs 12 to 16.

Open items and known weaknesses:

- The slack margins at sign-off are thin: setup +2.5 ps at SS and hold
  +4.3 ps at FF. Flat timing at a chip top may read hold inside a block a
  few ps worse than the block alone, so the chip level may need to trim
  hold at these endpoints again.
- The flow's extraction and sign-off's differ by up to about 5 ps of hold
  on single paths, in either direction, and read setup 4 to 15 ps apart;
  the routed repair and the hold trim work with margins for that.
- The design is 35% above the planned cell count, and the copy region is at
  57.4% of its free area after routing repair (run 16) against the plan's
  40% budget (`signoff/pending`).
- The delay cells (`HB*xp67`), which the platform bars, carry the hold
  repair (5,465 of them in run 16).
- The tree stage still allows a leaf net with a far sink; the routed repair
  splits such nets afterwards.
- Detailed routing is capped at 24 iterations; run 12 reached 0 markers at
  iteration 7, and each repair round at 0.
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
  commits 29af9e2, 00d25ba and 21cad4b, the last two beside other runs;
  21cad4b's passed 7 of 7 in 37 minutes), over the 20-minute aim; global
  placement is most of it.
- `make model` needs Debian's `rumur`, which CI does not install.
- The hold trim stage repeats code of the routed repair:
  `flow/route_eco.tcl` loads the three corners as `flow/route_repair.tcl`
  does, and `flow/stage_extract.tcl` does what `flow/route_extract.tcl`
  does for another stage. Folding them would rebuild the routed repair
  (about 40 minutes and a new sign-off), so it waits until that stage
  changes for another reason.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: unit test, flow through detailed placement, floorplan and scan targets, early sign-off, reset simulation, SLVT share and utilization, and `signoff run --only lock,design,bench,coverage,mutants` |
| `make signoff` | from a clean checkout, the flow to GDS, `signoff run signoff/tiering_engine.toml` in both modes at every corner, then the own checks and the hand-off views (about four hours) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make place`, `clock-tree`, `global-route`, `detail-route`, `route-repair`, `route-eco`, `final`, `gds` | the flow's stages in `build/flow`, each redone only when its inputs' content changes |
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
