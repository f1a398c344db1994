.. ----------------------------------------------------------------------------
.. interface.rst  Ports, handshakes and registers of the engine
.. ----------------------------------------------------------------------------

==========================================
Hot-Page Tiering Engine: Interface
==========================================

1 Design
========

The tiering engine (``tiering_engine``) sits in the request path of a CXL
memory expander controller, between the CXL.mem transaction layer and the
memory fabric. Every host request header is translated through a 4-way remap
table and leaves toward the fabric within 5 cycles. Sampled accesses update
tagged counters, the hottest slow-tier pages are kept in a sorted list, and the
engine swaps the hottest of them with the coldest fast-tier page of its set.
The swap runs over the engine's own copy channels while host traffic
continues, and host accesses to the two pages in flight are redirected line by
line.

The engine carries request headers only. Write data and read responses of host
requests travel between the transaction layer and the fabric outside the
engine, matched by the transaction tag of the header.

This document defines what can be seen at the ports and registers. A
verification environment needs nothing else. The internal structure is given
in the Hot-Page Tiering Engine Specification.

2 Ports
=======

All signals are active high except the two resets. Every input of a core
interface is sampled at the rising edge of ``core_clk`` and every input of the
register port at the rising edge of ``mgmt_clk``. No combinational path runs
from an input port to an output port.

The ports are listed in the following table.

====================== ===== ===== ========== ==================================================
Port                   Dir   Width Clock      Meaning
====================== ===== ===== ========== ==================================================
``core_clk``           in    1     \-         Core clock, 1.0 GHz
``mgmt_clk``           in    1     \-         Management clock, 100 MHz, asynchronous to the
                                              core
``core_rst_n``         in    1     async      Core reset, active low
``mgmt_rst_n``         in    1     async      Management reset, active low
``host_req_valid``     in    1     core_clk   Host header offered
``host_req_ready``     out   1     core_clk   Engine takes a header this cycle (a register)
``host_req_header``    in    64    core_clk   Host request header (section 4.2)
``fab_req_valid``      out   1     core_clk   Translated header offered to the fabric
``fab_req_ready``      in    1     core_clk   Fabric takes the header this cycle
``fab_req_header``     out   64    core_clk   Translated header
``copy_rd_req_valid``  out   1     core_clk   Copy read issued this cycle
``copy_rd_req_credit`` in    1     core_clk   One read-request credit returned
``copy_rd_req_addr``   out   35    core_clk   Copy read address {tier, line}
``copy_rd_req_tag``    out   6     core_clk   Staging slot of the read
``copy_rd_rsp_valid``  in    1     core_clk   Read response offered
``copy_rd_rsp_ready``  out   1     core_clk   Engine takes the response this cycle
``copy_rd_rsp_tag``    in    6     core_clk   Tag of the read being answered
``copy_rd_rsp_data``   in    512   core_clk   Line data
``copy_wr_valid``      out   1     core_clk   Copy write issued this cycle
``copy_wr_credit``     in    1     core_clk   One write credit returned
``copy_wr_addr``       out   35    core_clk   Copy write address {tier, line}
``copy_wr_data``       out   512   core_clk   Line data
``mgmt_req``           in    1     mgmt_clk   Register access requested
``mgmt_ack``           out   1     mgmt_clk   Register access done
``mgmt_write``         in    1     mgmt_clk   1 write, 0 read
``mgmt_addr``          in    16    mgmt_clk   Byte address
``mgmt_wdata``         in    32    mgmt_clk   Write data
``mgmt_rdata``         out   32    mgmt_clk   Read data, valid while ``mgmt_ack`` is high
``mgmt_error``         out   1     mgmt_clk   Access refused, valid while ``mgmt_ack`` is
                                              high
``scan_en``            in    1     \-         Scan shift mode, 0 in functional operation
``scan_in``            in    9     see 11     Scan chain inputs
``scan_out``           out   9     see 11     Scan chain outputs
====================== ===== ===== ========== ==================================================

3 Clocks and Resets
===================

3.1 Clocks
----------

The two clocks are listed in the following table.

============ ============ =====================================================
Clock        Period       Note
============ ============ =====================================================
``core_clk`` 1.000 ns     Every core interface and the copy channels
``mgmt_clk`` 10.000 ns    Register port, asynchronous to ``core_clk``
============ ============ =====================================================

In scan shift both clocks run at 10 ns. Both clocks must run while either
reset is asserted, because every flop is reset synchronously.

3.2 Reset Length and Timing
---------------------------

Each reset input is asynchronous and is synchronized by two flops in its own
domain. The minimum lengths, the same for both resets, are given in the
following table.

