.. ----------------------------------------------------------------------------
.. closure.rst  Loop room, hold repair by class and the rebuilt closed design
.. ----------------------------------------------------------------------------

===========================================
Third Pass: Closure for the Late Change
===========================================

Run 16 signed off, but it left no measured room for the late change in the
counter banks, carried 5,465 hold delay cells, and its flow read slack a
few ps away from sign-off's. This pass measures the loop room on run 16,
changes the counter bank's RTL, the clock tree stage and the flow's
extraction at the causes, and rebuilds the closed design. Run 17 is the
rebuild with those changes. Run 18 adds the hook buffer on
``decrement_enable`` that the ECO trial showed to be needed, and is the
database that the late change will start from.

1 Loop Room on Run 16
=====================

The bank loop check (specification, section 13.1) was run on run 16's final
database with sign-off's SS parasitics. Its figures are listed in the
following table, in ps of setup slack. ``sram``, ``held`` and ``op`` are the
worst paths from the SRAM's read data, from ``held_data`` and from the
operation registers with ``loading``; ``other`` is the worst path when it
starts elsewhere.

====  =========  =====  =====  =====  =====  ==============================
Bank  End        sram   held   op     other  Worst start
====  =========  =====  =====  =====  =====  ==============================
0     held_data  102.6  251.8  144.9  -      SRAM read data
0     SRAM in    305.9  596.9  130.3  29.2   input queue read pointer
1     held_data  113.9  250.9  145.3  -      SRAM read data
1     SRAM in    328.4  595.5  134.4  2.5    input queue read pointer
2     held_data  128.9  274.6  166.3  -      SRAM read data
2     SRAM in    272.0  603.9  108.7  39.4   input queue read pointer
3     held_data  114.2  213.4  142.4  -      SRAM read data
3     SRAM in    309.6  598.3  136.9  66.4   input queue read pointer
4     held_data  96.7   231.9  58.7   -      ``op_slot[0]``
4     SRAM in    309.6  598.4  170.0  102.3  input queue read pointer
5     held_data  94.8   249.4  39.2   -      ``loading``
5     SRAM in    254.0  605.3  135.5  18.6   input queue read pointer
6     held_data  105.1  259.0  160.4  -      SRAM read data
6     SRAM in    303.2  590.9  133.9  44.1   input queue read pointer
7     held_data  129.5  273.5  118.8  -      ``loading``
7     SRAM in    294.8  597.8  102.0  77.4   input queue read pointer
8     held_data  134.1  269.6  153.7  -      SRAM read data
8     SRAM in    326.4  591.5  96.2   80.2   input queue read pointer
9     held_data  119.8  286.0  109.4  -      ``loading``
9     SRAM in    272.1  583.6  65.4   45.4   input queue read pointer
10    held_data  119.6  268.5  117.1  -      ``loading``
10    SRAM in    304.5  599.2  223.6  56.7   input queue read pointer
11    held_data  87.4   252.1  118.4  -      SRAM read data
11    SRAM in    323.9  574.6  92.1   36.3   input queue read pointer
12    held_data  121.4  263.5  149.6  -      SRAM read data
12    SRAM in    285.9  589.0  139.0  8.7    input queue read pointer
13    held_data  134.3  269.6  157.4  -      SRAM read data
13    SRAM in    306.7  583.3  185.4  49.7   input queue read pointer
14    held_data  94.5   258.0  127.8  -      SRAM read data
14    SRAM in    328.5  515.7  152.5  14.0   input queue read pointer
15    held_data  114.5  270.1  122.2  -      SRAM read data
15    SRAM in    340.4  596.8  114.9  63.3   input queue read pointer
====  =========  =====  =====  =====  =====  ==============================

