.. ----------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Every run of the flow that decided something is listed in the following
table. Up to run 5 timing is at the SS corner in the functional mode with
ideal clocks and placement parasitics. From run 6 on, setup is at SS and
hold at FF with propagated clocks, on the parasitics of the stage reached
(extracted for runs 9 and 10). All runs use 5% derates and 30 ps setup
uncertainty. Area is the standard-cell area without the 27,896 um2 of
macros, as synthesized for runs 1 and 2 and as placed (buffers, taps and
end caps included) for the others.

===  =======  ==============  ==============  ========  ========  =====  ========  ===  ==========  ==========================
Run  RTL      Flow            Stage reached   WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)  Record
===  =======  ==============  ==============  ========  ========  =====  ========  ===  ==========  ==========================
1    37bfdb0  synthesis only  synthesis       n/a       n/a       n/a    n/a       n/a  9,599       Trial Synthesis, depth 32
2    37bfdb0  synthesis only  synthesis       n/a       n/a       n/a    n/a       n/a  8,848       Trial Synthesis, depth 16
3    643d9f8  696740d         detailed place  -66.3     -19,362   n/a    n/a       n/a  10,520      Trial Placement
4    b95c140  696740d         detailed place  -90.8     -2,915    n/a    n/a       n/a  10,813      Trial Placement
5    b95c140  95dde02 repair  detailed place  0 (+7.7)  0         n/a    n/a       n/a  10,814      Trial Placement
6    b95c140  working tree    clock tree      -24.8     n/a       +1.3   n/a       n/a  n/a         First Pass to GDS
7    b95c140  working tree    global route    -22.1     -224      -13.7  0         n/a  n/a         First Pass to GDS
8    d15d5bf  working tree    detailed route  -0.3      -0.3      +1.9   0         10   11,693      First Pass to GDS
9    d15d5bf  a16cee4         GDS, sign-off   -3.6      -3.6      -14.3  0         10   11,752      First Pass to GDS
10   d15d5bf  trial           routed repair   +0.6      0         -11.9  0         10   n/a         First Pass to GDS
11   d15d5bf  trial           routed repair   n/a       n/a       n/a    0         n/a  n/a         Second Pass: Routed Repair
12   d15d5bf  29af9e2         GDS, sign-off   -12.3     -42.7     +0.8   0         0    11,418      Second Pass: Routed Repair
13   d15d5bf  ea79165         GDS, sign-off   -78.4     -216.2    -2.1   0         0    n/a         Second Pass: Routed Repair
14   d15d5bf  3c0ceda         routed repair   -1.9      -2.2      +1.3   0         0    n/a         Second Pass: Routed Repair
15   d15d5bf  9c53fce         GDS, sign-off   +2.5      0         -0.15  0         0    11,422      Second Pass: Routed Repair
16   d15d5bf  21cad4b         GDS, sign-off   +2.5      0         +4.3   0         0    11,422      Second Pass: Routed Repair
17   a9b9ce2  48956d9         GDS, sign-off   -4.8      -9.9      +7.6   0         0    11,857      Third Pass: Closure
18   8781d9e  4584df4         GDS, sign-off   +4.7      0         +7.8   0         0    11,474      Third Pass: Closure
19   8781d9e  eabe82f         release run     +4.7      0         +7.8   0         0    11,474      Third Pass: Closure
20   8781d9e  b5481ad         ECO, checks     +2.0      0         +7.7   0         0    n/a         Late Change: ECO on Run 18
21   8781d9e  b5481ad         release run     +4.7      0         +7.8   0         0    11,474      Late Change: ECO on Run 18
22   8781d9e  4253362         ECO, sign-off   +2.0      0         +7.7   0         0    n/a         Late Change: ECO on Run 18
23   8781d9e  f31b465         release run     +4.7      0         +7.8   0         0    11,474      Late Change: ECO on Run 18
24   8781d9e  fa59677         sign-off        +6.9      0         +7.8   0         0    11,542      Release 1.0.1
25   8781d9e  b806673 trial   global route    -2.5      n/a       -1.5   0         n/a  n/a         Release 1.0.1
26   8781d9e  5afd9e4 trial   clock tree      -0.3      n/a       +4.3   n/a       n/a  n/a         Release 1.0.1
27   8781d9e  00d88be         sign-off        +9.8      0         +7.8   0         0    11,526      Release 1.0.1
28   8781d9e  working tree    ECO, trial      +5.7      0         +4.8   0         0    n/a         Release 1.0.1
29   8781d9e  01536fc         sign-off        +9.8      0         +7.8   0         0    11,526      Release 1.0.1
30   8781d9e  158071e         release run     +2.5      0         +7.6   0         0    11,527      Release 1.0.1
31   8781d9e  c60ff3a         record          +2.5      0         +7.6   0         0    11,527      Release 1.0.1
32   8781d9e  trial           global place    n/a       n/a       n/a    n/a       n/a  n/a         Release 1.0.1
33   8781d9e  ac4dbc7         clock tree      n/a       n/a       n/a    n/a       n/a  n/a         Release 1.0.1
34   8781d9e  trials          clock tree      +5.2      0         +6.7   n/a       n/a  n/a         Release 1.1
35   8781d9e  9b6037e         global route    -2.1      -2.1      +3.2   0         n/a  n/a         Release 1.1
36   8781d9e  ce931c4         clock tree      n/a       n/a       n/a    n/a       n/a  n/a         Release 1.1
37   8781d9e  58ff712         final           +6.0      0         +7.9   0         0    11,371      Release 1.1
38   151744a  151744a         final           +5.6      0         +8.1   0         0    11,379      Function Fixes
39   151744a  7ba1ae3         sign-off        +5.7      0         +7.1   0         0    11,047      Function Fixes
40   151744a  038f7a6         final           +5.3      0         +8.1   0         0    11,379      Function Fixes
41   151744a  7b9018f         sign-off        +5.1      0         +7.0   0         0    11,046      Function Fixes
42   151744a  3311788         release run     +5.1      0         +7.0   0         0    11,046      Release 1.1 Runs
43   151744a  a79effb         release run     +5.1      0         +7.0   0         0    11,046      Release 1.1 Runs
44   4d76b35  a50ec02         final           +32.6     0         +8.0   0         0    11,397      Counter Fan-in Fairness
45   4d76b35  a50ec02         sign-off        +32.6     0         +8.0   0         0    11,064      Counter Fan-in Fairness
46   4d76b35  d332e2c         sign-off        +32.6     0         +8.0   0         0    11,064      Counter Fan-in Fairness
===  =======  ==============  ==============  ========  ========  =====  ========  ===  ==========  ==========================

