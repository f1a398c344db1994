.. ----------------------------------------------------------------------------
.. release_1_0_1.rst  Release 1.0.1 and the findings of release 1.0
.. ----------------------------------------------------------------------------

==============================================
Release 1.0.1: Findings of the 1.0 Hand-off
==============================================

Release 1.0 (run 23, commit f31b465) signs off ``tiering_engine`` and
``tiering_engine-eco``. Release 1.0.1 fixes what its hand-off left: three
register arrays without a proven next state, an input-port hold class that
moved between runs without a known cause, a hold-class table that could not
be rebuilt from the repository, the README and its picture, and the CI
time. Run 24 is the development run of this release: ``make signoff`` from
an empty build folder on a clean clone of commit fa59677, which carries the
synthesis fix of section 1 and none of the flow changes of section 2.
Both sign-offs of run 24 passed (``SIGNOFF PASS tiering_engine: 29 passed``
and ``SIGNOFF PASS tiering_engine-eco: 30 passed``), with ``rtl`` proving
every register on both. Its own physical check failed: core_clk skew at SS
is 108.5 ps against the specification's 100 ps (section 6).

Run 27 was meant as the release run: ``make signoff`` with
``SIGNOFF_ARGS="--release --record"`` from an empty build folder on a clean
clone of commit 00d88be, which holds the fixes of sections 2 and 6. Its
layout reached GDS, but ``signoff`` refuses the two options together, so
neither sign-off ran in it. Both were run again on run 27's layouts with
``--record`` alone, which renewed ``runs/signoff.csv``, and every own step
ran (section 7). Run 27's ECO kept only +4.4 ps of hold at FF, under the
6 ps margin; section 8 traces that to the load of the new flops on a clock
leaf of the closed design and fixes it in the ECO stage. Run 29 took the
fix through both sign-offs with ``--record``, which renewed the ECO's rows
of ``runs/signoff.csv`` (``SIGNOFF PASS`` on both designs, ECO hold +7.8 ps
at FF). Run 30 is the release run: ``make signoff
SIGNOFF_ARGS=--release`` from an empty build folder on a clean clone of
commit 158071e, which carries run 29's record. It gave ``SIGNOFF PASS`` on
both designs with ``record`` passing and every own step passing
(section 9).

1 Equivalence on Every Register
===============================

1.1 Cause
---------

The collector's ``slot_count`` (16 entries of 10 bits) and ``slot_upper``
(16 of 15 bits), and the register file's ``statistic`` (8 of 32 bits), are
written entry by entry, each entry through a write port of its own. The
synthesis script's memory passes merge these ports into wide words, and the
flip-flop map names each bit by word. In run 18's netlist the flop
``slot_count[1][0]`` held entry 8, bit 0, and entry 1 was
``slot_count[0][10]``. Matched by name against the RTL, whose
``slot_count[1][0]`` is entry 1, bit 0, run 18's ``rtl`` check failed::

  FAIL  rtl          5 of 6 items passed, 2580 s
        fail registers: 187 of 12304 registers' next states differ from the RTL:
        collect.slot_count[1][0], collect.slot_count[1][1], ... and 182 more
        note: 57 registers of the final netlist have no partner: collect.slot_count[0][10], ...

Releases up to 1.0 listed the three arrays under ``[[retimed]]``, so their
next states rested on the check's random runs.

1.2 Fix
-------

``flow/synth_canonicalize.tcl`` runs as the stock synthesis's canonicalize
hook, after the RTL is read and before any memory pass. It collects the
three arrays and maps them to flip-flops, one register per entry, so that
the shared-port pass never sees them. The FIFO arrays (``queue_entry``,
``queue_header``, ``queue_host_line``) keep the stock treatment, since
each has one write port and their names already match. The RTL is not
changed. Run 24's synthesized netlist names every bit by entry
(``collect.slot_count[0..15][0..9]``, 160 flops; ``slot_upper``, 240;
``registers.statistic``, 256), and the ``[[retimed]]`` entry is gone from
both configurations. Run 24's ``rtl`` check on the closed design, with no
``[[retimed]]`` entry, proved every register and left no point to the
random runs (its list of points not proved is empty). The first line is
from the run's log, the others are items of the check's report::

  PASS  rtl          6 of 6 items passed, 1973 s
        registers: 12304 of 12304 registers' next states proved equal to the RTL
        clocks: 12285 of 12285 registers' clocks and edges proved equal to the RTL
        outputs: 691 of 691 outputs proved equal to the RTL
        macros: 1942 of 1942 macro inputs proved equal to the RTL

The ECO's ``rtl`` check proved 12,432 of 12,432 registers' next states
and all 691 outputs. Run 27's sign-offs gave the same on both designs,
again with empty lists of points not proved. The first two lines are the
closed design's and the last two the ECO's::

  PASS  rtl          6 of 6 items passed, 1474 s
        registers: 12304 of 12304 registers' next states proved equal to the RTL
  PASS  rtl          6 of 6 items passed, 1496 s
        registers: 12432 of 12432 registers' next states proved equal to the RTL

In run 24 the ECO stage added the same 595 cells as release 1.0
(``frozen``: none removed, resized or moved, 906 nets routed again;
``eco_touched_pct`` 0.730), and in run 27 the same 595 (902 nets,
0.732).

2 Input-Port Hold Class
=======================

