.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1, clock tree and hold recovery
.. ----------------------------------------------------------------------------

==============================================
Release 1.1: Clock Tree and Hold Recovery
==============================================

Release 1.0.1 (run 30, commit 158071e) signs off both designs, but its
clock tree and hold repair took the block's margin. Run 30 carries 4,038
hold repair cells on 81,344 instances, 2,799 of them at SRAM inputs, every
level of its tree is a ``BUFx12``, core_clk skew over the registers and
SRAMs is 83.9 ps at SS, and the worst setup path, +2.5 ps at SS, runs
through two delay cells into ``copy.staging_low``. Release 1.1 plans each
SRAM's clock arrival from its paths, sizes the tree by load, and makes the
tree stage repeat. The function does not change.

Run 34 is a set of trials of the tree stage alone on run 30's detailed
placement (34a to 34k, scratch scripts outside the repository except where
a commit is named). Run 35 is the flow from run 30's build folder to the
final database in a clean clone. Run 36 is the repeatability test of
section 4.

1 SRAM Clock Arrival
====================

1.1 Measurements
----------------

Run 30's final database was timed with sign-off's SS and FF parasitics.
For each SRAM, the offset is its clock pin's early arrival at FF less the
median early arrival of the registers that launch the shortest path into
each of its inputs. The hold and setup figures of the inputs are given as
reported and with the delay of the hold cells on the path taken out, which
is what the SRAM would see without repair. The following table gives each
group's range.

============== ========== ============= ============== ============== ==============
SRAM group     Offset FF  Hold cells    Hold FF,       Setup SS,      Setup SS,
               (ps)       (make hold-   no cells,      no cells,      outputs (ps)
                          classes)      worst (ps)     worst (ps)
============== ========== ============= ============== ============== ==============
Remap ways     +10        0 to 10       -8.3 to +9.2   204.7 to 210.2 90.0 to 133.6
Counter banks  +3 to +15  39 to 87      -27.1 to -2.4  169.0 to 252.4 35.8 to 66.5
Staging        +29, +39   767, 876      -87.7, -77.7   157.9, 125.7   613.9, 600.3
============== ========== ============= ============== ============== ==============

Every SRAM was clocked after the registers that launch into it, so almost
every input pin took a delay cell against the abstract model's 50 ps hold.
At an offset of 0 the worst input of each group would have -48.7 ps
(staging), -12.3 ps (banks) and +1.7 ps (ways) of hold at FF, so the
offsets that keep the 7 ps repair margin without cells are -56, -19 and
-5 ps. The register tree's delays at SS are 1.78 times those at FF (median
register arrival 370 and 208 ps), so an offset costs the inputs 1.8 times
its FF value in setup at SS, against three to four times for a delay cell.
The plan (the specification, section 12.5) takes -20 ps for the ways, -25
ps for the banks and -55 ps for the staging SRAMs, each within 10 ps.

1.2 Tree Stage
--------------

Release 1.0.1 hung each SRAM's buffer on the net above its nearest leaf
and lifted it up to two levels while it stayed 40 ps after the earliest
register at SS and FF. The tree stage now finds, for each SRAM, the
registers that launch the shortest path into each of its inputs, and
climbs the SRAM's buffer up the tree until its offset reaches the plan.
The trials of run 34 found the faults of the first forms of the step:

- 34a chose the level from the arrivals predicted before any move.
  ``copy.staging_high`` landed at -100.5 ps against its -60 ps plan,
  because the wire from a net near the root to the SRAM was not in the
  prediction. The step now climbs one level at a time between estimates.
- 34b let a bank SRAM's buffer climb onto its clock gate's output. The
  buffer's wire then loaded the gate, and the whole ``banks[13]`` subtree
  arrived about 50 ps later at FF (its registers at 668 ps at SS against
  413 ps for the promotion unit). The worst setup path of the stage was
  -190.8 ps before repair and -11.6 ps after. The climb now stops at the
  first net below a clock gate.
- 34c moved the buffer beside the driver of the net it climbed to. The
  buffer then drove the long wire to the SRAM itself, and the banks came
  out 1 to 35 ps late. The buffer stays beside the SRAM.
- 34d, with the gate bound, reached -18 to -31 ps on the banks against
  the -35 ps first planned, since a bank SRAM can climb no higher than
  its subtree's first net. The stage added 779 hold cells and ended at
  +5.7 ps of setup at SS. The banks' plan became -25 ps and the staging
  SRAMs' -55 ps.