Thirteen of the 32 figures were under the 60 ps bar, and run 16 had no
``decrement_enable`` net, since synthesis had folded it into the count
logic. Every bank channel was below 60% (16.6 to 42.1%). The worst path of
the whole block, bank 1 at +2.5 ps, read::

  _134017_/QN (SDFHx1_ASAP7_75t_L)         152.7  556.3   queue_read_pointer bit, fanout 15
  place6440/Y (BUFx5_ASAP7_75t_L)           82.2  638.4   fanout 36
  _095293_ ... _095299_ (NAND2, OA211, OR3, OA21)  844.4   8:1 queue head mux
  _095378_/Y (XOR2x2_ASAP7_75t_R)           79.3  923.7   head word against held word
  _095379_ ... _095507_ (NAND2, OA31, NOR2, NOR2)  1094.3  fetch grant, fanout 17
  _095539_, _095543_ (AOI211, OAI21)               1213.3  address mux
  route_hold_68214338/Y (BUFx2_ASAP7_75t_R) 62.1 1319.1   hold buffer
  banks[1].counters.ram.macro/addr_in[3]                  slack 2.5

Bank 5's held word was reached from ``loading`` through four buffer levels
(310 ps from the clock before the first gate of the source select).

2 Changes
=========

The changes are listed in the following table with what each was judged
on.

====================================== ============================================ ==========================================
Change                                 Cause                                        Judged on
====================================== ============================================ ==========================================
Input queue head in a register,        8:1 head mux and compare ahead of the         placement of the new RTL at SS: worst
held-word hit a register               fetch grant and the SRAM address              SRAM-input slack 50.7 -> 111.7 ps
Per-slot copies of ``loading`` and     four buffer levels ahead of the 64-bit       placement: operation registers into
``op_slot`` for the source select      source select                                ``held_data`` 75-217 -> 358-493 ps
``op_apply`` and ``decrement_enable``  hooks of the late change                      all 32 nets present in the final
kept, dont-touch from the floorplan                                                 database of run 17
Scan chains re-ordered by leaf net     shift paths losing the derate below the      trial on run 16's placement: tree stage
after the tree                         common point of two leaf nets                 hold cells 4,485 -> 2,784
Far sinks split, SRAM clocks lifted    far leaf sinks (75 um); SRAMs clocked late    same trial, skew 78.4 -> 70.1 ps at SS
Extraction without ``-lef_res``,       flow read setup and hold up to 15 and 6 ps   run 16's final database: flow equal to
SPEF per corner before the SDC         away from sign-off                            sign-off at SS, FF and TT
Hold margin 7 ps                       6 ps kept at FF, 0.3 ps read above sign-off  run 17 and later
====================================== ============================================ ==========================================

The records Hold Repair by Endpoint Class and Flow Timing Against Sign-off
(Run 16) give the second and third groups in full.

3 Run 17: the Rebuild
=====================

Run 17 is the flow of commit 48956d9 from synthesis to GDS in a build
folder of its own, then ``signoff run --only
lock,corners,parasitics,slack,clocks,electrical`` and the own checks on its
final database. The synthesized netlist has 68,984 ``logic_cells``
(67,671 at the freeze). The figures are listed in the following table
beside run 16's.

=========================================== ===================== =====================
Figure                                      Run 16                Run 17
=========================================== ===================== =====================
Setup at SS, sign-off                       +2.5 ps               -4.8 ps (15 endpoints,
                                                                  -9.9 ps in all)
Setup at SS, flow's final report            -1.9 ps               -4.8 ps
Hold at SS, FF, TT, sign-off                +10.6, +4.3, +9.8 ps  +26.7, +7.6, +15.3 ps
Hold at SS, FF, TT, flow's final report     +11.0, +5.8, n/a      +26.7, +7.6, +15.3 ps
Hold cells (delay cells)                    5,482 (5,465)         3,905 (3,547)
core_clk insertion at SS, skew              372.3-469.2, 97.0 ps  360.3-465.8, 105.5 ps
core_clk insertion at FF, skew              185.9-242.2, 56.3 ps  189.7-238.9, 49.2 ps
Clock pin slew at TT, sign-off               53.3 ps               36.5 ps
Port register skew, sign-off                20.7 ps               27.2 ps
SLVT share                                  6.7%                  6.8%
Copy region density                         57.4%                 56.8%
Bank loop figures under 60 ps               13 of 32              2 of 32
Bank channel density                        16.6 to 42.1%         22.1 to 42.0%
Routing markers after the routed repair     0                     0
=========================================== ===================== =====================

