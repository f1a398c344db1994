.. ----------------------------------------------------------------------------
.. fan_in_fairness.rst  Epoch halvings held behind another bank's offers
.. ----------------------------------------------------------------------------

=========================
Counter Fan-in Fairness
=========================

A counter bank lost epoch halvings while another bank held the lane of
``counter_collect`` and offered a different page in every cycle, as it does
when consecutive samples alternate between two slow-tier pages of one
counter word. Hold was then forced out in every cycle and the round robin
never ran, so a bank with offers waiting applied no sample and could not
start its halving. A tick that arrived during that wait was dropped by the
bank (``tick_waiting`` blocks ``epoch_tick``), and a late start could restart
the sweep at word 0 before the previous sweep ended, leaving the unreached
words with a mark that matched the new one. Either way counts were not
halved at every tick.

1 Change
========

The fix is in ``counter_collect`` alone (commit 4d76b35). While another slot
is full, the lane's ready is dropped for one cycle after a forced send of
hold, so that a later cycle finds the lane slot empty and goes to the round
robin. A forced send also leaves the round-robin mask as it is; it used to
restart the rotation above the lane bank, which let low banks pass a
waiting bank in every round-robin cycle. The specification, section 5.4,
derives a grant within 33 cycles of a slot filling, and section 5.3 a
halving start within 360 cycles of the tick, so the sweep ends about 2,410
cycles after the tick, before the next one at 4,096 or more. The counter
bank is unchanged.

2 Testbench
===========

Run ``epoch_starve`` sets up both cases with random banks, pages, epoch
length and offsets from the seed. In case 1 the stream of the lane bank
ends 40 to 300 cycles before tick 2, in case 2 20 to 620 cycles after it,
and each of 10 to 12 pages of the held bank, read 64 times before tick 1,
must read 16 after tick 2. Case 2 also reads one of them first seen 361 to
400 cycles after tick 2 and wants 16. Seeds 1 to 30 were run on three RTLs
with a first form of the test whose bound read fell 401 to 440 cycles
after tick 2; the committed form, with the read at 361 to 400 cycles, was
run with seed 1 only, in ``make bench`` and in sign-off's bench of runs
45 and 46.

================================  ==========================================  ===================
RTL                               Case 1                                      Case 2
================================  ==========================================  ===================
Before the fix (commit a33ccb0)   fails every seed, 5 to 11 pages read 64     fails every seed,
                                                                              every page reads 32
Commit 4d76b35                    passes every seed                           passes every seed
Late change's patched copy        passes seeds 1 to 12                        passes seeds 1 to 12
================================  ==========================================  ===================

The read past the bound was first seen 383.77 cycles after tick 2 in the
registered run (seed 1, stream already ended) and read 16. Only about a
third of the seeds read while the stream still runs. With the fix the held
bank starts its halving within about 10 cycles of the tick, so the read
does not test the 360-cycle bound closely.

3 Probes
========

``make probe-fan-in`` (``tests/probes/fan_in_probe.sv``) drives random phases
of host reads at SAMPLE_RATIO 1 and the shortest epoch of 4,096 cycles for
40 epochs: lane streams, queue-filling bursts with offers, uniform traffic,
fast-tier bursts, one hot page, idle, and a burst of offers of one bank
followed by a lane stream of 4,500 to 9,000 cycles. It reports the longest
wait of a full slot outside the lane, the latest halving start after a tick,
ticks that find a bank still waiting or sweeping, and drops. It has no
verdict. Seeds 1 to 8 gave the following figures.

====================  ==================  ====================  ===========  ==========
RTL                   Longest slot wait   Latest halving start  Ticks lost   Sweeps cut
====================  ==================  ====================  ===========  ==========
Before the fix        8,055 to 8,886      3,301 to 4,094        8 to 13      0 to 6
Commit 4d76b35        24 to 29            8 to 17               0            0
====================  ==================  ====================  ===========  ==========

Both stay under the derived bounds of 33 and 360 cycles, but random traffic
does not reach them. ``make probe-tick-read`` on commit 4d76b35 gave the
following figures, where its record Counter Reads at Epoch Ticks has those of
the RTL before the fix::

  queue:      8 of 40 unhalved after the tick's edge; latest unhalved 3.75, earliest halved 4.25; latest flip 12
  four_words: 0 of 40; latest flip 17
  hits:       0 of 40; latest flip 2
  stream:     0 of 840; latest flip 12
  starve:     0 of 840; latest flip 9
  across:     0 of 66; 0 reads after the next tick halved once

The ``across`` run's "latest flip" of 8,001 cycles is the flip of the next
tick measured from the first one, since that run reads across both.

