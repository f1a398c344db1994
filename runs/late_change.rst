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

4 Open
======

* The eight new flops of each bank go into the chain of that bank's flop
  nearest the gate, which leaves the core chains unbalanced by 33 flops.
* Sign-off's mutant draw cannot be pointed at the change's logic. Its 17
  hand-made mutants were caught by the ``late_change`` bench run outside
  the repository's checks.