============== ============== ================================================
Reset          Minimum low    Synchronized in
============== ============== ================================================
``core_rst_n`` 40 ns          ``core_clk``, and ``mgmt_clk`` for the bridge
``mgmt_rst_n`` 40 ns          ``mgmt_clk``, and ``core_clk`` for the bridge
============== ============== ================================================

The 40 ns are four ``mgmt_clk`` periods. A reset input can be missed by the
first ``mgmt_clk`` edge, takes two more edges through the synchronizer, and
needs one further edge to reach every synchronously reset flop of the
management domain. The core domain needs four 1 ns periods for the same steps,
so the management domain sets the length. The length also covers the
crossing of either reset into the other domain's half of the register bridge.

No port accepts a transfer while the logic behind it is in reset. The logic
behind a reset input enters reset no later than the fourth rising edge of its
own clock after the input falls, and leaves reset two or three edges after
the input rises. A transfer that completes before the logic enters reset can
be accepted and is then discarded by the reset.

3.3 Core Reset
--------------

A core reset alone has the following effects.

- The lookup pipeline, the output queue, the copy unit, the counter banks,
  the sorter, the promotion controller, the statistics and every register
  return to their reset state. Headers in flight are discarded.
- ``host_req_ready``, ``copy_rd_rsp_ready``, ``fab_req_valid``,
  ``copy_rd_req_valid`` and ``copy_wr_valid`` are low while the core is in
  reset. The engine holds ``COPY_CREDITS`` = 4 credits on each copy channel
  when the reset ends.
- After the reset the remap table is written to the identity in 2,048 cycles,
  and the first 256 of those cycles clear every counter bank.
  ``host_req_ready`` and ``copy_rd_rsp_ready`` stay low until both have ended.
  ``host_req_ready`` rises no earlier than 2,048 and no later than 2,064 cycles
  after ``core_rst_n`` rises. STATUS[0] reads 1 from then on.
- The register bridge is reset on both sides, so ``mgmt_ack`` is low while the
  core is in reset, and an access in progress is abandoned (section 8.3).

The fabric's copy channels must be reset with ``core_rst_n``, so that no read
response, credit or buffered copy request from before a reset is seen after
it.

The data guarantee of section 7.5 does not hold across a core reset, because
the table returns to the identity while the pages stay where the swaps put
them. It also does not cover headers that leave on ``fab_req_`` after
``core_rst_n`` falls, because the fabric's copy channels are already in reset
then.

3.4 Management Reset
--------------------

A management reset alone resets the management half of the register bridge
and, through it, the core half. The registers, the table, the counters and
the whole host and copy path are in the core domain and are not affected.
``mgmt_ack`` is low while either domain is in reset, and no register access
is performed until both have left reset.

3.5 Both Resets
---------------

Both resets may be asserted together, in any order and with any overlap. The
outcome is that of a core reset. A scan shift leaves every flop in an
arbitrary state, so both resets must be applied after scan before functional
operation.

4 Host Request Interface
========================

4.1 Handshake
-------------

A header is transferred at a rising edge of ``core_clk`` at which
``host_req_valid`` and ``host_req_ready`` are both high. ``host_req_ready`` is a
register and never depends on ``host_req_valid`` in the same cycle. The engine
samples ``host_req_header`` only at a transfer, so the host may change or
withdraw a request that has not been taken.

``host_req_ready`` is low in the following cases:

- while the core is in reset and until initialization has ended (section 3.3)
- for exactly one cycle for each write to the remap table (a remap update of
  a swap, a scrub of a corrected entry or a test write)
- when the output queue has no room, which happens only after the fabric has
  held ``fab_req_ready`` low or a header has waited on a swap (section 7.4)

4.2 Header Fields
-----------------

The header fields are listed in the following table. The translated header
keeps every field except bits [41:6].

========= ================= ====================================================
Bits      Field             Input and output
========= ================= ====================================================
[63:60]   opcode            0 read, 1 full-line write, 2 partial write. Other
                            values pass through and are treated as reads.
[59:44]   transaction tag   Passed through
[43:42]   reserved          Passed through
[41]      poison            Ignored on input. Set on output when the location
                            was chosen without a trusted entry (section 4.4).
[40]      tier              Ignored on input. On output 1 fast, 0 slow.
[39:6]    line address      Host line address on input, media line address
                            on output
[5:0]     low bits          Passed through
========= ================= ====================================================

4.3 Address Mapping
-------------------

The host space is 1 TB of 64-byte lines. A host line address (34 bits) is
``{page[18:0], line[14:0]}``, where ``line`` is the line within a 2 MB page. The
page number splits into the set ``page[10:0]`` and the page tag ``page[18:11]``.