2.1 Measurements
----------------

The class is almost all behind ``copy_rd_rsp_data``. Each of its 512 bits
feeds the three response entries of the copy unit, 1,536 registers behind
three clock gates. A delay cell on the port's net serves the three
registers of a bit, and a cell that a later stage puts at a register's
``D`` pin serves that register only. The hold cells behind the port are
given by run and stage in the following table (4_1 the clock tree stage,
5_1 global routing, 5_3 the routed repair).

=====  =====  =====  =====  ======  ===================================
Run    4_1    5_1    5_3    Total   Cells on bit 100's path, slack at FF
=====  =====  =====  =====  ======  ===================================
17     n/a    n/a    n/a    1,528   two HB4xp67, +68.7 ps
18/23  512    0      0      512     one HB4xp67, +23.2 ps
24     514    300    0      814     one HB4xp67, +22.4 ps
27     545    111    0      656     one HB4xp67, +24.5 ps
=====  =====  =====  =====  ======  ===================================

Run 17's stage databases are no longer kept; of its 1,663 input-port cells
1,661 carry the names of the tree and global route stages (``hold*``), so
the routed repair added two. Its path from bit 100 ends with 68.7 ps of
hold slack at FF on its routed database, where one cell leaves 23.2 ps in
run 18: an earlier stage saw about 45 ps more hold requirement on it than
the routed database has.

The capture registers sit near the mean clock arrival that the port budget
counts from. On the routed databases (SPEF of the routed repair, FF,
arrival midway between early and late, minus the mean), the medians of the
three response entries are -11.6, +2.2 and +1.0 ps in run 17 and -9.5,
-9.1 and -11.6 ps in runs 18 and 23, and the whole core clock spreads over
-17.7 to +29.9 ps (run 17) and -21.1 to +40.2 ps (run 18). At run 24's tree
stage the 1,536 registers lie within -2.9 to +5.4 ps of the mean. The
response entries are never late enough to need two cells a bit: with the
port at the mean, one HB4xp67 (about 44 ps at FF) gives 8 to 20 ps of
slack.

2.2 Cause
---------

The SDC takes each input port's budget from the register nearest the mean
arrival at the moment it is read (``at_mean_arrival``). The tree stage read
it before the tree's wires were estimated, and the global route stage
before any parasitics, so the register was picked from a tree without
wires. Once the wires count, that register lies off the mean, by an amount
that changes from run to run, and every input port path moves with it.
With 1,536 paths held to one delay cell a bit at a few ps above the 7 ps
repair margin, a few ps of offset takes hundreds of them under the margin
at the next stage, and the repair then adds a cell at each register's pin.

Run 24 shows it at the global route stage. On run 24's tree stage database,
after global routing and its parasitics, the two ways of reading the SDC
give the following.

=======================================  ===================  ==================
Global route stage, run 24's tree        SDC before the       SDC after the
database                                 parasitics (flow)    parasitics (fix)
=======================================  ===================  ==================
Port reference register                  ``banks[15]``        ``banks[7]``
                                         ``held_data[32]``    ``queue_count[0]``
Its offset from the mean, SS / FF (ps)   +6.7 / -2.1          0.0 / +0.1
``copy_rd_rsp_data`` ends under 7 ps     616                  260
Worst of them (ps)                       -0.8                 +1.2
=======================================  ===================  ==================

Run 24's global route stage added 300 cells behind the port at that
offset. In the tree stage of the same run the register picked without
wires lay 1.5 ps after the mean at FF (``copy.response_entry[2].data[76]``);
read after the estimate, the pick lay 0.1 ps before it. Run 17's picks are
not known, since its tree and global route databases are gone; an offset of
about 45 ps at one of those stages would give its two and three cells a
bit.

2.3 Fix
-------

The tree stage now estimates the tree's wires before it reads the SDC, and
the global route stage reads the SDC again after its parasitics, so that
both pick the port reference register as sign-off and the routed stages
do. The two stages were run with the fix on a copy of run 24's detailed
placement (the tree stage at two threads, which gave run 24's own tree
stage exactly without the fix, and global routing at four). The cells
behind the input ports are compared in the following table.

=====================================  ===========  ==================
Cells, run 24's placement              Run 24       With the fix
=====================================  ===========  ==================
Behind ``copy_rd_rsp_data``, 4_1       514          556
Behind ``copy_rd_rsp_data``, 5_1       300          138
Behind every input port, 4_1 and 5_1   903          777
Hold cells added by the 5_1 stage      374          225
=====================================  ===========  ==================

The tree stage now picks a register 0.1 ps before the mean at FF instead
of 1.5 ps after it, so it adds 42 cells behind the port. Global routing
still takes 138 cells there, since 260 of the port's ends come under the
margin on its parasitics even with the reference at the mean: the tree
stage leaves them a few ps above the margin on its placement estimates.
Setup and hold at the end of the global route stage are unchanged (-2.5 ps
and -1.5 ps, repaired after routing). The fix changes the flow from the
tree stage on, so run 24 does not carry it.

Run 27 carries it. Its tree stage repeats trial 26 of section 6 (82.1 ps of
core_clk skew at SS and 2,546 hold buffers in the stage log, as there), and
its global route stage at the flow's eight
threads added 186 hold cells, of which 111 sit behind ``copy_rd_rsp_data``
(table of section 2.1). The input-port class of the final database fell from
917 cells in run 24 to 753 (section 3).

