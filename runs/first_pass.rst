.. ----------------------------------------------------------------------------
.. first_pass.rst  First pass to GDS and the whole sign-off run
.. ----------------------------------------------------------------------------

======================
First Pass to GDS
======================

This pass took the placed design through the clock tree, global and detailed
routing, fill and GDS, and ran the whole sign-off on it. Runs 6 and 7 were
trials on the placement of run 5. Run 8 was the working tree after the last
RTL change, stopped in detailed routing. Run 9 is ``make signoff`` from a
clean checkout, which repeats run 8 exactly up to detailed routing.

1 First Clock Tree (Run 6)
==========================

The first tree hung each SRAM clock pin on the leaf net of its nearest
register, read the SDC again with the tree built and repaired setup and hold.
The tool's own lines:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 22 sinks.
   [INFO RSZ-0046] Found 5525 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10616 hold buffers.

Three causes were read from the reports.

* The remap ways 0 and 1 shared one leaf, 72 um from their pins, and their
  clock arrived at 540 ps with 232 ps of slew, against 400 to 460 ps at the
  registers. Each SRAM now gets a buffer of its own beside its pin, driven
  from the net above the leaf buffer nearest the pin.
* ``scan_en`` paths into the management domain took the SDC's one-period
  bound between the clocks (-331 ps before repair). The flow now bounds
  ``scan_en`` by a 10 ns max delay from the port, since it changes only at the
  shift rate. Sign-off holds it by case analysis in both modes.
* Every hold buffer was a ``BUFx2``. The delay cells (``HB*xp67``), which the
  platform's list of cells not to use bars, are freed for hold repair.

The paths from ``fab_req_ready`` into the copy unit and the credit count
missed setup by 25 ps after repair, because ``header_sent`` entered at the
leaf of a wide AND tree. The RTL of commit d15d5bf forms the compares and both
credit sums ahead of it, and the bench passes unchanged.

2 Clock Tree and Global Route Trial (Run 7)
===========================================

With the SRAM buffers and the ``scan_en`` bound, on the placement of run 5,
the tree gave a worst setup slack of +8.2 ps and a hold slack of -0.2 ps with
9,124 hold buffers, and the latest SRAM clock fell to 462 ps. Global routing
had no overflow:

.. code-block:: text

   Total          8090522       1084055           13.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 783569 um

The fast libraries were read twice in this run, since the kit ships two
releases of one FF library and the glob took both. The flow now reads one
file of each library group.

3 Working Tree (Run 8)
======================

Run 8 is the RTL of commit d15d5bf with the fixed outline and the flow above,
from synthesis. With the delay cells free, hold repair after the tree needed
1,231 insertions where run 6 needed 10,616, and the copy region stayed at
58.2% of its free area (the floorplan check holds regions to 60%).

The figures of each stage are listed in the following table. Timing is the
worst of the SS corner for setup and the FF corner for hold, in the flow's
functional constraints with ``scan_en`` free, on placement parasitics up to
the tree and global-route parasitics after it.

==================== ============ =========== ==================================
Stage                Setup (ps)   Hold (ps)   Note
==================== ============ =========== ==================================
Detailed placement   +11.6        n/a         ideal clocks
Clock tree, before   -158.0       -73.5       clock gate enables, SRAM inputs
Clock tree, after    -8.8         +3.0        staging SRAM write data
Global route, before -60.5        -20.2
Global route, after  -0.3         +1.9        counter bank SRAM input
==================== ============ =========== ==================================

Global routing used 13.2% of the resources with no overflow. Detailed
routing came down from 22,456 markers after the first pass to 10 by the
sixth iteration and kept 10 through iteration 19, at about 80 s an
iteration. The run was stopped there, and the flow now ends detailed routing
at iteration 24.

4 Sign-off from a Clean Checkout (Run 9)
========================================

Run 9 is ``make signoff`` on a clean checkout of commit a16cee4, with the
hand-off views from commit 12d7a64. Synthesis, placement, the tree and global
routing gave the figures of run 8 to the picosecond. Detailed routing stopped
at iteration 24 with the same 10 markers. ``signoff`` 1.6d then ran every
check in both modes at every corner in 72 minutes at 8 jobs. Its last line:

.. code-block:: text

   SIGNOFF FAIL tiering_engine (not signed off): 9 passed; failed: gatesim,
   equiv, rtl, structure, crossings, placement, macros, grid, antenna, power,
   ir, drc, lvs, corners, parasitics, clocks, electrical, record; open:
   routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

