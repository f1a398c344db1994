.. ----------------------------------------------------------------------------
.. late_change.rst  The late change as an ECO on run 18
.. ----------------------------------------------------------------------------

==================================
Late Change: ECO on Run 18
==================================

The late change gates each counter bank's mismatch decrement with bit 0 of
an 8-bit LFSR (specification, section 15). ``make eco`` took it onto run
18's final database in the ``eco_layout`` step of run 18's ``make
signoff``, and ``signoff/tiering_engine_eco.toml`` signed it off in the
same run and in run 19. The stage and its trials are described in the
record ECO Trial: Decrement Gate. This record gives what the stage did on
the closed database and what sign-off read.

1 Edit
======

The stage found ``op_apply``, ``decrement_enable`` and the hook buffer of
each bank by name, copied the cut netlist of the change into the bank,
moved the loads of ``decrement_enable`` onto the new gate's output,
placed the new cells beside the bank's loop with every other cell fixed,
put the eight new flops of each bank into the scan chain of a neighbour
and routed the touched nets. Its log lines per bank are of this form::

  eco: bank 0, 8 flops, 29 gates, 5 loads moved, chain 6 ahead of banks\[0\].counters.query_slot_held\[1\]$_DFFE_PP_
  ...
  eco: 588 cells added, 83 loads moved
  eco: 3323 fill cells give way to new cells, 34220 put back
  eco: new cells placed at most 5.2 um from their anchor
  eco: 680 nets to route again

Each bank took 26 to 30 gates. Detailed routing of the touched nets on
the whole die went from 1,285 violations after the first pass to 389,
348, 13, 3 and 0 in six iterations of about ten minutes each. The Vt trim
on the ECO's own extraction found setup at -0.5 ps at SS and took one
swap, which left +1.9 ps. Hold was not touched and stayed at +7.8 ps at
FF.

2 Sign-off
==========

Sign-off of run 18 passed 28 checks of ``tiering_engine-eco`` and failed
``rtl`` on the array names that the record Third Pass: Closure for the
Late Change describes (section 4.3). The frozen layout and the goal on touched instances read
as follows::

  PASS  frozen       5 of 5 items passed
        ports, pins, pin_order, outline, placement: 0 changes
  PASS  goals        7 of 7 items passed
        eco_touched_pct pass 0.72752 (at most 2)

The ECO's figures are listed in the following table beside the closed
design's.

================================= ================= =================
Figure (run 18, sign-off)         Closed            ECO
================================= ================= =================
Setup at SS                       +4.7 ps           +1.9 ps
Hold at SS, FF, TT                +18.3, +7.8,      +18.4, +7.8,
                                  +14.0 ps          +14.0 ps
Standard cells placed             80,822            81,410
Cells added, removed, resized,    n/a               588, 0, 0, 0
moved
Nets routed again                 n/a               882
``logic_cells``                   68,849            69,407
Registers                         12,137            12,265
Cell area                         11,474 um2        11,562 um2
Power (uniform, TT)               119.5 mW          118.8 mW
IR drop (VDD)                     2.62%             2.60%
core_clk skew (sign-off figure)   91.9 ps           92.1 ps
Bench runs                        14 of 14          15 of 15
Line and branch coverage          99.6%, 99.3%      99.6%, 99.5%
Mutants, all and control          28 of 30,         28 of 30,
                                  18 of 20          18 of 20
================================= ================= =================

The touched share is 588 of 80,822 standard cells of the closed database,
filler and tap cells not counted, with no cell of the closed design
removed, resized or moved. Sign-off counts 882 nets routed again against
the stage's 680, since a net that lost its wire to a fill cell or to the
new cells' access points is routed again too.

3 Run 19
========

Run 19 signed the ECO off with the release bars (``SIGNOFF PASS
tiering_engine-eco: 30 passed``) and ran its own checks. The scan shift
simulation (12,258 flops on nine chains), the reset simulation and the
physical targets (SLVT 6.1%, core_clk skew 94.3 ps at SS and 59.6 ps at
FF) passed. The floorplan targets failed on the balance of the chains
(1,504 to 1,537 flops), and the bank loop step failed at the 60 ps bar
that the gate was given to take (29.2 ps worst). The record Third Pass:
Closure for the Late Change, section 5, gives the cause of each and the 0 ps bar that the ECO
level now applies.

4 Run 20: Balanced Chains
=========================

Run 20 is ``make eco`` of the later commits on a copy of run 18's build
folder, with the closed stages taken as they stood, followed by the ECO
level's sign-off and own checks.

