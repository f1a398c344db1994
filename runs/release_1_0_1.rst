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
is 108.5 ps against the specification's 100 ps (section 6). Run 24 is
therefore not a release, and the fixes of sections 2 and 6 follow it.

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
and all 691 outputs. The ECO stage added the same 595 cells as release 1.0
(``frozen``: none removed, resized or moved, 906 nets routed again;
``eco_touched_pct`` 0.730).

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
and -1.5 ps, repaired after routing). The fix changes the flow from the tree stage on, so
run 24 does not carry it; the release run of 1.0.1 does.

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
route stage (section 2), and the SRAM class 240 cells of the tree stage,
whose cause this record does not give. Every cell of run 24 is an
``HB4xp67`` RVT but 143 ``HB1xp67``, 11 ``HB4xp67`` LVT, one ``HB2xp67``
and one ``BUFx2``.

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
108.5 ps). The fix has not yet been through routing or sign-off.

7 Not Done
==========

* Release 1.0.1 itself: ``make signoff SIGNOFF_ARGS="--release --record"``
  from an empty build folder on a clean clone of a commit that holds the
  fixes of sections 2 and 6. Neither fix has been to GDS.
* Run 24's last two steps, the ECO's views and their check, had not ended
  when this record was written. Of its other 17 steps, 15 passed and the
  physical targets failed on both designs, on core_clk skew (108.5 ps on
  the closed design, 108.7 ps on the ECO, at SS). Run 24's checkout
  predates the bad input of ``make hold-classes``, which was run by hand
  and failed as it should (``FAIL  no hold cell``).
* The SRAM class of run 24 is 240 cells larger than run 23's; its cause is
  not given.
* The routed repair still puts a delay cell at each register pin, so a
  port net with three registers that comes under the margin after the tree
  stage takes three cells instead of one.