The flow's final report now reads every slack that sign-off reads, to
0.1 ps. Sign-off's lines::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.004829 ns (at least 0), copy.response_head[0]$_SDFFE_PP0P_/QN
        to copy.staging_low.macro/wd_in[111]; 15 of 26209 endpoints miss, by 0.009882 ns in all
  PASS  corners, parasitics, electrical, clocks

The hold cells by endpoint class at FF (capture minus launch clock arrival,
median) are listed in the following table.

================ ================= =================
Class            Run 16            Run 17
================ ================= =================
Scan shift       2,563 (1.4 ps)    233 (1.3 ps)
SRAM inputs      2,142 (13.1 ps)   1,825 (8.7 ps)
Register to D    95 (15.2 ps)      184 (1.2 ps)
Input ports      682               1,663
Total            5,482             3,905
================ ================= =================

The scan class fell by 91% with the chains re-ordered by leaf net. The
input-port class more than doubled, and is now the largest after the SRAM
inputs. Its paths start at a minimum input delay of 0 from the register
nearest the mean clock arrival, so every register clocked later than that
one needs delay. The hold margin grew from 5 to 7 ps in this pass, and the
port reference register is chosen when the SDC is read, which the tree and
global route stages do before their parasitics are estimated. Which of
the two doubled the class was not settled.

The bank loop figures of run 17 are listed in the following table, with
the slack through ``decrement_enable`` (the room of the late change's
gate) in the last column but one.

====  =========  =====  =====  =====  =====  =====  =================================
Bank  End        sram   held   op     other  gate   Worst start
====  =========  =====  =====  =====  =====  =====  =================================
0     held_data  163.1  246.6  469.4  -      148.8  SRAM read data
0     SRAM in    321.2  600.3  218.2  138.1  -      ``offer_fill[0]``
1     held_data  176.2  273.4  428.7  172.7  152.5  ``slot_loading[1]``
1     SRAM in    341.6  635.1  112.9  -      -      ``loading``
2     held_data  153.7  267.6  492.0  -      150.7  SRAM read data
2     SRAM in    295.1  597.8  120.5  45.7   -      ``offer_fill[1]``
3     held_data  144.5  257.6  437.5  -      103.0  SRAM read data
3     SRAM in    308.7  607.2  161.0  104.9  -      ``queue_count[0]``
4     held_data  93.6   241.6  428.3  -      93.6   SRAM read data
4     SRAM in    329.8  601.9  106.4  66.5   -      ``queue_head[3]``
5     held_data  178.7  229.9  363.7  147.1  129.8  ``slot_loading[3]``
5     SRAM in    331.1  633.6  91.5   -      -      ``loading``
6     held_data  75.0   187.0  369.1  -      169.5  SRAM read data
6     SRAM in    292.3  573.6  81.8   -      -      ``loading``
7     held_data  145.5  211.3  440.8  -      177.0  SRAM read data
7     SRAM in    339.2  655.3  220.4  122.5  -      ``queue_count[0]``
8     held_data  128.8  241.3  447.4  -      130.7  SRAM read data
8     SRAM in    333.6  599.2  159.6  75.0   -      ``queue_count[0]``
9     held_data  197.3  294.7  354.4  172.5  170.9  ``slot_loading[1]``
9     SRAM in    345.6  613.3  146.8  -      -      ``loading``
10    held_data  107.2  272.1  392.8  -      160.5  SRAM read data
10    SRAM in    345.8  580.0  109.0  41.9   -      ``offer_fill[1]``
11    held_data  176.1  264.3  443.6  145.8  118.8  ``slot_loading[3]``
11    SRAM in    344.3  656.7  139.3  60.7   -      ``queue_head[4]``
12    held_data  160.3  252.7  379.4  105.5  92.0   ``slot_loading[3]``
12    SRAM in    341.3  637.5  84.7   -      -      ``loading``
13    held_data  175.3  277.7  400.5  -      152.6  SRAM read data
13    SRAM in    323.6  638.1  142.7  111.4  -      ``queue_head[5]``
14    held_data  181.2  240.8  450.4  151.9  147.5  ``slot_loading[3]``
14    SRAM in    325.5  639.0  208.2  133.3  -      ``queue_count[0]``
15    held_data  165.9  275.7  445.1  -      135.7  SRAM read data
15    SRAM in    303.8  603.8  181.8  102.1  -      ``queue_head[7]``
====  =========  =====  =====  =====  =====  =====  =================================

