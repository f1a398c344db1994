.. ----------------------------------------------------------------------------
.. function_fixes.rst  Staged host writes and damaged ways
.. ----------------------------------------------------------------------------

==========================================
Function Fixes: Staged Writes, Damaged Ways
==========================================

Two faults of the function were found at the ports of the closed design and
of the late change's design alike. Neither lies in the logic that the late
change touches. Both are fixed in the RTL (commit 151744a), each has a
directed testbench case that fails on the RTL before the fix, and the closed
design was laid out again from synthesis with the late change made again on
it (run 38).

1 First Write to a Staged Line
==============================

The Interface, sections 7.2 and 7.3, sends a first host write to a staged
line at once: a partial write of the incoming line to ``B_i``, and a write
of the outgoing line to ``A_i``, each marking its staged copy stale. Neither
is among the headers of section 7.4 that can wait. In the copy unit the
reservation of a pair write set both dirty marks of its pair, and the output
stage reads a dirty mark as an earlier host write in this staging. While a
pair was reserved, such a write therefore waited at the queue head until the
reservation was confirmed, which needs two write credits, and then went to
the location of a second write. Waits of 1 to about 200 cycles were seen in
swaps with host writes. The data stayed correct.

The reservation now sets no dirty mark. A host write to the reserved pair
marked in the confirm cycle itself cancels the reservation, as the
registered stale marks already did for earlier cycles, and the pair is
reserved again once its stale copy has been read again. The mark follows
``fab_req_ready``, which arrives 450 ps into the cycle, so the cancel
reaches only the copy unit's registers. The staging buffer is read in every
cycle in which the confirm could happen, and a read that the cancel makes
unused costs the response FIFO one cycle.

2 Uncorrectable Way and a Tag Below 4
=====================================

A tag ``t`` below 4 can be held only by way ``t`` (Interface, section 4.3).
Stage 4 of the lookup sent a header to its home location with poison
whenever no correct way matched and any way of the set was uncorrectable.
For a tag below 4 whose way ``t`` was correct and held another tag ``y``,
that home is fast frame ``{S, t}``, which holds page ``y``: a write of page
``t`` landed on a line of page ``y``, and a read was poisoned although the
page's location, slow page ``{y, S}``, was known. Stage 4 now poisons only
when a way that might hold the page is uncorrectable: way ``t`` for a tag
below 4, and any way for a tag of 4 or above. The Interface, section 4.4,
and the reference model state the rule that way.

3 Tests
=======

Each fault has a directed case in the testbench (commit 7d302d0). Both
fail on the RTL before the fix and pass after it, with the bench's other
runs unchanged.

- The errors run gives set 0x645 occupant 240 in way 3 and a two-bit error
  in way 1, then reads, writes in full and writes in part page 0x01e45
  (tag 3). The read must leave as ``0f0f88f0c8bb484d`` and the data must
  land in slow page ``{240, 0x645}``. A tag whose own way is damaged and a
  tag above 4 with no match must still be poisoned and sent home. The
  reference model's ``poisoned`` function holds the rule, and every header
  of every run is judged by it. Before the fix the run stopped at the
  first read: ``page 0x01e45 (tag 3 set 1605) line 27937 left with poison
  1, expected 0``.
- The model_cases run holds the fabric's write credits for 300 cycles, so
  that a pair write stays reserved, and sends a first write to every pair
  whose two copies are back: a partial write of the incoming line (case
  a), full and partial writes of the outgoing line (case b), and a partial
  write of the incoming line after its outgoing line was written and read
  again (case c). Every such header must wait 0 cycles at the queue head,
  and every case must be reached. Before the fix: ``first write to
  incoming line 769 waited 242 cycles at the queue head while its pair's
  write waited for credits``, and with ``+keep_going`` cases b and c
  waited 272 and 203 cycles.

The existing errors run looked up tag 2 of a set whose way 2 held 0x20
and whose way 3 was damaged, and expected poison. With the rule of the
Interface, section 4.4, that header goes to slow page ``{0x20, S}``
without poison, and the expectation now follows the reference model.

The bench's ten runs take 41 s of simulation together (``bench_cycles``
of the uniform run unchanged at 24,982). Sign-off's bench, coverage and
mutants passed on both designs in ``make function`` and ``make
function-eco``: mutants 28 of 30 and 18 of 20, with the four survivors of
the record Mutant Survivors of Run 16.

4 Run 38
========

Run 38 is ``make gds final-report`` of commit 151744a from an empty build
folder, on a new machine, so synthesis and every stage ran again. The flow
is release 1.1's (the record Release 1.1). Run 39 is ``make signoff
SIGNOFF_ARGS=--record`` of commit 7ba1ae3 on run 38's build folder, in
which no flow stage ran again.

The flow's figures at each stage, SS setup and FF hold in ps:

