.. ----------------------------------------------------------------------------
.. specification.rst  Function, structure and floorplan of the engine
.. ----------------------------------------------------------------------------

============================================
Hot-Page Tiering Engine: Specification
============================================

1 Design
========

The tiering engine (``tiering_engine``) sits between the CXL.mem transaction
layer and the memory fabric of one memory expander controller. Every host
request header is translated through a 4-way remap table of 2,048 sets and
leaves toward the fabric within 5 cycles. Every sampled access updates one of
16,384 tagged counters. The hottest slow-tier pages, 32 as planned, are kept
in a sorted list, and the promotion controller swaps the hottest of them with the coldest
fast-tier page of its set. The copy unit moves both pages through a staging
buffer while host traffic continues, and the translation redirects accesses
to lines that have already moved.

The block is one level, placed flat in ASAP7. The core runs at 1.0 GHz at the
SS corner (0.63 V, 100 C), and the register port runs on its own 100 MHz
clock. The planned size is about 68,000 logic cells at a sorter depth of 16,
with 22 SRAM macros. What is seen
at the ports and registers is defined in the Hot-Page Tiering Engine
Interface, which this document does not repeat.

1.1 Main Sizes
--------------

The main sizes follow from the host space and the page size. They are listed
in the following table.

=============================== ================ ===========================================
Quantity                        Value            Derivation
=============================== ================ ===========================================
Host line address               34 bits          1 TB of 64-byte lines
Line within a page              15 bits          2 MB page of 64-byte lines
Page number                     19 bits          34 - 15
Set index, page tag             11 bits, 8 bits  2,048 sets of 256 pages
Fast tier                       8,192 frames     4 ways x 2,048 sets, 16 GB
Remap table                     319,488 bits     2,048 sets x 4 ways x 39 bits
Counters                        16,384           16 banks x 256 words x 4 slots
Pages sharing a counter slot    32               2^19 pages over 2^14 slots, 5-bit tag
Staging buffer                  32,768 bits      32 line pairs of 512 bits
Copy operations per swap        131,072          32,768 lines x (2 reads + 2 writes)
Shortest swap                   163.9 us         32,768 line pairs x 5 cycles, and the update
Default epoch                   1.05 ms          0x0010_0000 cycles
=============================== ================ ===========================================

A promotion takes one to three swaps, so it lasts at least 164 to 492 us. This
is inside one default epoch for a fabric that answers reads within 4 cycles
and returns copy credits within 15, and the remap table is written at most
three times per promotion. The copy rates and swap times for other fabric
timing are given in the Interface, section 6.1.

2 Address Mapping
=================

Each set maps its 256 pages onto 4 fast frames and 252 slow pages. The
mapping is the identity except for at most one transposition per way, so the
entry of way ``w`` needs to hold only the occupant tag ``o[w]``. When
``o[w] != w``, the home page ``w`` of the frame lives in the slow home of its
occupant. One swap changes one entry and moves two pages, which keeps the
copy cost of a promotion to one or two exchanges of 2 MB.

Each entry stores 32 data bits and 7 check bits of a Hamming SEC-DED code.
The occupant is in data bits [7:0], and bits [31:8] are written 0. The rules
for finding a page and forming the media line address are given in the
Interface, section 4.3.

3 Units
=======

The units are listed in the following table with their first cell
estimates, which add up to about 50,000 cells.

========================================= ======================================================= ===========
Unit                                      Job                                                     Estimate
========================================= ======================================================= ===========
``host_translate``                        Stages 1 to 4, SEC-DED decode, tag compare, credits     6,000
``translate_output``                      Output queue, output register, redirect
``remap_table``                           Four way SRAMs, identity initialization, write port     1,500
``sample_distribute``                     1-in-N sampler, bank fan-out, epoch timer               1,500
``counter_bank`` (16)                     Input queue, held word, update loop, sweep, query       16 x 1,400
``counter_collect``                       Round-robin fan-in of bank offers                       1,500
``hot_sorter``                            Sorted list with duplicate match                        8,500
``promotion_control``                     Victim choice, swap sequence, remap update              1,500
``copy_unit``                             Swap engine, progress pointers, staging, copy channels  4,000
``register_file``, ``register_bridge``    Registers, statistics, management clock crossing        3,000
========================================= ======================================================= ===========

The estimate of ``host_translate`` includes ``translate_output``. The
trial synthesis (section 18) gave 67,068 cells at ``SORTER_DEPTH`` 16, most
of the difference in the counter banks, and the planned size is set to that
figure: about 68,000 ``logic_cells`` at ``SORTER_DEPTH`` 16, the low end of
its accepted range of 16 to 48, with the function unchanged. ``logic_cells``
is the count of the synthesized netlist without buffers and ties. Placement
adds about 10,000 cells for hold buffers on the 1,920 SRAM inputs, port
buffers, scan hold buffers and the clock tree.

SRAMs, clock gates and synchronizers stand behind the wrappers ``remap_ram``,
``counter_ram``, ``staging_ram``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Every flop is reset synchronously through the active-high
``reset`` of its domain.

4 Translation
=============

4.1 Pipeline
------------

The lookup takes five register stages. Taking ``n`` as the rising edge at
which a header is accepted, the stages are listed in the following table.

====== ======== =======================================================================
Stage  Loaded   Work
====== ======== =======================================================================
1      n        Header registered beside the west edge pins
2      n + 1    Set index registered by the four way SRAMs, header and generation held
3      n + 2    Four entries decoded and corrected, then registered
4      n + 3    Tag compared with the four occupants, location and media line formed
5      n + 4    Output register beside the east edge pins, taken by the fabric at n + 5
====== ======== =======================================================================

The pipeline never stalls, because a fakeram's read data is not held while
its enable is low. Stage 4 writes into an output queue of
``OUTPUT_QUEUE_DEPTH`` = 8 entries, and stage 5 is loaded from the queue, or
straight from stage 4 when the queue is empty.

4.2 Credits and Ready
---------------------

``host_translate`` holds 9 credits, one for each queue entry and one for the
output register. An accepted header takes a credit and a header taken by the
fabric returns one. ``host_req_ready`` is a register, set for the next cycle
when initialization has ended, no table write is being claimed and a credit
remains after this cycle. With one header per cycle and the fabric ready,
five credits are in flight (stages 1 to 4 and the output register), so the
other four cover four cycles of ``fab_req_ready`` low before
``host_req_ready`` falls.

