.. ----------------------------------------------------------------------------
.. history.rst  Passes and releases of the tiering engine
.. ----------------------------------------------------------------------------

=======
History
=======

The tiering engine was built in three passes and released as a closed design
with its late change applied by ECO. Each pass has its own records, which the
table of runs lists. This record keeps what each pass and release delivered.

1 First and Second Passes
=========================

The first two passes took the design to GDS and froze its RTL. The second
added the routed repair and the hold trim stage, which bring the flow's
timing within sign-off's, and ended with run 16 (commit 21cad4b), the first
``SIGNOFF PASS`` (28 checks passed). Their records are First Pass to GDS and
Second Pass: Routed Repair.

2 Third Pass
============

The third pass made room for the late change and took it as an ECO on the
closed database. It delivered the following.

* The bank loop check (``scripts/check_bank_loop.tcl``, a step of ``make
  signoff``, bad input ``tests/cases/bank_loop_slowed.tcl``) and the counter
  bank restructured at its paths' causes: the input queue's head and the
  held-word hit are registers, and ``loading`` and ``op_slot`` reach the
  64-bit source select through per-slot copies. ``op_apply`` is a kept net
  and ``decrement_enable`` the output of a kept hook buffer, both held by
  dont-touch nets, so that the late change finds them by name.
* The loop trim of the hold trim stage: faster Vt flavors on every path
  into a bank's held word and SRAM inputs with less than 64 ps, which took
  run 18 from 189 such ends to none with 82 swaps (the record Third
  Pass: Closure for the Late Change, section 4).
* Hold repair by class (the record Hold Repair by Endpoint Class) and its fixes in the tree
  stage: scan chains re-ordered by leaf net, far sinks split, SRAM clocks
  lifted while they stay 40 ps after the earliest register. Hold cells went
  from 5,482 (run 16) to 3,671 (run 18).
* The flow's extraction and timing equal to sign-off's (no ``-lef_res``, the
  SPEF read per corner before the SDC), and a hold margin of 7 ps so that
  6 ps are kept at FF (the record Flow Timing Against Sign-off). The code that the hold trim
  repeated from the routed repair is folded into ``flow/corners.tcl`` and
  ``flow/stage_extract.tcl``.
* The planned size is the trial figure, about 68,000 ``logic_cells`` at
  ``SORTER_DEPTH`` 16, and the copy region's budget is 60% after routing, each
  with its reason in the specification.
* Two of run 16's surviving mutants and four of a draw held to the counter
  bank are now caught; the rest are listed with the reason that no port
  input reaches them (the record Mutant Survivors of Run 16).
* The late change: specification section 15 and interface section 13, the
  patches in ``eco/`` (RTL, reference model, testbench with a ``late_change``
  run), ``make eco-sources``, ``bench-eco`` and ``function-eco`` (in CI), the ECO
  stage ``make eco`` (the record Late Change: ECO on Run 18),
  ``signoff/tiering_engine_eco.toml`` with ``[frozen]`` and the goal on
  touched instances, and the ECO level in ``make signoff``, which runs beside
  the closed design's level.
* The ECO keeps the eight core chains balanced (1,520 and 1,521 flops) by
  moving flops across each chain boundary, with a delay cell at each of
  the seven new joins for shift hold (specification, section 15), and
  moves the scan-out path only where it leaves the function.
* Hand-off views at SS, TT and FF with supply pins and early models, their
  check against flat timing (``make check-views``), the pin order
  (``doc/pin_order.txt``) and the floorplan note in the integration notes.

3 Release 1.0
=============

Release 1.0 is run 23: ``make signoff`` with ``SIGNOFF_ARGS=--release``
from an empty build folder on a clean clone of commit f31b465, left on that
commit for the whole run (4 h 55 min). The closed flow reached GDS in 2 h 21
min with a final netlist identical to runs 18 and 21, and the late change's
stage wrote an ECO netlist identical to run 22's. Both configurations gave
``SIGNOFF PASS`` (``tiering_engine``: 29 passed, ``tiering_engine-eco``: 30
passed), ``record`` passed on both, and all 19 steps of the run passed. The
figures of both designs are in the record Late Change: ECO on Run 18,
section 7. Release 1.0 can be built again from commit f31b465 with the same
command.

4 Release 1.0.1
================