- 34f (commit ce931c4) took the launching registers' median once, before
  the climb. A climb loads the nets above those registers, so the offsets
  measured afresh at the end were about 5 ps later than the step had
  seen, and three SRAMs ended outside their windows. The registers are
  now found once and their arrivals read at every step (34g).
- 34g and 34h climbed only the SRAMs that had moved in the round before.
  A later climb of a staging SRAM loaded the nets above the ways, and
  ``remap.way_ram[2]`` and ``[3]`` ended at -1 ps against their plan of
  -20 ps. Every SRAM is now looked at in each round (34i).

The levels near the root are 20 to 40 ps apart at FF, so an SRAM that ends
more than half its window early takes up to four ``BUFx4`` delay buffers
ahead of its own, and each SRAM still outside its window then takes the
size of its buffer, from ``BUFx4`` to ``BUFx16f``, that brings it nearest
the plan. In 34i (commit 9b6037e) every SRAM ended within its window::

   SRAM clock copy.staging_high.macro on clknet_sram_pad_19151: 190.5 ps at FF (plan -55, reached -51.4), 350.3 ps at SS
   SRAM clock copy.staging_low.macro on clknet_sram_pad_29152: 191.1 ps at FF (plan -55, reached -50.2), 351.1 ps at SS
   SRAM clock remap.way_ram\[2\].ram.macro on clknet_2_1_0_core_clk_regs: 220.0 ps at FF (plan -20, reached -19.6), 405.9 ps at SS
   SRAM clock banks\[1\].counters.ram.macro on clknet_0_banks\[1\].counters.bank_clk: 211.2 ps at FF (plan -25, reached -29.9), 398.8 ps at SS

The banks ended at -16.5 to -29.9 ps, the ways at -19.6 to -22.8 ps and
the staging SRAMs at -51.4 and -50.2 ps. The stage added 329 hold cells,
against 3,684 in run 30's tree stage.

2 Tree Structure
================

The tree builder was given a list of buffer sizes and a cluster bound in
place of one ``BUFx12``. Trials A to L of run 34 built the tree alone on
run 30's detailed placement, with the SRAM pins off the tree, and read
the register arrivals and the clock group of ``report_power`` at FF with
default activity (an estimate, only for comparing trees). The following
table gives the results. Sizes are ``BUFx4``, ``BUFx6f``, ``BUFx8`` and
``BUFx12``, and the clusters are the bound on registers per leaf and on
the leaf's diameter.

=====  ==================  ===================  ========  =========  =========  =========  ===========
Trial  Buffers offered     Clusters             Buffers   Area       Skew SS    Skew FF    Clock group
                                                          (um2)      (ps)       (ps)       (mW, est.)
=====  ==================  ===================  ========  =========  =========  =========  ===========
A      ``BUFx12``          builder's own        1,301     303.4      72.4       54.4       19.5
B      four sizes          builder's own        1,636     297.4      132.4      73.9       n/a
C      four sizes          24 within 30 um      660       122.8      100.8      61.8       10.4
E      four sizes          16 within 20 um      931       170.8      116.8      63.3       12.2
G      ``BUFx12``          24 within 30 um      661       154.1      102.5      62.8       12.0
I      ``BUFx12``          16 within 50 um      905       211.1      70.6       56.4       14.4
K      ``BUFx12``          30 within 50 um      537       125.2      106.3      80.6       10.8
L      four sizes          16 within 50 um      905       166.2      64.9       51.8       11.8
=====  ==================  ===================  ========  =========  =========  =========  ===========

Trial A is release 1.0.1's tree. Trials D and F (C with ``-balance_levels``,
which this release of the builder ignores, and C with ``BUFx8`` and
``BUFx12`` only) gave C's tree. Wherever ``BUFx8`` was offered, the builder
took it for the leaves and ``BUFx12`` above them, and never used the
smaller sizes. The sizes lower the power at the same clusters (C against
G), while the clusters set the skew: 24 or 30 registers a leaf widened it
by 30 to 50 ps whatever the sizes. Trial L is the tree of release 1.1
(commit 58ff712). It halves the buffer area and takes about 40% off the
clock group's estimate, with less skew than release 1.0.1's tree.

