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
``check-floorplan``    PASS on run 12 (routed)             an M3 wire across the keep-out and   fails: "no M1 to M5 wire or via in the
                                                           an M8 signal wire, on a routed       keep-out (1 found)" and "no signal
                                                           database                             wire above M7"
``make unit``          PASS                                four copies of the remap table,      each failed in the race phase with 13
                                                           each without one part of the         to 71 errors (copies not kept)
                                                           scrub cancel
=====================  ==================================  ===================================  =========================================

``make check-bad-inputs`` repeats the bad-input runs, and with a clock tree
(``CHECKS_TREE=required``) adds a management register behind twelve extra
buffers, which the physical check fails on its skew bar (250.1 ps against
100 ps). On the final database of run 9 the scan shift simulation and the
physical check passed. The floorplan check stopped there at first, because
it read the routed wires by a method that this OpenROAD does not have; it
now walks each wire's paths and passed on that database, run by hand (49
items, the record First Pass to GDS).

On run 12's final database, inside ``make signoff``, the scan shift and
reset simulations, the floorplan check and the bad-input runs passed, and
the physical check failed on core_clk skew at SS: arrivals from 367.7 to
469.0 ps, 101.3 ps against the bar of 100 (the far flop of bank 14's
gated subtree). On run 13's final database, run by hand beside its
sign-off, the floorplan check, the physical check (skew 96.9 ps at SS) and
the scan shift simulation passed. The ``keepout_wire`` case was run by
hand on run 12's detailed-routed database; run 12's ``make signoff`` ran
from a commit before the case was added.

On the final databases of runs 15 and 16, inside ``make signoff``, every
own step passed: the scan shift simulation (nine chains, 1,460 or 1,461
bits on the core chains and 91 on the management chain, shifted out as
loaded), the reset simulation, the floorplan check (copy region at 57.4%
of its free area, within the check's 60%), the physical check (SLVT 6.7%,
core_clk 372.3 to 469.2 ps at SS with 97.0 ps of skew, 185.9 to 242.2 ps
at FF with 56.3 ps) and the bad-input runs, the ``keepout_wire`` case
included.