Runs 3 to 5 are the flow of commit 696740d; run 5 adds setup repair at
placement (commit noted in the Flow column). Runs 6 and 7 ran the clock tree
and routing stages of the working tree on the placement of run 5; run 6's
worst setup figure leaves out the ``scan_en`` paths, and its TNS is not given, since the flow's bound
then took those paths wrongly. Run 8 was stopped in detailed routing at iteration 19, so
its timing is at global route and its marker count is the router's. Run 9
is ``make signoff`` on a clean checkout and repeats run 8 exactly up to
detailed routing; the README figures then came from it. The area of run 8 is after the clock tree. Run 10 repaired a copy of
run 9's routed database and was not taken into the flow. Run 11 tried the
delay-cell repair on another copy of it and was stopped in detailed routing.
Run 12 is the new floorplan from the floorplan stage on, with the first
repair stage, and ``make signoff`` on a clean checkout of commit 29af9e2
with run 12's build folder; its figures are sign-off's. Run 13 repeated the
repair stage on run 12's detailed-routed database with ``make signoff`` on
commit ea79165; its figures are sign-off's too. Run 14 ran the repair stage
of commit 3c0ceda on a copy of the same database and the final timing
only, so its figures are the flow's extraction, not sign-off's.
Run 15 is ``make signoff`` on a clean checkout of commit 9c53fce with run
14's build folder, every stage taken as it stood; its figures are
sign-off's. Run 16 is ``make signoff`` on a clean checkout of commit
21cad4b with a copy of that folder: the hold trim stage, fill, GDS and the
final report ran, and sign-off gave ``SIGNOFF PASS``. The README figures then
came from run 16. Run 17 is the whole flow of commit 48956d9 from
synthesis, with the restructured counter bank, in a new build folder, and
a sign-off of its timing, parasitics and electrical groups only
(``--only lock,corners,parasitics,slack,clocks,electrical``); its setup and
hold figures are sign-off's. Run 18 is the flow with the hook buffer,
started from synthesis, restarted from the clock tree at commit 0f02757,
and given the setup trim of commit 1d3cbb1 and the loop trim of commit
4584df4 at the hold trim stage, then ``make signoff`` on commit cbd7042,
which failed only ``rtl`` on both configurations. Run 19 is ``make
signoff`` with the release bars on a clean checkout of commit eabe82f with
run 18's build folder, so its layouts are run 18's; its figures are
sign-off's on the closed design, and the README gives the ECO's beside
them. Run 20 is ``make eco`` of commits 86d578e, 256e2a0 and b5481ad
on a copy of run 18's build folder (the balanced scan chains of the late
change), with the scan shift simulation and the floorplan targets on its
database; its figures are the flow's final report of the ECO, and its
area is not given. Run 21 is ``make signoff`` with the release bars from
an empty build folder on a clean clone, started at 09:38 on commit
86d578e; the clone was moved to commit 256e2a0 at 11:20 and to b5481ad at
11:41, while the closed flow was in detailed routing and routed repair
and before any step used the files that those commits change (the late
change's stage, the physical check and its bad input). Its closed netlist
is identical to run 18's. Its figures are sign-off's on the closed design; its ECO level
failed ``equiv`` and was stopped, so the table gives the closed design.
Run 22 is ``make eco`` of commit 4253362 on run 20's folder and sign-off
of the ECO with ``--only`` on 22 checks, of which ``routing`` and
``goals`` were still running when the table was written; its setup and
hold are the flow's final report, which sign-off's ``slack`` passed. Its
remaining checks and the ECO's views ran later on the same folder (the
record Late Change: ECO on Run 18, section 6). Run 23 is ``make signoff``
with the release bars from an empty build folder on a clean clone of
commit f31b465, left on that commit throughout. Its closed netlist is
identical to runs 18 and 21 and its ECO netlist to run 22's; both
configurations gave ``SIGNOFF PASS``. The table gives the closed design's
sign-off figures; the ECO's are +2.0 ps of setup at SS, +7.7 ps of hold
at FF and 11,563 um2.

