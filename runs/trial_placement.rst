.. ----------------------------------------------------------------------------
.. trial_placement.rst  Trial placement at the real clock
.. ----------------------------------------------------------------------------

=================================
Trial Placement at the Real Clock
=================================

The whole engine was taken through the project's own stages to detailed
placement on the designed floorplan: die 222.480 x 333.720 um at 52.00%
starting utilization, four remap ways in two facing pairs in the south half,
the 16 counter banks in six columns in the north half, the two staging SRAMs
on the east edge, and the sensor keep-out 30 x 30 um at 40% of the width and
half the height. Timing is at the SS corner in the functional mode, with
ideal clocks, placement parasitics, 5% derates, 10% on the macros and 30 ps
setup uncertainty, and ``scan_en`` held at 0.

The first placement (run 3, RTL of commit 643d9f8) missed by 66 ps on 826
endpoints, 788 of them in the output stage::

    tns max -19362.4
    wns max -66.3
    output_stage.fab_req_header[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.18 1007.51  -66.33 (VIOLATED)

The worst path ran from the queue's head register through the redirect
decision into the load enables of all 64 bits of every queue slot and of the
output register (20 gate levels, a fan-out of 40 on ``head_valid``). The
queue slot at the write pointer is always free while a header arrives,
because the credits cover the whole queue, so commit b95c140 writes the slot
on ``entry_valid`` and lets only the write pointer follow the decision, and
the output register's data follows its free state. The bench and the swap
unit bench passed unchanged.

Run 4 with that RTL left 43 failing endpoints, all on ``fab_req_ready``
(450 ps input budget) into the copy unit's write control::

    tns max -2914.7
    wns max -90.8
    fab_req_ready (in) ... copy.copy_wr_addr[22]$_DFFE_PP_/D  -90.8 slack (VIOLATED)

Taking ``fab_req_ready`` through a register in the copy unit was tried and
broke the announcement ordering: three bench runs (swap_traffic,
review_cases, model_cases) and two seeds of the swap unit bench failed, and
the change was withdrawn. Setup repair at placement was added instead (run
5)::

    [INFO RSZ-0094] Found 43 endpoints with setup violations.
    [INFO RSZ-0051] Resized 35 instances: 8 up, 0 up match, 0 down, 27 VT
    [INFO RSZ-0049] Cloned 3 instances.
    tns max 0.0
    wns max 0.0
    worst slack max 7.7

The runs are compared in the following table.

==================  ==========  ==========  ==========
Figure              Run 3       Run 4       Run 5
==================  ==========  ==========  ==========
WNS (ps)            -66.3       -90.8       0 (+7.7)
TNS (ps)            -19,362     -2,915      0
Failing endpoints   826         43          0
SLVT share          not run     7.1%        7.1%
Placed utilization  53.6%       53.9%       53.9%
==================  ==========  ==========  ==========

The floorplan check passed on run 5 with every region below 45% of its free
area (copy 44.5%, middle bank channel 40.7%, lookup column 21.0%), every
flop but the seven synchronizer first stages on the nine chains (1,460 or
1,461 flops on each core chain and 91 on the management chain), and the
keep-out empty. The early sign-off (sdc, constrained, exceptions and taps)
gave PARTIAL with every judged check passing.

Not run: clock tree, hold, routing, congestion, DRC, IR drop and shift-mode
timing. The fan-in of ``fab_req_ready`` into the copy unit is met by sizing
and Vt swaps, not by the RTL, and has 7.7 ps of margin before the tree.