4.3 Table Writes
----------------

A remap update, a test write or a scrub is written through the single port of
the way SRAMs. ``remap_table`` raises ``write_request``. ``host_translate``
then holds ``host_req_ready`` low for one cycle and raises ``write_slot`` in
the cycle that this gap leaves free at the SRAM port, and the table writes
the entry in that cycle. Each write therefore costs exactly one host cycle. Pending writes are
taken in the order remap update, test write, scrub.

A lookup with a corrected entry requests a scrub of the lowest corrected way
at stage 3. One scrub is held at a time, and a scrub that finds one held is
dropped, because the next lookup of the set will find the error again. A
scrub is also dropped when any write reaches its entry after its lookup read
the SRAM, so a late scrub never undoes a remap update or a test write.

After a core reset ``remap_table`` writes every set to the identity in 2,048
cycles, and ``init_done`` rises when this and the clearing of every counter
bank have both ended.

4.4 Errors
----------

A way with an uncorrectable entry is excluded from the tag compare. When no
correct way matches and a way that might hold the page is uncorrectable,
stage 4 forms the page's home location and sets the poison bit. For a tag
below 4 only its own way counts, since no other way can hold it. Stage 3 also delivers the decoded
entries and their error flags to the promotion controller on every lookup
(the capture), and the error set and the statistics pulses to the register
file.

4.5 Generation
--------------

``remap_table`` toggles the one-bit ``remap_generation`` on every remap update
of a swap. Each lookup records the generation at stage 2 and carries it
through the queue. ``old_generation_busy`` is high while stages 3 to 5 or the
queue hold a header of the other generation. The copy unit stays busy after a
remap update until this signal falls, so a swap never starts while a header
looked up under the previous table is still inside the engine.

4.6 Output Stage and Redirect
-----------------------------

``translate_output`` holds the queue and the output register. The redirect is
decided only as a header enters the output register, from its host line, its
generation and the copy unit's progress. A header of the generation before
the current swap's remap update is treated as a member of that swap. The
rules per line state are given in the Interface, section 7.

The copy unit announces each copy operation one cycle before it issues it. A
header that enters the output register after the announcement is decided as
if the operation had been performed. The operation waits only while the
output register holds a header to the same line that was decided before the
announcement. A header that must wait stays at the head of the queue, never
in the output register, so it can never hold back the copy operation that it
waits for.

5 Counting
==========

5.1 Sampler
-----------

``sample_distribute`` takes the page and tier of every translated header from
stage 4 and keeps one in every N, with N from SAMPLE_RATIO (0 acts as 1). The
sample is registered once on entry and once more at the fan-out, which drives
one valid per bank and a common bus of word ``p[11:4]``, slot ``p[13:12]``,
counter tag ``p[18:14]`` and the tier. Page ``p`` uses bank ``p[3:0]``.

The epoch timer starts when initialization ends and raises ``epoch_tick`` for
one cycle at the end of every epoch. The length comes from EPOCH_LENGTH,
clamped to at least ``EPOCH_MIN`` = 4,096 cycles. A length written shorter
than the current count ends the epoch at once.

5.2 Counter Bank
----------------

Each bank holds 256 words of four 16-bit slots in one ``fakeram_256x64``. A
slot holds a reserved bit, a 5-bit counter tag and a 10-bit count. The count
rule is applied to the slot of each sample as follows.

===================== ============================ =========================== ==================
Slot state            New tag                      New count                   Offer
===================== ============================ =========================== ==================
Tag matches           unchanged                    count + 1, held at 1,023    Page, if slow
Mismatch, count > 0   unchanged                    count - 1                   Owner, update only
Mismatch, count = 0   sample's tag                 1                           Page, if slow
===================== ============================ =========================== ==================

The owner's page is rebuilt from the slot as ``{tag, slot, word, bank}``. The
bank's single SRAM port means a new word costs a read and a write-back. The
bank therefore keeps the word it last loaded in a register, and a sample to
that word is applied in the same cycle, so one page hit every cycle never
touches the SRAM. The address match, slot select, tag compare and saturating
count close in one cycle.

A bank works as follows:

- An 8-entry input queue takes one sample per cycle. A sample that meets a
  full queue is dropped and counted.
- An operation register takes the next sample from the queue. A sample to
  the held word is applied at once. Any other word is fetched, and the held
  word is written back in the cycle in which the fetched word arrives.
- A two-entry offer buffer sends offers to ``counter_collect``. The loop stops
  while the buffer is full.
- The SRAM port serves, in priority order, the clearing after reset, the
  write-back of a load, a sweep write, a sweep read that is behind, a fetch,
  any other sweep read, and a counter read. A write always directly follows
  its read, so read data is never taken after an idle cycle.

5.3 Epoch Halving
-----------------

The reserved bit of slot 3 holds the word's epoch mark. At an epoch tick the
bank waits until the samples that had reached it are applied and then flips
its own mark. From then on any word whose mark differs is halved as it is
reached, by the held word, a load or the sweep, whichever comes first, and
takes the new mark. Each word is halved exactly once per epoch, and halving
never takes an update cycle. From the flip on, a counter read of a word not
yet reached returns the halved count, and a read answered while the bank
waits returns the count before the halving.

The wait has a bound because every offer leaves the bank in bounded time
(section 5.4). At the tick a bank has at most nine samples pending, its
queue and its operation register. The last of them can be applied once
nine offers have left the two-entry offer buffer, and each of these needs
one grant of the bank's slot in ``counter_collect``. One more grant may go
to an earlier offer of the bank still in hold, so ten grants of at most
35 cycles each (33 to the grant and 2 to refill the slot) and a few cycles
to apply the last sample bound the wait at 360 cycles.

The sweep walks the 256 words after each flip in cycles that samples leave
free. It is due one word every 8 cycles and takes priority over fetches once
it falls behind that rate, so it ends by about cycle 2,048 after the flip
even in a bank that samples keep busy. With the wait, the halving of an
epoch therefore ends within about 2,410 cycles of its tick, ahead of the
next tick, which comes at least 4,096 cycles later. A bank is never still
waiting or sweeping when a tick arrives.

5.4 Offers and Sorting
----------------------

