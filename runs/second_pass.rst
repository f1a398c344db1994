.. ----------------------------------------------------------------------------
.. second_pass.rst  Bank gap, rows cut before the grid, and the routed repair
.. ----------------------------------------------------------------------------

=================================
Second Pass: Routed Repair
=================================

This pass mended the two faults that sign-off found in run 9, the routing
faults at the joints of stacked counter banks and the slack misses after
routing, and ran the sign-off again. Run 11 tried the new repair stage on a
copy of run 9's routed database. Run 12 is the whole flow with the new
floorplan and the first version of that stage, and ``make signoff`` on a
clean checkout. Run 13 repeats the repair stage, improved from run 12's
sign-off, on run 12's detailed-routed database. Runs 14 to 16 finish it:
run 15 is the sign-off of run 14's layout, and run 16 adds a hold trim by
Vt swaps and is the first ``SIGNOFF PASS``.

1 Causes of the Routing Faults
==============================

Sign-off's routing check in run 9 listed 44 shorts of M2 supply rails to
the counter banks' obstructions and 10 M4 spacing markers. Reading the
routed database of run 9 gave two causes.

* Every M1 and M2 rail ran across the whole core, through all 22 SRAMs
  (310 to 1,234 rail pieces over each macro). The followpin rails take the
  extent of the rows as they stand when the grid is drawn, and the rows were
  cut around the macros only at the taps stage, after the grid. The
  routing check reported the overlaps only where they met a bank's edge.
  The power grid stage now cuts the rows within 2 um of a macro before
  ``pdngen``; on the new floorplan no rail piece lies over any macro.
* Banks stacked in a column abutted, and each bank's first read-data pin
  lies 48 nm above its bottom edge. Stacked banks now stand 2.16 um apart,
  a whole number of rows (8) and of M4 tracks (45).

The counting band grew from 126 to 130.32 um and ends 16 um below the core's
top edge. The outline is unchanged.

2 Flow Figures (Run 12)
=======================

Run 12 is the flow of commit 29af9e2 from the floorplan on, with the frozen
netlist. The figures of each stage are listed in the following table, in
the flow's own timing (setup at SS, hold at FF, with ``scan_en`` free).

==================== ============ =========== ======================================
Stage                Setup (ps)   Hold (ps)   Note
==================== ============ =========== ======================================
Detailed placement   +9.2         n/a         ideal clocks (run 9: +11.6)
Clock tree, before   -105.7       -67.3
Clock tree, after    -5.3         +2.2        4,485 hold insertions (run 9: 1,231)
Global route, before -45.9        -16.9
Global route, after  +0.5         -6.4        334 hold insertions; 0 overflow, 13.1%
Detailed route       n/a          n/a         21,130 markers after the first pass,
                                              0 after iteration 7, 42 minutes
Routed repair        -20.6        -13.3       before, on its own extraction
Final, extracted     -19.7        +1.5        after the first repair stage
==================== ============ =========== ======================================

3 Routed Repair
===============

The repair stage (``5_3_route_repair``) reads the detailed-routed database
with parasitics extracted in a session of their own, at SS, FF and TT.

Run 10 had used ``repair_timing -hold`` there, which inserted no buffer.
The stage puts a delay cell in front of each endpoint whose hold slack is
under 8 ps at any of the three corners instead, sized by the slack to make
up, and repeats that up to four rounds. Only new and resized cells move in
legalization, each with one site of padding on either side, and only the
nets of changed cells lose their wires and are routed again.

In run 11, on a copy of run 9's routed database, 788 delay cells left no
endpoint under 8 ps in the flow's timing. Its first detailed route stopped
in the second iteration on a pin of an untouched flop:

.. code-block:: text

   [ERROR DRT-1231] Pin banks\[5\].counters.offer_second\[26\]$_DFFE_PP_/SE does not have access point

The padding was added after that, and the stage now also removes the wires
of the cell named by DRT-1231 and routes again, at most three times. The
second try of run 11 was stopped in detailed routing to free memory for
run 12. In run 12 the stage added 670 delay cells, and detailed routing
ended with 0 markers and no DRT-1231 (20 minutes).

4 Sign-off of Run 12
====================

