.. ----------------------------------------------------------------------------
.. hold_repair.rst  Hold repair cells by class, and the tree stage fix
.. ----------------------------------------------------------------------------

=====================================
Hold Repair by Endpoint Class
=====================================

Run 16 carries 5,482 hold repair cells: 5,465 delay cells (HB1xp67 to
HB4xp67) and 17 buffers. The repair of the clock tree and global route
stages names them ``hold*``, the routed repair ``route_hold_*``. This record
sorts them by the endpoint that each one serves, gives the causes of the two
largest classes, and moves their fix into the clock tree stage. The fix was
tried on run 16's placement up to global routing. It has not been through
detailed routing, the routed repair or sign-off.

1 Hold Cells of Run 16
======================

Each cell of run 16's final database is put in the class of the endpoint of
the worst hold path through it, at FF, on sign-off's FF parasitics of run
16. Skew is the clock arrival at the capture register minus that at the
launch register, both early, at FF. The stage that added each cell is found
by its name in the stage databases. The sort was made with OpenROAD
scripts outside the repository. The cells by class and stage are given
in the following table.

======================== ======= ===== ===== ===== ============================
Class                    Cells   4_1   5_1   5_3   Skew (ps), p10 / median / p90
======================== ======= ===== ===== ===== ============================
Scan shift (SI pin)      2,563   2,078 113   372   -3.5 / 1.4 / 16.1
SRAM inputs              2,142   1,776 108   258   4.9 / 13.1 / 30.0
Input port to register   682     558   110   14    n/a
Register to register (D) 95      51    3     41    3.8 / 15.2 / 31.5
Output ports             0       0     0     0     n/a
Total                    5,482   4,463 334   685
======================== ======= ===== ===== ===== ============================

The stage logs count 4,485 cells added by the clock tree stage, 334 at
global route (where setup repair removed 22 of the earlier ones) and 686 by
the routed repair (one taken out again). The hold trim stage (5_4) adds no
cell. 4,788 of the cells are HB4xp67, each 35 to 47 ps at FF and 120 to
170 ps at SS. The input port class is almost all behind
``copy_rd_rsp_data`` (585 cells), ``host_req_header`` (45) and
``mgmt_wdata`` (32).

2 Causes
========

2.1 Scan Chains
---------------

The chains are stitched at global placement in a snake of 20 um stripes.
Neighbours on a chain are neighbours on the die, but mostly on different
leaf nets and often in different gated subtrees. The median skew of the
repaired shift paths is only 1.4 ps. What they lose is the derate below the
common point of the two leaf nets: 5% each way on up to 170 ps of clock
path at FF, which the reconvergence credit does not return. One such path
in run 16 (``banks[9]`` to ``banks[10]``) is launched at 233.1 ps early and
captured at 268.0 ps late with a credit of 12.0 ps, so 22.9 ps are lost
with no skew between the two pins. Between two flops of one leaf net the
loss is a few ps, and the 32 ps clock-to-QN of SDFHx1 at FF covers the
10 ps of uncertainty, the 5 ps SI hold and the 5 ps repair margin.

2.2 SRAM Clocks
---------------

The fakeram inputs need 50 ps of hold at every corner. Each SRAM has a
clock buffer of its own, hung from the net above its nearest leaf buffer,
which clocks it at about the depth of a leaf plus its buffer. In run 16's
tree stage the SRAMs were clocked a median 13 ps after the registers that
launch into them, and the latest clock pin of the design was an SRAM
(``banks[11]``, 474.8 ps at SS).

2.3 Far Sinks
-------------

The clusterer left one register of bank 14's gated subtree 75 um from its
leaf buffer and one register of the main tree 61 um from its own. The
first broke the clock slew limit after routing, and the routed repair
split that leaf net. The placement estimate gives it 83.3 ps of slew at
SS at the tree stage.

3 Fix
=====

The clock tree stage now does the following after the tree is built.

* Leaf sinks further than 50 um from their buffer get a clock buffer of
  their own, halfway, by the rule of the routed repair.
* Each SRAM buffer moves up the tree one buffer level at a time, at most
  two, while its clock pin stays at least 10 ps later than the earliest
  register of its clock at SS and at FF. The lift never passes a clock
  gate, and the skew over the registers and macros does not grow.