3 Hold Classes from the Repository
==================================

``make hold-classes`` (``scripts/hold_classes.tcl``) sorts the hold repair
cells of a database by the endpoint of the worst FF hold path through each
cell, gives the stage that added each one by its name in the stage
databases, and lists each input port's cells, fan-out, worst hold slack and
capture arrival against the mean. It reads sign-off's FF parasitics for a
final database and otherwise estimates or extracts them as the stages do.
It fails on a missing database, stage database or parasitics file, on
parasitics of another layout and on a database without hold cells (the bad
input ``hold_cells_absent`` of ``make check-bad-inputs``). Run 23's final
database, on sign-off's FF parasitics, gives the following table.

========================  =====  =====  =====  =====  =============================
Class                     Cells  4_1    5_1    5_3    Skew (ps), p10 / median / p90
========================  =====  =====  =====  =====  =============================
Scan shift (SI pin)       267    211    20     36     -2.6 / 1.0 / 6.6
SRAM inputs               2,524  2,381  54     89     5.9 / 16.3 / 37.1
Input port to register    634    600    4      30     n/a
Register to register (D)  246    212    19     15     -1.3 / 16.7 / 29.0
Output ports              0      0      0      0      n/a
Total                     3,671  3,404  97     170
========================  =====  =====  =====  =====  =============================

The class totals equal those of run 18 in the record Third Pass: Closure
for the Late Change, whose netlist run 23 repeats, and the 5_1 and 5_3
columns equal the cells that those stages' logs report. Run 24's final database, on its sign-off FF
parasitics, gives the following table (447 s at two threads).

========================  =====  =====  =====  =====  =============================
Class                     Cells  4_1    5_1    5_3    Skew (ps), p10 / median / p90
========================  =====  =====  =====  =====  =============================
Scan shift (SI pin)       247    195    15     37     -2.7 / 1.1 / 7.1
SRAM inputs               2,764  2,659  17     88     6.1 / 24.2 / 37.2
Input port to register    917    570    336    11     n/a
Register to register (D)  245    230    6      9      3.1 / 15.0 / 25.9
Output ports              0      0      0      0      n/a
Total                     4,173  3,654  374    145
========================  =====  =====  =====  =====  =============================

Against run 23, the input port class gained the 336 cells of the global
route stage (section 2), and the SRAM class 240 cells of the tree stage
(section 3.1). Every cell of run 24 is an ``HB4xp67`` RVT but 143
``HB1xp67``, 11 ``HB4xp67`` LVT, one ``HB2xp67`` and one ``BUFx2``.

