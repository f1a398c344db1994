.. ----------------------------------------------------------------------------
.. flow_signoff.rst  Flow timing brought to sign-off's figures
.. ----------------------------------------------------------------------------

======================================
Flow Timing Against Sign-off (Run 16)
======================================

The routed stages time the design on their own extraction: the routed
repair (``5_3_route_repair``), the hold trim (``5_4_route_eco``) and the
final report. On run 16 their figures stood up to 16 ps from sign-off's on
single paths, and the margins of those stages were set to cover that. This
record finds the cause on run 16's final database and brings the flow's
figures to sign-off's.

1 Cause
=======

Each session read a copy of run 16's ``6_final.odb``, with the flow's libraries and constraints, and changed one thing
at a time. Sign-off's figures come from its ``timing/func`` reports of
run 16.

Three differences were found.

* The flow extracted with ``-lef_res``, which takes the wire resistance
  from the per-layer values that ``setRC.tcl`` leaves in the database.
  Sign-off takes it from the rules file. Without ``-lef_res`` the flow's
  extraction of the same database wrote sign-off's ``SS.spef`` exactly,
  apart from the date line (sign-off's FF and TT files are the same file).
  The rules file has no via resistance: with the cut layers set to zero
  the SPEF changed, so the cuts keep the kit's values (17.2 to 6.3 ohms).
* The flow read the SPEF after the constraints. The SDC takes the port
  budgets from the registers' clock arrival as it is read, and at that time
  the tree had no wire parasitics, so every path from an input port moved
  by one offset for each corner. Sign-off reads the SPEF first.
* The final report loaded SS and FF only, so TT was not reported. It did
  read the SPEF with ``-corner`` for each corner, as it must: a single
  ``read_spef`` without ``-corner`` left hold 3.9 ps low at FF and 0.5 ps
  low at TT.

The extraction's tool lines, run 16's flow against sign-off:

.. code-block:: text

   build/flow/logs/6_final_report.log:
   [INFO RCX-0045] Extract 82727 nets, 879023 rsegs, 879023 caps, 1133692 ccs
   build/signoff/tiering_engine/parasitics/SS.log:
   [INFO RCX-0045] Extract 82727 nets, 824004 rsegs, 824004 caps, 1130951 ccs

The worst slack at each corner after each change is given in the
following table (ps, functional constraints as the flow reads them).

=== ========================================== ========= ======== ======== ========
No. Session                                    Setup SS  Hold SS  Hold FF  Hold TT
=== ========================================== ========= ======== ======== ========
1   Final report as run (SS, FF, ``-lef_res``) -1.9      +11.0    +5.8     n/a
2   1, with TT loaded                          -1.9      +11.0    +5.8     +10.3
3   2, without ``-lef_res``, one ``read_spef`` +2.5      +10.6    +0.4     +9.3
4   3, with ``read_spef -corner`` for each     +2.5      +10.6    +4.3     +9.8
5   4, with the SPEF ahead of the SDC          +2.5      +10.6    +4.3     +9.8
\-  Sign-off of run 16                         +2.5      +10.6    +4.3     +9.8
=== ========================================== ========= ======== ======== ========

The worst figures of sessions 4 and 5 are equal because the worst paths
start at registers. The endpoints show the difference. For every endpoint
under 30 ps at sign-off, the flow's slack minus sign-off's lies in the
following ranges (ps).

=================== ================ ================ ================
Paths               Session 2        Session 4        Session 5
=================== ================ ================ ================
Registers, setup SS -16.3 to -1.8    0.0              0.0
Registers, hold     -3.5 to +3.0     0.0 to +0.3      0.0 to +0.3
Ports, setup SS     -14.9 to -10.7   -10.2            +0.2
Ports, hold SS      +10.1            +10.0            +0.3
Ports, hold FF      -0.4 to +3.3     0.0 to +2.6      -0.7 to 0.0
Ports, hold TT      -0.1 to +6.6     +0.2 to +6.1     0.0 to +0.4
=================== ================ ================ ================

The one register path at +0.3 ps is ``remap.way_ram[2].ram.macro/wd_in[4]``
at FF. Every other register endpoint agreed to 0.01 ps.

2 Fix
=====

* ``flow/stage_extract.tcl`` extracts every routed stage (``5_2``, ``5_3``)
  and the final report extracts ``6_final`` with the same procedure of
  ``flow/corners.tcl``: the cuts set to the kit's resistance, the rules
  file's wire resistance and no ``-lef_res``. ``flow/route_extract.tcl``,
  which repeated ``stage_extract.tcl``, is gone.
* The routed repair, the hold trim and the final report open their
  database through one procedure of ``flow/corners.tcl``, which loads SS, FF
  and TT, reads the SPEF with ``-corner`` for each, and only then reads the
  constraints.
* ``report_corners`` writes a line for each corner below the totals, and
  the final report's content stamp now covers the settings and the SDC.
* The hold margin is 7 ps: hold at FF must keep 6 ps at sign-off, and the
  flow now reads hold at FF at most 0.3 ps above sign-off. The hold trim
  seeks the margin itself, since no wire changes after it, and the routed
  repair seeks 1 ps more (8 ps, as before) for the nets that it routes
  again. The trim's setup floor went from 0 to 1 ps, as the flow no longer
  reads setup 2 to 16 ps below sign-off.
* The hold trim read a path end after a setup query had freed it, which
  crashed the stage (signal 11) when an endpoint was left under the
  target. Run 16 left none, so this had not been seen.

The final report of the changed flow on a copy of run 16's final database
gave sign-off's figures:

.. code-block:: text

   worst slack max 2.5
   worst slack min 4.3
   tns max 0.0
   corner slow      setup     2.5  hold    10.6
   corner fast      setup   222.0  hold     4.3
   corner typical   setup   153.8  hold     9.8

Sign-off's, for comparison (``build/signoff/tiering_engine/report.json``):

.. code-block:: text

   setup/func/SS  0.002543 ns (at least 0), _134017_/QN to banks[1].counters.ram.macro/addr_in[3]
   hold/func/SS   0.010605 ns (at least 0), translate.stage2_header[37]$_DFFE_PP_/QN to sorter.entry[413]$_DFF_P_/SI
   hold/func/FF   0.00434 ns (at least 0), copy.response_entry[1].data[504]$_DFF_P_/QN to copy.staging_high.macro/wd_in[248]
   hold/func/TT   0.009805 ns (at least 0), translate.stage2_header[37]$_DFFE_PP_/QN to sorter.entry[413]$_DFF_P_/SI

3 Hold Trim on Run 16's Repaired Database
=========================================

The changed hold trim ran on a copy of run 16's ``5_3_route_repair.odb``
with that database extracted by the new procedure. Before the trim it read
hold at FF as -0.2 ps, where run 16's trim had read +1.3 ps on the old
extraction. It made 4 Vt swaps (run 16: 3) and ended at the figures of
run 16's sign-off:

.. code-block:: text

   hold trim: 4 Vt swaps, 6 endpoints still under 7 ps
   corner fast      setup   222.0  hold     4.3

Five of the six endpoints keep 6.3 to 6.9 ps. The sixth,
``copy.staging_high.macro/wd_in[248]``, keeps 4.3 ps at FF: the only cell
on its path is a hold buffer (``hold9022``, ``BUFx4``) that the trim makes
RVT, as in run 16. Vt swaps can't give it 6 ps, so the 7 ps margin reaches
sign-off only through the routed repair, which now sees the same hold as
sign-off when it places its delay cells.

4 Not Run
=========

The routed repair was not run to its end with the changes (about 35
minutes at 8 threads). On a copy of run 16's detailed-routed database it
read, before repair, setup -16.9 ps at SS and hold -20.5, -12.1 and
-11.3 ps at SS, FF and TT, and it was stopped in its first hold round (665
endpoints under 8 ps, where run 16 had 678). No stage was run in the build
cache, and sign-off was not run on the trimmed test database, whose
figures rest on the agreement shown in section 1. The hold margin of 7 ps
also applies at the clock tree and global route, where parasitics are
estimated. Its effect on the number of hold buffers there is not known.

5 Setup Trim on Run 17's Repaired Database
==========================================

Run 17's routed repair and hold trim left setup at SS at -4.8 ps (TNS
-6.7 ps, 5 endpoints), with hold at FF at +7.6 ps. The worst path runs
from ``copy.response_head[0]`` through its buffer tree and two delay cells
(``hold10212`` and ``hold10213``, ``HB4xp67`` RVT, 135 and 180 ps) to
``copy.staging_low.macro/wd_in[111]``. The other 33 endpoints under +2 ps
(four of them misses) are paths from ``copy_rd_rsp_data`` into
``copy.response_entry``, each through three ``HB4xp67`` RVT cells. The hold
trim had nothing to do, as no endpoint was under 7 ps of hold.