The skew of the larger clusters was traced on trial 34d's database (C's
clusters). The ungated registers' leaf nets spread over 50 ps at FF (221.5
to 271.4 ps), and the latest leaves sit far from the buffer of the level
above them, which the builder places on its geometric tree over the sink
region. ``clkbuf_leaf_25`` lies 104 um from ``clkbuf_4_14__f`` and
``clkbuf_leaf_55`` 86 um from ``clkbuf_4_7__f``, against 4 um for the early
``clkbuf_leaf_100``. The gated bank subtrees added another 45 ps between
banks (``banks[8]`` at 223 to 226 ps, ``banks[13]`` at 258 to 270 ps).
Trial 34e sized each leaf buffer down when its registers were more than
6 ps early against the median and up when late, one size a pass. The
first pass widened the spread over the leaves from 64.9 ps, because the
latest leaves are late by their wire, not their buffer, and an upsized
leaf loads the net above its neighbours. The pass was undone and is not
in the stage.

``make clock-report`` read the whole tree stage, SRAM buffers and repair
included, on placement estimates, for run 30, for commit 58ff712 (trial
34k, the tree of run 37) and for trial 34j, which hangs each SRAM buffer
more than 40 um from its tap through a ``BUFx12`` placed beside the tap's
driver (a scratch copy of the stage, not committed). The following table
gives the figures over every core_clk register.

=================  ==========  =========  =========  =========  ============  ===========
Tree stage         Cells       Area       Skew SS    Skew FF    Latest, SS    Clock group
                                (um2)      (ps)       (ps)       (ps)          (mW, est.)
=================  ==========  =========  =========  =========  ============  ===========
Run 30             2,297       389.3      71.8       53.5       473.9         14.90
58ff712 (34k)      980         179.6      78.9       55.7       491.8         9.56
Stub (34j)         991         183.3      70.4       53.7       478.9         9.69
=================  ==========  =========  =========  =========  ============  ===========

The cells count every buffer and inverter of the tree, the builder's dummy
loads included: the builder put 988 dummy loads into run 30's tree and 59
into the new one, whose clusters are fuller. On
the whole stage the new tree loses about 7 ps of skew against trial L's
tree alone: the SRAM buffers that climb near the root load the trunk with
their wires. The stub takes most of that back, and is the next step for
the skew (section 6).

Run 35 took C's tree (commit 9b6037e) through global routing and was
stopped in detailed routing when trial L was read. Its figures are in
section 5 beside those of run 37, which takes L's tree (commit 58ff712)
to the final database.

3 Setup Margin
==============

The 20 worst setup paths of run 30 at SS were read on sign-off's
parasitics (5 of them in sign-off's own report, all 20 in a session on
the same files, which gave the same 5 slacks). Eighteen run from
``copy.response_head[1]`` through the 3:1 write-data multiplexer into a
staging SRAM's ``wd_in``, at +2.5 to +13.9 ps. Each carries one or two
``HB4xp67`` delay cells between the multiplexer's ``OAI22`` and the SRAM
pin, which cost 113 to 120 ps at SS each::

   _073618_/Y (OAI22x1_ASAP7_75t_R)      0.0549    0.9961 v
   hold9911/Y (HB4xp67_ASAP7_75t_R)      0.1249    1.1210 v
   place4942/Y (BUFx2_ASAP7_75t_L)       0.0397    1.1607 v
   hold9912/Y (HB4xp67_ASAP7_75t_R)      0.1772    1.3379 v
   copy.staging_low.macro/wd_in[99]      0.0041    1.3420 v

The cells fix the data legs of the multiplexer, whose response entry
registers are one or two cells from the pin (-53.8 to -2.6 ps of hold at
FF without them),
but sit on the segment it shares with the select, so every select path
pays them. The select itself reaches 517 loads through 17 buffers, 293
ps on the worst path. The other two of the 20 run from
``output_stage.head_valid`` through twelve cells of redirect logic into
``head_host_line[32]`` and ``[27]`` at +11.6 and +12.3 ps, with
``head_valid`` reaching 190 loads.

The staging offset of section 1 removes the cause of the eighteen: with
the SRAM clocked 50 ps before its response entries at FF, the data legs
meet hold without cells, and the select path keeps the 126 to 158 ps it
had without them less the offset's cost. The redirect paths were left to
the flow's repair; no RTL was changed.

4 The Layout Repeats
====================