Run 27's final database, which carries the fixes of sections 2 and 6, on its
sign-off FF parasitics, gives the following table (read by the script of
commit 7d14154 from run 27's build folder).

========================  =====  =====  =====  =====  =============================
Class                     Cells  4_1    5_1    5_3    Skew (ps), p10 / median / p90
========================  =====  =====  =====  =====  =============================
Scan shift (SI pin)       247    194    17     36     -2.9 / 1.1 / 7.4
SRAM inputs               2,785  2,657  30     98     6.1 / 25.5 / 38.3
Input port to register    753    603    134    16     n/a
Register to register (D)  236    230    5      1      0.1 / 12.3 / 21.2
Output ports              0      0      0      0      n/a
Total                     4,021  3,684  186    151
========================  =====  =====  =====  =====  =============================

Against run 24, the global route stage added half the cells (186 against
374), and the input port class lost 164. Against release 1.0 (run 23) the
total is 350 cells higher: 119 more behind the input ports, of which 111
are the global route stage's cells behind ``copy_rd_rsp_data``, and 261
more at the SRAM inputs. Every cell of run 27 is an ``HB4xp67`` RVT but
151 ``HB1xp67`` (the routed repair) and 12 ``HB4xp67`` LVT.

3.1 Growth of the SRAM Class
----------------------------

The SRAM class grew in the tree stage, and almost all of it at one macro.
``make hold-classes`` now also lists, for each SRAM, the cells whose worst
path ends at it and the early clock arrival at its clock pin against the
mean register arrival. Run on the tree stage databases (placement
estimates, FF), it gives the following for the two staging SRAMs.

==========================  ==========  ==========  ==========
Tree stage database         Run 23      Run 24      Run 27
==========================  ==========  ==========  ==========
``staging_high`` clock net  ``3_3_0``   ``5_14_0``  ``5_14_0``
``staging_high`` (ps)       +0.1        +22.2       +22.2
``staging_high`` cells      509         848         848
``staging_low`` (ps)        +22.0       +18.4       +18.4
``staging_low`` cells       859         777         777
SRAM class, all 22 macros   2,424       2,702       2,702
==========================  ==========  ==========  ==========

Each SRAM's clock buffer starts on the leaf net nearest its clock pin, and
the tree stage lifts it up to two buffer levels while the pin stays 40 ps
after the earliest register at SS and at FF. In run 23 the buffer of
``copy.staging_high`` was lifted one level, from ``clknet_5_14_0`` to
``clknet_3_3_0``. In runs 24 and 27 the earliest register came 5.9 ps later
at FF (208.8 ps against 202.9 ps in the stage's log), and one level up
would have left the pin about 1 ps inside the margin at FF, so no buffer
was lifted (``SRAM clocks: 0 buffer levels lifted`` in the stage's log).
The 1 ps was read with OpenROAD on run 27's tree stage database, outside
the repository's scripts: the buffer above takes 19.5 ps at FF, which would
have put the pin at 245.4 ps against a bar of 246.6 ps. The SRAM is then
clocked about 22 ps later, and its write-data inputs, launched from the
response entries, take 339 more hold cells at the tree stage. The other 20
macros together changed by 21 cells. The lift decides all or nothing within
a ps or so of its margin. The rule is left as it is in this release,
since changing it would move the tree of the closed design once more.


4 README and Picture
====================

The README now holds the design, one picture, the targets with their run
and commit, what is closed and open, and how to use the repository. The
passes and release 1.0 moved to the record History. ``make picture``
(``scripts/picture_boxes.tcl`` and ``scripts/picture_draw.py``) draws
``runs/layout.png`` from the final database: the 22 macros with their
names, the sensor keep-out, the floorplan regions and the cells by unit,
with the routing faint. The ECO stage's log line now counts the cells that
``frozen`` reports (the banks' cells and the seven chain-join cells).

5 CI Time
=========

CI runs the unit test, the flow through detailed placement, the floorplan
and scan targets, the early sign-off, the reset simulation, the physical
targets, and the function checks (bench, coverage and mutants) of both
designs. The function checks, the unit test and the reset simulation now
run beside the flow, and ``scripts/ci.sh`` lists every step's time. The
times of a rehearsal of ``.ci/run`` on a clean clone of commit 3ba3de9,
with an empty home folder and at the lowest priority beside run 24's
detailed routing, are given in the following table, with run 24's own
flow stages, which ran without CI beside them.

=================================  ============  ===================
Step                               Rehearsal     Run 24's flow
=================================  ============  ===================
Synthesis                          n/a           3 min 17 s
Floorplan stages (2_1 to 2_7)      n/a           1 min 32 s
Global placement                   n/a           21 min 45 s
Detailed placement                 n/a           3 min 12 s
Flow through detailed placement    35 min 36 s   29 min 46 s
Early sign-off                     3 min 4 s     n/a
Floorplan and scan targets         31 s          n/a
Physical targets                   2 s           n/a
Function checks, closed design     14 min 25 s   beside the flow
Function checks, ECO               15 min 7 s    beside the flow
Unit test, reset simulation        13 s          beside the flow
Whole run                          39 min 14 s   n/a
=================================  ============  ===================

The flow is the whole critical path: about 30 minutes without load, and
global placement alone 22 of them. It is timing-driven and
routability-driven, and it keeps few of its eight threads busy. Global
placement is the end of what the requirements ask CI to run, but the
floorplan targets cannot be judged on it: its database holds cells inside
the sensor keep-out until the detailed placer legalizes them (run 24's
global placement left ``place4481``, ``place7179`` and three logic cells
there), so CI goes on through detailed placement, 3 minutes more. The
function checks, which ran after one another beside the flow (about 24
minutes), now end well inside it. CI therefore stays at about 33 minutes
against the 20-minute aim; a shorter CI needs a faster global placement,
which changes the layout and is left for a later rebuild.
CI's own run on the landing of run 24's records (commit 783d492) passed in
2,164 s (36 min). A rehearsal of ``.ci/run`` on a clean clone of commit
3da7c98, with an empty home folder and nothing else on the machine, passed
9 of 9 steps in about 37 minutes (flow through detailed placement 2,059 s,
function checks 801 and 883 s beside it). A rehearsal on a clean clone of
commit c0948f2, beside run 29's sign-off, passed 9 of 9 steps in 33 min
16 s (flow through detailed placement 1,863 s, function checks 749 and
745 s). CI's own run on the landing of commit 158071e passed in 2,007 s
(33 min).

After release 1.0.1, run 32 timed global placement alone on run 30's
``2_7_taps.odb`` at eight threads, with copies of the stage script that
print the time between its steps (outside the repository). As the flow
runs it, the stage took 23 min 0 s, of which ``global_placement`` took
22 min 0 s. Its first timing-driven pass, at an overflow of 0.63, ran
``repair_design`` in 37 s, and 18 min 31 s more passed until its
rebuffering pass over 70,546 pins had ended, having removed 7,718 buffers
and inserted 2,271. The second pass, at an overflow of 0.19, took 1 min 29 s.
Without ``-timing_driven`` the stage took 2 min 40 s, beside the next
trial at seven threads, of which ``global_placement`` was 1 min 22 s. With a single timing-driven pass at an
overflow of 0.20 (``-timing_driven_net_reweight_overflow {20}``), the
rebuffering pass was as slow as the first one above and was stopped after
11 minutes. The time is spent in that pass the first time it meets the
placement, whatever the overflow.

None of the checks that CI makes on the placement needs the timing-driven
mode, so CI now places without it: ``scripts/ci.sh`` sets
``GLOBAL_PLACE_TCL`` to ``flow/global_place_untimed.tcl``, which leaves
``-timing_driven`` out of ``global_placement`` and otherwise runs the
stage of ``flow/global_place.tcl``. That script heads the stage's content
stamp, so a CI placement is never taken for the flow's. ``make signoff``
places as before, and the release's layout is unchanged. The step times of
a rehearsal of ``.ci/run`` on a clean clone of commit db2cb73, with an
empty home folder and nothing else on the machine, are given in the
following table. It passed 9 of 9 steps in 1,024 s (17 min 4 s).

=================================  ============
Step                               Rehearsal
=================================  ============
Synthesis                          4 min 22 s
Floorplan stages (2_1 to 2_7)      1 min 51 s
Global placement, untimed          3 min 12 s
Detailed placement                 4 min 25 s
Flow through detailed placement    13 min 54 s
Floorplan and scan targets         32 s
Early sign-off                     2 min 35 s
Physical targets                   3 s
Function checks, closed design     14 min 17 s
Function checks, ECO               14 min 23 s
Unit test, reset simulation        13 s
Whole run                          17 min 4 s
=================================  ============

The flow's stages ran slower than run 24's in the first table of this
section, since the function checks of both designs ran beside them on 8
of the 15 cores. A second rehearsal, on a clean clone of commit b3f74ea,
which changes only documents after db2cb73, passed 9 of 9 steps in 938 s
(15 min 38 s), the flow through detailed placement taking 777 s. On CI's
placement, in both rehearsals, the floorplan targets read 54.5% of placed
utilization and the physical targets an SLVT share of 11.2% (8,830 of
78,587 cells); every target passed.

6 Clock Skew of Run 24
======================

Run 24's physical check read core_clk skew of 108.5 ps at SS (insertion
356.8 to 465.3 ps) and 64.9 ps at FF::

  FAIL  func  SS core_clk skew  108.5 ps within 100 ps over 12064 pins (worst path 244.8 ps)

Two clock pins set it. ``banks[10].counters.queue_head[15]`` (465.3 ps) and
``distribute.bank_sample_valid[0]`` (457.7 ps) come 13 and 21 ps after the
latest of the others (``copy.staging_high``, 444.4 ps), and without them
the spread is 87.6 ps. Each sits behind a buffer that the tree stage's
far-sink rule put below its leaf buffer: the clusterer left them 54.1 and
58.8 um from their leaf buffers, over the rule's 50 um, and the new buffer
added a level. The tree stage now hangs such a buffer beside the leaf
buffer, on the net that feeds it, so that the far sinks keep their leaf's
depth; a far sink on a net that also feeds buffers keeps the buffer below
it. On a copy of run 24's detailed placement, with the fixes of section 2,
the physical check at the tree stage (placement estimates) reads the
following.

==============================  ===========  ===========
Tree stage, run 24's placement  Run 24       With fixes
==============================  ===========  ===========
core_clk skew, SS (ps)          103.2        82.1
core_clk insertion, SS (ps)     402.1-505.4  402.1-484.2
core_clk skew, FF (ps)          70.3         58.3
Hold buffers (stage log)        2,595        2,546
==============================  ===========  ===========

Routing added 5.3 ps to the tree stage's skew at SS in run 24 (103.2 to
108.5 ps). Run 27 took the fix through routing. Its tree stage gave 82.1 ps
at SS, as the trial did, and the physical check on its final database
reads the following, on its own extraction of the routed nets::

  pass  func  SS core_clk insertion  361.2 to  445.5 ps within 500 ps
  pass  func  SS core_clk skew   84.3 ps within 100 ps over 12064 pins (worst path 207.8 ps)
  pass  func  FF core_clk skew   56.3 ps within 100 ps over 12064 pins (worst path 130.7 ps)

The skew at SS is 24.2 ps below run 24's and 9.8 ps below release 1.0's
(94.1 ps).

7 Run 27
========

Run 27 is ``make signoff SIGNOFF_ARGS="--release --record"`` from an empty
build folder on a clean clone of commit 00d88be. The flow took 2 h 31 min
to the final database. Synthesis gave run 24's figures (75,903 cells), and
the tree stage trial 26's skew and hold buffer count. Both sign-off steps
stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` therefore judged nothing in the script. The own steps went on,
and 17 of the run's 19 steps passed: layout, the ECO's layout, scan shift,
reset simulation, floorplan and physical targets, bank loop on both
designs, bad inputs, and the views and their check on both. The two bank
loop steps read the SS parasitics of the two sign-off runs below, which
had been written before those steps started. Both sign-offs were then run
on run 27's layouts in the same folder, ``signoff run`` with ``-j 7`` and
``--record`` alone::

  SIGNOFF PASS tiering_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tiering_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` instead of comparing it. The main
figures are given in the following table, with run 24's and release 1.0's.

======================================  ========  ========  ========
Sign-off figure                         Run 23    Run 24    Run 27
======================================  ========  ========  ========
Setup at SS, closed (ps)                +4.7      +6.9      +9.8
Hold at SS, closed (ps)                 +18.3     +12.4     +10.5
Hold at FF, closed (ps)                 +7.8      +7.8      +7.8
Hold at TT, closed (ps)                 +14.0     +13.3     +12.6
Setup at SS, ECO (ps)                   +2.0      +2.7      +5.3
Hold at SS, ECO (ps)                    +10.4     +8.8      +10.4
Hold at FF, ECO (ps)                    +7.7      +6.4      +4.4
Hold at TT, ECO (ps)                    +10.6     +13.5     +13.5
core_clk skew at SS, own check (ps)     94.1      108.5     84.3
Bank loop, worst of 32, closed (ps)     64.1      64.1      64.0
Cell area, closed (um2)                 11,474    11,542    11,526
Power, closed (mW)                      119.5     119.6     119.6
======================================  ========  ========  ========

The flow's final report lay within 0.4 ps of sign-off at every corner on
the closed design and within 0.8 ps on the ECO (setup at TT). Every margin of the issue holds but one: hold at FF on the
ECO is +4.4 ps against the 6 ps that the integration notes promise. Its
path is a scan hop between two flops of the closed design, from
``banks[7].counters.offer_second[23]`` to the SI pin of
``banks[7].counters.query_count[8]``, which keeps +10.3 ps on the closed
design. The ECO stage clocks bank 7's eight new flops from the clock net of
the flop that they stand beside, ``offer_second[27]``, which is also the
net of ``query_count[8]``. Sign-off's clock arrivals at FF show the extra
load on that leaf:

================================  ==========  ==========
Clock pin, FF (ps)                Closed      ECO
================================  ==========  ==========
``offer_second[23]`` (launch)     228.1       228.9
``offer_second[27]``              231.0       235.5
``query_count[8]`` (capture)      231.8       236.6
================================  ==========  ==========

The capture clock comes 4.0 ps later against the launch, which is most of
the 5.9 ps lost, and the hop has no delay cell. The same path was the
ECO's worst in run 24 (+6.4 ps). The ECO stage puts delay cells
only at the seven chain joins, and does not look at hops onto a leaf that
its new flops load. Section 8 gives the new flops a clock buffer of their
own.

8 Clock of the Late Change's Flops
==================================

Two ECO runs took the miss of section 7 to its cause. Each is ``make eco``
in a clone whose build folder is a copy of run 27's: the closed stages stood
as they were, and the content stamps redid the ECO's edit and every stage
after it (about 45 minutes a run at eight threads). Figures of this
section are the ECO's final report (``flow/final_report.tcl`` on the ECO's
own extraction) and path slacks of the same databases at FF from OpenROAD
sessions outside the repository (``open_routed_stage`` of
``flow/corners.tcl`` on each final database and its SPEF, then
``find_timing_paths`` to each endpoint); sign-off's figures of run 29
are in section 8.3.

8.1 Trial 28: a Copy of the Leaf Buffer
---------------------------------------

Trial 28 (working tree) gave each bank's eight new flops a copy of the
neighbour's leaf buffer (``BUFx12``) on the same parent net, placed beside
that buffer, and left the chain as it was. The hop of section 7 went back
to +9.5 ps, but the final report read +4.8 ps of hold at FF, with two new
paths under the 6 ps margin:

* The scan hop into bank 1's first new flop, from ``query_count[3]`` on the
  neighbour's leaf. Launch and capture now sit on different leaves, so the
  common path of the two clocks ends at the parent, and the last stage's
  spread between early and late arrival is no longer removed as clock
  reconvergence pessimism (24.1 ps removed on this path). Bank 1's leaf
  buffer and its copy lie at the end of a long parent wire: that stage
  took 47.8 ps to the launch (early) and 57.6 ps to the capture (late).
* Bank 12's SRAM address, ``clear_address[0]`` to ``ram.macro``'s
  ``addr_in[0]``: +5.8 ps against +9.0 ps on the closed design. The copy's
  input and wire took the parent net ``clkbuf_2_3__f_banks[12]`` from
  29.7 to 32.2 fF at FF, and the SRAM's clock buffer behind it came 3.1 ps
  later (246.3 to 249.4 ps, late arrival at FF).

A load on a parent net reaches every flop and SRAM below it; a load on a
leaf reaches only the leaf's 7 to 16 flops, but eight flop clock pins
(run 27) were enough to cost 4.0 ps there.

8.2 Run 29: a Small Buffer on the Leaf
--------------------------------------

Commit eec522f hangs a ``BUFx4`` on the neighbour's own leaf, placed at the
neighbour, and clocks the eight new flops from it. Its input is 0.60 fF
at FF, against 1.39 fF for a ``BUFx12`` and about 4.8 fF for eight flop
clock pins. The new flops are clocked one buffer later than their leaf, so
the hop into the first of them is captured later than it is launched; an
``HB4xp67`` (``eco_bank*_scan_hold``) goes between the neighbour's scan
predecessor and the first new flop, as at the chain joins. The hop out of
the last new flop is launched the buffer later and gains by it. The paths
from the new flops had 465 ps of setup slack at SS in trial 28 and keep
427 ps. The ECO adds 627 cells: the banks' 588, 16 clock buffers, 16 scan
delay cells and the 7 chain joins' delay cells (0.77% of 81,327).

Hold at FF on the paths of this section and the closed design's worst
(OpenROAD sessions outside the repository, on each database's own
extraction):

==================================================  ======  ======  ========  ======
Endpoint, FF (ps)                                   Closed  Run 27  Trial 28  Run 29
==================================================  ======  ======  ========  ======
``banks[7]`` ``query_count[8]`` SI                  +10.3   +4.4    +9.5      +9.5
``banks[1]`` first new flop's SI                    n/a     +14.8   +4.8      +39.3
``banks[12]`` ``ram.macro`` ``addr_in[0]``          +9.0    +8.9    +5.8      +9.0
``banks[6]`` ``ram.macro`` ``wd_in[9]``             +8.0    +8.0    +7.9      +7.9
==================================================  ======  ======  ========  ======

Run 29's final report of the ECO reads setup +5.9 ps at SS and hold +10.1,
+7.9 and +14.3 ps at SS, FF and TT; its worst hold path at FF is the
closed design's own (``banks[6]``'s held word into its SRAM). The hops into
the new flops keep 39.3 to 54.8 ps at FF and the hops out of them 36.1 to
38.6 ps. The ECO's own physical check on its database reads core_clk skew
86.8 ps at SS (insertion 361.6 to 448.4 ps) and 56.3 ps at FF.

