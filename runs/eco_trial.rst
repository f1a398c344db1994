.. ----------------------------------------------------------------------------
.. eco_trial.rst  Trials of the late-change ECO stage
.. ----------------------------------------------------------------------------

==========================
ECO Trial: Decrement Gate
==========================

The late change gates each bank's mismatch decrement with bit 0 of an 8-bit
LFSR. ``make eco`` takes it onto the closed design's final database as a
script: the patched RTL is synthesized on its own as the reference netlist,
the change's gates are synthesized a second time with ``op_apply`` and
``decrement_enable`` cut into inputs, and ``flow/eco/edit.tcl`` copies those
gates into each bank, moves the loads of ``decrement_enable`` onto the new
``decrement_allowed``, places the new cells beside the bank's loop with
every other cell locked, stitches the new flops into scan and routes the
touched nets. No routed database of the RTL with the kept nets existed yet,
so the stage was tried in three parts, none of which is a sign-off of the
ECO.

1 What Was Run
==============

The trials are listed in the following table. The placed database of
trial B is a synthesis and placement of the current RTL with the kept
nets (``make place``, four threads). Trial C starts from run 16's final
database, in a scratch copy in which one net of each bank's loop was
renamed ``decrement_enable`` and another ``op_apply``, so its function is
not the change's and only its placement, routing and counts mean
something.

=====  ==============================================  ====================================
Trial  Start database                                  Checked
=====  ==============================================  ====================================
A      synthesized netlist of the RTL with the kept     ``signoff --only equiv`` against the
       nets and the ``decrement_enable`` cell below     patched RTL's own synthesis
B      placed database, kept nets (names restored)      ``signoff --only equiv``
C      run 16, ``6_final.odb``, scratch net names       placement, routing, fill, frozen,
                                                        goal, scan trace
=====  ==============================================  ====================================

2 Gates of the Change
=====================

A whole synthesis of the patched RTL maps the new registers' next state
through ``op_apply``'s and ``decrement_enable``'s own fan-in (op_hit,
loading, offer_fill, the read data of the SRAM): walking back from the new
flops to the kept nets took 208 to 225 gates a bank, 3,500 in all. Cut at
the kept nets (``flow/eco/cut.tcl``), each bank needs 8 flops and 29 to 30
gates, of which the 8 inverters that give the flops' true outputs only to
the cut's ports are left out: 37 cells a bank, 588 in all.

3 Function
==========

In trial B, ``signoff --only equiv`` failed: 1,010 of 12,281 registers
differed from the patched synthesis, 63 in each bank (``held_data`` count
bits, ``offer_head``, ``offer_second``, ``offer_fill``, ``offer_valid``),
and 7 ``translate.capture_*`` registers. The kept attribute holds the net,
but synthesis still builds the count and offer logic from ``tag_match`` and
``count_zero`` where the RTL's ``decrement_enable`` is implied (its last
``else`` can't be reached), so moving the net's loads does not give the
patched function. In trial A the RTL drives ``decrement_enable`` from a kept
instance of ``BUFx2_ASAP7_75t_R``, which synthesis cannot see through. There
the same script passed::

    PASS  equiv        6 of 6 items passed, 80 s
            pass registers: 12281 of 12281 registers' next states proved equal to the synthesised netlist
            pass clocks: 12265 of 12265 registers' clocks and edges proved equal to the synthesised netlist

Trial A's database is a netlist only (the scan stitch and placement steps
were left out of a copy of the script), so the rest of the stage was not
checked on it.

The placed database of trial B kept only 12 of the 32 kept nets under
their names: the repair at global placement rebuffers them. The other 20
were named again in a scratch copy from the drivers that the taps stage's
database gave them.

4 Layout (Trial C)
==================

The figures of trial C are listed in the following table. Times are wall
clock with four threads on a shared machine.

=================================  =====================================
Figure                             Trial C
=================================  =====================================
Cells added                        588 (128 SDFHx1 flops, 460 gates)
Loads moved to decrement_allowed   81
Fill taken out, put back           40,445, 37,135 (3,310 give way)
Fill added in the gaps             538
Largest move from the anchor       3.7 um
Nets routed again                  677
Cells touched, closed basis        0.72% of 81,344 standard cells
Edit and placement                 3.5 minutes (reading the database
                                   included)
Pin access                         17 minutes
Detailed routing                   45 minutes, 7 iterations
Router markers                     1,480, 461, 412, 58, 1, 1, 0
=================================  =====================================

``signoff --only frozen,placement,goals`` on trial C's placed database
kept ports, pins, pin order, outline and placement unchanged and gave
``cells_added=588``; fill is not compared, so the fill that gives way needs
no ``except``. Scan traced through all nine chains with the lengths of the
new chain report (8 to 40 flops more on chains 3 to 7)::

    note  lengths compared with scan_chains_eco.txt
    scan trace: PASS (11906 flops on 9 chains)

The first routed session of trial C routed clean and then stopped on a
script error after the fill, before it wrote the database. The error lay in
a version of the script that was replaced while the session ran; the
current version ran the same steps without routing, to the end.

On trial B's placed database (ideal clocks, placement parasitics) the worst
setup slack stayed at +27.9 ps, and the worst path through the new
``decrement_allowed`` had +90.3 ps.

5 Open
======

* The closed RTL must drive ``decrement_enable`` from a cell that synthesis
  keeps and cannot see through, and the flow must keep it and both kept
  nets by name through repair (``set_dont_touch``), or the stage fails.
* The second routed session of trial C, the extraction, the Vt trim
  (``flow/eco/trim.tcl``), the GDS and the extracted timing had not
  finished when this record was written. Trial C's timing is not the
  change's in any case, since its hooks are other nets.
* ``make eco`` itself was run only up to the cut netlists, through a
  stand-in for ``eco-sources``: the patched copy's design check rejects
  another build folder.
* Hold is reported by the trim, not repaired. No equivalence, routing or
  sign-off run has been made on a routed database with the kept nets.
