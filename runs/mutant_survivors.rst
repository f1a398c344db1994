.. ----------------------------------------------------------------------------
.. mutant_survivors.rst  Run 16's surviving mutants, new checks and unreachable ones
.. ----------------------------------------------------------------------------

==============================
Mutant Survivors of Run 16
==============================

1 Survivors
===========

The mutants check of run 16 drew 30 mutants over all modules and 20 in
control logic, and the testbench caught 26 of 30 and 18 of 20. The six
survivors are listed in the following table with their outcome after this
record's change to the testbench. The numbers are those of sign-off's
``mutants.csv`` for run 16.

====== ======= ============================== ========================================== ===========================
Number Draw    Place                          Change                                     Outcome
====== ======= ============================== ========================================== ===========================
0      all     ``counter_collect.sv:160``     ``masked_requests[1]`` stuck at 0           caught by ``registers``
2      all     ``promotion_control.sv:329``   ``own_restored`` set in every cycle of      no input reaches it
                                              UPDATE
18     all     ``clock_gate.sv:11``           clock inverted at the gate of bank 1        caught by ``registers``
28     all     ``counter_bank.sv:439``        ``query_pending`` of bank 15 reset to 1     no input reaches it
103    control ``promotion_control.sv:362``   ``set_error`` kept only for one cycle       no input reaches it
105    control ``counter_bank.sv:406``        ``walk_elapsed`` no longer held at 4,095    no input reaches it
====== ======= ============================== ========================================== ===========================

2 Offers of Neighbouring Banks
==============================

Mutants 0 and 18 show at the ports as a change in the order in which offers
of different banks reach the sorted list. Mutant 0 leaves bank 1 out of the
round-robin search above the last grant, so after a grant to bank 0 a
waiting bank above 1 goes first. Mutant 18 clocks bank 1 on the falling edge
of ``core_clk``, so each of its offers reaches the collector one cycle
earlier than that of another bank for a sample of the same cycle. The
reference model applies offers in sample order, and every run that read the
list back kept the counts of different banks distinct or their offers apart,
so no run could see either order.

The ``registers`` run now ends with offers of neighbouring banks k and k + 1,
for k from 1 to 14, in groups of three pairs after a core reset. Each pair
takes two steps:

- Bank 0 streams two pages of one word in turn, which fills the sorter in
  every cycle. A new page of bank k and then one of bank k + 1 are sampled
  in the middle of the stream. Round robin above bank 0 sends k first,
  whether the two offers wait behind the stream or meet each other.
- With the collector idle and bank 0 granted last, a new page of bank k + 1
  and then one of bank k are sampled in consecutive cycles. Both banks fetch
  a new word, so the offers keep the sample order.

All four pages end at count 1, and the list is compared entry by entry with
the model, which places an offer behind every entry of equal count. Both
mutants now fail the run:

.. code-block:: text

   mutant 0:  BENCH FAIL registers: sorted list entry 2 reads 0x8b250801 after offers of banks 1 to 4,
              expected 0x988c0401 (cycle 279855)
   mutant 18: BENCH FAIL registers: sorted list entry 4 reads 0x989c0401 after offers of banks 1 to 4,
              expected 0x8b350801 (cycle 280175)

Under mutant 0 the page of bank 2 stands ahead of the page of bank 1 from
the stream step, and under mutant 18 the page of bank 1 stands ahead of the
page of bank 2 from the idle step. The steps take the run from 270 to 294
us of simulated time on run 16's RTL. They use only matches and take-overs,
so the decrement rule of the late change does not touch them.

3 Mutants That No Input Reaches
===============================

The four other survivors change no value at any port under any inputs that
the Interface allows. Each was left undecided by sign-off's proof within its
time limit. The reasons are listed in the following table.

====== ============================================================================
Number Reason
====== ============================================================================
2      ``own_restored`` is read only by the plan of the next swap, in PLAN, which
       follows UPDATE only after ``update_done``. For a candidate below tag 4 the
       first swap after EXAMINE, which clears the flag, is always the restore of
       its own way, and that swap sets the flag at ``update_done`` in any case.
       For any other candidate the plan does not use the flag. Setting it early
       in UPDATE therefore changes no plan.
28     Bank 15 starts a counter read in the first cycle after its clear, 256
       cycles after the core reset ends and well inside initialization, and
       answers with tag 0 and count 0 from a cleared word. The sampler is held
       off and the list is empty then, so no promotion query waits. A COUNT_PAGE write before
       STATUS[0] has an undefined result (Interface, section 9), and one made
       during the clear is answered in the same cycle by its own bank, also
       with zeros. The spurious answer is therefore never taken, or taken with
       the same value.