The two figures under 60 ps (banks 2 and 10, 45.7 and 41.9 ps) start at the
offer buffer's fill count and run through ``offer_full``, ``op_apply``, the
queue pop, the fetch grant and the address mux into the SRAM address. The
kept ``op_apply`` is a point that synthesis cannot optimize across; a grant
worked out without it is the next change to try. The room through
``decrement_enable`` is 92.0 to 177.0 ps, against a gate of one AND2 and
one more load.

Run 17 misses three targets: setup at SS by 4.8 ps at a staging SRAM input
behind two HB4 delay cells, the core clock's skew at SS by 5.5 ps, and the
loop room of banks 2 and 10. The skew comes from the SRAM lift: the
staging SRAM that sets the minimum (360.3 ps) was lifted to 10 ps after the
earliest register at the tree stage and ended 19.8 ps before it after
routing. Commit 0f02757 raises the lift margin to 40 ps.

4 Run 18
========

Run 18 is the flow of commit 0f02757 (the hook buffer on
``decrement_enable``, the hook nets held by dont-touch, the lift margin of
40 ps) in its own build folder. Its first start stopped in global
placement: a dont-touch cell gets no supply connection from
``global_connect``::

  [WARNING ODB-0383] banks\[0\].counters.decrement_hook.buffer is marked do not touch and will
  be skipped in global connections.
  Error: global_place.tcl, 50 unconnected supply pins: {banks\[0\].counters.decrement_hook.buffer/VDD} ...

The buffer is now held by dont-touch nets on both of its sides instead.
Run 18 was restarted from the clock tree stage after the lift margin
changed. Its tree stage lifted one SRAM buffer level (ten in run 17) and
added 507 hold cells (1,164 in run 17). The setup trim of commit 1d3cbb1
and the loop trim of commit 4584df4 were taken at the hold trim stage.

4.1 Loop Room Before the Trim
-----------------------------

The bank loop check was run on run 18's detailed-routed database with the
flow's own SS extraction, before the routed repair. It failed 17 of 32
figures, 15 of them into ``held_data`` from the SRAM's read data (19.9 to
52.9 ps), against 75.0 to 197.3 ps in run 17. The SRAM clock arrivals of
the banks at the tree stage were within 20 ps of run 17's, so the clock
is not the cause. The worst path (bank 4) shows it::

  banks[4].counters.ram.macro/rd_out[20]     239.8   641.5
  _090438_/Y (NOR2x1_ASAP7_75t_R)             16.8   663.1
  ...
  _090600_/Y (NOR2x1_ASAP7_75t_SL)            35.2   909.9
  banks[4].counters.decrement_hook.buffer/Y   43.6   954.7   (BUFx2_ASAP7_75t_R)
  _090582_/Y (BUFx2_ASAP7_75t_SL)             34.5   989.2
  ...
  banks[4].counters.held_data[24]/D                 1290.7   slack 19.9

The hook buffer is an RVT BUFx2 with one load, a buffer that synthesis
placed in front of the count and offer logic. Together they add about
78 ps to every path through ``decrement_enable``, which carries most of
the held word's paths from the read data.

