.. ----------------------------------------------------------------------------
.. epoch_reads.rst  Counter reads placed against epoch ticks
.. ----------------------------------------------------------------------------

==============================
Counter Reads at Epoch Ticks
==============================

The Interface, section 10.1, said that a counter read always returns the
halved count. A bank starts the halving of an epoch only once it has applied
the samples that had reached it by the tick (``tick_waiting`` and
``epoch_flip`` in the counter bank), and a read answered before that returns
the count before the halving. The Interface and the specification, sections
5.3 and 5.4, now state when this can be seen from the ports. The RTL is
unchanged. The figures below are from ``make probe-tick-read`` at the commit
that added it, with the RTL of commit 151744a.

1 Probe
=======

``tests/probes/tick_read_probe.sv`` drives the engine's ports alone: host
reads at one per cycle with ``fab_req_ready`` high, SAMPLE_RATIO 1, an
8,000-cycle epoch, and COUNT_PAGE reads of one page of bank 5 whose count
is 1,000 or 1,023 before each tick. It places the ``mgmt_clk`` edge that
first sees the read's ``mgmt_req`` at a chosen offset from the tick's edge,
by stretching one low phase of ``mgmt_clk``, and names each result halved or
unhalved. It also reads, inside the design, the cycle of bank 5's
``epoch_flip`` and of its answer to the read. It is a measurement with no
verdict, outside CI and sign-off; it stops with an error only when it
cannot run as planned.

=============  ==============================================================
Run            Host traffic
=============  ==============================================================
``queue``      two words of bank 5 in turn, from 200 cycles before each tick
               to 120 after it, so that the bank's input queue is full at the
               tick (the case of the issue); reads at -1.75 to 17.75 cycles
``four_words`` as ``queue`` with four words in turn
``hits``       as ``queue`` with two slots of one word in turn
``stream``     as ``queue`` up to the tick, then two slow-tier pages of one
               word of bank 9 in turn for 3,000 cycles; reads every 170
               cycles
``starve``     bank 9 made the lane 380 cycles before the tick, then bank 5's
               fast-tier pages, 8 slow-tier samples of bank 5, and bank 9's
               two pages from 12 cycles before the tick for 3,012 cycles
``across``     as ``starve``, with bank 9's pages going on past the next tick
=============  ==============================================================

2 Results
=========

The summary line of each run follows::

  queue:      8 of 40 unhalved after the tick's edge; latest unhalved 3.75, earliest halved 4.25; latest flip 12
  four_words: 0 of 40; latest flip 17
  hits:       0 of 40; latest flip 2
  stream:     0 of 840; latest flip 12
  starve:     720 of 840; latest unhalved 2900.25, earliest halved 3070.25; latest flip 3015
  across:     50 of 66; latest unhalved 8498.25; latest flip 8515; 15 reads after the next tick halved once

In the ``queue`` run every read first seen up to 3.75 cycles after the tick
returned the count before the halving, and every read from 4.25 cycles on
returned the halved count, as the issue reported. No read was answered
before the edge ``ceil(offset) + 8`` cycles after the tick, and 28 of the
40 were answered at that edge, so the register path takes at least 8
cycles. In ``four_words`` the flip came 17
cycles after the tick, the latest of these runs, but the reads waited for
the saturated SRAM port and were all answered after it.

In ``starve`` bank 9 holds the lane and offers a different page in every
cycle, so the fan-in sends its hold register every cycle and its round
robin never serves bank 5. Bank 5's offer buffer is full, it applies no
sample, and its flip waits until bank 9's traffic ends, about 3,015 cycles
after the tick. Every read in between returned the count before the
halving. In ``across`` the wait covered the next tick. Bank 5 takes a tick
only while it is not waiting, so it flipped once, 8,515 cycles after the
first tick, and every read after that returned 500, the count halved once,
where two ticks were due (250).

3 Bound
=======

The Interface, section 10.1, gives a bound only where the read's bank alone
takes samples. From the RTL, without a proof: each of at most nine pending
samples takes the bank at most two update cycles (a fetch and a load, or
an offer refused every other cycle outside the lane), so the flip comes
within 20 cycles of the tick, against 17 seen. The answer comes no sooner
than ``ceil(offset) + 8`` cycles after the tick, so a read first seen more
than 12 cycles after the tick is answered after the flip. The 256 cycles
before the tick in which other banks take no samples let up to 15 other
banks' offers, 12 at most each, leave the fan-in first, at one per cycle.
The sweep, which takes priority over fetches once it falls behind, ends
about 2,048 cycles after a flip, so it has ended by the next tick when the
previous flip came within 1,000 cycles of its tick, and the Interface
asks for that too.

4 Not Done
==========

- The bench does not check the bound, and no run of the probe came near
  20 cycles from tick to flip.
- The lost tick fails the requirement that every count is halved each
  epoch, and a bank can be kept from the sorted list without limit. Both
  are listed as open in the README; the RTL is unchanged.
- The probe ran on the RTL only, not on a netlist.
