.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings against the plan and their fixes
.. ----------------------------------------------------------------------------

==============================================
Hot-Page Tiering Engine: Design Review
==============================================

1 Scope
=======

The plan of the tiering engine was reviewed before any design work, from the
requirements and the plan alone. The review worked concrete cases through the
plan step by step, recomputed its area, timing and power budgets, and kept
only faults that could be shown with a failing case. The plan was then fixed.
Findings R1 to R15 come from that review.

The fixes changed the swap protocol, so the amended plan was reviewed again
in the same way. Its six cases are S1 to S6. The swap protocol is also
checked by the two Murphi models described in the Hot-Page Tiering Engine
Specification, section 16.

The clocking plan of release 1.1 (SRAM clock arrivals planned against
their launching registers, and a tree sized by load) was reviewed in the
same way, from the specification, the tree stage and the checks, with the
tree stage databases of runs 30 and 34 for figures. Its four findings are
C1 to C4.

2 Severity
==========

The severities are used as follows.

=========== ==============================================================
Severity    Meaning
=========== ==============================================================
high        Wrong data, a page in two places, or a deadlock
medium      Lost counts, a stalled promotion, or a budget that fails
low         A figure that is off without a functional effect
=========== ==============================================================

3 Findings
==========

Each finding is listed in the following table with its failing case, the fix
now in the design and the testbench run, model or record that covers it. The
testbench runs are named by their ``+test`` argument. Pages C and V are the
incoming and outgoing pages of a swap, A is the fast frame and B the slow
page, and ``A_i`` is line ``i`` of A.