==================  =========  ========  ==================================
Stage               Setup SS   Hold FF   Note
==================  =========  ========  ==================================
Detailed placement  +5.2       n/a       ideal clocks
Clock tree          -2.9       +5.9      1,251 hold cells
Global route        -11.2      +4.2      no overflow, 76 hold cells
Route repair        +0.1       +8.1      0 markers, 58 hold cells
Hold trim           +5.6       +8.1      1 setup and 11 loop Vt swaps
==================  =========  ========  ==================================

The worst setup paths at global route were the copy read data inputs,
through three ``HB4xp67`` of hold repair to the response FIFO; the hold
trim stage ends at +5.6 ps at SS, +22.8 ps of hold at SS and +14.4 ps at
TT. From ``fab_req_ready`` the worst final path at SS, on the
own check's extraction, ends at a stale mark with +51.6 ps. The new cancel
reaches ``write_phase`` with +63.9 ps and ``write_credits`` with +74.3 ps.

The own checks of run 39 on the closed design, against run 30
(release 1.0.1) and run 37 (the same flow on the RTL before the fix):

==================================  ==============  ==============  ==============
Figure                              Run 30          Run 37 (flow)   Run 38
==================================  ==============  ==============  ==============
Hold cells, total (FF)              4,038           1,247           1,385
Hold cells, SRAM inputs             2,799           1               3
Hold cells, input ports             754             768             961
Register skew SS, FF                71.3, 49.2 ps   59.8, 42.6 ps   66.0, 35.9 ps
Insertion, SS                       362.8 to 446.7  274.1 to 438.9  279.9 to 445.5
SRAMs within their window           0 of 22         22 of 22        19 of 22
SLVT share                          6.5%            6.3%            7.1%
==================================  ==============  ==============  ==============

Three SRAMs end outside their planned window at FF in the own physical
check: ``copy.staging_high`` at -41.0 ps against -55 +/- 10, and banks 3
and 5 at -9.9 and -7.8 ps against -25 +/- 10. The tree stage had left
them at -46.8, -18.9 and -16.8 ps on placement parasitics. All three hang
behind one of the stage's ``BUFx4`` delay pads (``clkbuf_sram_pad_*``),
which it adds to an SRAM more than half a window early, and every padded
SRAM came out 6 to 9 ps later after routing than the stage had estimated
(the four remap ways too, at -10.2 to -15.7 ps, inside their window). A
pad delays its SRAM by 14 to 20 ps at FF on run 38's extraction, so
without their pads the three would sit at about -30, -27 and -60 ps,
inside their windows. The fix, not made in this run, is either an ECO on
the routed database that takes these pads out, or a tree stage that keeps
a pad only where the SRAM ends nearer its plan with the routing's drift
allowed for.

5 Sign-off, Run 39
==================

Run 39 gave ``SIGNOFF PASS`` for the closed design (28 checks passed;
frozen, antenna, rebuilt, levels and faults not applicable, and record
written, not compared) and ``SIGNOFF FAIL`` for the late change's design
on ``electrical`` alone (28 passed). The figures of both, against release
1.0.1's, are the README's. The flow's final report is within 1.0 ps of
sign-off at every corner for the closed design and within 0.2 ps for the
ECO.

The ECO's miss is four pins at 320.6 ps of slew at SS, against 320 ps::

    fail slew/func/SS: 4 pins over; worst _127840_/A 0.3206 ns (at most 0.32),
         _127965_/B 0.3206 ns (at most 0.32)

All four hang on ``net5425``, the output of the ``BUFx2`` ``place5426``
of the closed design. The closed design gives it 12 connections and the
ECO's bank logic adds about 32 more. The ECO stage places and routes the
new gates but neither buffers their loads on an existing net nor checks
slew, and its final report reads timing only. The fix is a buffer of the
ECO's own for the new loads of any closed net, which adds cells without
resizing or moving any, so that ``frozen`` still holds.

The own steps of ``make signoff`` passed but the physical targets, at
both levels: scan shift, reset simulation, floorplan targets, bad inputs,
views (SS, TT and FF within 0.99, 0.93 and 0.92 ps of flat timing on 1,347
ports) and the bank loop (64.1 ps worst of 32 figures, channels 19.4 to
40.2%). The ECO's physical check gives 99.7 ps of register skew at SS
against 66.0 ps for the closed design, inside the 100 ps bar.

6 SRAM Clock Pads Taken Out
===========================

``flow/sram_pad_eco.tcl`` (now the stage script ``flow/pad_eco.tcl``)
takes the delay pads of named SRAMs out of a routed database: each SRAM's clock buffer is connected to the pad's input
net, the pad and its net are removed, and the touched nets are routed
again incrementally. It was run on run 38's hold trim database
(``5_4_route_eco.odb``) for ``copy.staging_high`` and banks 3 and 5, at
two threads beside run 39, outside the flow. Detailed routing ended with
0 violations after 63 minutes, most of it in pin access and track
assignment over the whole block. The own physical check on its database:

==========================  ========  ============  ============
SRAM (offset at FF)         Plan      Run 38        Pads removed
==========================  ========  ============  ============
``copy.staging_high``       -55 ps    -41.0 ps      -51.0 ps
``banks[3]``                -25 ps    -9.9 ps       -25.5 ps
``banks[5]``                -25 ps    -7.8 ps       -21.4 ps
Register skew, SS and FF    70, 45    66.0, 35.9    65.4, 36.3
==========================  ========  ============  ============