Each of the 2,048 sets maps its 256 pages onto 256 locations, which are 4 fast
frames and 252 slow pages. Without any swap, the page with tag ``t`` is in
fast frame ``{set, t}`` when ``t`` is below 4, and in slow page ``{t, set}``
otherwise. This is the page's home location. The remap entry of way ``w``
holds the occupant tag ``o[w]`` of fast frame ``{set, w}``. After reset
``o[w] = w``, and at every later time either ``o[w] = w`` or ``o[w] >= 4``. No
tag is held by two ways.

A page with tag ``t`` is found by the first rule that applies.

1. If ``o[w] = t`` for some way ``w``, the page is in fast frame ``{set, w}``.
2. If ``t < 4`` and ``o[t] != t``, the page is in slow page ``{o[t], set}``.
3. Otherwise the page is in slow page ``{t, set}``.

The media line address in bits [39:6] of the output is formed as follows.

============ ======= ===================================================
Location     Tier    Media line address [33:0]
============ ======= ===================================================
Fast frame   1       ``{6'b0, set[10:0], way[1:0], line[14:0]}``
Slow page    0       ``{page[18:0], line[14:0]}``
============ ======= ===================================================

The fast frame number ``{set, way}`` has 13 bits, so the 8,192 frames of 2 MB
cover the 16 GB fast tier. A copy address on the copy channels has 35 bits,
``{tier, media line address}``, the same as bits [40:6] of a translated
header.

4.4 Entry Errors
----------------

Each remap entry carries a SEC-DED code. A single-bit error is corrected in
the lookup and the header is translated normally. The entry is then rewritten
by a scrub, which costs one ``host_req_ready`` cycle like any table write.

A way whose entry has an uncorrectable error is never matched. Every lookup
that meets one records its set in ERROR_SET and sets STATUS[9]. A correct
match is trusted even when another way of the set is damaged, because no tag
is held by two ways.

Without a correct match, the header goes to the page's home location with the
poison bit set when a way that might hold the page is uncorrectable, since
its location is then unknown. For a tag ``t`` below 4 that is way ``t`` alone,
because only way ``t`` can hold tag ``t`` (section 4.3). For a tag of 4 or
above it is any way of the set. In every other case the rules of section 4.3
apply, so a tag ``t`` below 4 whose way ``t`` is correct and holds another tag
goes to slow page ``{o[t], set}`` without poison.

4.5 Latency, Order and Throughput
---------------------------------

A header taken at rising edge ``n`` is offered on ``fab_req_`` from edge
``n + 4`` and leaves at edge ``n + 5`` when ``fab_req_ready`` is high. This
holds whenever no earlier header is still waiting to leave and the header
does not wait on a swap (section 7.4).

Headers leave on ``fab_req_`` in the order in which they were taken on
``host_req_``. None is dropped, duplicated or reordered.

With ``fab_req_ready`` always high and no header waiting on a swap, the
engine takes one header in every cycle after initialization, less exactly one
cycle for each remap table write. At a sampling ratio of 1 every header is
also counted, and no sample is dropped on uniform traffic or on one page hit
every cycle.

5 Fabric Request Interface
==========================

A header is transferred at a rising edge at which ``fab_req_valid`` and
``fab_req_ready`` are both high. Once ``fab_req_valid`` is high it stays high,
and ``fab_req_header`` stays unchanged, until the header is taken. The fabric
may drive ``fab_req_ready`` at any time, independent of ``fab_req_valid``.

The engine relies on one ordering property of the fabric. Requests to the
same media line must be performed in the order of the cycles in which the
engine issued them on ``fab_req_``, ``copy_rd_req_`` and ``copy_wr_``, and
within one cycle the copy channels come first. A header counts as issued in
the cycle in which it is taken, and a copy request in the cycle in which its
valid is high.

6 Copy Channels
===============

6.1 Credits
-----------

The read-request and write channels are flow-controlled by credits. The
engine holds 4 credits on each channel when a core reset ends. Every cycle in
which ``copy_rd_req_valid`` or ``copy_wr_valid`` is high issues one request
and uses one credit of its channel, and the fabric must take it. The engine
raises a valid only with a credit in hand. The fabric returns one credit by a
one-cycle pulse on ``copy_rd_req_credit`` or ``copy_wr_credit`` when it frees
the buffer entry. The fabric must be able to buffer 4 requests on each channel
and must never return more credits than it has received requests. A credit
pulse in the same cycle as a request of the same channel is counted.

Copy bandwidth is set by the credit return ``c``, the cycles from a
request's valid to its credit pulse. The read channel issues at most one
request every 2 cycles and at most 4 every ``c + 3`` cycles. The write
channel issues at most 2 every 5 cycles and at most 4 every ``c + 5``
cycles, because a pair write takes both of its credits before its first
write. The write channel sets the pace of a swap at one line pair every 5
cycles while ``c`` is at most 5, so a swap takes at least 163,848 cycles
from its first read to its last write, and about
``32,768 x max(5, (c + 5) / 2)`` cycles for a longer credit return. A read
latency above 4 cycles lengthens it further, by up to about ``L + 11``
cycles for every 32 line pairs at a latency of ``L`` cycles.

6.2 Reads and Responses
-----------------------

``copy_rd_req_addr`` is a 35-bit copy address (section 4.3) and
``copy_rd_req_tag`` names the staging slot (0 to 63) that will take the data.
The engine never has two reads outstanding with the same tag. The fabric
answers every read with one response that carries the read's tag and the
line's data as it stood when the read was performed.

A response is transferred at a rising edge at which ``copy_rd_rsp_valid`` and
``copy_rd_rsp_ready`` are both high. Once ``copy_rd_rsp_valid`` is high, the
fabric holds it with the tag and data unchanged until it is taken. Responses
may return in any order. ``copy_rd_rsp_ready`` is high except in reset and
initialization, and no read is outstanding then.

6.3 Writes
----------

A write carries a 35-bit copy address and a full 512-bit line, and is
performed in its issue cycle in the order of section 5.

6.4 One Swap
------------

A swap of way ``w`` in set ``S`` exchanges fast frame ``A = {S, w}`` with slow
page ``B = {t, S}``, where ``t`` is the one of the old and new occupants that
is 4 or above. The page that moves into the frame is the incoming page, and
the page that leaves it is the outgoing page. For line ``i`` the incoming
page moves from ``B_i`` to ``A_i`` and the outgoing page from ``A_i`` to
``B_i``.

For each line the copy unit reads ``A_i`` and ``B_i`` into staging, writes the
incoming line to ``A_i`` (the incoming write) and then the outgoing line to
``B_i`` (the outgoing write). At most 32 line pairs are staged at a time,
and one more while its outgoing write is held back by a header on
``fab_req_`` (section 7.1). A stale staged copy is read again before it is written (section 7). The
incoming write is skipped when a host full-line write has already placed the
incoming line in ``A_i``. A swap moves 32,768 line pairs and ends with one
remap update that writes the new occupant into way ``w``.

7 Host Accesses During a Swap
=============================

7.1 Line States
---------------

Host accesses to the incoming and outgoing pages of a swap are redirected per
line. The state of a line is formed by the copy operations issued on the copy
channels. The location of a header is decided as it enters the output
register, and it is kept while the header waits for ``fab_req_ready``. A
header is taken to follow every copy operation issued up to and including the
cycle in which it first appears on ``fab_req_``, and to precede every later
one, because the copy unit announces each operation one cycle before issuing
it. An operation on a media line that a preceding header names is held back
until that header has been accepted, so the fabric performs them in the order
that the decision assumed. The location that a header names is the one given
below for the line state in its first cycle on ``fab_req_``.

A line is in one of three states:

- not staged, while neither of its reads has been issued
- staged, from its first read until its outgoing write has been issued
- written, once its outgoing write has been issued

A not-staged line of either page goes to its old location, and a written line
goes to its new location, for every opcode.

7.2 Staged Incoming Line
------------------------

An access to a staged line of the incoming page (old ``B_i``, new ``A_i``) is
directed as listed in the following table. The first row that applies is
taken. A line counts as staged for the incoming page once its incoming read
has been issued, and goes to ``B_i`` before that.

==================================================== ========== ======================================
Line condition and access                            Goes to    Side effect
==================================================== ========== ======================================
Incoming write issued, or host full-line write sent  ``A_i``    None, for every opcode
Read                                                 ``B_i``    None
Full-line write, outgoing copy stale                 waits      Goes to ``A_i`` once the outgoing line
                                                                has been read again
Full-line write                                      ``A_i``    Copy unit skips its incoming write
Partial write, first in this staging                 ``B_i``    Staged copy marked stale and read
                                                                again before the incoming write
Partial write, after an earlier one                  waits      Goes to ``A_i`` once the incoming
                                                                write has been issued
==================================================== ========== ======================================

A host full-line write counts as sent from its first cycle on ``fab_req_``,
whether or not the fabric has accepted it yet.

7.3 Staged Outgoing Line
------------------------

An access to a staged line of the outgoing page (old ``A_i``, new ``B_i``) is
directed as listed in the following table. ``A_i`` counts as overwritten once
the incoming write has been issued to it, or a host full-line write of the
incoming line has first appeared on ``fab_req_`` with ``A_i`` as its location.
The outgoing write can therefore be issued while that host write still waits
for ``fab_req_ready``, since the fabric performs the host write first.

==================================================== ========== ======================================
Line condition and access                            Goes to    Side effect
==================================================== ========== ======================================
``A_i`` overwritten                                  waits      Goes to ``B_i`` once the outgoing
                                                                write has been issued
Read                                                 ``A_i``    None
Write, first in this staging                         ``A_i``    Staged copy marked stale and read
                                                                again before ``A_i`` is overwritten
Write, after an earlier one                          waits      Goes to ``B_i`` once the outgoing
                                                                write has been issued
==================================================== ========== ======================================

A write here means a full-line or a partial write. The copy unit never issues
a second read of a line while the first one is outstanding, so a stale copy
is read again only after the earlier response has returned.

7.4 Waiting Headers
-------------------

Only the following headers can wait, each for the operation named in the
tables above:

- an access to a staged outgoing line whose old location has been
  overwritten, or a second write to a staged outgoing line, until the
  outgoing write has been issued
- a second partial write to a staged incoming line, until the incoming write
  has been issued
- a full-line write to a staged incoming line whose outgoing copy is stale,
  until the outgoing line has been read again

A waiting header waits at the head of the output queue, never in the output
register, and every later header waits behind it. It is offered on
``fab_req_`` in the cycle in which the operation that ends its wait is
issued, or, if later, once the header ahead of it has been taken. Every other
header keeps the latency of section 4.5 while the fabric is ready. A copy
operation is never held up by a line that is hit every cycle, so a swap
always completes.

The operation that ends a wait needs the line's read data and a credit of
its channel. A stale copy is read again only after its first read has
returned, and behind at most 64 other stale copies. Pair writes are issued
one every 5 cycles, lowest staging slot first, so a wait can also last for
the writes of up to 62 other pairs. When the fabric answers every read within
``L`` cycles, returns every credit within one cycle and holds
``fab_req_ready`` high, a header waits at the queue head at most
``2L + 460`` cycles. A full-line write to an incoming line whose outgoing
copy is stale waits at most ``L + 70`` cycles, and an access to an outgoing
line whose old location was overwritten by the incoming write at most 2
cycles.

7.5 Data Guarantee
------------------

With the fabric performing requests in the order of section 5, every host
line behaves as one memory location through any number of swaps. A read
returns the data of the last write to the same host line that was taken on
``host_req_`` before it, with partial writes merged in that order. No tag is
ever held by two ways.

7.6 Successive Swaps
--------------------

A swap does not start until every header that was looked up before the
previous swap's remap update has left on ``fab_req_``. In particular, no read
of a swap is issued while a header taken before the previous swap's last copy
write is still in the engine. Headers still queued when their swap's remap
update is written are redirected as members of that swap, whose lines are all
written, so they go to the new locations.

8 Register Port
===============

8.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``mgmt_clk``.

1. The requester drives ``mgmt_write``, ``mgmt_addr`` and, for a write,
   ``mgmt_wdata``, and raises ``mgmt_req``. It holds them unchanged while
   ``mgmt_req`` is high.
2. The engine performs the access in the core domain and raises ``mgmt_ack``.
   ``mgmt_rdata`` and ``mgmt_error`` are valid while ``mgmt_ack`` is high. A
   write has taken effect when ``mgmt_ack`` rises.
3. The requester lowers ``mgmt_req``.
4. The engine lowers ``mgmt_ack``. The requester may raise ``mgmt_req`` again
   once ``mgmt_ack`` is low.

Each transition of ``mgmt_ack`` follows the requester's transition within 10
``mgmt_clk`` periods. The request is taken as a level, so a request that is
high when both domains leave reset is performed. It is acknowledged within 15
``mgmt_clk`` periods after the later of the two reset inputs rises, because
each half of the bridge first waits for the other to leave reset.

8.2 Errors
----------

An access is acknowledged with ``mgmt_error`` high, and has no effect, in the
following cases:

- an address that is not in the register map, which includes every address
  that is not a multiple of 4
- a write to a read-only register
- a write to TEST_COMMAND with bit 0 set while CONTROL[0] is 1 or STATUS[1]
  is 1

A refused read returns 0. A read of TEST_COMMAND returns 0 without an error.
Writes to STATUS are accepted and act on its W1C bits only.

8.3 Access Against Reset
------------------------

No access is acknowledged while either domain is in reset. The management
half learns of a core reset through a two-flop synchronizer, so an access that
the core completed just before its reset can still be acknowledged up to 33 ns
after ``core_rst_n`` falls (three ``core_clk`` periods and three ``mgmt_clk``
periods, one of them for a late synchronizer). From then until both domains
have left reset ``mgmt_ack`` stays low. An access in progress when a reset
begins is otherwise abandoned without an acknowledge. A write may
or may not have taken effect in the core before a management reset, and
after a core reset every register holds its reset value in either case. If
``mgmt_req`` is still high when both domains have left reset, the access is
performed again from the start and acknowledged. Every write of the register
map can be repeated with the same result, so the repeat is harmless.

9 Register Map
==============

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and
ignore writes. Every register is in the core domain and takes its reset value
at a core reset only. The registers are listed in the following table.

========== =================== ====== ============ ===============================================
Address    Name                Access Reset        Bits
========== =================== ====== ============ ===============================================
0x0000     ID                  RO     0x5445_0001  Identification
0x0004     CONTROL             RW     0x0000_0002  [0] promote_enable, [1] sample_enable
0x0008     SAMPLE_RATIO        RW     0x0000_0001  [15:0] N, one access in N is sampled. 0 reads
                                                   back 0 and acts as 1.
0x000C     EPOCH_LENGTH        RW     0x0010_0000  [31:0] epoch in cycles. Values below 4,096 act
                                                   as 4,096 and read back as written.
0x0010     PROMOTE_THRESHOLD   RW     0x0000_0200  [9:0] head count that starts a promotion
0x0014     STATUS              RO,    0x0000_0000  [0] init_done, [1] swap_active,
                               W1C                 [8] candidate_abandoned (sticky, W1C),
                                                   [9] uncorrectable_seen (sticky, W1C)
0x0018     ERROR_SET           RO     0x0000_0000  [31] valid, [10:0] set of the last
                                                   uncorrectable entry. Cleared by writing 1 to
                                                   STATUS[9].
0x0020     STAT_REQUESTS       RO     0            Headers translated
0x0024     STAT_SAMPLES        RO     0            Samples taken, dropped ones included
0x0028     STAT_DROPS          RO     0            Samples dropped at a full bank queue
0x002C     STAT_PROMOTIONS     RO     0            Promotions completed
0x0030     STAT_REMAP_UPDATES  RO     0            Remap updates of swaps written
0x0034     STAT_CORRECTED      RO     0            Lookups that corrected a single-bit error
0x0038     STAT_UNCORRECTABLE  RO     0            Lookups that met an uncorrectable entry
0x003C     STAT_ABANDONED      RO     0            Candidates abandoned
0x0040     SORTER_INDEX        RW     0            [5:0] list entry shown by SORTER_ENTRY
0x0044     SORTER_ENTRY        RO     0            [31] valid, [28:10] page, [9:0] count of
                                                   entry SORTER_INDEX (0 is the head)
0x0050     TEST_LOCATION       RW     0            [12:11] way, [10:0] set
0x0054     TEST_OCCUPANT       RW     0            [7:0] occupant tag
0x0058     TEST_MASK_LOW       RW     0            [31:0] error mask, entry bits 31 to 0
0x005C     TEST_MASK_HIGH      RW     0            [6:0] error mask, entry bits 38 to 32
0x0060     TEST_COMMAND        WO     \-           [0] writing 1 writes the encoded
                                                   TEST_OCCUPANT XOR the mask into the entry
                                                   at TEST_LOCATION
0x0070     COUNT_PAGE          RW     0            [18:0] page. A write starts a counter read.
0x0074     COUNT_RESULT        RO     0            [31] done, [14:10] counter tag, [9:0] count
                                                   of the slot of COUNT_PAGE
========== =================== ====== ============ ===============================================

The statistics are 32-bit counters that wrap. STAT_REQUESTS counts at the
lookup, before the header leaves. A lookup that meets both a corrected and an
uncorrectable entry counts in both STAT_CORRECTED and STAT_UNCORRECTABLE.
Scrubs and test writes are not counted in STAT_REMAP_UPDATES, and a promotion
of one to three swaps adds one remap update per swap.

SORTER_ENTRY shows the entry as it stood one cycle before the read. An empty
entry reads 0, as does an index at or beyond the list depth. A write to
TEST_COMMAND with bit 0 clear has no effect, whatever its other bits. A test
write has been written into the table when its acknowledge rises.
COUNT_RESULT[31] is cleared by a write to COUNT_PAGE and set when the read has
completed. A second write to COUNT_PAGE before that starts a new read.
COUNT_RESULT shows the raw slot, so a counter tag that differs from
``page[18:14]`` means that the page is not being counted. A TEST_COMMAND or
COUNT_PAGE write before STATUS[0] is set has an undefined result.

10 Counting, Sorting and Promotion
==================================

This section gives the behaviour that can be checked through the registers
and the ports. The Hot-Page Tiering Engine Specification gives the full rules.

10.1 Counters
-------------

Every sampled access updates the counter slot of its page ``p``, which is
slot ``p[13:12]`` of word ``p[11:4]`` in bank ``p[3:0]``. A slot holds a 5-bit
counter tag and a 10-bit count. When the slot's tag equals ``p[18:14]`` the
count increments and saturates at 1,023. Otherwise a nonzero count is
decremented, and a zero count is taken over with tag ``p[18:14]`` and a count
of 1. A sample is taken from one access in every N translated accesses
(SAMPLE_RATIO), in a phase that is not specified, and only while CONTROL[1]
is 1. A sample that meets a full bank input queue (8 entries) is dropped and
counted in STAT_DROPS.

Epoch ticks are EPOCH_LENGTH cycles apart, at least 4,096. The first epoch
starts in the first cycle in which ``host_req_ready`` is high. Counting that
cycle as cycle 0, tick ``j`` falls at the end of cycle ``j x EPOCH_LENGTH``
while the length is unchanged. Table writes and dropped samples do not move
the ticks. A new length applies to the current epoch, and a length shorter
than the part already run ends it within two cycles.

At each tick every count is halved, rounded down, and keeps its tag. A
sample reaches its bank 5 cycles after its header is taken, and samples that
reached the bank by the tick are counted before the halving. At a
SAMPLE_RATIO of 1, a header taken at the edge that ends cycle ``k`` is
therefore counted before the halving of tick ``j`` when
``k <= j x EPOCH_LENGTH - 6``, and after it otherwise. A sample dropped at a
full bank queue is counted in neither epoch.

A bank starts the halving once it has applied the samples that had reached
it by the tick, and then carries it out word by word during the epoch. A
counter read answered before that start returns the count before the
halving. For any traffic and sampling the start comes within 360 cycles of
the tick, and the halving ends well before the next tick, so every count is
halved exactly once at every tick. The register path answers a read no
sooner than 8 cycles after the ``mgmt_clk`` edge that first sees its
``mgmt_req`` high. A COUNT_PAGE write first seen more than 360 cycles after
the edge that ends cycle ``j x EPOCH_LENGTH`` therefore returns the count
halved by tick ``j``. When only the read's bank has taken samples from 256
cycles before the tick until the read has completed, each of its pending
samples, nine at most, takes the bank no more than two cycles, so the
halving starts within 20 cycles of the tick and a write first seen more
than 12 cycles after that edge returns the halved count.

10.2 Sorted List
----------------

The list holds up to ``SORTER_DEPTH`` pages, ordered by count with the
highest first. The depth is 16, set from the trial synthesis within the
accepted range of 16 to 48. A sample of a slow-tier page offers the page with its new count after
a match or a take-over. Among equal counts an entry already listed stays
ahead of one inserted or moved later. A listed page that is offered again
takes the offered count and moves to its new position. An unlisted page is
inserted when the list has a free entry, or when its count exceeds the last
entry's count, in which case the last entry leaves the list. A page that loses its counter slot to another page is offered with
its decremented count, which only updates it if it is listed. At each epoch
tick every listed count is halved.

10.3 Promotion
--------------

While CONTROL[0] is 1 and the head's count is at least PROMOTE_THRESHOLD,
the head becomes the candidate. The candidate follows the head until a lookup
of the candidate's set captures the set's four entries. A candidate that is
already in a fast frame is removed from the list without a swap. A capture
with an uncorrectable entry abandons the candidate, removes it from the list,
sets STATUS[8] and adds to STAT_ABANDONED, and no swap starts in that set.

Otherwise the victim is the way whose occupant has the lowest count, with
ties going to the lowest way. An occupant whose counter slot holds another
tag counts as 0. The promotion runs one, two or three swaps, and each swap
ends with one remap update. Every swap is checked before it starts against
the set's entries as the earlier swaps left them. A swap that would place one
tag in two ways, or a later lookup of the set that meets an uncorrectable
entry, ends the promotion as abandoned at the next check. The candidate is
removed from the list when the promotion ends in any way.

STATUS[1] is set from the capture of a candidate until it is promoted,
dropped or abandoned. Clearing CONTROL[0] stops the taking of new
candidates, and a candidate already captured runs to its end.

11 Scan Ports
=============

``scan_en`` is 0 in functional operation and 1 in scan shift. While it is 1
every clock gate is enabled and every SRAM enable is off. The chains are
listed in the following table.

============ ============== ==============================================
Chain        Clock          Contents
============ ============== ==============================================
0 to 7       ``core_clk``   Core flops, balanced by length
8            ``mgmt_clk``   Management flops
============ ============== ==============================================

Each chain runs from ``scan_in[k]`` to ``scan_out[k]``. Shift runs at 10 ns on
both clocks, and the first flop of every synchronizer is left off the chains.

12 Requests That Meet
=====================

The outcome wherever two requests can meet on one line, word, slot, way or
resource is listed in the following table. Host accesses against a swap are
given in section 7.

============================================= ====================================================
Requests                                      Outcome
============================================= ====================================================
Two host accesses to one line                 Performed in the order taken (section 4.5)
Lookup and table write of one set             Headers taken before the write's ``host_req_ready``
                                              low cycle use the old entry, later ones the new
Remap update and scrub of one entry           A scrub from a lookup that read the entry before
                                              the update is cancelled. The update stands.
Test write and scrub of one entry             As for a remap update. The test write stands.
Two table writes pending                      Remap update first, then test write, then scrub
Test write and promotion                      Refused with ``mgmt_error`` while CONTROL[0] or
                                              STATUS[1] is 1
Two swaps in a row                            Section 7.6
Uncorrectable entry and promotion             Candidate abandoned, no swap in that set
Samples to one word in successive cycles      Applied in order, one per cycle, none dropped
Sample and epoch tick                         Counted before or after the halving by the edge
                                              at which its header was taken (section 10.1)
Sample and sweep of one word in one cycle     The word is halved once, and the sample updates the
                                              halved count
Sample and counter read of one word           The read returns the word before or after the
                                              update. The order is free.
Promotion query and register counter read     Promotion query first. COUNT_RESULT waits.
Offer and list halving in one cycle           List halved first, then the offer applied with its
                                              count as offered
Two offers of one page in a row               Same result as both applied in order
Offer and removal of one page in one cycle    Removal wins and the offer is dropped
Copy request and credit return in one cycle   Both counted
Register access and either reset              Section 8.3
Host access and core reset                    Section 3.2. No transfer is taken in reset.
============================================= ====================================================

13 Late Change
==============

The ECO design (``tiering_engine-eco``) changes one rule of section 10.1, the
decrement on a mismatch. Its ports, timing, registers and every other rule
are those of the closed design.

13.1 Decrement Rule
-------------------

A sample whose counter slot holds another tag with a nonzero count is a
mismatch. Each bank ``b`` (``p[3:0]`` of the sampled page) decides its
mismatches with an 8-bit state ``S``, as follows:

- A core reset sets ``S`` to ``0xA5 ^ b``. A management reset leaves it
  unchanged.
- At each mismatch the decrement is allowed when ``S[0]`` is 1 and refused
  when it is 0. ``S`` then becomes ``{S[0] ^ S[2] ^ S[3] ^ S[4], S[7:1]}``,
  whether the decrement was allowed or refused.
- A match, a take-over of a zero count, a dropped sample, a counter read, a
  promotion and an epoch tick leave ``S`` unchanged.

The first eight decisions of a bank after a core reset are therefore the bits
of ``0xA5 ^ b``, bit 0 first, and the sequence repeats every 255 decisions.
The outcome of a mismatch is listed in the following table.

=================== =========== =========== ==================================================
Decision            Tag         Count       Offer to the list
=================== =========== =========== ==================================================
Allowed             unchanged   count - 1   The owner's page with the new count, update only
Refused             unchanged   unchanged   None
=================== =========== =========== ==================================================

Either way the sample counts in STAT_SAMPLES and not in STAT_DROPS, and the
epoch halving applies to the slot as in section 10.1.

13.2 Seen at the Registers
--------------------------

A verification environment follows ``S`` of every bank from the core reset
through every sample that the bank applies. It can do so when SAMPLE_RATIO is
1 (or 0), so that every header taken while CONTROL[1] is 1 is a sample, and
when no sample is dropped. The following is then seen:

- COUNT_RESULT after a refused mismatch shows the owner's tag and its count
  as before the sample, halved if an epoch tick came between.
- After an allowed mismatch the owner's page, if listed, takes the new count
  and moves as section 10.2 describes. After a refused one, its entry, count
  and position are unchanged, even among entries of equal count.
- The victim of a promotion is chosen from the counts that this rule leaves
  (section 10.3).

Samples of one bank are decided in the order in which their headers were
taken at ``host_req_``. Banks decide independently of each other, so the
order between banks does not matter.

13.3 Requests That Meet
-----------------------

The outcome wherever requests meet on one bank's state ``S`` is listed in the
following table. Section 12 holds for everything else.

============================================= ====================================================
Requests                                      Outcome
============================================= ====================================================
Two mismatches of one bank                    Decided in the order taken, each with its own bit,
                                              in any words or slots
Mismatch and epoch tick                       Halving first or last as in section 12. A count of
                                              1 halved to 0 is taken over, with no decision.
Mismatch and full bank input queue            The sample is dropped and makes no decision
Mismatch and core reset                       A sample not yet applied is lost, and ``S`` returns
                                              to ``0xA5 ^ b``
============================================= ====================================================