``counter_collect`` holds one offer slot per bank and sends one offer per
cycle to the sorter, chosen by round robin starting above the last grant.
Its ready toward each bank is a register, set a cycle ahead from the slot
state alone, because both wires cross the die. One bank at a time holds the
lane, which lets it stream one offer per cycle. The lane slot empties in
every cycle, either to the sorter or into a hold register, and a later offer
of the page in hold replaces it there, so back-to-back offers of one hot page
take one sorter cycle. The lane stays with a bank while its offers arrive
back to back. The sorter takes an offer every cycle and has no ready.

A lane bank that offers a different page in every cycle forces hold out in
every cycle, and the round robin would then never run. While another slot
is full, the lane's ready is therefore dropped for one cycle after a forced
send, which empties the lane slot in a later cycle and gives that cycle to
the round robin. At most three cycles in a row then send hold, and from
then on at least every other cycle goes to the round robin. A forced send
leaves the round-robin position unchanged, so a full slot outside the lane
is granted within 16 round-robin cycles, which is within 33 cycles of
filling. The lane bank keeps at least half of the cycles, and a hot page
whose offers merge in hold never forces a send. Uniform traffic and one page
hit every cycle therefore still drop no sample (the Interface, section
4.5), while a bank that streams two pages of one word in turn can drop
samples while other banks' offers wait.

``hot_sorter`` holds ``SORTER_DEPTH`` = 16 entries in registers, packed at the
head and ordered by count, with entry 0 the hottest. In one cycle it compares
the offered page with every entry (duplicate match), ranks the offered count
against every entry, deletes the matched or removed entries and places the
offer. The rules are the following:

- A listed page takes the offered count and moves to its new position.
- An unlisted page is inserted when the list has a free entry or the
  offered count exceeds the last entry's count, and the last entry then
  leaves. An update-only offer never inserts.
- Among equal counts the entry already listed stays ahead.
- At an epoch tick every listed count is halved in the same cycle, and an
  offer in that cycle is ranked against the halved counts with its own count
  as offered.
- A removal from the promotion controller wins over an offer of the same
  page in the same cycle.

The register window shows an entry one cycle after it is selected. At 1:1
sampling the offer rate is about 0.98 per cycle on uniform traffic and 1.00
with one slow page hit every cycle, so the list has no spare cycle. Only
samples take bank update cycles and only offers take sorter cycles for this
reason.

6 Promotion
===========

6.1 Candidate and Capture
-------------------------

While promotion is enabled and the head's count is at least the threshold,
the head is the candidate. Until the capture succeeds the candidate follows
the head, so a page whose set is no longer accessed cannot stall promotion.
The capture takes the decoded entries of the next lookup of the candidate's
set at stage 3 and costs no lookup cycle. Then:

- A candidate that is already one of the captured occupants was promoted
  while its samples were in flight. It is removed from the list and dropped.
- A capture with an uncorrectable entry abandons the candidate, removes it
  from the list, sets STATUS[8] and counts in STAT_ABANDONED. No swap ever
  uses such an entry.

6.2 Victim
----------

The four occupants of the set share bank ``set[3:0]``. Their counters are
read through that bank's free SRAM cycles or held word, never through update
cycles. An occupant whose slot holds another tag counts as 0. The victim is
the way with the lowest count, and ties go to the lowest way.

6.3 Swap Sequences
------------------

A swap of way ``w`` exchanges fast frame ``{S, w}`` with slow page
``{t, S}``, where ``t`` is the one of the old and new occupants that is 4 or
above. With candidate ``c``, victim way ``v`` and ``x = o[v]``, the sequences
are listed in the following table.

=================================== ====== ====================================================
Case                                Swaps  Entry changes of way (old to new occupant)
=================================== ====== ====================================================
``c >= 4``, ``o[v] = v``            1      ``v``: ``v`` to ``c``
``c >= 4``, ``o[v] = x >= 4``       2      ``v``: ``x`` to ``v``, then ``v`` to ``c``
``c < 4``, ``v = c``                1      ``c``: ``y`` to ``c``
``c < 4``, ``v != c``, ``o[v] = v`` 2      ``c``: ``y`` to ``c``, then ``v``: ``v`` to ``y``
``c < 4``, ``v != c``, ``o[v] = x`` 3      ``c``: ``y`` to ``c``, then ``v``: ``x`` to ``v``,
                                           then ``v``: ``v`` to ``y``
=================================== ====== ====================================================

Here ``y = o[c]`` is the page that held the frame of a candidate below 4. A
candidate whose tag is below 4 can live only in its own frame, so its way is
restored first, and the page that leaves that frame is then moved into the
coldest way by the usual sequence. In every case the page that finally
leaves the fast tier is the coldest way's occupant.

The controller keeps a copy of the four captured entries and applies each
remap update to it. Before every swap it checks against this copy that the
way holds its own page and takes a slow tag, or the reverse, and that the new
occupant is in no other way. A later lookup of the
set that meets an uncorrectable entry also fails the next check. A failed
check ends the promotion as abandoned. Each swap ends with one remap update,
written only after the copy unit has moved every line. The next swap starts only when the copy unit
is no longer busy, that is when the remap update has been written and no
header of the previous generation remains. The candidate is removed from the
list when the sequence ends in any way. STATUS[1] (``swap_active``) is set
from the capture until that point, and test writes are refused meanwhile.

7 Copy Unit
===========

7.1 Staging and Channels
------------------------

The staging buffer holds 32 line pairs, as 64 lines of 512 bits in two
``fakeram7_64x256`` that share an address, each holding one half of every
line. The staging slot (0 to 63) is the read tag. The unit reads both lines
of a pair into staging, the outgoing line first, and writes the pair as soon
as both lines have returned, the incoming line first and the outgoing line
after it. Read responses may return in any order.

The read-request and write channels use credits. The unit holds
``COPY_CREDITS`` = 4 per channel after reset and raises a valid only with a
credit in hand, so every copy operation is performed in its issue cycle and
can never be overtaken by a host request decided after it. The fabric must
buffer 4 requests per channel.

7.2 Progress and Marks
----------------------

A read pointer and a retire pointer run over the lines of the swap. Lines
below the retire pointer have both writes issued, lines at or above the read
pointer have no read issued, and the lines between are staged, at most one
per staging pair. The output stage tells the state of a line from the two
pointers and the marks of its staging pair:

- an incoming mark, set by the first partial write to the incoming line in
  staging, which is sent to the old location. The incoming line is read again
  before its write, and a second partial write waits for that write.
- an outgoing mark, set by the first host write to the outgoing line while
  its old location still holds it. The outgoing line is read again before
  that location is overwritten, a second write waits for the outgoing write,
  and a full-line write to the incoming line waits until the read has been
  issued.