The route ECO stage now follows the hold trim with a setup trim. Every
endpoint under +2 ps of setup gets faster Vt flavors on the cells of its
worst setup path, from the endpoint back. A swap is kept only if it helps
that endpoint, hold at the cell's output keeps 7 ps at every corner, and no
other endpoint falls under either target or loses slack below it. The
target of 2 ps is ten times the 0.2 ps by which the flow reads port setup
paths above sign-off (section 1). The delay cells ``HB1xp67`` to
``HB4xp67`` are 0.216 to 0.378 um wide, so a smaller delay cell would
change the footprint, and only Vt flavors are swapped, between masters
whose outline and pin shapes match. The trim stops at an SLVT share of
25%.

The stage was run as ``flow/Makefile.route`` runs it (extraction, then
``flow/route_eco.tcl``, 4 threads) on a copy of run 17's
``5_3_route_repair.odb``. The extraction wrote run 17's
``5_3_route_repair.spef`` again, apart from the date line. The trim made
29 swaps, each of one ``HB4xp67`` from RVT to LVT, the cell nearest the
endpoint (the logs and reports are in ``/var/cache/tiering/h9/flow``). The
first two lines of its report and the summary follow:

.. code-block:: text

   hold10213  HB4xp67_ASAP7_75t_R  HB4xp67_ASAP7_75t_L  copy.staging_low.macro/wd_in[111]  -4.8  38.3  81.6
   hold9953   HB4xp67_ASAP7_75t_R  HB4xp67_ASAP7_75t_L  copy.response_entry[2].data[168]$_DFF_P_/D  -0.7  33.0  90.4
   setup trim: 29 Vt swaps, 0 endpoints still under 2.0 ps