8.3 Run 29: Sign-off and Record
-------------------------------

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` on commit 01536fc in the
same copy of run 27's build folder, after run 29's ``make eco``: the
layout step found every closed stage current, and ``make eco`` found the
ECO current. Both sign-offs passed::

  SIGNOFF PASS tiering_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tiering_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` (commit c0948f2). The closed
design's rows are run 27's, digit for digit, since its layout is run 27's;
the ECO's rows are new:

======================================  ==========  ==========
ECO sign-off figure                     Run 27      Run 29
======================================  ==========  ==========
Setup at SS (ps)                        +5.3        +5.9
Hold at SS, FF, TT (ps)                 +10.4,      +10.5,
                                        +4.4,       +7.8,
                                        +13.5       +14.4
Cells added (``frozen``)                595         627
Nets routed again (``frozen``)          902         930
``eco_touched_pct``                     0.732       0.771
Cell area (um2)                         11,614.7    11,618.0
Power (mW)                              118.8       118.8
Worst transition at SS (ps)             286.6       294.6
core_clk skew at SS, own check (ps)     84.2        86.8
Bank loop, worst of 32, 0 ps bar (ps)   19.8        19.7
Views against flat timing, SS (ps)      1.27        1.27
======================================  ==========  ==========

Every own step of the script passed, 19 of 19, among them the ECO's scan
shift, reset simulation, floorplan and physical targets, bank loop, and
views with their check (largest differences 1.27, 1.18 and 1.15 ps at SS,
TT and FF). Run 29 took 2 h 26 min with the closed stages current.

