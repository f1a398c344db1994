.. ----------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every run of the flow that decided something is listed in the following
table. Timing is at the SS corner in the functional mode with ideal clocks,
placement parasitics, 5% derates and 30 ps setup uncertainty. Hold, overflow
and DRC need a clock tree and routing, which no run has reached yet. Area is
the standard-cell area without the 27,896 um2 of macros, as synthesized for
runs 1 and 2 and as placed (buffers, taps and end caps included) for the
others.

===  =======  ==============  ==============  ========  ========  ====  ========  ===  ==========  =========================
Run  RTL      Flow            Stage reached   WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area (um2)  Record
===  =======  ==============  ==============  ========  ========  ====  ========  ===  ==========  =========================
1    37bfdb0  synthesis only  synthesis       n/a       n/a       n/a   n/a       n/a  9,599       Trial Synthesis, depth 32
2    37bfdb0  synthesis only  synthesis       n/a       n/a       n/a   n/a       n/a  8,848       Trial Synthesis, depth 16
3    643d9f8  696740d         detailed place  -66.3     -19,362   n/a   n/a       n/a  10,520      Trial Placement
4    b95c140  696740d         detailed place  -90.8     -2,915    n/a   n/a       n/a  10,813      Trial Placement
5    b95c140  95dde02 repair  detailed place  0 (+7.7)  0         n/a   n/a       n/a  10,814      Trial Placement
===  =======  ==============  ==============  ========  ========  ====  ========  ===  ==========  =========================

Runs 3 to 5 are the flow of commit 696740d; run 5 adds setup repair at
placement (commit noted in the Flow column). Run 5 is the one that the
README figures come from.