Release 1.0.1 takes up the findings of release 1.0's hand-off (the record
Release 1.0.1). Synthesis now maps the collector's and register file's
arrays to flip-flops by entry, so that ``rtl`` proves every register and
neither configuration has a ``[[retimed]]`` entry. The tree and global
route stages pick the port budgets' reference register after their
parasitics, and the tree stage hangs a far sink's buffer beside its leaf
buffer. ``make hold-classes`` sorts the hold cells by class, stage and
SRAM, and ``make picture`` draws the README's picture. Run 24 (commit
fa59677) signed off both designs but missed the core_clk skew target.
Run 27 (commit 00d88be) carries every fix and passed every own step; its
sign-off steps stopped on the options given, and were run on its layouts
with ``--record`` alone, which gave ``SIGNOFF PASS`` for both designs.
Its late change kept only +4.4 ps of hold at FF; the ECO stage now gives
each bank's new flops a clock buffer of their own on their neighbour's
leaf, and run 29 signed that ECO off on run 27's closed database with
+7.8 ps at FF and renewed the record. Release 1.0.1 is run 30: ``make
signoff`` with ``SIGNOFF_ARGS=--release`` from an empty build folder on a
clean clone of commit 158071e. Both configurations gave ``SIGNOFF PASS``
(``tiering_engine``: 29 passed, ``tiering_engine-eco``: 30 passed),
``record`` passed on both, and every own step passed. Its figures are in
the record Release 1.0.1, section 9. Release 1.0.1 can be built again from
commit 158071e with the same command; run 30 itself did not repeat run
27's layout digit for digit (the record, section 9.1). Run 31 then wrote
``runs/signoff.csv`` from run 30's layouts. After the release, CI places
without global placement's timing-driven mode and took 17 minutes in a
rehearsal, against 33 to 37 before (the record Release 1.0.1, section 5).

5 Release 1.1, in Development
=============================

Release 1.1 plans each SRAM's clock arrival against the registers that
launch into it, sizes the tree by load, and makes the tree stage repeat
(the record Release 1.1). The tree stage climbs each SRAM's buffer up the
register tree to its planned offset at FF, the tree builder takes
``BUFx8`` leaves of up to 16 registers within 50 um under ``BUFx12``, and
the mirroring pass runs on the saved database in a session of its own.
The own physical check holds each SRAM to its window and counts skew over
the register pins. Run 37 (commit 58ff712) takes this flow from run 30's
placement to the final database. Release 1.1 was released by run 43
(section 7).

6 Function Fixes
================

Two faults of the function, found at the ports of both designs, are fixed
in the RTL (the record Function Fixes). A first host write to a staged swap
line no longer waits while its pair write is reserved, and an
uncorrectable way no longer sends a page below tag 4 to a frame that holds
another page. Each has a directed testbench case that fails before the
fix. The documents were brought into line with the design at the same
time: swap time, copy rates, the wait bound, the epoch cut and several
register and reset rules. Run 38 laid the closed design out again from an
empty build folder with release 1.1's flow. On it, the late change missed
the slew limit on four pins and three SRAMs ended outside their clock
windows. A flow stage after routing now takes those three SRAMs' delay
pads out, and the late change buffers the banks' reset loads. Run 41
signed both designs off with every own step passing (the record Function
Fixes, sections 4 to 8).

7 Release 1.1
=============

Release 1.1 is run 43: ``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder on a clean clone of commit a79effb, left on that commit
for the whole run (3 h 0 min). It carries sections 5 and 6, and the
Interface, section 10.1, now states when a counter read after an epoch
tick returns the count before the halving (the record Counter Reads at
Epoch Ticks). Both configurations gave ``SIGNOFF PASS``
(``tiering_engine``: 29 passed, ``tiering_engine-eco``: 30 passed),
``lock`` and ``record`` passed on both, and all 19 steps passed. The run
rebuilt run 40's final database byte for byte on another machine, and
every sign-off figure equals run 41's (the record Release 1.1 Runs).
Release 1.1 can be built again from commit a79effb with the same command.

8 Counter Fan-in Fairness
=========================

A bank held from its epoch halving by another bank's stream of offers
lost ticks and had its sweep cut short. ``counter_collect`` now gives the
round robin a cycle after each forced send of hold while other slots wait,
and keeps its position on a forced send, so the halving starts within 360
cycles of every tick (the record Counter Fan-in Fairness). The testbench
run ``epoch_starve`` fails on the RTL before the fix. Run 44 laid the
design out again, and the pad stage now measures which SRAMs lose their
pads. Run 46 signed both
designs off (``SIGNOFF PASS``), but the new clock tree misses the register
skew target and four SRAM clock windows, so no release was made of it.