The placement and tree stages now save their database unmirrored, and
``optimize_mirroring`` runs on the saved file in a session of its own
(``flow/mirror.tcl``), as run 33 found that the pass repeats when read
from a file. Run 36 ran the tree stage and the pass twice on run 30's detailed
placement at eight threads, in two folders at the same time, on commit
ce931c4, while the first start of run 35 ran the same stage from the make
flow on a placement made again by the new mirroring stage. The three
databases are the same byte for byte, before and after the pass
(``Mirrored 33264 instances`` in each). The same held for commit 9b6037e, once
in run 35 and once in a folder of its own, and for commit 58ff712, the
tree of release 1.1, once in run 37 and once beside it::

   d4688bd27d45762eafd6441bab865517  run35/flow/4_1_clock_tree.odb
   d4688bd27d45762eafd6441bab865517  t8/4_1_clock_tree.odb
   55fafe31422d1bbec8f173aa1c994297  run37/flow/4_1_clock_tree.odb
   55fafe31422d1bbec8f173aa1c994297  t9/4_1_clock_tree.odb

The databases before the pass agree in each pair as well. The second half
of the target, a release run whose sign-off figures equal those of the run
that wrote ``runs/signoff.csv`` for the same commit, needs the release run
and is open.

Run 35's detailed placement, made again with the new mirroring stage, is
the same file as run 30's.

5 Results
=========

Run 37 is ``make final`` of commit 58ff712 in a clean clone whose build
folder is a copy of run 30's: synthesis ran again and gave the same
database, the floorplan and global placement were current, and detailed
placement ran again with the new mirroring stage and gave run 30's file.
Its figures are the flow's, with the flow's extraction at the final stage,
and were read with ``make hold-classes``, ``make clock-report`` and ``make
check-physical`` in that clone. Sign-off was not run on it. Run 35 gives
the global route stage of C's tree for comparison.

The following table gives run 37's figures against run 30's. Run 30's
come from sign-off where so marked, else from ``make clock-report`` and
``make hold-classes`` on its final database with sign-off's parasitics.

==================================  ==================  ==================
Figure                              Run 30              Run 37 (flow)
==================================  ==================  ==================
Hold cells, total                   4,038               1,247
Hold cells, SRAM inputs             2,799               1
Hold cells, input ports             754                 768
Hold cells, scan shift              247                 247
Hold cells, register to register    238                 231
Setup at SS                         +2.5 ps (sign-off)  +6.0 ps
Hold at SS, FF, TT                  +13.1, +7.6, +12.2  +7.1, +7.9, +9.8
Register skew SS, FF                71.3, 49.2 ps       59.8, 42.6 ps
Insertion, SS                       362.8 to 446.7 ps   274.1 to 438.9 ps
SRAMs within their window           0 of 22             22 of 22
Clock tree cells, area              2,297, 389.3 um2    980, 179.6 um2
Clock group, estimate               14.70 mW            9.28 mW
Standard-cell area                  11,527.5 um2        11,371 um2
==================================  ==================  ==================

Run 37's physical check passed every line (``physical check: PASS``),
staging SRAMs at -55.5 and -56.2 ps and banks at -15.7 to -29 ps at FF.
The hold cells by stage were 1,151 at the tree stage, 57 at global
routing and 39 in the routed repair. Run 35, with C's tree, had added 801
by global routing. Sign-off, the bank loop check and the power check
were not run on run 37, so its setup, hold and power are the flow's.

6 Not Done
==========

Release 1.1 is not finished. The following were not done or not met in
this work, and each stays open:

- No release run was made, so neither design was signed off with the new
  tree, ``runs/signoff.csv`` was not renewed, and the README's main table
  stays release 1.0.1's. The late change was not made again on the new
  closed database, so the ECO's figures are not known.
- Sign-off's power check did not run on the new layout, so the clock
  network's power against run 30's 6.66 mW (sign-off's clock group, TT,
  uniform workload) is known only by ``report_power`` estimates with
  default activity. Total power and the bank loop check, which reads
  sign-off's parasitics, were not run either.
- The register skew and SRAM windows of section 5 are the flow's and own
  check's figures; trial 34j's stub, which takes back part of the trunk
  load of the climbed SRAM buffers, was not routed.
- Design review findings C1 to C3 are open: the bank SRAMs have no level
  left to climb, the tree stage and the physical check take the
  launching registers' median in two ways, and the stage does not stop
  on an SRAM outside its window or on the tree's bars.
- The tree's derivation in the specification covers the leaf load only.
  Cluster size was chosen from the trials of section 2, not derived from
  each region's sink density, and the clock gates' subtrees are balanced
  by the tree builder, not by a step of the project's own.
- The picture was not redrawn.