- a skip mark, set by a host full-line write sent to the new location of the
  incoming line. The unit skips its incoming write, and every later access to
  that line goes to the new location with no further mark.

A line is read again only after the response of its earlier read has
returned, so two reads with one tag are never outstanding. The incoming write
of a pair waits until both halves have returned and neither is marked for a
new read, and the outgoing write follows it.

``swap_copied`` is raised when every line has been written, and
``copy_busy`` stays high from ``swap_start`` until the remap update has been
written and ``old_generation_busy`` has fallen.

8 Registers
===========

The register port is bridged to the core by ``register_bridge``. Its
management half accepts a request, holds the write flag, address and data
stable, and passes a toggle through a two-flop synchronizer into the core
half. The core half presents one access at a time to ``register_file`` and
returns a toggle with the read data and error. The management half is also
reset by the core reset, and the core half by the management half's reset,
each seen through a synchronizer. The management half takes no request until
it sees that the core half is out of reset.

``register_file`` holds the controls, the status, the statistics, the sorter
window, the error test access and the counter read. The map is given in the
Interface, section 9. The statistics take one registered event pulse per
cycle from each unit. A test write is answered only when ``remap_table``
reports it written. The registers are all in the core domain.

9 Memories
==========

The 22 macros are listed in the following table. Each has a typical timing
view only, so timing through them carries a 10% derate and every figure that
rests on them is an estimate.

=================== ===== ================ ============ ========= =================
Macro               Count Size (um)        Area (um2)   Clk to Q  Use
=================== ===== ================ ============ ========= =================
fakeram7_2048x39    4     20.33 x 166.60   13,548       218 ps    Remap ways
fakeram_256x64      16    16.72 x 42.00    11,236       218 ps    Counter banks
fakeram7_64x256     2     33.25 x 46.80    3,112        218 ps    Staging buffer
Total               22                     27,896
=================== ===== ================ ============ ========= =================

Every macro has its pins on one long vertical edge on M4 and obstructions on
M1 to M4. Only the orientations R0, MX, MY and R180 are used, so the pin edge
stays vertical and reachable along M4. The project has its own behavioral
model of each macro, because the kit's models OR a write into the old word,
give X while the enable is low, and do not exist for ``fakeram7_64x256``. The
design never uses read data in the cycle after a cycle with the enable low.
Each macro input has a hold requirement of 50 ps in the abstract model, at
every corner. The clock plan meets most of it with the SRAM's clock offset
(section 12.5), and room is left for hold buffers beside every pin edge.

10 Clocks and Resets
====================

10.1 Clocks
-----------

``core_clk`` runs at 1.000 ns and ``mgmt_clk`` at 10.000 ns, asynchronous to
each other. The register bridge is the only crossing. Its held address and
data are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with
``set_false_path -hold``, and its toggles and half resets pass through
two-flop synchronizers. In scan shift both clocks run at 10 ns.

10.2 Resets
-----------

Each reset input is synchronized by two flops in its own domain and is used
synchronously everywhere else, because no ASAP7 scan flop has an asynchronous
reset. Every clock gate enable is forced on while its domain is in reset, so
that the synchronous reset reaches gated flops.

A core reset clears the pipeline, the queues, the copy unit, the banks'
logic, the sorter, the promotion controller, the statistics and the
registers, and resets both halves of the bridge. The table is then written to
the identity in 2,048 cycles and every bank clears its 256 words in the first
256 of them, with the sampler held off. ``host_req_ready``,
``copy_rd_rsp_ready`` and every valid stay low until both have ended. A
management reset alone resets the management half of the bridge and, through
it, the core half, and leaves everything else untouched. ``mgmt_ack`` stays
low while either domain is in reset. The fabric's copy channels are reset
with ``core_rst_n``, so that no read response from before a reset arrives
after it.

The minimum length of each reset is 40 ns, four ``mgmt_clk`` periods, with
both clocks running. The management synchronizer can miss the first edge and
needs two more, and each half of the bridge must stay in reset for two
management cycles so that a toggle it clears crosses while the other half
still follows it. ``mgmt_rst_n`` low for 30 ns gives two clean samples, and
the management clock samples the core's synchronized reset twice when
``core_rst_n`` is low for 31 ns. The core synchronizer needs only 3 ns. The
40 ns cover all of these with one period to spare.

11 Scan
=======

Every flop is scanned except the first stage of each synchronizer, which is
named so that the scan insertion skips it. There are eight core chains on
``core_clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one management chain
on ``mgmt_clk`` (``scan_in[8]`` to ``scan_out[8]``). The core chains are
balanced by length and all chains are stitched by placement. ``scan_en``
selects the shift path, enables every clock gate and disables the enable of
every SRAM. Shift runs at 100 MHz. The chain lengths and the shift time are to
be measured at the trial synthesis.

The clock gates are ``ICGx1`` cells behind ``clock_gate``, one on each bank,
the sorter, the copy data registers and the statistics.

12 Floorplan and Clocking
=========================

12.1 Outline
------------

The outline is a rectangle of width to height 2:3 at 52% starting
utilization. The macros take 27,896 um2 by their LEF outlines and the cells
about 7,000 um2, so the core area is about 34,900 / 0.52 = 67,100 um2. With
``H = 1.5 W`` this gives ``W`` = 212 um and ``H`` = 317 um. The outline is
recomputed in the same way from the cell area of the trial netlist (section
18) and fixed at RTL freeze (section 19) at 222.480 x 333.720 um.

12.2 Sensor Keep-Out
--------------------

The thermal sensor keep-out is 30 x 30 um, centered at 40% of the width and
half the height, which is about x 70 to 100 and y 144 to 174 on the estimated
outline. It holds no cells and no macros, and the power grid and all signals
avoid M1 to M5 there. Signals on M6 and M7 may cross it.

12.3 Regions
------------

The regions are listed in the following table. Each region's cells are
budgeted at no more than 40% of its free area at the trial netlist, so that
repair, hold buffers, a sorter of 48 entries and the late change still fit.
The copy region is the exception, budgeted at 60% of its free area after
routing. Its channel registers sit between the two staging SRAMs, whose
write-data pins take hold buffers, and its free area is the smallest of all
regions (2,299 um2). It routed with no violation at 57.4% in run 16, and the
late change does not touch it, since it lies in the counter banks. Every
region is held below 60% by the floorplan check.

