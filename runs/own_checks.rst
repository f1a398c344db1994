.. ----------------------------------------------------------------------------
.. own_checks.rst  The project's own checks on good and bad inputs
.. ----------------------------------------------------------------------------

=====================================
Own Checks on Good and Bad Inputs
=====================================

Each check that the project writes was run on the design and on a bad input
kept under ``tests/cases``. The results are listed in the following table.

=====================  ==================================  ===================================  =========================================
Check                  Design (run)                        Bad input                            Result on the bad input
=====================  ==================================  ===================================  =========================================
``check-floorplan``    PASS on run 5                       a settings file that does not parse  fails: "does not parse: missing close-brace"
``check-reset``        PASS on the RTL (2,200 cycles)      a reset synchronizer whose input     fails: five control outputs unknown
                                                           is cut
``check-scan``         PASS on the run 4 database, 11,778  SE left open on one flop of chain 3  fails: 739 of 1,453 bits of chain 3
                       flops on 9 chains                                                        unknown
``check-physical``     PASS on run 5 (SLVT 7.1%)           every cell turned SLVT               fails: SLVT share 100%
``make unit``          PASS                                four copies of the remap table,      each failed in the race phase with 13
                                                           each without one part of the         to 71 errors (copies not kept)
                                                           scrub cancel
=====================  ==================================  ===================================  =========================================

``make check-bad-inputs`` repeats the reset, scan and physical bad-input runs. Its scan run
was last made before a change to the wording of the scan verdict, and the
clock part of ``check-physical`` (skew, insertion delay and clock slew) has
only run on a trial clock tree outside the flow, since the flow has no tree
yet.