``physical check: PASS`` with all 22 SRAMs in their windows. Timed with
the flow's extraction and its final report (``report_corners``), the
database gives setup +5.3 ps at SS (run 38's hold trim stage: +5.6 ps),
hold +8.1 ps at FF, +22.8 ps at SS and +14.4 ps at TT. It has no fill in
the three gaps and no GDS, and it was not signed off.

7 Pad Stage and ECO Reset Buffers, Run 40
=========================================

The pad removal of section 6 is now stage ``5_5_pad_eco`` of the flow
(commit 038f7a6), between the hold trim and the final stage. Its script
names the three SRAMs and stops on a name that has no pad. Run 40 is
``make gds final-report`` of that commit on run 38's build folder, so only
the new stage, fill, GDS and the final report ran again. Detailed routing
of the change went from 19 markers to 0 in two iterations, 20 minutes at
eight threads. The flow's figures and the own physical check's SRAM
offsets and register skew equal the trial's (section 6). Commit bd677a2
changes only a comment of the stage's script, so the stage ran again on
run 40's folder: its database had the same SHA-256 as run 40's
(``6a57d793...``), and the content stamps left the final stage, the GDS
and both designs' sign-off inputs as they were.

=====================  =========  =========  =========
Figure (flow)          Run 38     Trial      Run 40
=====================  =========  =========  =========
Setup at SS            +5.6 ps    +5.3 ps    +5.3 ps
Hold at SS, FF, TT     +22.8,     +22.8,     +22.8,
                       +8.1,      +8.1,      +8.1,
                       +14.4 ps   +14.4 ps   +14.4 ps
Standard cells         77,152     77,149     77,149
=====================  =========  =========  =========

In the ECO stage each bank's reset now comes through a ``BUFx3`` of its
own on the nearest true copy of the reset (commit 7b9018f), so that a net
of the closed design gains one load a bank instead of eight. In run 39
four banks shared the copy on ``net5425``. A trial of the edit alone
(``ECO_ROUTE=0``) on run 38's final database left no closed net with more
than 8 new loads, all of those on ``BUFx16f`` nets, and the change adds 16
cells: 643 in all, 0.83% touched.

8 Sign-off, Run 41
==================

Run 41 is ``make signoff SIGNOFF_ARGS=--record`` of commit 7b9018f on run
40's build folder, in which no closed-design stage ran again and the late
change was made again on the new final database. Both designs gave
``SIGNOFF PASS``: the closed design with 28 checks passed (frozen,
antenna, rebuilt, levels and faults not applicable, record written, not
compared), the late change's with 29 (the same but frozen, which
passed). ``make signoff`` ended with 19 of 19 steps passed, every own
step at both levels among them, in 2 h 31 min.

==============================  ==================  ==================  ==================
Figure (sign-off)               Closed, run 39      Closed, run 41      ECO, run 41
==============================  ==================  ==================  ==================
Setup at SS                     +5.7 ps             +5.1 ps             +5.2 ps
Hold at SS, FF, TT              +22.8, +7.1,        +22.8, +7.0,        +21.8, +8.1,
                                +14.4 ps            +14.4 ps            +13.5 ps
Worst slew at SS                282.6 ps            282.6 ps            283.0 ps
Power, clock group (TT)         117.1, 4.21 mW      117.1, 4.21 mW      116.4 mW
IR drop VDD, VSS                2.62, 1.94%         2.62, 1.94%         2.60, 1.92%
SRAMs within their window       19 of 22            22 of 22            22 of 22
Register skew SS, FF            66.0, 35.9 ps       65.4, 36.3 ps       99.0, 49.9 ps
==============================  ==================  ==================  ==================

The worst setup path at SS in run 41 is the copy read data input
``copy_rd_rsp_data[312]`` into the response FIFO at both levels. The
late change's own physical check reads 99.0 ps of register skew at SS
against the 100 ps bar, as before with its new flops on their
neighbours' leaves. The bank loop check gives 64.1 ps worst of 32 figures
for the closed design and 31.0 ps at the late change's 0 ps bar, and the
views of both designs are within 0.99, 0.92 and 0.91 ps of flat timing at
SS, TT and FF. The hold repair cells are run 38's 1,385, since the pad
stage adds none.

9 Not Done
==========

- No release run was made. Run 41 ran with ``--record`` on a build folder
  whose synthesis and stages up to the hold trim are run 38's, so no run
  has yet shown that a release run from an empty folder gives the figures
  of ``runs/signoff.csv`` for commit 7b9018f.
- The tree stage still pads early SRAMs on placement parasitics. The pad
  stage takes out the pads of three named SRAMs, which suits this
  placement only, and remap ways 2 and 3 end 0.3 ps inside the late edge
  of their window.
- The late change's register skew is 99.0 ps at SS against the 100 ps bar.
