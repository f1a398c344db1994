.. ----------------------------------------------------------------------------
.. trial_synthesis.rst  Trial synthesis and the sorter depth
.. ----------------------------------------------------------------------------

================================
Trial Synthesis and Sorter Depth
================================

The whole engine was synthesized with the ORFS Yosys flow at the slow corner
(``CORNER = WC``, LVT then RVT then SLVT, the ABC speed script, no adder map)
from the RTL of commit 37bfdb0 with ``SORTER_DEPTH`` at 32, and again with
the depth at 16. ``logic_cells`` counts every cell of the synthesized netlist
but buffers and ties, the 22 macros included.

The two syntheses are compared in the following table.

=================  ============  ============  ===============  ==========
``SORTER_DEPTH``   cells         logic_cells   flip-flops       area (um2)
=================  ============  ============  ===============  ==========
32                 79,669        71,823        12,223           37,495
16                 73,678        66,671        11,711           36,744
=================  ============  ============  ===============  ==========

The area includes the 27,896 um2 of macros. Each list entry costs about 320
cells, so no depth in the accepted range of 16 to 48 reaches the planned
50,000. Depth 16 comes nearest and was set in commit 26a1876. The ABC area
script (``ABC_AREA = 1``) gave 72,975 logic cells at depth 32, so the
mapping script is not the cause.

The count is 33% above the plan. Unit syntheses put most of it in the 16
counter banks (about 2,100 cells each against 1,400 planned: the 8-deep input
queue, the held word, the two-entry offer buffer and the sweep), the copy unit
and output stage (about 13,000 cells together against 4,000 and part of
6,000, of which 2,048 flip-flops hold copy data), and the sorter (about
4,900 cells at depth 16). The limit on the synthesized count (150,000, 1.5
times the 100,000 ceiling) is met.

The synthesis that the first placement used (RTL of commit 643d9f8, depth 16)
gave 74,159 cells, 67,068 logic cells and 18.6% SLVT cells.