4.2 Loop Trim
-------------

The hold trim stage (``flow/route_eco.tcl``) now also keeps 64 ps of setup
slack on every path into a bank's ``held_data`` and SRAM inputs: the
specification's 60 ps and 4 ps for the difference between the flow's
extraction and sign-off's. As in the setup trim, faster Vt flavors go on
the worst path into each loop end short of that, one cell at a time, and a
swap stays only if its end gains, hold at the cell's output keeps 7 ps, and
no other end, setup or hold endpoint falls under its target or loses slack
under it. The setup and loop trims share one procedure. On a copy of run
17's repaired database the trim took 11 swaps and left no loop end under
64 ps. On run 18 it found 189 loop ends under 64 ps and took 82 swaps
(nine of them hook buffers, RVT to LVT or SLVT), after which none was
left. 52 swaps were undone because another loop end lost slack and 18
because the end gained nothing. SLVT cells went from 4,905 to 4,931 of
92,231 (5.3%).

=============================== ============= =============
Figure, flow's extraction       Before trims  After trims
=============================== ============= =============
Setup at SS (ps)                +4.7          +4.7
Hold at SS, FF, TT (ps)         +18.7, +7.8,  +18.7, +7.8,
                                +14.0         +14.0
Bank loop ends under 64 ps      189           0
=============================== ============= =============

The hook buffer's instance name stays, so the ECO still finds it.

4.3 Sign-off of Run 18
----------------------

``make signoff`` ran on a clean checkout of commit cbd7042 with run 18's
build folder, where every stage was current. Both configurations failed
one check, ``rtl``, and passed all others (27 and 28)::

  FAIL  rtl          5 of 6 items passed, 2580 s
        fail registers: 187 of 12304 registers' next states differ from the RTL:
        collect.slot_count[1][0], collect.slot_count[1][1], ... and 182 more
        note: 57 registers of the final netlist have no partner: collect.slot_count[0][10], ...

Yosys merges the unpacked arrays ``collect.slot_count``,
``collect.slot_upper`` and ``registers.statistic`` into two wide words
each, and names their bits by word. The netlist's ``slot_count[1][0]`` is
the RTL's entry 8, while the RTL's entry 1 is the netlist's
``slot_count[0][10]``. A trace of the synthesized netlist from
``slot_count[0][0]``, ``[0][10]`` and ``[1][0]`` back to the banks'
``offer_head`` found banks 0, 1 and 8. ``equiv`` (final netlist against the
synthesized one), ``gatesim`` and ``bench`` passed. Commit 56f6a79 lists
the three arrays as renamed by synthesis in both configurations, with that
reason, and ``signoff run --only rtl`` then passed 7 of 7 on both
databases, one compare point of about 39,500 resting on random cycles
(``translate.capture_uncorrectable[2]``). Run 16's netlist had the same
names and passed ``rtl``, for reasons that this record does not know.

The own checks that ran on the closed database passed: scan shift (12,130
flops on nine chains), reset simulation, floorplan targets, physical
targets and the bank loop. The run was stopped during the bad-input
runs, the views and the ECO's own checks, to start run 19 with the fix.

4.4 Figures
-----------

Run 18's figures, from sign-off and the own checks of section 4.3, are
listed in the following table beside run 17's.