``make signoff`` ran on a clean checkout of commit 29af9e2 with the build
folder of run 12, whose stages up to detailed routing were taken as they
stood, since their inputs' content was unchanged; it ran the repair stage,
the final stage, the GDS and the whole sign-off. ``signoff`` 1.6d:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 1575 s
     fail slew/func/SS: 45 pins over; worst _072023_/B2 0.3316 ns (at most 0.32)
     fail slew/func/FF: 34 pins over; worst _096672_/A2 0.3301 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1584 s
     fail setup/func/SS: -0.012312 ns (at least 0), copy.response_head[1]$_SDFFE_PP0P_/QN
          to copy.staging_low.macro/wd_in[183]; 7 of 25505 endpoints miss, by 0.04269 ns in all

Hold passed at every corner in both modes, where run 9 missed by 14.3 ps at
FF. The setup miss is the price of one delay cell: an HB4 3.3 um from a
staging SRAM write-data pin drove that pin's 5 fF and took 160 ps at SS,
where the stage had allowed 80 ps for it. The slew misses were left by the
last slew repair, at global route, which works on estimated parasitics.

Apart from ``clocks`` (below), every other check passed: routing (0 violations, 0 shorts, 0 opens of
82,698 nets), DRC (258 rules), LVS, IR drop (VDD 2.62%, VSS 2.13%, limit
3%), power (119.2 mW), the bench on the RTL and both netlists, equivalence,
mutants (26 of 30, 18 of 20), coverage (99.6% lines, 99.3% branches) and
the port skew of both clocks (21.6 ps at most). Its last line:

.. code-block:: text

   SIGNOFF FAIL tiering_engine (not signed off): 24 passed; failed: slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

Hold at the three corners, in both modes:

====== ============ ================================================================
Corner Hold (ps)    Worst endpoint
====== ============ ================================================================
SS     +11.4        ``sorter.entry[413]`` scan input
TT     +10.3        ``sorter.entry[413]`` scan input
FF     +0.8         ``banks[0].counters.ram.macro/addr_in[4]``
====== ============ ================================================================

The clock slew miss is one flop of bank 14's gated subtree, placed 76 um of
wire from its leaf buffer (82.6 ps at TT against 60). The same flop makes
the own physical check fail: core_clk arrivals at SS spread from 367.7 to
469.0 ps, 101.3 ps against the bar of 100. Of the other own steps, the scan
shift simulation, the reset simulation and the floorplan check passed.

5 Repair Stage Improved (Run 13)
================================

From run 12's sign-off the repair stage now:

* repairs slew and load on the extracted nets first (``repair_design`` with
  a 10% margin);
* checks each delay cell against its endpoint's setup at SS as it goes in,
  with the pin's own load, and makes it smaller, down to a ``BUFx2``, or
  takes it out when the endpoint would keep less than 20 ps;
* after legalization gives each new net 0.3 fF an um of wire and checks the
  sizes again, without removal.

* splits a leaf clock net whose farthest sink breaks 70 ps of clock slew at
  SS, with a ``BUFx12`` halfway between the leaf buffer and that sink and
  the sinks nearer to it.

Run 13 is that stage on run 12's detailed-routed database, followed by
``make signoff`` on a clean checkout of commit ea79165 with run 12's build
folder copied. The stage repaired 11 nets for slew with 13 buffers, split
bank 14's leaf net (one sink behind a ``BUFx12`` 38 um from its leaf
buffer), resized 10 cells for setup, added 681 delay cells and made 15 of
them smaller, and routed 1,403 nets again to 0 markers in 20 minutes.

Its final timing, on the flow's extraction, fell to -87.1 ps at SS:

.. code-block:: text

     6   28.7  468.2  196.0  725.8 ^ wire13647/Y (HB1xp67_ASAP7_75t_SL)
                69.7    4.3 1235.5 v banks[13].counters.gate.gate/ENA (ICGx1_ASAP7_75t_R)
                             -87.1   slack (VIOLATED)

``repair_design`` had buffered a 29 fF wire of the reset fan-out with an
HB1 delay cell, because the stage freed the delay cells for the whole
session. The stage's own timing did not show it, since the new nets had no
parasitics until the final extraction. The delay cells are now freed only
for the hold repair, which names its cells itself.

On run 13's final database the own checks gave: floorplan check PASS,
physical check PASS (core_clk at SS from 372.3 to 469.2 ps, skew 96.9 ps;
at FF 56.3 ps), scan shift simulation PASS (11,778 flops on 9 chains).

``signoff`` 1.6d on run 13 ended:

.. code-block:: text

   SIGNOFF FAIL tiering_engine (not signed off): 25 passed; failed: slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