The columns are the endpoint's setup slack before and after and the hold
slack at the cell's output (ps). Each swap gave 30 to 43 ps, and every
swapped cell keeps 82 to 92 ps of hold, so these delay cells are larger
than hold at their pins needs. No cell went to SLVT (5521 of 92569 cells,
6.0%).

The worst slack at each corner before and after the stage is given in the
following table (ps).

============ ========= ======== ========= ======== ========= ========
Database     Setup SS  Hold SS  Setup FF  Hold FF  Setup TT  Hold TT
============ ========= ======== ========= ======== ========= ========
Before       -4.8      +26.7    +212.8    +7.6     +138.1    +15.3
After        +2.0      +26.7    +212.8    +7.6     +138.1    +15.3
============ ========= ======== ========= ======== ========= ========

TNS went from -6.7 ps to 0. The trimmed database was then extracted and
run through the same stage in a fresh session, which read the figures of
the second row and made no swap in either trim. Its swap report kept only
the headings and the SLVT count, and the database it wrote is identical to
the one it read.

In a first trial, the session's incremental worst slack and TNS read
-1196.7 ps and -33106.7 ps after the swaps, while every path read +2.0 ps
or more. The stage now recomputes timing in full before its final check
and report, and the after report of the second row comes from it.
Sign-off and the final stage were not run on the trimmed database.