Run 24 is ``make signoff`` from an empty build folder on a clean clone of
commit fa59677, which maps three register arrays to flip-flops by entry in
synthesis; its figures are sign-off's on the closed design, and the ECO's
are +2.7 ps of setup at SS, +6.4 ps of hold at FF and 11,630 um2. Both
configurations gave ``SIGNOFF PASS``; the physical check failed on core_clk
skew (108.5 ps at SS).
Run 25 is the tree and global route stages of commit b806673 on a copy of
run 24's detailed placement, at two and four threads; its figures are the
global route stage's own, before the routed repair, and equal run 24's at
that stage. Run 26 is the tree stage of commit 5afd9e4 on the same copy
at two threads, with the far-sink buffers beside their leaf buffers; its
figures are the stage's own on placement estimates.

Run 27 is ``make signoff`` with ``SIGNOFF_ARGS="--release --record"`` from an
empty build folder on a clean clone of commit 00d88be, which carries both
flow fixes. Its layouts reached GDS, and ``signoff`` refused the two options
together in both sign-off steps. Both configurations were then signed off
on the same folder with ``--record`` alone, which renewed
``runs/signoff.csv``; the table gives the closed design's figures, and the
ECO's are +5.3 ps of setup at SS, +4.4 ps of hold at FF and 11,615 um2.

Run 28 is ``make eco`` of the working tree in a clone whose build folder is
a copy of run 27's, with each bank's new flops on a copy of their
neighbour's leaf buffer; its figures are the ECO's final report. Run 29 is
``make eco`` of commit eec522f on another such copy, with a small clock
buffer of their own on the neighbour's leaf, followed by ``make signoff
SIGNOFF_ARGS=--record`` on commit 01536fc in the same folder, which found
the closed stages current. Both configurations gave ``SIGNOFF PASS`` and
renewed ``runs/signoff.csv``; the table gives the closed design's figures,
which equal run 27's, and the ECO's are +5.9 ps of setup at SS, +7.8 ps of
hold at FF and 11,618 um2 (the record Release 1.0.1, section 8).