The failed checks and two that passed:

.. code-block:: text

   FAIL  electrical   3 of 13 items passed, 1651 s
     fail slew/func/SS: 7 pins over; worst _111235_/A 0.4787 ns (at most 0.32)
     fail capacitance/func/SS: 1 pins over; worst wire13647/Y 28.74 fF (at most 23.04)
   FAIL  slack        33 of 36 items passed, 1654 s
     fail setup/func/SS: -0.078399 ns (at least 0), core_reset_sync.synchronizer.q$_DFF_P_/QN
          to banks[13].counters.gate.gate/ENA; 9 of 25505 endpoints miss, by 0.2162 ns in all
     fail hold/func/FF: -0.002134 ns (at least 0), copy.response_entry[1].data[504]$_DFF_P_/QN
          to copy.staging_high.macro/wd_in[248]; 1 of 25498 endpoints miss
   PASS  clocks       16 of 16 items passed, 3711 s
   PASS  routing      6 of 6 items passed, 3491 s

DRC, LVS, IR drop, power, the bench on both netlists, equivalence, mutants,
coverage and the constraint checks passed as well. The clock split mended
the clock slew (``clocks`` passes), and ``repair_design`` cleared run 12's
45 slew misses; what fails is the one net that it buffered with the delay
cell. The own steps of that ``make signoff`` were stopped after the
sign-off step, to free the machine for CI; the floorplan check, the
physical check and the scan shift simulation had been run by hand on the
same database, as above.

6 Repair Stage, Fourth Form (Run 14)
====================================

Run 14 is the stage of commit 3c0ceda on a copy of run 12's
detailed-routed database: the delay cells barred outside the hold repair,
an endpoint left out of the hold repair only where setup has no room for
the smallest cell, and the smallest cell (a ``BUFx2``) kept while the
endpoint keeps 5 ps of setup. A first try without the last change left two
counter bank address pins at -6.7 and -5.8 ps of hold, having taken out
their ``BUFx2`` at 17 to 18 ps of setup.

The stage added 13 buffers on 11 nets for slew (no delay cell among them),
split bank 14's leaf net as in run 13, added 686 delay cells, made 22 of
them smaller and took one out, and routed 1,409 nets again to 0 markers in
21 minutes. One endpoint, a counter bank address pin, kept -6.7 ps of hold
in the stage's own timing. The final timing on the flow's extraction:

====================== ============================================================
Figure                 Run 14, flow extraction
====================== ============================================================
Setup, SS              -1.9 ps (2.2 ps in all), ``copy.response_head[1]`` to a staging
                       SRAM write-data pin behind a ``BUFx2`` of the hold repair
Hold, FF               +1.3 ps, a counter bank address pin
Router markers         0
Delay cells            5,465 ``HB*xp67`` in the netlist
====================== ============================================================

This extraction read setup 12.3 ps (run 12) and 14.8 ps (run 9) worse than
sign-off, and hold within a few ps. Run 14 has not been through
``signoff``: the sign-off run takes about an hour, and the session ended
before one could finish.

7 Sign-off of Run 14's Layout (Run 15)
======================================

Run 15 is ``make signoff`` on a clean checkout of commit 9c53fce (which
differs from 3c0ceda only in documents), with run 14's build folder, so
that every stage was taken as it stood. The clone lay outside the project's
folder, so ``lock`` had nothing to compare (N/A); run on its own in the
project's folder it passed. The verdict:

.. code-block:: text

   SIGNOFF FAIL tiering_engine (not signed off): 24 passed; failed: clocks,
   electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