+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Item  | Failing case                                   | Severity | Fix                                          | Covered by                     |
+=======+================================================+==========+==============================================+================================+
| R1    | With lines 0 to 31 of a chunk staged, a        | high     | The redirect depends on direction. A         | Message model. swap_traffic,   |
|       | full-line write to outgoing page V line 7 went |          | full-line write to a staged incoming line    | with random accesses to both   |
|       | to its new location B_7, which still held      |          | goes to its new location and the copy unit   | pages in every phase of a      |
|       | incoming page C's line 7, then only in         |          | skips that write. An access to a staged      | swap.                          |
|       | staging. Reads of C line 7 returned V's data   |          | outgoing line goes to its old location until |                                |
|       | until the pair was written.                    |          | that is overwritten, and then waits for the  |                                |
|       |                                                |          | outgoing write.                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R2    | The copy unit wrote C line 9 into A_9 and the  | high     | The incoming line is always written first,   | Pipeline model. swap_traffic,  |
|       | write channel then stalled, so V line 9        |          | so only the outgoing page is exposed, and    | with random write-credit       |
|       | reached B_9 five cycles later. A read of V     |          | its accesses to that line wait until the     | return.                        |
|       | line 9 in between returned C's data from       |          | outgoing write is issued.                    |                                |
|       | either location.                               |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R3    | The redirect was decided at stage 5 and the    | high     | The redirect is decided as a header enters   | Pipeline model. swap_traffic,  |
|       | header then waited in the queue. A full-line   |          | the output register. Each copy operation is  | with random fab_req_ready.     |
|       | write to C line 40 went to B_40, the copy read |          | announced one cycle ahead, and it waits only | review_cases, with one         |
|       | B_40 before the write left, and the write was  |          | for a header to its line decided before the  | incoming line hit every cycle. |
|       | lost. A line hit every cycle also held the     |          | announcement.                                |                                |
|       | copy back for good.                            |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R4    | A partial write waiting for its line could     | high     | A partial write to a staged incoming line    | Pipeline model. swap_traffic,  |
|       | wait in the output register, where it blocked  |          | goes to the old location and marks the       | with partial writes to both    |
|       | the copy writes it waited for, or at the queue |          | staged copy stale, which is read again       | pages.                         |
|       | head, where it held every later request for    |          | before it is written. Only a second partial  |                                |
|       | about 130 cycles.                              |          | write waits, at the queue head.              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R5    | Samples translated before a swap's remap       | high     | A candidate that is already one of the       | Pipeline model. The bench      |
|       | update listed the promoted candidate again at  |          | captured occupants is removed and dropped,   | check of every remap update.   |
|       | 1,023. It was promoted a second time against   |          | and the entries are captured again before    | review_cases, with the hot     |
|       | its old slow home, leaving one tag in two      |          | each later swap of a sequence.               | line in the last chunk.        |
|       | ways.                                          |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R6    | A double error turned occupant 9 into 75. Way  | high     | A capture with an uncorrectable entry        | errors, with a double error    |
|       | 1 was taken as the victim and restored against |          | abandons the candidate, removes it from the  | written into the candidate's   |
|       | page 75's slow home, which exchanged the data  |          | list and sets STATUS[8]. No swap uses such   | set.                           |
|       | of three pages.                                |          | an entry.                                    |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R7    | From an all-ones start every counter slot read | medium   | Every bank is cleared during the table       | resets on the netlist from     |
|       | tag 31 and count 1,023, so a page seen once    |          | initialization with the sampler held off,    | random and all-ones starts.    |
|       | was promoted at once. Synchronous resets also  |          | and every clock gate enable is forced on     | The four-state reset           |
|       | missed flops behind a clock gate that was      |          | while its domain is in reset.                | simulation.                    |
|       | closed in reset.                               |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R8    | Read responses that arrived during a core      | medium   | copy_rd_rsp_ready is low in reset and        | resets, with a core reset in   |
|       | reset were accepted, and a late one after the  |          | initialization, and the fabric's copy        | the middle of a chunk followed |
|       | reset carried a tag that the next swap reused. |          | channels are reset with core_rst_n.          | by a new swap.                 |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R9    | The sweep used only idle cycles and the epoch  | medium   | The epoch is at least 4,096 cycles. The walk | epoch, at the shortest epoch   |
|       | had no minimum. A 256-cycle epoch never        |          | is due one word every 8 cycles and takes     | with one bank saturated, every |
|       | reached the upper words, and a bank kept busy  |          | priority over fetches when it falls behind.  | count checked.                 |
|       | by two alternating words halved nothing.       |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R10   | With occupants (0x09, 1, 2, 3), page 0x09 at   | medium   | The candidate's own way is restored first,   | promotion_low_tag, with        |
|       | count 900 and ways 1 to 3 at 0, promoting page |          | and the page that leaves that frame is then  | exactly that set.              |
|       | 0 evicted page 0x09.                           |          | swapped into the coldest way.                |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R11   | The lookup column held stages 3 to 5, the      | medium   | Only stages 3 and 4 and the sorter stay in   | The floorplan check in CI. The |
|       | sampler, the sorter and promotion control. At  |          | the column. The sampler, promotion control   | trial placement at the chosen  |
|       | a sorter depth of 48 it reached 72 to 83%      |          | and output stage move to the request-output  | depth, recorded in runs/.      |
|       | after routing.                                 |          | region, and every region is budgeted at 40%  |                                |
|       |                                                |          | of its free area.                            |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R12   | With the staging SRAMs and copy registers in   | medium   | The staging SRAMs and copy registers move to | The trial placement's density  |
|       | the north band, three bank channels split      |          | the east edge of the south half, so the      | map of each bank channel,      |
|       | about 65 um and reached 53 to 60%, leaving no  |          | counting band has the full width and         | recorded in runs/.             |
|       | room for the late change.                      |          | channels of about 36 um.                     |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R13   | At 1:1 sampling the offer rate is 0.984 per    | medium   | Only samples take bank update cycles and     | hotpage at the shortest epoch  |
|       | cycle on uniform traffic and 1.000 with one    |          | only offers take sorter cycles. Halving      | with a promotion in progress,  |
|       | slow page hit every cycle. Epoch halvings and  |          | rides on updates, queries use free SRAM      | holding hotpage_dropped at 0.  |
|       | occupant queries took update cycles and caused |          | cycles or the held word, and back-to-back    |                                |
|       | drops.                                         |          | offers of one page are merged.               |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R14   | Hold buffers on 1,920 SRAM inputs, port        | medium   | The planned size is the synthesized count    | The trial synthesis and        |
|       | buffers, scan hold buffers and the clock tree, |          | without buffers and ties (logic_cells), and  | placement records in runs/,    |
|       | about 10,000 cells, were missing, so the       |          | the placed estimate is given beside it.      | with both counts.              |
|       | placed design would be 18 to 28% above the     |          |                                              |                                |
|       | planned size.                                  |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R15   | The outline used 27,500 um2 of macros, but the | low      | The LEF area is used, giving about 212 by    | The trial floorplan record in  |
|       | LEF outlines of the 22 macros add to 27,896    |          | 317 um, and the outline is recomputed from   | runs/.                         |
|       | um2.                                           |          | the trial netlist.                           |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S1    | A host write to a staged outgoing line went to | high     | The first host write to a staged outgoing    | Message model. swap_traffic.   |
|       | its old location, but the staged copy, read    |          | line marks the staged copy stale, and the    | review_cases, with writes to   |
|       | before that write, was later written to the    |          | line is read again before its old location   | outgoing lines in staging.     |
|       | new location, so the write was lost. Only      |          | is overwritten. A second write waits for the |                                |
|       | partial writes to incoming lines marked staged |          | outgoing write.                              |                                |
|       | copies stale.                                  |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S2    | A copy write held by the fabric's ready had    | high     | The copy request channels use credits, 4 per | Pipeline model. swap_traffic,  |
|       | been announced, so a host write decided after  |          | channel. A copy request is issued only with  | with random credit return.     |
|       | the announcement was sent first. The stalled   |          | a credit in hand, so it is performed in its  |                                |
|       | copy write then overwrote the newer data.      |          | issue cycle.                                 |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S3    | A header looked up before a swap's remap       | high     | Each lookup carries a generation bit that    | Pipeline model. review_cases,  |
|       | update was still queued behind fabric          |          | the remap update toggles. A swap starts only | with successive swaps under    |
|       | backpressure when the next swap started. It    |          | when no header of the previous generation    | fabric backpressure.           |
|       | was redirected by the new swap's pointers and  |          | remains in the engine.                       |                                |
|       | reached the wrong page.                        |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S4    | A lookup read an entry with a single-bit error | high     | A scrub is dropped when any write reaches    | The lookup unit test (make     |
|       | just before a remap update of that entry. Its  |          | its entry after its lookup read the SRAM.    | unit) sweeps an update against |
|       | scrub was written after the update and         |          |                                              | a pending scrub. review_cases  |
|       | restored the old occupant.                     |          |                                              | covers only a scrub against a  |
|       |                                                |          |                                              | test write, because the ports  |
|       |                                                |          |                                              | cannot put an error into an    |
|       |                                                |          |                                              | entry during a swap.           |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S5    | After a host full-line write had gone to the   | high     | Once a host full-line write has gone to the  | Message model. swap_traffic.   |
|       | new location of a staged incoming line, a      |          | new location, every later access to that     | review_cases, with a full-line |
|       | partial write to that line went to the old     |          | line goes there, partial writes included,    | then a partial write to one    |
|       | location. The incoming write was skipped, so   |          | with no stale mark.                          | staged line.                   |
|       | the partial write was lost.                    |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S6    | The candidate was fixed when taken from the    | medium   | Until its capture succeeds, the candidate    | review_cases, with the         |
|       | head, and its capture waited for a lookup of   |          | follows the current head of the list.        | candidate's set left idle      |
|       | its set. When that set was no longer accessed, |          |                                              | while another page becomes the |
|       | promotion stopped for good.                    |          |                                              | head.                          |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C1    | Every bank SRAM hangs as high as its clock     | medium   | Open. Centre the banks' plan on what the     | The physical check's SRAM      |
|       | gate allows, with no level left. In the tree   |          | gate bound reaches, or hold each SRAM to a   | lines on run 35's final        |
|       | stage of commit 9b6037e six banks sit 1.4 to   |          | late bound at its own hold need, and stop    | layout.                        |
|       | 3.7 ps inside the late edge of their -25 ps    |          | the stage on an SRAM outside its window.     |                                |
|       | +-10 ps window (banks[15] at -16.4 ps), and    |          |                                              |                                |
|       | run 30's offsets moved by about 6 ps from the  |          |                                              |                                |
|       | tree stage to the final layout. The stage only |          |                                              |                                |
|       | reports an SRAM outside its window.            |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C2    | The launch reference is taken two ways. The    | medium   | Open. One procedure for the stage, the check | Run 35's tree stage log        |
|       | tree stage takes the upper median of the       |          | and the clock report, on a reference that    | against its physical check.    |
|       | distinct launching registers, the physical     |          | repair cannot move.                          |                                |
|       | check the median over the inputs. On run 30's  |          |                                              |                                |
|       | tree stage database bank 10 reads +26.5 ps one |          |                                              |                                |
|       | way and +14.8 ps the other, because hold cells |          |                                              |                                |
|       | had moved 74 inputs' shortest paths onto 17    |          |                                              |                                |
|       | registers.                                     |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C3    | The sized tree with 24-register leaves and the | medium   | Open. Keep BUFx12 above the leaves or        | The physical check and the     |
|       | SRAM taps raised the latest register arrival   |          | smaller clusters, hang each SRAM buffer      | bank loop check on run 35's    |
|       | at SS to 517.6 ps in the tree stage of commit  |          | through a short stub, and stop the stage     | final layout.                  |
|       | 9b6037e, over the 500 ps insertion bar, and    |          | over the bars.                               |                                |
|       | register skew at SS to 124.1 ps (71.8 ps in    |          |                                              |                                |
|       | run 30's tree stage). Setup slack at SS from a |          |                                              |                                |
|       | bank's registers into its held word fell to    |          |                                              |                                |
|       | 51.7 ps (banks[10]) against the 60 ps room.    |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C4    | The climb and the delay buffers aim within     | low      | Kept. Aiming at half the window leaves room  | Run 35's tree stage log.       |
|       | half the window (5 ps), while the check and    |          | for the drift from the tree stage to the     |                                |
|       | the specification hold 10 ps, so an SRAM       |          | routed layout. Recorded here.                |                                |
|       | already inside its window can still climb or   |          |                                              |                                |
|       | take a delay buffer and load the tree (four    |          |                                              |                                |
|       | buffers in commit 9b6037e).                    |          |                                              |                                |
+-------+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