=========================================== ===================== =====================
Figure                                      Run 17                Run 18
=========================================== ===================== =====================
Setup at SS, sign-off                       -4.8 ps               +4.7 ps
Hold at SS, FF, TT, sign-off                +26.7, +7.6, +15.3 ps +18.3, +7.8, +14.0 ps
Hold cells (delay cells)                    3,905 (3,547)         3,671 (3,670)
core_clk insertion at SS, skew              360.3-465.8, 105.5 ps 363.4-457.5, 94.1 ps
core_clk insertion at FF, skew              189.7-238.9, 49.2 ps  180.8-240.3, 59.4 ps
mgmt_clk skew at SS, FF                     n/a                   7.1, 3.7 ps
Clock pin slew at TT, sign-off              36.5 ps               30.9 ps
Port register skew, sign-off                27.2 ps               32.6 ps
SLVT share                                  6.8%                  6.1%
Bank loop figures under 60 ps               2 of 32               0 of 32
Bank channel density                        22.1 to 42.0%         17.4 to 42.1%
Routing violations, DRC                     0, not run            0, 0
Power (uniform workload, TT), IR drop       not run               119.5 mW, 2.62% (VDD)
=========================================== ===================== =====================

The flow's final report and sign-off read the slacks listed in the
following table, in ps.

============== ========= ========= ========= ========= ========= =========
Figure         SS flow   SS sign   FF flow   FF sign   TT flow   TT sign
============== ========= ========= ========= ========= ========= =========
Setup, closed  +4.7      +4.7      +245.1    +245.2    +172.9    +172.3
Hold, closed   +18.7     +18.3     +7.8      +7.8      +14.0     +14.0
Setup, ECO     +1.9      +1.9      +245.0    +245.2    +172.8    +172.2
Hold, ECO      +18.7     +18.4     +7.8      +7.8      +14.0     +14.0
============== ========= ========= ========= ========= ========= =========

The largest difference is 0.6 ps (setup at TT), within the 2 ps aim, and
hold at FF keeps 7.8 ps at sign-off against the 6 ps margin of the
integration notes.

The hold cells by endpoint class at FF, sorted as in the record Hold
Repair by Endpoint Class, are listed in the following table, with the
median of capture minus launch clock arrival.

================ ================= ================= =================
Class            Run 16            Run 17            Run 18
================ ================= ================= =================
Scan shift       2,563 (1.4 ps)    233 (1.3 ps)      267 (1.0 ps)
SRAM inputs      2,142 (13.1 ps)   1,825 (8.7 ps)    2,524 (16.3 ps)
Register to D    95 (15.2 ps)      184 (1.2 ps)      246 (16.7 ps)
Input ports      682               1,663             634
Total            5,482             3,905             3,671
================ ================= ================= =================

The SRAM class grew again with one SRAM buffer level lifted instead of
ten: the SRAMs are clocked at the depth of their neighbours, and their
inputs need 50 ps of hold. The input port class fell back to run 16's size
with the same SDC and a different tree, so its growth in run 17 is still
not explained. The sort was made, as before, with OpenROAD scripts outside
the repository.

The bank loop figures of run 18 are listed in the following table.

====  =========  =====  =====  =====  =====  =====  =======
Bank  End        sram   held   op     other  gate   Channel
====  =========  =====  =====  =====  =====  =====  =======
0     held_data  67.2   173.5  372.4  -      33.8   31.2%
0     SRAM in    317.1  599.3  103.8  -      -
1     held_data  66.9   194.4  376.8  -      63.9   36.7%
1     SRAM in    336.4  584.2  236.0  174.7  -
2     held_data  65.5   206.7  375.6  -      57.1   29.0%
2     SRAM in    352.2  592.3  154.8  105.9  -
3     held_data  67.4   189.1  387.1  -      41.0   31.2%
3     SRAM in    332.0  596.4  113.3  67.0   -
4     held_data  65.9   145.5  351.9  -      63.2   36.7%
4     SRAM in    311.3  576.3  182.7  127.7  -
5     held_data  67.6   189.2  372.3  -      57.4   29.0%
5     SRAM in    320.9  577.2  112.6  83.5   -
6     held_data  68.7   197.5  365.5  -      50.9   42.1%
6     SRAM in    318.3  602.8  153.7  134.4  -
7     held_data  67.2   204.3  354.3  -      53.0   41.6%
7     SRAM in    340.7  581.7  192.3  132.4  -
8     held_data  65.6   205.4  354.9  -      47.9   42.1%
8     SRAM in    303.8  603.4  119.2  73.2   -
9     held_data  70.4   226.6  371.0  -      68.9   41.6%
9     SRAM in    273.0  590.0  64.1   -      -
10    held_data  66.5   213.1  372.8  -      64.8   17.4%
10    SRAM in    303.5  584.9  146.4  75.7   -
11    held_data  65.2   183.1  360.6  -      38.1   34.2%
11    SRAM in    320.2  582.3  172.5  113.0  -
12    held_data  64.6   182.4  360.6  -      43.9   30.4%
12    SRAM in    275.2  579.0  90.8   75.3   -
13    held_data  66.0   187.8  383.9  -      49.1   17.4%
13    SRAM in    298.6  584.9  131.6  77.7   -
14    held_data  65.4   184.0  384.7  -      60.5   34.2%
14    SRAM in    344.4  591.4  137.0  69.1   -
15    held_data  67.4   196.4  395.0  -      61.5   30.4%
15    SRAM in    318.0  577.3  144.3  65.4   -
====  =========  =====  =====  =====  =====  =====  =======