The closed flow stitches every flop in one order by place and cuts that
order into the eight core chains, so that the last flop of chain k lies
beside the first flop of chain k+1 (within 1 to 13 um on run 18). The
stage now moves the first flops of chain k+1 to the end of chain k,
boundary by boundary, with three pin changes at each boundary, and
writes the chain report by walking the chains::

  eco: core chains after the banks' flops: 1504 1505 1505 1529 1521 1529 1537 1537, moves between neighbours: 16 32 48 40 40 32 16
  eco: 16 flops from the start of chain 1 (translate.stage3_header\[17\]$_DFFE_PP_ on) to the end of chain 0
  ...

The first routing of this (commit 86d578e) joined the last flop of each
chain directly to the flop moved behind it. Those two flops sit on
different leaves of the tree, and three of the seven joins missed hold at
FF in the flow's final report::

  output_stage.queue_host_line[2][22]$_DFFE_PP_/SI   -16.67 (VIOLATED)
  translate.stage3_header[17]$_DFFE_PP_/SI           -8.45 (VIOLATED)
  banks[9].counters.queue_entry[3][12]$_DFFE_PP_/SI  -7.07 (VIOLATED)

Commit 256e2a0 puts an HB4xp67 delay cell, placed beside the first flop,
on each join (34 to 48 ps at FF at these loads by the Liberty table; an
HB2xp67 would have left about 3 ps on the worst join). The final report
then read +2.0 ps of setup at SS and +7.7 ps of hold at FF. Sign-off of
that database, run with ``--only`` on the layout and timing checks,
passed ``placement``, ``lvs``, ``electrical``, ``corners`` and ``slack``
and failed ``parasitics``::

  fail SS: 7 of 82800 loaded nets have no or partial parasitics (unrouted or open?): eco_chain0_hold, eco_chain1_hold, ...

Both SPEF files held the full RC network of those nets; each net had the
name of its delay cell, which Verilog's single name space per module does
not allow. Commit b5481ad names the nets ``eco_chainK_delayed``.

With that commit the flow's final report of the ECO read +2.0 ps of setup
at SS and +7.7, +10.8 and +10.2 ps of hold at FF, SS and TT. The scan
shift simulation of its database passed (12,258 flops, core chains of
1,520 and 1,521 flops, every bit shifted out as loaded), and so did the
floorplan targets (``core chains balanced: 1520 1521 1521 1521 1521 1521
1521 1521 91``).

5 Run 21: ECO Level of the Release Run
======================================

Run 21 rebuilt the closed design from an empty build folder to run 18's
netlist and took the ECO of commit b5481ad onto it, with the same final
report as run 20. Its sign-off of the ECO passed ``frozen``, ``lvs``,
``parasitics``, ``slack`` and eleven other checks, and failed ``equiv``::

  FAIL  equiv        5 of 6 items passed, 772 s
        fail registers: 1 of 12281 registers' next states differ from the synthesised netlist: sorter.window_entry[21]

On chain 0 the path from the last flop (``sorter.entry[51]``) to
``scan_out[0]`` starts at the buffer ``load_slew9016``, whose output also
feeds the function, and the stage had moved that buffer's input to the
moved flops. The function then read the wrong flop. The other six chains
leave their last flop through buffers that feed nothing else. Commit
4253362 keeps the pin just after the first net that has a load besides
the path (``wire9015`` on chain 0), and the log names it. Run 21's ECO
level was stopped there; its closed level went on.

6 Run 22: the Fixed ECO
=======================

Run 22 is ``make eco`` of commit 4253362 on the copy of run 18's build
folder, with the same final report (+2.0 ps setup at SS, +7.7 ps hold at
FF), then ``signoff run signoff/tiering_engine_eco.toml --only`` on 22
checks, the scan shift simulation, the floorplan targets and the bank
loop at 0 ps.

Sign-off passed 20 of the 22 checks with none failed when this record was
written; ``routing`` and ``goals`` were still running::

  PASS  equiv        6 of 6 items passed, 248 s
  PASS  frozen       5 of 5 items passed, 494 s
  PASS  lvs          7 of 7 items passed, 842 s
  PASS  parasitics   3 of 3 items passed, 1262 s
  PASS  slack        36 of 36 items passed, 1268 s
  PASS  rtl          7 of 7 items passed, 1529 s
  PASS  drc          3 of 3 items passed, 2480 s