Each check in the failed list failed only on its own row of
``signoff/pending``, which still held the rows written at placement: "nothing
fails under the pending row ... remove the row". Every other item of those
checks passed, DRC and LVS included. The ``record`` check failed the same way
and wrote ``runs/signoff.csv``, now committed. The pending list now holds only
what fails. Two checks fail on their merits.

.. code-block:: text

   OPEN  slack        31 of 36 items passed
     fail setup/func/SS: -0.00358 ns, copy.response_head[0]$_SDFFE_PP0P_/QN to
          copy.staging_low.macro/wd_in[80]; 1 of 25505 endpoints miss
     fail hold/func/FF: -0.014275 ns, banks[5].counters.held_data[10]$_DFF_P_/QN
          to sorter.staged_offer_count[6]$_SDFF_PP0_/SI; 82 of 25498 endpoints miss
   OPEN  routing      4 of 6 items passed
     fail rules/Metal_Spacing/M4: 10 in routing/violations.txt:
          banks[0].counters.ram.read_data[0] and inst:banks[1].counters.ram.macro
          at 18.868 269.304 um ...
     fail shorts: 44 shorts: VDD to the obstruction of banks[0].counters.ram.macro
          on M2 at 10.524 269.730 um ...

Both routing faults sit where two counter banks abut in a column. The first
read-data pin of each bank lies 48 nm above its bottom edge, so no wire can
leave it with spacing to the bank below, and a supply rail runs along the
joint inside the obstruction. A gap of one or more rows between stacked banks
in the macro placement removes both, but it moves the floorplan and needs a
new run from placement. The hold misses need a repair stage on the routed
database, which the flow does not have yet.

The figures of the run are listed in the following table, beside the
placement of run 5, the last run before this pass.

=========================== ================== =================================
Figure                      Run 5 (placed)     Run 9 (routed, extracted)
=========================== ================== =================================
Setup slack, SS             +7.7 ps (ideal)    -3.6 ps (1 endpoint)
Hold slack, FF              not timed          -14.3 ps (82 endpoints)
Hold slack, TT              not timed          -4.5 ps (6 endpoints)
Cell area                   10,814 um2         11,420 um2
Utilization                 53.9%              55.2% (fill left out)
Clock insertion, SS         ideal              361 to 443 ps (own check)
Clock skew, SS / FF         ideal              82 / 53 ps (own check)
Port register skew          not timed          28.9 ps (``clocks``)
Clock pin slew              not timed          28.3 ps (``clocks``)
Global route overflow       not routed         0, 13.2% of resources used
Wire length                 not routed         633,000 um
Router markers              not routed         10 (Metal Spacing, M4)
DRC, LVS                    not run            pass
Power, uniform workload     not run            119.2 mW (macros as stated)
Static IR drop              not run            2.82% (19.8 mV), limit 3%
SLVT share                  7.1%               6.8%
=========================== ================== =================================

Power and IR drop rest on the SRAMs' stated power and typical-only timing
views, so they are estimates.

``make signoff`` ended with 5 of its 8 steps passed: the flow to GDS, the
scan shift simulation, the reset simulation, the physical check and the
hand-off views. It failed the ``signoff`` verdict above, the floorplan
check and the bad-input runs. The scan shift simulation passed through all
11,778 flops on 9 chains, and the physical check passed (SLVT share,
utilization, insertion delay and skew of both clocks at SS and FF in both
modes). The bad-input runs stopped at their first case, whose edit follows
chain 3 through buffers and met a hold delay cell ("chain 3 ends before its
middle"); the edit now follows delay cells too, and run again by hand on
the same database all five bad inputs failed as they must (reset, scan,
SLVT share, unparsed settings and the skewed management register). The floorplan check stopped on the
first routed database it was given, because it read the wires by a method
that this OpenROAD does not have. The script now walks each wire's paths,
and on the same database, run by hand, it passed all 49 items: no M1 to M5
wire in the keep-out, no signal wire above M7, and the copy region, the
densest, at 58.2% of its free area against the bar of 60%.

5 Routed Repair Trial (Run 10)
==============================

A repair stage was tried on a copy of run 9's routed database: parasitics
read from the extracted SPEF, ``repair_timing`` for setup and hold, the
unchanged cells locked around legalization, the wires of the 190 touched
nets removed, and incremental global and detailed routing. Setup came to
+0.6 ps by 10 Vt swaps, but hold repair inserted no buffer, and hold stayed
at -11.9 ps on the flow's own extraction. The cause was not found in this
pass, so the stage was not taken into the flow. The router kept the same 10
markers.