================ ============================== ==========================================================
Region           Place (um)                     Contents
================ ============================== ==========================================================
Translation      south half, y 4 to 172         Remap ways in two facing pairs, one west of the sensor
                                                column (x 8 to 65) and one east of it (x 105 to 162),
                                                each pair sharing a channel for its pins
Lookup column    x 65 to 105, below keep-out    Stages 3 and 4 and the sorter
Host input       west edge, y 20 to 150         Stage 1 beside the ``host_req_`` pins
Request output   east edge, y 4 to 60           Output queue and register, copy pointers, sampler,
                                                promotion control, beside the ``fab_req_`` pins
Copy             east edge, y 60 to 172         Two staging SRAMs stacked, pins facing east, with the
                                                channel registers between them and the ``copy_`` pins
Counting         north half, y 185 to 316       16 banks in six columns of two or three banks, as three
                                                facing pairs, each pair sharing a logic channel of about
                                                36 um with its banks' update loops; banks stacked in a
                                                column stand 2.16 um apart
Management       north edge                     Register file and bridge, beside the ``mgmt_``, scan,
                                                clock and reset pins
================ ============================== ==========================================================

Every request reads all four 167 um way strips and must still leave in 5
cycles, so the ways sit in the south half between the west and east edges.
The sample stream leaves the lookup column northward and the bank offers
return to the sorter in the same column, so the counting fan is centered on
the sensor. Its wires pass on both sides of the keep-out and over it on M6
and M7. The bank channels are kept below 60% cell density to leave room for
the late change.

Banks stacked in one column stand 2.16 um apart, a whole number of rows and
of M4 tracks: each bank's first read-data pin lies 48 nm above its bottom
edge, and abutted banks broke M4 spacing there (run 9). The rows within 2 um
of any macro are cut before the power grid is drawn, so that the M1 and M2
rails, which follow the rows, stop short of every SRAM.

12.4 Pins
---------

The pins are placed by interface as listed in the following table.

=================== ======= ====== ================================================
Interface           Edge    Pins   Placement
=================== ======= ====== ================================================
``host_req_``       west    66     Beside stage 1, y 20 to 150
``fab_req_``        east    66     Beside the output register, y 4 to 60
``copy_``           east    1,112  About 112 um of edge, y 60 to 172, on M4 and M6
                                   at two-track spacing
``mgmt_``           north   84     Beside the register file
``scan_``           north   19
Clocks and resets   north   4
=================== ======= ====== ================================================

12.5 Clock Tree
---------------

The tree is built for ``core_clk`` with the SRAM clock pins on the register
tree, not on a separate macro tree. Flops and clock buffers use LVT. SLVT is
allowed on at most 25% of the cells. ``mgmt_clk`` drives only the management
half of the bridge and the management chain.

The root is a ``BUFx12``, and the tree builder picks each buffer from
``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12`` by the load it drives. A
leaf cluster holds up to 16 registers within 50 um. At 0.49 fF a clock pin
(``SDFHx1``), a full cluster loads its leaf buffer with about 8 fF of pins
and about as much wire, which the builder gives a ``BUFx8``. Release 1.0.1
used ``BUFx12`` at every level with the builder's own clusters, about nine
registers a leaf. Larger clusters cut the buffers further but widened the
skew: the builder places its geometric tree over the sink region, and the
fewer the leaves, the farther the outlying ones sit from the branch above
them (the record Release 1.1, section 2). Wires are
estimated on M5 before routing. The clock gates each head a subtree of
their own, which the tree builder balances against the ungated registers.