4 Layout and Sign-off
=====================

Run 44 laid the design out from an empty build folder on a clean clone of
commit 4d76b35. Its stage ``5_5_pad_eco`` stopped, because its list of
three SRAMs (``copy.staging_high`` and banks 3 and 5) named SRAMs that this
placement had not padded: the tree stage padded banks 3 and 10 and remap
ways 2 and 3. The stage now measures each padded SRAM on the routed
database and takes out the pads of those past the late edge of their
window (commit 3e5f6c8). On run 43's database it chose the three SRAMs of
the old list, and on run 44's it found none::

  pad eco: banks[10].counters.ram.macro padded, -26.8 ps at FF for -25
  pad eco: banks[3].counters.ram.macro padded, -16.3 ps at FF for -25
  pad eco: remap.way_ram[2].ram.macro padded, -14.0 ps at FF for -20
  pad eco: remap.way_ram[3].ram.macro padded, -14.7 ps at FF for -20
  pad eco: no pad to take out

The physical check measured the same three SRAMs at -13.1, -8.0 and -8.2
ps, outside their windows. The stage takes each launching register once
from a session with three corners, while the check reads FF alone and
takes every path's startpoint, so their medians differ by 3 to 6 ps here
(design review C2). Bank 12, unpadded, ended at -9.5 ps.

Run 45 signed the closed design off (``SIGNOFF PASS``, 28 passed). The late
change missed hold at one endpoint, ``scan_in[5]`` to
``banks[11].counters.queue_head[5]`` SI, by 13.6 ps at SS and 4.7 ps at FF.
The chain balance had made that flop chain 5's first, and its leaf is 50 ps
later at SS than that of bank 6's flop, for which the closed flow had
repaired the port path. Each moved chain entry now takes a delay cell, as
each join does (commit d332e2c), and run 46 made the late change again.

The register skew at SS is 112.6 ps on the closed design against 65.4 ps
on release 1.1's layout. The table gives the register clock arrivals at SS
by clock domain on the final database of each (sign-off's extraction
rules, from a script run by hand).

========================  ==================  ==================
Domain                    Run 43 (ps)         Run 44 (ps)
========================  ==================  ==================
Ungated registers         393.4 to 430.8      446.0 to 491.0
Earliest bank             380.3 (bank 3)      383.8 (bank 10)
Latest bank               445.7 (bank 1)      496.4 (bank 4)
All registers             380.3 to 445.7      383.8 to 496.4
========================  ==================  ==================

The tree builder's latency balancing put in 16 delay buffers, against 8 on
run 43's placement, and three of them lie between the root and the leaf
that drives bank 4's clock gate. The spread is already there at the tree
stage, 125 ps on placement parasitics. A trial of the tree stage alone with
the 16 buffers taken out gave 164 ps, bank 3's registers then being the
latest, so the balancing is not the whole cause. The fix belongs in the
tree stage and needs another layout; it is left open.

Run 46, ``make signoff SIGNOFF_ARGS=--record`` of commit d332e2c on run
44's build folder, gave the results in the following table. Its
sign-off lines and own steps were::

  SIGNOFF PASS tiering_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tiering_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  FAIL  func  SS core_clk skew  112.6 ps within 100 ps over 12043 register pins (worst path 252.8 ps)
  FAIL  func  SS core_clk skew  147.5 ps within 100 ps over 12171 register pins (worst path 252.8 ps)   (late change)
  FAIL  func  SS core_clk insertion  292.1 to  528.6 ps within 500 ps over 12193 pins                  (late change)
  17 passed, 2 failed

==========================  =====================  =====================  =====================
Figure                      Run 43, closed         Run 46, closed         Run 46, late change
==========================  =====================  =====================  =====================
Setup at SS                 +5.1 ps                +32.6 ps               +6.6 ps
Hold at SS, FF, TT          +22.8, +7.0, +14.4 ps  +17.5, +8.0, +14.7 ps  +17.3, +7.6, +14.8 ps
Power, uniform, TT          117.1 mW               117.3 mW               116.6 mW
Cell area (sign-off)        11,046 um2             11,064 um2             11,157 um2
Register skew SS, FF        65.4, 36.3 ps          112.6, 63.3 ps         147.5, 77.9 ps
SRAMs in their windows      22 of 22               18 of 22               18 of 22
Cells added by the change   n/a                    n/a                    650, 0.83874%
==========================  =====================  =====================  =====================

The other own steps passed at both levels: scan shift, reset simulation,
floorplan targets, bad inputs, views (within 1.00 ps of flat timing) and
bank loop room. The register skew and the SRAM windows are left open.

