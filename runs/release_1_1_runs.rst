.. ----------------------------------------------------------------------------
.. release_1_1_runs.rst  Release runs of release 1.1
.. ----------------------------------------------------------------------------

================
Release 1.1 Runs
================

Release 1.1 carries the clock tree of the record Release 1.1, the function
fixes and the pad stage of the record Function Fixes, and the ECO's reset
buffers. Runs 40 and 41 laid it out and signed it off on a build folder
whose stages up to the hold trim were run 38's. Runs 42 and 43 are ``make
signoff SIGNOFF_ARGS=--release`` from an empty build folder on a clean
clone, each left on its commit for the whole run, on a machine other than
that of runs 38 to 41.

1 Run 42
========

Run 42 is the release run of commit 3311788. The clone lay in a folder with
no lock beside it, so both sign-offs reported ``lock`` as not applicable.
For that reason alone it is not the release; run 43 is. The layout step
(synthesis to GDS and the final report) took 1 h 32 min, and the whole run
2 h 56 min, 19 steps passed and none failed::

  SIGNOFF PASS tiering_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tiering_engine-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The run repeats runs 40 and 41. Its pad stage database is byte for byte
run 40's (``6a57d793...``), and ``record`` passed 20 of 20 items on the
closed design and 21 of 21 on the ECO against the ``runs/signoff.csv`` of
run 41. Every figure of the two sign-offs' figure lines equals run 41's to
the digits printed. The own steps gave run 41's figures too: register skew
65.4 and 36.3 ps at SS and FF for the closed design, 99.0 and 49.9 ps for
the ECO, every SRAM within its window, views within 0.92 ps at TT and 0.91
ps at FF (0.99 ps at SS), and every bank loop figure passing.

2 Run 43
========

Run 43 is the release run of commit a79effb, in a clone beside the locked
limits, and it is release 1.1. It started at 16:57 beside the end of run
42, which it shared the machine with for 45 minutes. The layout step took
1 h 38 min and the whole run 3 h 0 min, 19 steps passed and none failed::

  SIGNOFF PASS tiering_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tiering_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed on both designs, ``record`` passed 20 of 20 items on the
closed design and 21 of 21 on the ECO, and ``frozen`` and ``goals`` passed
on the ECO (0.83345% touched). The pad stage and final databases and the
final netlist are byte for byte those of run 42 (``6a57d793...``,
``cd931e01...`` and ``0e695698...``), and every figure of the two figure
lines equals run 41's to the digits printed: setup +5.1 ps at SS, hold
+7.0 ps at FF, 117.1 mW, 11,046 um2 of cells for the closed design, and
+5.2 ps, +8.1 ps, 116.4 mW for the ECO. The own steps repeat run 42's
figures: register skew 65.4 and 36.3 ps at SS and FF (closed), 99.0 and
49.9 ps (ECO), 22 of 22 SRAMs within their windows at both levels, and
views within 0.99, 0.92 and 0.91 ps of flat timing at SS, TT and FF. The
GDS files differ from run 42's in their bytes; they were not compared
further.

A rehearsal of ``.ci/run`` on a clean clone of commit a79effb, with an
empty home and at the lowest priority beside run 43, passed 9 of 9 steps
in 11 min 42 s.

3 Not Done
==========

- The layout picture is run 40's, which runs 42 and 43 did not redraw.
- The GDS of runs 42 and 43 were not compared beyond their checksums,
  which differ.
- The clock report, hold classes and picture were not made on run 43's
  database; their figures are run 41's, on a database that run 43 rebuilt
  byte for byte.