The others that passed are ``lock``, ``size``, ``structure``,
``placement``, ``crossings``, ``grid``, ``electrical``, ``corners``,
``constrained``, ``exceptions``, ``clocks``, ``sdc`` and ``macros``.
The ECO adds 595 cells (588 for the banks and the seven join delay
cells), 0.74% of the closed design's 80,822 standard cells, with none
removed, resized or moved. The scan shift simulation passed (core chains
of 1,520 and 1,521 flops), as did the floorplan targets, the physical
targets (SLVT 6.1%, core_clk skew 94.4 ps at SS and 59.7 ps at FF over
12,192 pins in both modes) and the bank loop at 0 ps (28.9 ps worst, the
held word of bank 8; channels 17.9 to 42.5%).

The run of ``routing`` and ``goals`` was ended with the session before
they finished. On the same database, sign-off was then run with
``--only`` on the ten checks that run 22 had not finished or left out,
and ``make views-eco`` and ``make check-views-eco`` were run::

  PASS  design       14 of 14 items passed, 48 s
  PASS  bench        15 of 15 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 162 s
  PASS  power        4 of 4 items passed, 910 s
  PASS  gatesim      22 of 22 items passed, 1469 s
  PASS  mutants      2 of 2 items passed, 1772 s
  PASS  ir           2 of 2 items passed, 1855 s
  PASS  routing      6 of 6 items passed, 2035 s
  ERROR goals        4 of 6 items passed, 0 s
        error die_area_um2: this run measured no figure die_area_um2; ...
        error eco_touched_pct: this run measured no figure cells_added; ...
  PASS  record       8 of 8 items passed, 0 s

``goals`` judges figures that ``placement`` and ``frozen`` measure, which
this run left out, so its two errors say only that the run was partial;
the goal on touched instances was not judged on the fixed ECO by either
run. The power figure is 118.8 mW. The ECO's views were built and their
check passed (1,347 ports within 0.97, 0.94 and 0.92 ps of the flat
timing at SS, TT and FF).


7 Run 23: the Release Run
=========================

Run 23 is ``make signoff`` with ``SIGNOFF_ARGS=--release`` from an empty
build folder on a clean clone of commit f31b465, which carries the ECO
stage of commit 4253362; the clone stayed on that commit throughout. The
closed flow reached GDS in 2 h 21 min with run 18's netlist, and ``make
eco`` wrote the same ECO netlist as run 22 in 51 min, with the same final
report (+2.0 ps of setup at SS; hold +10.8, +7.7 and +10.2 ps at SS, FF
and TT). Sign-off of the two levels, run side by side::

  SIGNOFF PASS tiering_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tiering_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's sign-off figures are +2.0 ps of setup at SS and +10.4, +7.7 and
+10.6 ps of hold at SS, FF and TT, within 0.4 ps of the flow's final
report. ``frozen`` found no change to ports, pins, pin order, outline or
placement, 595 cells added, none removed, resized or moved, and 918 nets
routed again. ``goals`` passed its seven items; the item on touched
instances reads ``0.73619 (at most 2)`` for ``eco_touched_pct`` in
sign-off's report.

``record`` passed on both (21 items on the ECO), so the recorded figures
stand. Every own step passed on the ECO: scan shift simulation (12,258
flops, core chains of 1,520 and 1,521), reset simulation, floorplan
targets (copy region 53.8%), physical targets (SLVT 6.1%, core_clk skew
94.4 ps at SS and 59.7 ps at FF over 12,192 pins), the bank loop at 0 ps
(28.9 ps worst, bank 8's held word; channels 17.9 to 42.5%), and the
ECO's views, built last, passed their check (1,347 ports within 0.97,
0.94 and 0.92 ps of the flat timing at SS, TT and FF). The run took 4 h
55 min and passed its 19 steps, as its results file lists them::

  PASS layout
  PASS eco_layout
  PASS signoff
  PASS scan_shift
  PASS reset_simulation
  PASS floorplan_targets
  PASS physical_targets
  PASS bank_loop
  PASS eco_signoff
  PASS eco_scan_shift
  PASS eco_reset_simulation
  PASS bad_inputs
  PASS eco_floorplan_targets
  PASS eco_physical_targets
  PASS views
  PASS eco_bank_loop
  PASS views_check
  PASS eco_views
  PASS eco_views_check


8 Open
======

* Sign-off's mutant draw cannot be pointed at the change's logic. Its 17
  hand-made mutants were caught by the ``late_change`` bench run outside
  the repository's checks.