* Each scan chain is re-ordered by leaf net (``flow/scan_restitch.tcl``).
  A chain keeps its ports, its first and last flop and its set of flops.
  The flops between are grouped by leaf net, and each group is walked by
  nearest neighbour. The next group is the nearest one, where each ps of
  estimated hold loss over 8 ps (skew and the derate below the common net)
  counts as 2 um. The lengths are checked against
  ``reports/scan_chains.txt``, which stays as the placement stage wrote it.

A first version lifted every SRAM by one level unconditionally. It cut the
stage's hold cells to 1,947, but the SRAMs then became the earliest clock
pins (369.7 ps at SS) and core_clk skew at the tree stage rose to 96.6 ps
at SS, against the specification's bar of 100 ps. In run 16, routing added
18.6 ps to the tree stage's skew at SS (78.4 to 97.0 ps). It was not kept.

4 Trial on Run 16's Placement
=============================

The clock tree stage was run on a copy of run 16's detailed placement with
run 16's corner settings (hold margin 5 ps). Figures of the stage are on
placement estimates, with the clock wires on M5. Hold cell classes are
found as in section 1, at FF on the same estimates. The stage's figures
before and after the fix are given in the following table.

============================== =========== =========== ===========
Figure, clock tree stage       Run 16      Re-stitch   Whole fix
                                           only
============================== =========== =========== ===========
Hold cells added               4,485       3,140       2,784
of them scan shift             2,003       286         197
of them SRAM inputs            1,874       2,233       1,944
of them input port             558         558         570
of them register to register   50          63          73
Setup WNS after repair (ps)    -5.3        +9.9        +8.9
Hold WNS after repair (ps)     +2.2        +2.2        +4.3
core_clk insertion, SS (ps)    396.4-474.8 n/a         396.3-466.4
core_clk skew, SS (ps)         78.4        n/a         70.1
core_clk insertion, FF (ps)    207.1-255.0 n/a         207.0-251.6
core_clk skew, FF (ps)         47.9        n/a         44.6
mgmt_clk insertion, SS (ps)    162.8-172.5 n/a         162.8-172.5
mgmt_clk insertion, FF (ps)    77.9-83.3   n/a         77.9-83.3
Leaf nets with a sink > 50 um  2           n/a         1 (52.4 um)
Worst clock pin slew, SS (ps)  83.3        n/a         37.0
HPWL after the stage (um)      547,582     n/a         508,822
============================== =========== =========== ===========

The mgmt_clk skew is 9.7 ps at SS and 5.4 ps at FF in both. Skew and
insertion delay are those of the physical check on the stage database. The
re-stitch took the scan class from 2,003 cells to 286. The SRAM class grew
without the lift, since some cells of run 16 served a shift path and an
SRAM input behind the same QN net. In the trial, 7 of the 22 SRAMs were
lifted by one level (6 counter banks and ``copy.staging_high``); the others
would have come within 10 ps of the earliest register. One split leaf net
still has its sink 52.4 um from the new buffer, at 37 ps of slew. The
scan shift simulation passed on the trial's tree stage database (11,778
flops on nine chains, the lengths as recorded).

The trial's tree stage database was taken on through the global route
stage, with run 16's corner settings again. The figures of that stage are
compared in the following table.

=============================== =========== ===========
Figure, global route stage      Run 16      Trial
=============================== =========== ===========
Setup WNS before repair (ps)    -45.9       -37.5
Setup TNS before repair (ps)    -1,952.4    -1,112.5
Hold WNS before repair (ps)     -16.9       -9.1
Hold endpoints repaired         340         219
Hold cells added                334         151
Setup WNS after repair (ps)     +0.5        -1.0
Hold WNS after repair (ps)      -6.4        +1.9
Wire length (um)                768,633     727,202
Routing usage, overflow         13.1%, 0    12.3%, 0
=============================== =========== ===========

The trial's worst setup path after repair ends at an address input of the
``banks[2]`` SRAM, behind an HB4xp67 delay cell of the tree stage (172 ps
at SS). That SRAM was not lifted.

5 Open Points
=============

* The trial stopped at global routing. Detailed routing, the routed repair,
  the hold trim and sign-off have not run with the fix, so the final hold
  cell count and the routed skew (97.0 ps at SS in run 16, against 78.4 ps
  at its tree stage) are not known.
* The input port class is unchanged. Its paths start at a minimum input
  delay of 0 from the registers' mean clock arrival, so every register
  clocked later than the mean needs delay there.
* The SRAM lift is bounded by the earliest register of the clock, so most
  SRAMs could not be lifted. The SRAM class remains the largest.