The SRAM clock pins are taken off the net before the tree is built. Each
SRAM then gets a buffer of its own beside its clock pin and is clocked
ahead of the registers that launch into it, so that its 50 ps input hold
requirement needs few delay cells. Delay cells give hold at three to four
times their FF delay in setup at SS, and a clock offset costs under twice
its FF value at SS (1.8 times in release 1.0.1's tree). The tree stage
climbs each SRAM buffer up the tree, from its leaf level, a level at a
time until it reaches its planned arrival. One that ends more than half
its window early takes up to four ``BUFx4`` delay buffers ahead of its
own, and the size of its own buffer trims what is left. A gated SRAM climbs no higher than the first net below its clock
gate, because a long wire on the gate's output delays the gate's whole
subtree. Routing delays a padded SRAM by 6 to 9 ps more than the tree
stage's estimate, which puts ``copy.staging_high`` and counter banks 3 and
5 past the late edge of their windows. A stage after the routed trims
(``flow/pad_eco.tcl``) takes those three pads out again, joins each SRAM
buffer to the net that fed its pad, and routes the change.

The planned arrivals are listed in the following table. The offset is the
SRAM's early clock arrival at FF less the median early arrival of the
registers that launch the shortest path into each of its inputs. The hold
need is the offset at which the worst input keeps the 7 ps repair margin
once its delay cells are taken out, from release 1.0.1's sign-off
parasitics. The setup cost is what the inputs lose at SS against release
1.0.1, and the outputs gain the same.

============== =========== ========== ============ ===================================================
SRAM group     Offset, FF  Window     Hold need    Setup at SS
============== =========== ========== ============ ===================================================
Remap ways     -20 ps      +-10 ps    -5 ps        inputs lose about 55 ps of 205 ps, remap read gains
Counter banks  -25 ps      +-10 ps    -19 ps       inputs lose 50 to 70 ps of 169 to 252 ps, read data
                                                   to the held word and offers gains
Staging        -55 ps      +-10 ps    -56 ps       inputs lose about 160 ps of 126 to 158 ps, which
                                                   the tree stage's setup repair must find on the
                                                   select of ``response_head``; outputs keep 600 ps
============== =========== ========== ============ ===================================================

The 50 ps hold and setup of the SRAM inputs are the abstract model's
figures at every corner (section 9), so the planned arrivals are estimates
until a real SRAM's timing views replace the model.

The bars of the tree are listed in the following table. Skew is the spread
of the arrivals at the register clock pins of one clock, taken late at SS
and early at FF. The SRAMs are held to their windows instead. With 5% OCV
on about 450 ps of insertion, 100 ps of skew at SS leaves the hold and setup
budgets of neighbouring registers to the repair of a few paths.

=================== ========= ==============================================
Figure              Bar       Held at
=================== ========= ==============================================
Insertion delay     500 ps    Every register and SRAM clock pin, SS and FF
Skew                100 ps    Register clock pins of each clock, SS and FF,
                              both modes
SRAM arrival        window    Each SRAM's offset at FF in the functional mode
=================== ========= ==============================================

12.6 Layers
-----------

Signals use M1 to M7. M8 and M9 carry only power.

13 Timing Budgets
=================

The core cycle is 1,000 ps less 30 ps of setup uncertainty, with 5% OCV on
cells and nets and 10% on the macros. The paths that set the clock are listed
in the following table.

=============== ============================================================================
Path            Budget
=============== ============================================================================
Remap read      240 ps macro clock to output (218 ps plus 10%), wire to the lookup column,
                SEC-DED decode and correction, stage 3 register, within 970 ps
Bank update     Held-word match, slot select, tag compare, 10-bit saturating count and
                write-back into the held word in one cycle, with at least 60 ps of slack
                kept for the late change (section 13.1)
Sorter          Duplicate match and rank across ``SORTER_DEPTH`` entries, one offer per cycle
Redirect        Line compare against the copy pointers on the way into the output register,
                beside the east edge
Ports           A register at every port, so that the time left holds only wire and buffers
=============== ============================================================================

The SRAM clock offsets of section 12.5 move time from the paths into each
SRAM to the paths out of it, at about 1.8 times the offset at SS. The remap
read gains about 55 ps, the paths from a bank's read data gain 50 to 70 ps
while those into its SRAM lose as much, and the staging write data loses
about 160 ps of the 1.0 ns cycle. The paths into the banks keep the 60 ps
of section 13.1.

The port budgets count from the mean clock arrival at the registers. The time
left inside the block is derived in the following table.

===================== ============= ================================================
Port group            External      Left inside (period less external and 30 ps)
===================== ============= ================================================
``host_req_``         400 ps        570 ps
``fab_req_``          450 ps        520 ps
``copy_``             500 ps        470 ps
``mgmt_``             4,000 ps      5,970 ps
===================== ============= ================================================

``fab_req_ready`` is the exception to a register at every port. It enables
the output register and, in the same cycle, releases a copy operation held
behind the header there and returns a credit to stage 1, so its 520 ps carry
logic into the copy unit and the credit count. A trial that registered it in
the copy unit, releasing the operation a cycle later, failed three testbench
runs and the swap unit bench, so it stays combinational. The address
compares and both credit sums are formed ahead of it, and ``header_sent``
only gates or selects them in the last gates before the registers. Before
that change these paths missed setup by 25 ps after the clock tree.

Hold is met at the FF corner with 10 ps of uncertainty.

13.1 Bank Loop Room
-------------------

The late change adds one gate on ``decrement_enable`` and a small generator
beside each bank's loop (section 15). Its room is held by a check on the
final layout at SS in the functional mode, on sign-off's extracted
parasitics. Every path into a bank's ``held_data`` and into its SRAM's
inputs must keep at least 60 ps of setup slack, and the channel beside each
bank, from its pin edge to the facing bank over its own height, must stay
below 60% cell density. The check lists the worst slack of each bank by the
start of the path (SRAM read data, ``held_data``, the operation registers
with ``loading``, and the rest), and the slack through ``decrement_enable``,
which is what the gate may take. On the late change's database the gate
has taken that room, so the same check holds the loop there at 0 ps and
the channels at 60%. ``op_apply`` is kept through synthesis,
and ``decrement_enable`` is driven by a kit buffer behind the
``hook_buffer`` wrapper, so that the change finds both by name and every
load of the decrement enable hangs on that one net. The flow marks both
nets and the buffer dont-touch from the floorplan on, since repair would
otherwise rename the nets and remove the buffer.

14 Power
========

The assumed macro power at 1 GHz is listed in the following table.

================== ===== =========== ===========
Macro              Count Each (mW)   Total (mW)
================== ===== =========== ===========
fakeram_256x64     16    3           48
fakeram7_2048x39   4     5           20
fakeram7_64x256    2     4           8
Total              22                76
================== ===== =========== ===========

The logic adds about 40 mW, to be replaced by the figure from the sustained
workload of the testbench. The grid has M1 and M2 rails, straps on M5 to M7
that are kept sparse for signal tracks, and a mesh on M8 and M9 whose straps
are the block's supply pins. The static drop must stay within 3% on each
rail, which is 21 mV at the 0.70 V typical supply. At about 116 mW the block
draws about 166 mA from each rail. The grid avoids M1 to M5 in the sensor
keep-out.

15 Late Change
==============

After sign-off, a counter tag mismatch decrements the count only when a
pseudo-random bit of its bank allows it. The change is taken as an ECO on the
closed database, and the ECO design is signed off as ``tiering_engine-eco``
with the closed design's limits. The closed design's RTL, testbench and
scripts stay as they are, so that make still rebuilds the closed database.
The changes to ``counter_bank``, the reference model and the testbench are
patches in ``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco/src``, and the ECO design file names that copy. The bank channels
stay below 60% density and the loop keeps 60 ps of slack for this change
(section 13.1).

15.1 Decrement Generator
------------------------

Each bank has one 8-bit Fibonacci LFSR, ``decrement_lfsr``, beside its update
loop. Its properties are listed in the following table, with ``r`` the
register and ``b`` the bank index.

=================== ==========================================================
Property            Value
=================== ==========================================================
Polynomial          x^8 + x^6 + x^5 + x^4 + 1, maximal length, period 255
Next state          ``{r[0] ^ r[2] ^ r[3] ^ r[4], r[7:1]}``
Deciding bit        ``r[0]`` before the advance. 1 allows the decrement.
Seed                ``8'hA5 ^ b``, so 0xA5 in bank 0 to 0xAA in bank 15
Advance             Once per decision, whether it allows or refuses
Reset               The bank's synchronous reset loads the seed
Scan                Ordinary flops on the bank's gated clock, in the chains;
                    the core chains stay balanced within one flop
=================== ==========================================================

A decision is made in every cycle in which the bank applies an operation
(``op_apply``) whose tag mismatches a nonzero count (``decrement_enable``).
Matches, take-overs, dropped samples, counter reads, the sweep and the epoch
halving make no decision and leave the register unchanged. The sixteen seeds
are states of the one sequence of 255, so every bank runs the same sequence
from its own phase, and the first eight decisions of a bank after reset are
the bits of its seed, bit 0 first.

The bank's clock gate is enabled while the bank is in reset (section 10.2),
so the seed is loaded even when the bank is idle and its clock is otherwise
stopped. A decision needs an applied operation, which keeps the gate open
in that cycle. After scan shift the register can hold any value, zero
included, which an LFSR never leaves. The core reset that must come before
functional operation reloads the seeds.

15.2 Count Rule
---------------

The rule of section 5.2 becomes the one in the following table.

===================== ============= ============= ========================= ==================
Slot state            Decision      New tag       New count                 Offer
===================== ============= ============= ========================= ==================
Tag matches           none          unchanged     count + 1, held at 1,023  Page, if slow
Mismatch, count > 0   allowed       unchanged     count - 1                 Owner, update only
Mismatch, count > 0   refused       unchanged     unchanged                 None
Mismatch, count = 0   none          sample's tag  1                         Page, if slow
===================== ============= ============= ========================= ==================

A refused mismatch is an applied sample in every other respect. It takes its
update cycle, is counted in STAT_SAMPLES and is not a drop. When it is the
first update of the held word after an epoch flip, the word is halved as
section 5.3 describes, and the refused slot keeps its halved count.

The gate is one AND, ``decrement_allowed = decrement_enable & r[0]``, which
takes the place of ``decrement_enable`` in the count rule and in the offer
logic. ``op_apply`` and ``decrement_allowed`` are kept through synthesis,
and ``decrement_enable`` stays the output of the hook buffer (section 13.1). The netlist change is therefore the 128 new flops, their
next-state logic, one AND gate per bank, and the loads of
``decrement_enable`` moved to ``decrement_allowed``. The deciding bit comes
straight from a flop, so the loop gains one gate delay. The layout adds one
delay cell at each of the seven boundaries where the core chains are
balanced again (section 15.1), for shift hold.

15.3 ECO Constraints
--------------------

The ECO is a script on the closed database, and it is held to the
constraints in the following table.

======================== ==================================================================
Constraint               Value
======================== ==================================================================
Outline                  Unchanged, 222.480 x 333.720 um
Pins                     Unchanged in place, layer and order
Macro placement          Unchanged, all 22 macros in place and orientation
Instances touched        Under 2% of the closed database's instances. Filler and tap cells
                         are not counted.
Limits                   The closed design's, in the same limits file
======================== ==================================================================

The share of touched instances is the ECO's own target in its sign-off
configuration, beside the frozen outline, pins and macros. How each instance
is counted, and the figure, come with the ECO's layout run.

15.4 Verification
-----------------

The reference model keeps one generator per bank, advanced on the same
decisions as the RTL, so counts match bank by bank. Every run of the closed
bench also runs on the ECO design with that model, and the ECO bench adds the
``late_change`` run. Its cases are listed in the following table.

=================================== ==============================================================
Case                                Check
=================================== ==============================================================
Mismatches in every bank            Four owners over two words and two slots of each bank take
                                    eight mismatches each, with matches and take-overs between
                                    them. Every count is read back against the model, and every
                                    bank must have both allowed and refused decisions.
Reset with the bank clock gated     Banks 0 to 3 are left off their seeds and idle before a core
                                    reset, and the cases below rely on the seeds
Refused mismatch                    Bank 1's first decision. The count reads unchanged, and the
                                    owner stays ahead of a peer of equal count in the list.
Allowed mismatch                    Bank 0's first decision. The count reads one less, and the
                                    owner moves behind a peer of the old count.
Fast owner                          Bank 2 allows a decrement of a fast page, which stays unlisted
Refused mismatch after a tick       Bank 3's first decision is the first update of its held word
                                    after a flip, and the count reads exactly half
=================================== ==============================================================

The run also checks that no sample is dropped and that STAT_SAMPLES counts
every header, refused mismatches included. The uniform and hotpage runs must
still give no lost cycle and no drop on the ECO design.

The function check of the ECO design (``make function-eco`` on the sources
of this revision) gave the results in the following table.

======================== ==========================================================
Check                    Result
======================== ==========================================================
Bench                    All 11 runs pass. No lost cycle and no drop in uniform
                         and hotpage.
Coverage                 99.6% of lines and 99.5% of branches. The refused arm of
                         the count rule is reached.
Mutants                  28 of 30 over all modules, 18 of 20 in control logic
======================== ==========================================================

Sign-off draws its mutants over the whole RTL from the text of each
expression, and its draw cannot be pointed at the new logic. Another seed
gives another draw over everything, and ``[[mutants.keep]]`` only takes whole
modules out. Its draw on the ECO design placed no mutant in the generator or
the gate. A draw held to ``counter_bank``, with every other module kept out
by a configuration outside the project, placed two there (on the advance
condition and on ``decrement_enable``), and the ``late_change`` run caught
both. Seventeen mutants of the new logic were therefore made by hand and
run through the ECO bench once, and the ``late_change`` run caught every one.
They cover each feedback tap, two seed bits, one seed for all banks, the
advance condition (stuck, without ``op_apply``, on every ``op_apply``), the
deciding bit (ignored, inverted, the wrong bit), a lost reset, a register bit
stuck, the shift reversed, the update-only bit of the offer, and the offer and
count conditions left on ``decrement_enable``.

16 Swap Protocol Model Checking
===============================

Two Murphi models check the swap before the copy unit's RTL is written. The
message model covers the fabric's same-line ordering, the copy reads and
writes, the host accesses and their redirect. The pipeline model follows the
output queue, the output register and the copy unit cycle by cycle, with the
progress pointers, the skip and stale marks, the announcement, the remap
update, the generation and the promotion sequence. Both check that every read
returns the last write, that each line has one current location, that no tag
is held by two ways, and that nothing deadlocks or starves. ``make model``
runs them outside CI.

Both models pass. The message model (3 lines a page, 2 staging pairs, 2
credits a channel) reaches 133,986 states in about 30 s, and the pipeline
model (2 lines, 1 pair, 2 credits, a queue of one entry and its head register,
a restore followed by a swap) reaches 614,638 states in about 150 s, both on
four threads.

Writing the models settled the following rules, which the RTL follows:

- The redirect is decided from the registered state of the copy unit only,
  as a header enters the output register, and a copy operation is announced
  one cycle before it can be issued.
- A host write to a staged outgoing line marks the outgoing copy stale and
  dirty, and a second write to that line waits, so that a line written every
  cycle cannot hold the pair back.
- A full-line write to a staged incoming line waits while the outgoing copy
  of its pair is stale, until that copy has been read again.
- A pair write is reserved in one cycle and confirmed in a later one, with
  two write credits in hand. A host write that marks the pair up to and
  including the confirm cycle cancels the reservation, and the pair is
  reserved again once its stale copy has been read again. The reservation
  sets no dirty mark, so a first host write to the pair never waits for it.
- Read responses enter a three-entry FIFO in front of the single-port
  staging buffer.
- ``swap_copied`` rises only when every pair has both writes issued and no
  copy operation is pending.

The models found three faults of the plan and one of the check itself. The
output queue overflowed while its head header waited with the output register
empty (P1), so the queue has a head register in front of its
``OUTPUT_QUEUE_DEPTH`` entries. A second write to a staged outgoing line waits
for a read round trip after its first read has returned (P2). One write credit
deadlocks a pair write, so ``COPY_CREDITS`` must be at least 2 (P3). The
default deadlock check took the finished swap for a deadlock (M1), and the
model uses a liveness property instead. Each of these is a directed case of
the ``model_cases`` run.

The pipeline model leaves out two staging pairs, partial writes to the
outgoing page, delayed credit return, ``fab_req_ready`` low for two cycles in
a row, traffic to other pages, the promotion list, scrub writes and the
staging read latency. At its size no header of the old generation outlives
the drain of a remap update, so that rule rests on the testbench. Swap
Protocol Models, sections 3 to 5, gives the rules, sizes and counterexamples
in full.

17 Verification
===============

The self-checking testbench and its transaction-level reference model are
written from the Interface, not from the RTL. A run is chosen by ``+test=NAME``. The runs are listed in the
following table.

=================== ======================================================================
Run                 Purpose
=================== ======================================================================
uniform             Sustained uniform traffic at 1:1 sampling, throughput and power activity
hotpage             One slow page hit every cycle at 1:1 sampling, at the shortest epoch
swap_traffic        Random host traffic to both pages of a swap in every phase, with random
                    ``fab_req_ready``, credit and response timing
resets              Each reset alone and together, in mid-traffic, at the minimum length, in
                    every cycle of a register transfer, with an access in the first cycle
                    after each reset
registers           Every register, every refused access, the counter read and the window,
                    a counter read twice from the SRAM in each bank, update-only offers
                    that wait behind offers of other banks, offers of neighbouring
                    banks behind a streaming bank and on their own, and offers two
                    cycles apart from every slot of fresh words
errors              Single and double errors through the test access, scrub, poison,
                    abandoned candidates, and a candidate in a set whose ways 0 and 1
                    hold each other's page
epoch               Shortest epoch with one bank saturated by two alternating words, with
                    a second COUNT_PAGE write while the first read waits, a counted word
                    that stays in the SRAM through every sweep, and samples streamed
                    across ticks
epoch_starve        The two cases of a bank held from its halving by another bank's
                    stream of offers, with the stream ending before and after the next
                    tick, and a counter read just past the bound of the Interface,
                    section 10.1
promotion_low_tag   Promotion of a candidate with a tag below 4
review_cases        One directed case for each finding of the second review
model_cases         One directed case for each counterexample of the swap models
=================== ======================================================================

The bench prints ``FIGURE uniform_lost_cycles``, ``FIGURE uniform_dropped``,
``FIGURE hotpage_lost_cycles`` and ``FIGURE hotpage_dropped``, which the
limits hold to zero. Lost cycles are those with ``host_req_valid`` high and
``host_req_ready`` low, less one per table write, while the fabric is always
ready. Dropped counts the samples that were not counted.

CI runs the coverage check of sign-off with the bench and the mutants. The
runs reached 99.6% of the lines and 99.3% of the branches of the RTL of
commit 4d76b35 in run 45, as they did of the frozen RTL of commit d15d5bf. The branches that no run reaches are listed in the following table.

=============================================== ================================================
Branch                                          Reason
=============================================== ================================================
``counter_bank``, else of ``decrement_enable``  ``decrement_enable`` equals a mismatch with a
                                                nonzero count, so the arm has no input until
                                                the late change gates it
``counter_bank``, ``walk_elapsed != 12'hfff``   The sweep takes priority once it falls behind
                                                one word per 8 cycles, so it ends near cycle
                                                2,050 and the count never reaches 4,095
``promotion_control``, ``set_error`` arm        Only a test write makes an uncorrectable entry;
                                                it is refused while STATUS[1] is set, and a
                                                capture that finds one abandons before a swap
``promotion_control``, ``default`` state        The state register holds only its nine codes
=============================================== ================================================

18 Trial Synthesis Figures
==========================

The trial synthesis and placement of the RTL of commit 643d9f8 gave the
figures in the following table. They set ``SORTER_DEPTH`` and the outline.
The trial records in the runs folder give the details.

============================ ===========================================
Figure                       Value
============================ ===========================================
``logic_cells``              67,068 (71,823 at ``SORTER_DEPTH`` 32)
Cells, buffers included      74,159
Cell area                    9,407 um2, with 27,896 um2 of macros
Flops, scan chain length     11,778 scanned, chains of 1,460 or 1,461
                             (eight core) and 91 (management)
``SORTER_DEPTH``             16, the low end of its range, nearest the
                             first estimate of 50,000 cells
Outline                      222.264 x 333.396 um at 52.05%
Placed utilization           53.6%
Densest region               copy, 43.5% of its free area
============================ ===========================================

19 RTL Freeze
=============

The RTL is frozen at commit d15d5bf. Later changes to the function are taken
as ECOs on the closed database. Commit a9b9ce2 changed the counter bank's
RTL with its function unchanged, for the loop room of section 13.1: the
input queue's head is a register, the held-word hit is a register of the
same meaning, ``loading`` and ``op_slot`` reach the source select through
per-slot copies, and ``op_apply`` and ``decrement_enable`` are kept nets
for the late change. The outline stays as fixed here. The outline is recomputed from the frozen
netlist at 2:3 and 52% as in section 12.1 and fixed in the flow's settings.
The frozen figures are listed in the following table.

============================ ===========================================
Figure                       Value
============================ ===========================================
Synthesized cells            74,907, of which 67,671 ``logic_cells``
Cell area                    9,487.6 um2, with 27,896 um2 of macros
Die                          222.480 x 333.720 um (74,246.0 um2)
Core                         218.160 x 329.400 um (71,861.9 um2)
Starting utilization         52.02%
============================ ===========================================