Every figure is at least 64.1 ps, so the check passes. The slack through
``decrement_enable`` (33.8 to 68.9 ps) is now below the loop figures in
most banks: its worst paths end at the offer registers, which the loop
trim does not cover. The ECO's gate fit in it (section 15 of the
specification; setup +1.9 ps on the ECO database). The channels of banks
0 and 3, 1 and 4, and so on are the same area, since the check measures a
pair's shared channel once for each bank.

5 Run 19: Release Sign-off
==========================

Run 19 is ``make signoff`` with ``SIGNOFF_ARGS=--release`` on a clean
checkout of commit eabe82f with run 18's build folder, so no stage of the
flow or of the ECO was redone. It signs off both configurations with the
release bars and compares their figures with run 18's in
``runs/signoff.csv``.

Both sign-off runs passed with the release bars::

  SIGNOFF PASS tiering_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tiering_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``rtl`` check proved every point but one of about 39,500, which rests
on 20,000 random cycles (``translate.capture_uncorrectable[2]``), and each
``record`` check found its figures within 2% of run 18's. ``make
signoff`` ended with 17 steps passed and 2 failed, as listed in the
following table.

======================== ============== ============== =============================================
Step                     Closed         ECO            Note
======================== ============== ============== =============================================
layout                   pass           pass           nothing redone
signoff (release)        pass           pass
scan shift               pass           pass           12,130 and 12,258 flops on nine chains
reset simulation         pass           pass
floorplan targets        pass           fail           ECO chains 1,504 to 1,537 flops, not balanced
physical targets         pass           pass           core_clk skew 94.1 and 94.3 ps at SS
bank loop                pass           fail           ECO at the 60 ps bar: 29.2 ps worst
bad inputs               pass           n/a
views and their check    pass           pass           0.98 ps worst against flat timing, both
======================== ============== ============== =============================================

The ECO's chains are not balanced because the stage puts each bank's eight
new flops ahead of that bank's flop nearest the gate, and the counter
banks' flops lie on chains 2 to 7 only (3 to 7 for most banks). Chains 0
and 1 take none of the 128 new flops, so no choice among the banks' own
flops can balance the eight chains. A trial assignment of two banks to
each chain, made on a copy with the layout unchanged, stopped at bank 10
for that reason and was not kept. Balancing needs the stage to move flops
between chains at their boundaries, or to put new flops at the ends of
chains 0 and 1, and was not done.

The bank loop step of the ECO level applied the 60 ps kept for the gate to
the database where the gate has taken it. Commit 524789d holds the loop
there at 0 ps, as the specification's Bank Loop Room now states. The
check rerun at that bar on the same ECO database passed: 29.2 ps worst into
``held_data`` from the SRAM's read data, 1.9 ps through
``decrement_enable`` (the gate's input), channels 17.9 to 42.5%. That
rerun is outside run 19.