103    ``set_error`` matters only when a lookup during a swap meets an
       uncorrectable entry that its capture did not see. Only a test write makes
       such an entry, and TEST_COMMAND is refused while CONTROL[0] or STATUS[1]
       is 1 (Interface, section 8.2). A test write is acknowledged only once it
       is in the table, so promotion cannot be enabled while one is pending.
       A candidate is taken only while CONTROL[0] is 1, so its capture sees
       every uncorrectable entry of the set and abandons it in EXAMINE.
       The Specification, section 17, lists the ``set_error`` arm of START as
       unreached for the same reason.
105    The sweep is due one word every 8 cycles and takes the SRAM port ahead of
       fetches once it falls behind (Specification, section 5.3), at two cycles
       a word. It therefore ends by about cycle 2,050 after the flip, and
       ``walk_elapsed`` counts only while the sweep is active, so it never
       reaches 4,095. The coverage table of the Specification, section 17,
       lists the same branch.
====== ============================================================================

4 Sign-off With the New Check
=============================

``signoff run signoff/tiering_engine.toml --only
lock,design,bench,coverage,mutants -j 4`` (``signoff`` 1.6d) ran twice with
the changed testbench: on run 16's RTL (commit 4dc177b, in a separate
checkout) and in the project's checkout on the RTL of commit 44d7bd6, which
registers each bank's queue head and hit test and keeps the nets of the late
change. The results are listed in the following table.

====================== =================== =================== ===================
Figure                 Run 16              Run 16's RTL        RTL of 44d7bd6
====================== =================== =================== ===================
Mutants, all modules   26 of 30            28 of 30            28 of 30
Mutants, control       18 of 20            18 of 20            18 of 20
Survivors              0, 2, 18, 28,       2, 28, 103, 105     2, 28, 102, 105
                       103, 105
Bench                  10 of 10 pass       10 of 10 pass       10 of 10 pass
Coverage               99.6% lines,        99.6% lines,        99.6% lines,
                       99.3% branches      99.3% branches      99.3% branches
====================== =================== =================== ===================

On commit 44d7bd6 the first draw holds the same mutants as in run 16, apart
from line numbers (mutant 28 at ``counter_bank.sv:519``). The control draw
lost two mutants of logic that the commit replaced and gained two others,
so run 16's mutant 103 is numbered 102 there, and 105 sits at
``counter_bank.sv:486``.
The reasons of section 3 hold for both RTLs.

``lock`` failed in the project's checkout, on
``signoff/tiering_engine.limits.toml``, whose locked copy adds a goal on
``die_area_um2`` that the repository's file does not have. It is not about
the testbench, and the other checkout had nothing to compare. The gate-level
runs, equivalence and every physical check were not run, and the new steps
have not been run on the netlists.

5 Draw Held to the Counter Bank
===============================

A second draw keeps every module but ``counter_bank`` out of the mutants
check (``[[mutants.keep]]`` on each of them), so that all 30 and 20 mutants
fall in the bank. It was run with a scratch configuration outside the
repository that follows ``signoff/tiering_engine_eco.toml``, on the ECO
design as ``make eco-sources`` builds it from commit a66818f. Before this
record's change to the testbench it caught 25 of 30 and 16 of 20. Six of
its survivors lie in logic that the late change does not touch and are
listed in the following table, apart from the ``query_pending`` reset and
``walk_elapsed`` of section 3. The numbers and lines are those of that draw
in the patched source.

====== ======= ============================== ============================================= ===========================
Number Draw    Place                          Change                                        Outcome
====== ======= ============================== ============================================= ===========================
9      all     ``counter_bank.sv:223``        ``tick_wait_count[1]`` of bank 5 inverted     caught by ``epoch``
19     all     ``counter_bank.sv:201``        ``op_slot[1]`` of bank 8 loaded as 0          caught by ``registers``
25     all     ``counter_bank.sv:638``        sweep read of bank 9 without RAM enable       caught by ``epoch``
104    control ``counter_bank.sv:201``        ``op_slot`` of bank 15 loaded every cycle     caught by ``registers``
108    control ``counter_bank.sv:443``        ``offer_fill`` of bank 4 loses bit 0 while    caught by ``registers``
                                              ``offer_ready`` is low
110    control ``counter_bank.sv:224``        ``epoch_mark`` of bank 3 reset to 1           no input reaches it
====== ======= ============================== ============================================= ===========================

5.1 Offers Two Cycles Apart
---------------------------

Mutants 19, 104 and 108 change only what a bank offers. Mutant 19 clears
bit 1 of the offered slot in bank 8, and mutant 104 lets the operation's
slot follow the queue head while the operation waits for its fetch. Mutant
108 loses the offer buffer's count when an offer is pushed with the buffer
empty and the collector slot still full, after which the bank repeats stale
offers. No run compared the list with the model after offers of slots 2 and
3 from banks 8 and 15, or after a bank offered twice within two cycles.