``clocks`` and ``electrical`` failed only on their pending rows:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1875 s
     fail pending/*: nothing fails under the pending row tiering_engine:electrical: remove the row
   OPEN  slack        34 of 36 items passed, 1878 s
     fail hold/func/FF: -0.000153 ns (at least 0), copy.response_entry[1].data[504]$_DFF_P_/QN
          to copy.staging_high.macro/wd_in[248]; 1 of 25498 endpoints miss
     fail hold/shift/FF: -0.000153 ns (at least 0), the same path
   FAIL  clocks       16 of 17 items passed, 2938 s
     fail pending/*: nothing fails under the pending row tiering_engine:clocks: remove the row

Setup passed at every corner (+2.5 ps at SS, a counter bank's SRAM input),
and so did transition and clock slew. The one miss is 0.15 ps of hold at FF
at a staging SRAM write-data pin. Its path runs from a response register
through an ``AO21x1``, an ``OAI22x1``, the SLVT ``BUFx4`` ``hold9022`` of
the tree stage's repair and three RVT ``BUFx2`` of the routed repair. The
flow's extraction read that endpoint above zero (its worst hold was +1.3 ps
elsewhere), so the routed repair had not seen it. The own steps of run 15
(scan shift, reset simulation, floorplan, physical and bad-input checks)
passed.

8 Hold Trim by Vt Swaps (Run 16)
================================

The new stage ``5_4_route_eco`` (``flow/route_eco.tcl``, target
``route-eco``) extracts the repaired database in a session of its own and
walks back the worst hold path of every endpoint under 5 ps of hold at SS,
FF or TT, following at each cell the input with the least hold slack. A
cell on that path goes to the next slower flavor (SLVT to LVT to RVT) while
its output keeps 0 ps of setup on the flow's extraction, which read setup
4 to 15 ps worse than sign-off in runs 9, 12 and 14. The flavors of a cell
have the same footprint and pin shapes and differ only in their implant
obstructions, so nothing is placed or routed again. The stage on run 14's
database:

.. code-block:: text

   hold trim round 1: 2 endpoints under 5.0 ps
   hold trim round 2: 1 endpoints under 5.0 ps
   hold trim round 3: 0 endpoints under 5.0 ps
   hold trim: 3 Vt swaps, 0 endpoints still under 5.0 ps
   hold9022  BUFx4_ASAP7_75t_SL  BUFx4_ASAP7_75t_L  copy.staging_high.macro/wd_in[248]
   _090608_  OAI21x1_ASAP7_75t_SL  OAI21x1_ASAP7_75t_L  banks[5].counters.ram.macro/addr_in[3]
   hold9022  BUFx4_ASAP7_75t_L  BUFx4_ASAP7_75t_R  copy.staging_high.macro/wd_in[248]

On the flow's extraction the worst hold went from +1.3 to +5.8 ps and the
worst setup stayed at -1.9 ps. Run 16 is ``make signoff`` on a clean
checkout of commit 21cad4b (the stage, and the pending rows of run 15's
passing checks removed), with a copy of run 14's build folder; the stages
up to the routed repair were taken as they stood, and the hold trim, fill,
GDS and final report ran. The clone lay beside the project's folder, so
``lock`` compared the limits:

.. code-block:: text

   SIGNOFF PASS tiering_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.002543 hold_slack_ns=0.00434 ...

Worst slacks by mode and corner, from sign-off's reports of run 16:

====== ====== ================ ==============================================
Mode   Corner Slack (ps)       Endpoint
====== ====== ================ ==============================================
func   SS     setup +2.5       ``banks[1].counters.ram.macro`` (core_clk)
func   SS     hold +10.6
func   FF     hold +4.3        ``copy.staging_high.macro`` (was -0.15)
func   TT     hold +9.8
shift  SS     setup +5,464.8   core_clk at the shift mode's 10 ns period
shift  SS     hold +10.6       as in func
shift  FF     hold +4.3        as in func, the same path
shift  TT     hold +9.8        as in func
====== ====== ================ ==============================================

9 Figures Against Run 9
=======================

The figures of runs 9, 12 and 16 are sign-off's, those of run 14 the
flow's. Run 16 is run 14's layout with three Vt swaps.

=========================== ================== ================== ================== ==================
Figure                      Run 9              Run 12             Run 14 (flow)      Run 16
=========================== ================== ================== ================== ==================
Setup slack, SS             -3.6 ps (1)        -12.3 ps (7)       -1.9 ps            +2.5 ps
Hold slack, FF              -14.3 ps (82)      +0.8 ps            +1.3 ps            +4.3 ps
Hold slack, TT              -4.5 ps (6)        +10.3 ps           not timed          +9.8 ps
Routing faults              10 markers, 44     0                  0 (router)         0
                            shorts
Transition over 320 ps      0                  45 pins            not checked        0 (worst 283.6 ps)
Clock pin slew, TT          28.3 ps            82.6 ps            not checked        53.3 ps
IR drop, VDD                2.82%              2.62%              not run            2.62%
Power, uniform              119.2 mW           119.2 mW           not run            119.2 mW
Cell area                   11,420 um2         11,418 um2         not read           11,422 um2
Wire length                 633,000 um         631,475 um         not read           631,532 um
=========================== ================== ================== ================== ==================