Run 30 is release 1.0.1: ``make signoff SIGNOFF_ARGS=--release`` from an
empty build folder on a clean clone of commit 158071e. Both configurations
gave ``SIGNOFF PASS`` with ``record`` passing against runs 27 and 29's
figures. Its layouts are not run 27's: one instance was mirrored
differently in the tree stage, and the later stages differ in small
amounts (the record Release 1.0.1, section 9). The table gives the closed
design's figures, and the ECO's are +2.5 ps of setup at SS, +7.7 ps of
hold at FF and 11,619.0 um2.
Run 31 is ``signoff run --record --only`` on the checks that give the
recorded figures, for both configurations on run 30's build folder in
clean clones of commit c60ff3a. It wrote ``runs/signoff.csv`` from run
30's layouts, and its figures are run 30's. Run 32 is global placement alone on run 30's
floorplan, with the timing-driven mode as the flow runs it, without it,
and with one timing-driven pass, to find where CI's time goes; only its
step times were read (the record Release 1.0.1, section 5). Run 33 is
the tree stage, four times on run 30's detailed placement, twice whole
and twice stopped before the mirroring pass, with the pass alone on the
saved database, to find why runs 27 and 30 differ (the record Release
1.0.1, section 9.3); only its mirroring figures were read.

Runs 34 to 37 are release 1.1's (the record Release 1.1). Run 34 is a set
of trials of the tree stage alone, and of the tree builder alone, on run
30's detailed placement; the table gives trial 34i's stage report (commit
9b6037e). Run 35 is ``make final`` of commit 9b6037e in a clean clone
whose build folder is a copy of run 30's, stopped in detailed routing; the
table gives its global route stage. Run 36 is the tree stage and its
mirroring pass twice on run 30's detailed placement at eight threads,
which gave the same database each time; only the databases were compared.
Run 37 is ``make final`` of commit 58ff712 in the same clone, with the
tree of release 1.1; its figures are the flow's, not sign-off's.

Runs 38 and 39 carry the fixes of the record Function Fixes. Run 38 is
``make gds final-report`` of commit 151744a from an empty build folder on
a new machine, with release 1.1's flow; its figures are the flow's. Run 39
is ``make signoff SIGNOFF_ARGS=--record`` of commit 7ba1ae3 on run 38's
build folder, which wrote ``runs/signoff.csv`` for both designs; its
figures are sign-off's, and its area is sign-off's count, which gives
11,527.5 um2 for run 30.

Runs 40 and 41 close the record Function Fixes. Run 40 is ``make gds
final-report`` of commit 038f7a6 on run 38's build folder, so only the new
stage that takes three SRAM clock delay pads out of the routed database,
fill, GDS and the final report ran; its figures are the flow's. Run 41 is
``make signoff SIGNOFF_ARGS=--record`` of commit 7b9018f on run 40's build
folder, with the late change made again on the new final database. Both
designs gave ``SIGNOFF PASS`` and every own step passed. Its figures are
sign-off's, and the README figures come from run 41.

Runs 42 and 43 are ``make signoff SIGNOFF_ARGS=--release`` from an empty
build folder on clean clones of commits 3311788 and a79effb, on a new
machine. Both rebuilt run 40's final database byte for byte and gave run
41's sign-off figures. Run 42's clone had no locked limits beside it, so
its ``lock`` was not applicable. Run 43 is release 1.1, and the README
figures come from it.

Runs 44 to 46 lay out and sign off the counter fan-in fix (the record
Counter Fan-in Fairness). Run 44 is ``make gds final-report`` from an
empty build folder on a clean clone of commit 4d76b35, beside the locked
limits. It stopped in stage ``5_5_pad_eco``, whose list named SRAMs that
this placement had not padded; the clone was then moved to commit a50ec02,
whose pad stage measures instead, and the same command ran that stage and
the ones after it. Run 45 is ``make signoff SIGNOFF_ARGS=--record`` of
commit a50ec02 on run 44's build folder. The closed design gave ``SIGNOFF
PASS``; the late change missed hold at one scan input, and the run was
stopped during the closed design's views. Run 46 is the same command of
commit d332e2c, whose late change puts a delay cell at each moved chain
entry, on the same build folder; it wrote ``runs/signoff.csv`` for both
designs, and the README figures come from it.