The ``registers`` run now ends with four groups of four banks, each after a
core reset. Each bank takes new pages in slots 3, 0, 2 and 1 of two fresh
words in turn, so every sample is a load, the offers leave two cycles apart
and the operation behind the first waits a cycle with another slot at the
queue head. The list of 16 pages is then compared entry by entry with the
model.

5.2 Sweep Through a Word in the SRAM
------------------------------------

Mutant 25 drops the RAM enable of the sweep read in bank 9, so each sweep
write stores the halved copy of the word read before it. The ``epoch`` run
read back words that lay in the SRAM during a sweep only in the saturated
bank and the five banks after it, and bank 9 held its only counted word in
the register, which the sweep skips. The run now loads two fast-tier probes
in every bank, the second last, so the first lies in the SRAM through every
sweep. Its count starts at 40 or more and must read as halved once per tick.

5.3 Samples That Meet a Tick
----------------------------

Mutant 9 makes bit 1 of the bank's wait count toggle in every cycle that it
holds. A bank with two samples waiting at a tick then flips its mark before
the second is applied, which counts a sample that reached the bank before
the tick after the halving (Interface, section 10.1). The bench cannot see
this without knowing which host cycle meets the tick, so the ``epoch`` run
now ends with a case that finds it:

- Every slot of one held word per bank starts an epoch at tag 0 and count
  0, so a sample of tag 0 leaves 0 when counted before the halving and 1
  when counted after.
- At the second tick 64 samples spread over all banks, one every 16 cycles
  in each, give the last host cycle before the tick whose sample is counted
  before it. Ticks are exactly one epoch apart, so that cycle keeps its
  distance to every later tick.
- At each tick from the fourth on, one bank takes the four slots of its
  word in consecutive cycles across that point. Each count must match the
  side of the tick on which the host port took the sample.

The case adds about 83,000 cycles to the run. At the fourth tick and later,
three of each bank's four samples are taken before the point that the
second tick gives (6 cycles ahead of the tick's nominal cycle in the ECO
and closed runs), and the two last of these are waiting in the bank when
the tick comes.

5.4 Mutant 110
--------------

The clear after a reset writes every word of the bank with zero counts,
zero tags and mark 0. With the bank's mark reset to 1 instead, every word
that the bank writes afterwards carries the inverted mark, so all marks
compare as before. The only words that compare differently are words not
written since the clear, which are halved from zero to zero. The mark is
bit 63 of the word, which neither a counter read (bits 0 to 62 of the slot
select) nor an offer carries. No sequence at the ports therefore tells the
mutant apart. The proof of sign-off treats the RAM's read data as free and
so cannot use the clear.

5.5 Results
-----------

The draw was repeated with the changed testbench (``signoff`` 1.6d,
``--only design,mutants -j 4``). Both benches were then run with ``make
bench`` and ``make bench-eco``. The results are listed in the following
table.

====================== ====================== ======================
Figure                 Before                 After
====================== ====================== ======================
Mutants, all logic     25 of 30               28 of 30
Mutants, control       16 of 20               18 of 20
Survivors              5, 9, 16, 19, 25, 99,  5, 16, 99, 110
                       104, 108, 110
Bench, closed design   14 of 14 items pass    14 of 14 items pass
Bench, ECO design      15 of 15 items pass    15 of 15 items pass
``epoch`` run          32 us                  115 us
``registers`` run      294 us                 311 us
====================== ====================== ======================

Survivors 5, 16 and 99 are run 16's mutants 28 and 105 in other banks and
bits, for which section 3 holds. The new checks fail the mutants as
follows:

.. code-block:: text

   mutant 9:   BENCH FAIL epoch: bank 5 streaming across a tick: the sample taken -6 cycles
               from it left count 1, expected 0 (cycle 73625)
   mutant 19:  BENCH FAIL registers: sorted list entry 0 reads 0x877a6001 after offers two
               cycles apart in banks 8 to 11, expected 0x87fa6001 (cycle 304805)
   mutant 25:  BENCH FAIL epoch: count of page 0x001b9 (tag 0 set 441) is 0; 58 halved 4 to 4
               times gives 3 to 3 (cycle 26405)
   mutant 104: BENCH FAIL registers: sorted list entry 13 reads 0x88b57c01 after offers two
               cycles apart in banks 12 to 15, expected 0x88357c01 (cycle 311025)
   mutant 108: BENCH FAIL registers: sorted list entry 2 reads 0x9e7dd001 after offers two
               cycles apart in banks 4 to 7, expected 0x8eb81001 (cycle 300685)

The draw held to the bank was not repeated on the closed design, and the
coverage check, the full draw and the gate-level runs were not run with the
changed testbench. The runs together now take about 50 s of wall time on the
shared machine, above the 40 s that sign-off asks for, as they did before
this change (about 48 s).