The ECO's worst hold path at FF is now the closed design's own,
``remap.test_mask_held[0]`` into ``remap.way_ram[0]``'s SRAM (+7.8 ps on
both), and every margin of the issue holds on both levels. The worst
transition is at the input of a new gate of bank 0 (``eco_bank0_gate26``,
294.6 ps against 320 ps).

9 Release Run 30
================

Run 30 is ``make signoff SIGNOFF_ARGS=--release`` from an empty build
folder on a clean clone of commit 158071e, left on that commit for the
whole run. It is the first whole run of the step order that commit
2971df7 gives ``scripts/signoff.sh``: each level's sign-off beside its own
checks and views, and each bank loop check after its sign-off. The layout step (synthesis to GDS and the final report) took
2 h 45 min, and the whole run 4 h 59 min.
Both sign-offs passed, with ``record`` comparing against the
``runs/signoff.csv`` of commit c0948f2 (runs 27 and 29)::

  SIGNOFF PASS tiering_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tiering_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed 20 of 20 items on the closed design and 21 of 21 on the
ECO. ``rtl`` proved 12,304 of 12,304 registers' next states on the closed
design and 12,432 of 12,432 on the ECO, and neither configuration has a
``[[retimed]]`` entry. All 19 steps of the run passed, the two sign-offs
among them: the scan shift simulation, reset simulation, floorplan and
physical targets, views and their check and bank loop of each design, and
the bad inputs of the own checks.

9.1 Against Runs 27 and 29
--------------------------

Runs 27 and 30 are the same flow of the same files from an empty folder,
but not the same layout. Their detailed placement databases are equal byte
for byte, and so are the floorplan, macro positions and pins. In the tree
stage, the mirroring pass after legalization turned 35,456 instances in
run 30 against 35,457 in run 27, with the same wire length before and after
it to the printed digit. From there the global route differs in a few
vias and wires (755,838 against 755,844 um), and every later stage in
small amounts. The cause is in section 9.3. The flow's final slack at SS moved from +9.8 to +2.5 ps on the
same class of path, a staging SRAM data input behind two hold cells
(``copy.response_head[1]`` into ``copy.staging_low``'s ``wd_in[99]``; run
27's was ``wd_in[65]``): the SRAM is clocked late (section 3.1) and its
inputs carry hold cells that also lie on setup paths.

``record`` compares within 2% of each figure, and 20 ps for a slack, so
both designs passed it against runs 27 and 29. A first run to write
``runs/signoff.csv`` from run 30's layouts was stopped after 38 minutes
with ``routing``, ``constrained`` and ``exceptions`` unfinished, so it
wrote nothing. Run 31 then wrote it, each design in a clean clone of
commit c60ff3a whose build folder is run 30's, with its own ``--out``:
``signoff run --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on the
closed design (44 minutes at ``-j 7``), the same with ``frozen`` on the
ECO beside it (46 minutes), and ``--record --only
bench,placement,frozen,goals`` on the ECO after it (7 minutes), since its
``eco_touched_pct`` comes from ``goals``, which needs the other three.
Every check passed. The file took the closed design's rows from the first
clone and the ECO's from the second. Against runs 27 and 29 it moved as
follows.

====================  ==========  ==========  ==========  ==========
Figure                Closed 27   Closed 30   ECO 29      ECO 30
====================  ==========  ==========  ==========  ==========
``setup_slack_ns``    0.009763    0.002464    0.00589     0.002464
``hold_slack_ns``     0.007827    0.007588    0.007834    0.00765
``cell_area_um2``     11526.5     11527.5     11618       11619
``wire_length_um``    615145      615127      617858      617830
``power_mw``          119.572     119.573     118.837     118.839
``eco_touched_pct``   n/a         n/a         0.770962    0.770801
====================  ==========  ==========  ==========  ==========

The other figures are unchanged.

=======================================  ==========  ==========  ==========  ==========
Sign-off figure                          Closed 27   Closed 30   ECO 29      ECO 30
=======================================  ==========  ==========  ==========  ==========
Setup at SS (ps)                         +9.8        +2.5        +5.9        +2.5
Hold at SS (ps)                          +10.5       +13.1       +10.5       +12.0
Hold at FF (ps)                          +7.8        +7.6        +7.8        +7.7
Hold at TT (ps)                          +12.6       +12.2       +14.4       +14.9
Cell area (um2)                          11,526.5    11,527.5    11,618.0    11,619.0
Wire length (um)                         615,145     615,127     617,858     617,830
Power (mW)                               119.6       119.6       118.8       118.8
Worst transition at SS (ps)              266.6       279.4       294.6       279.8
core_clk skew at SS, own check (ps)      84.3        83.9        86.8        83.7
Bank loop, worst of 32 (ps)              64.0        64.1        19.7        19.1
Hold repair cells (``hold-classes``)     4,021       4,038       n/a         n/a
=======================================  ==========  ==========  ==========  ==========

The ECO's bank loop is read at its 0 ps bar (specification, Bank Loop
Room), the closed design's at 60 ps. On both designs the worst hold path at
FF is now ``copy.response_entry[0].data[90]`` into ``copy.staging_low``
(+7.6 and +7.7 ps), and every margin of the issue holds: setup and hold at
every corner on both levels, at least 6 ps of hold at FF, the bank loop
above 60 ps on the closed design, and the flow's final report within 1.9 ps
of sign-off at every corner (closed hold at SS, 11.2 against 13.1 ps; the
ECO's within 0.4).

9.2 Hold Classes of Run 30
--------------------------

``make hold-classes CHECKS_BUILD=build/checks_hold30`` on run 30's final
database, with its sign-off FF parasitics (376 s at two threads), gives the
following table.

========================  =====  =====  =====  =====  =============================
Class                     Cells  4_1    5_1    5_3    Skew (ps), p10 / median / p90
========================  =====  =====  =====  =====  =============================
Scan shift (SI pin)       247    192    17     38     -2.7 / 1.1 / 7.4
SRAM inputs               2,799  2,659  30     110    6.1 / 27.9 / 40.0
Input port to register    754    603    134    17     n/a
Register to register (D)  238    230    5      3      0.0 / 13.3 / 21.4
Output ports              0      0      0      0      n/a
Total                     4,038  3,684  186    168
========================  =====  =====  =====  =====  =============================

Against run 27 (section 3) the tree and global route stages added the same
numbers of cells, and the routed repair 17 more (168 against 151), 12 of
them at SRAM inputs. Against release 1.0 (run 23) the total is 367 cells
higher: 120 behind the input ports and 275 at the SRAM inputs. Behind
``copy_rd_rsp_data`` there are 656 cells on its 1,536 ends, and its
capture registers are clocked 13.7 ps before the mean at FF. Every cell is
an ``HB4xp67`` RVT but 168 ``HB1xp67`` and 12 ``HB4xp67`` LVT.

9.3 Mirroring in the Tree Stage
-------------------------------

Run 33 looked for the cause of the one instance. The tree stage of
commit ac4dbc7, which equals 158071e's, was run twice on run 30's
detailed placement at eight threads, each in a folder of its own. The
logs are equal line for line, times aside, but for the mirroring pass::

   [INFO DPL-0020] Mirrored 35456 instances
   [INFO DPL-0020] Mirrored 35457 instances

The two databases differ in one instance only, ``_121875_``
(``NAND2x1_ASAP7_75t_R`` at 100.278, 201.150 um), which is ``MX`` in the
first and ``R180`` in the second. The pass's own wire length figures of
both runs agree to 0.1 um, so the flip is a tie for the pass. Two more
runs of the stage wrote the database just before the pass and stopped
there, and both files are the same byte for byte. The pass alone, on that
file in a new session, turned 35,456 instances and left ``_121875_`` at
``MX`` in 18 of 18 runs, six each at one, two and eight threads.

The database before the pass is therefore repeatable, and the pass on it
is too when it is read from the file. In the stage's own session the tie
goes either way, so it is decided by state that the session holds and
the database does not. Writing the database and reading it again before
the pass should make the stage repeat, but it changes the flow and the
layout, so it is left for the next rebuild. The scratch scripts of run 33
(a copy of the stage that stops before the pass, and the pass alone) are
outside the repository.

10 Not Done
===========

* The routed repair still puts a delay cell at each register pin, so a
  port net with three registers that comes under the margin after the tree
  stage takes three cells instead of one.
* The lift of ``copy.staging_high``'s clock buffer (section 3.1) is left
  as it is.
* The tree stage does not write and read its database before the
  mirroring pass, which should make it repeat (section 9.3), since that
  changes the flow and its layout.
