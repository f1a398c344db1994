.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration notes for the engine
.. ----------------------------------------------------------------------------

==============================================
Hot-Page Tiering Engine: Integration Notes
==============================================

1 Design
========

The tiering engine (``tiering_engine``) is one hard block in ASAP7, placed
flat, that sits between the CXL.mem transaction layer and the memory fabric.
Host request headers enter on the west edge and leave translated on the east
edge, where the block also has its own read and write channels to the fabric
for moving pages between the fast and slow tiers. The register port, scan,
clocks and resets are on the north edge. The behaviour at every port is
defined in the Hot-Page Tiering Engine Interface. These notes give what the
chip needs around the block.

The measured figures in these notes come from run 41 of the table of runs:
``make signoff SIGNOFF_ARGS=--record`` of commit 7b9018f on the build
folder of run 40, which is ``make gds final-report`` of commit 038f7a6 on
run 38's build folder. The closed design was not laid out again in run 41,
and the late change was made again on run 40's final database. Run 41 gave
``SIGNOFF PASS`` for the closed design and for the late change. Release
run 43 rebuilt the same final database byte for byte and gave the same
sign-off figures, so run 41's figures are also release 1.1's. Where a
figure is of an earlier run, the run is named.

The head of main carries the counter fan-in fix in a new layout (runs 44
to 46). Its clock tree misses the register skew and SRAM window targets,
and its port timing differs from release 1.1's. The figures of these notes
were not measured again on it, so they hold for release 1.1 only, and a
hand-off of the new layout takes its figures from its own views and
sign-off reports.

2 Clocks and Resets
===================

The block has two clocks and two resets, listed in the following table.

============== ========== ========================================================
Pin            Kind       Requirement
============== ========== ========================================================
``core_clk``   clock      1.000 ns, 10.000 ns in scan shift
``mgmt_clk``   clock      10.000 ns, asynchronous to ``core_clk``
``core_rst_n`` reset      Active low, asynchronous, at least 40 ns low
``mgmt_rst_n`` reset      Active low, asynchronous, at least 40 ns low
============== ========== ========================================================

Each reset is synchronized inside the block by two flops in its own domain,
and the chip needs no reset synchronizer of its own. Both clocks must run
throughout a reset of either domain, because every flop is reset
synchronously. The 40 ns minimum is four ``mgmt_clk`` periods and covers the
synchronizers of both domains and the crossing of each reset into the other
domain's half of the register bridge.

After ``core_rst_n`` rises the block initializes its remap table for 2,048
cycles and accepts no host request until then. A management reset alone does
not disturb the host path. After a scan shift both resets must be applied
before functional operation.

Each reset pin is bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns to the first flop of its synchronizer, with no hold check. The Liberty
view cannot carry that bound, because its setup arc on a reset pin counts
from the clock pin and so takes the block's clock latency as extra room
(about 355 ps at SS). A chip top that times the block by its views must
therefore bound each reset from its source to the block's pin within 1.0 ns
less the delay inside the block, which the block's netlist and SPEF give
(66.7 ps at most at SS in run 41, with the flop's setup time).

3 Clock Structure
=================

Each clock enters on the north edge and drives one tree of LVT buffers
from ``BUFx4`` to ``BUFx12``, routed on M4 and above. Two SLVT
repeaters (``BUFx6f`` and ``BUFx12f``) from the flow's wire repair sit on
the ``core_clk`` root wire. The 22 SRAM clock pins are not on a macro tree of their own.
Each SRAM has one buffer beside its clock pin, six of them behind a
``BUFx4`` delay pad, hung on the register tree so that the SRAM is clocked ahead
of the registers that launch into it by a planned offset at FF: 20 ps for
the remap ways, 25 ps for the counter banks and 55 ps for the staging
SRAMs, each within 10 ps (the specification, section 12.5). The offsets
rest on the abstract SRAM model's 50 ps input hold, so a chip that
replaces the model must time the SRAM inputs again. The 22 clock gates
(``ICGx1``) each head a subtree of their own. ``mgmt_clk`` drives only the management half of
the register bridge and the management scan chain.

The port budgets count from the mean clock arrival at the block's
registers. The mean arrivals measured by sign-off in run 41 are listed in the
following table, with the spread of the arrivals that the Liberty views give
as minimum and maximum clock tree paths.

============ ======== ============ ================== ==================
Clock        Corner   Mean (ps)    Liberty min (ps)   Liberty max (ps)
============ ======== ============ ================== ==================
``core_clk`` SS       385.0        234.2              392.2
``core_clk`` TT       286.4        181.9              296.2
``core_clk`` FF       231.2        152.4              241.5
``mgmt_clk`` SS       125.2        88.0               99.2
``mgmt_clk`` TT       91.2         67.8               76.7
``mgmt_clk`` FF       72.1         56.2               63.7
============ ======== ============ ================== ==================

The sign-off means count from the ``BUFx2`` that the block's SDC puts at
each port as its driver, on sign-off's own extraction. The Liberty figures
are the earliest and latest rising edges at the registers and SRAMs,
counted from the clock pin itself on the extraction of the views. The
earliest ``core_clk`` edge is an SRAM's (``copy.staging_high`` at SS),
because the SRAMs are clocked ahead of the registers.

The chip's tree must deliver each clock to the block's pin so that the
block's registers and the chip's registers on the same interface are clocked
together, within the port budgets of section 5. The register clock skew
inside the block was 60.5 ps by sign-off's count (65.4 ps at SS over the
register clock pins by the physical check), the skew at the port registers
27.6 ps and the worst clock slew 43.6 ps at TT, all in run 41. The physical
check holds each SRAM to its window instead, and in run 41 all 22 SRAMs
were within their windows. The flow reaches that with a stage after
routing that takes out the delay pads of ``copy.staging_high`` and counter
banks 3 and 5, which routing had made late (the specification, section
12.5).

4 Fabric Requirements
=====================

4.1 Same-Line Ordering
----------------------

The block depends on one property of the fabric. Requests to the same media
line must be performed in the order of the cycles in which the block issued
them on ``fab_req_``, ``copy_rd_req_`` and ``copy_wr_``, and within one cycle
the copy channels come first. A header is issued in the cycle in which
``fab_req_valid`` and ``fab_req_ready`` are both high, and a copy request in
the cycle in which its valid is high. Without this property a host access
and a page copy to the same line can be performed in the wrong order and
data is lost.

4.2 Copy Channel Credits
------------------------

The read-request and write channels carry no ready. The block holds
``COPY_CREDITS`` = 4 credits per channel after a core reset and issues a
request only with a credit in hand. The fabric must therefore:

- take every request in the cycle in which its valid is high, and buffer at
  least 4 requests on each channel
- return one credit per freed buffer entry by a one-cycle pulse on
  ``copy_rd_req_credit`` or ``copy_wr_credit``, and never more credits than
  it has received requests
- answer every read with one response that carries the read's tag, in any
  order, holding ``copy_rd_rsp_valid``, the tag and the data until
  ``copy_rd_rsp_ready`` is high

The copy runs at its full rate, one line pair every 5 cycles, while the
fabric answers reads within 4 cycles and returns each credit within 5 cycles
of its request. A swap then takes about 164 us. The Interface, section 6.1,
gives the rates and swap times for a slower fabric.

4.3 Copy Channel Reset
----------------------

The fabric's copy channels must be reset with ``core_rst_n``. Every read
outstanding, every buffered copy request and every credit owed is discarded,
so that no response or credit from before a reset reaches the block after it.
``copy_rd_rsp_ready`` is low while the core is in reset and during the
initialization that follows.

5 Port Timing Budgets
=====================

Every port other than a clock has a register inside the block, and the
budgets count from the mean clock arrival at those registers. The port driver is
``BUFx2_ASAP7_75t_R`` and the load is 5 fF. The functional budgets are listed
in the following table, where an input or output delay is the part of the
cycle that the chip outside the block may use.

=================== ====== ============================================================ ====================================
Prefix              Edge   Ports                                                        Budget
=================== ====== ============================================================ ====================================
``host_req_``       west   ``valid``, ``ready``, ``header[63:0]``                       400 ps in, 400 ps out on ``ready``
``fab_req_``        east   ``valid``, ``ready``, ``header[63:0]``                       450 ps out, 450 ps in on ``ready``
``copy_``           east   ``rd_req_valid``, ``rd_req_credit``, ``rd_req_addr[34:0]``,  500 ps in and out
                           ``rd_req_tag[5:0]``, ``rd_rsp_valid``, ``rd_rsp_ready``,
                           ``rd_rsp_tag[5:0]``, ``rd_rsp_data[511:0]``, ``wr_valid``,
                           ``wr_credit``, ``wr_addr[34:0]``, ``wr_data[511:0]``
``mgmt_``           north  ``req``, ``ack``, ``write``, ``addr[15:0]``,                 4 ns in and out, 40% of the
                           ``wdata[31:0]``, ``rdata[31:0]``, ``error``                  ``mgmt_clk`` period
``scan_``           north  ``en``, ``in[8:0]``, ``out[8:0]``                            4 ns in scan shift
Resets              north  ``core_rst_n``, ``mgmt_rst_n``                               1.0 ns to the synchronizers
=================== ====== ============================================================ ====================================

In scan shift every port has 40% of the 10 ns period, in and out. The
credit inputs take the place of the ready inputs of the copy request
channels and have the same 500 ps budget.

Every port also has a hold budget of 0 ps against the mean clock arrival.
An input must not change before the block's mean arrival, and an output may
change as soon as it. The hold slack that sign-off of run 41 left at the
ports is listed in the following table. An input that changes earlier than
its budget by more than the input figure fails hold inside the block.

========== ========================================= ==========================================
Corner     Worst input hold slack                    Worst output hold slack
========== ========================================= ==========================================
SS         30.5 ps (``host_req_valid``)              82.2 ps (``copy_wr_data[22]``)
TT         15.4 ps (``host_req_header[52]``)         57.9 ps (``copy_wr_data[22]``)
FF         7.0 ps (``host_req_header[2]``)           41.0 ps (``copy_wr_data[22]``)
========== ========================================= ==========================================

The figures are those of the functional mode, read at the endpoints whose
worst hold path starts or ends at a port.

Inside the block, the hold repair aims at 7 ps of hold slack at every
corner on the flow's own extraction, so that sign-off keeps at least 6 ps
at FF (7.0 ps in run 41, on the input path from ``host_req_header[2]`` to
``translate.stage1_header[2]``). That is the block's hold margin for a
chip top that times it flat. The late change's database of run 41 keeps
8.1 ps at FF, on a scan path into ``translate.stage3_header[21]``. Where
the top's extraction, derates or clock arrival at the block's pins make a
path inside the block lose more than 6 ps of hold, the top must repair it.

6 Floorplan
===========

6.1 Outline and Keep-Out
------------------------

The outline is a rectangle of 222.480 by 333.720 um (2:3), fixed at RTL
freeze, with the core inset by 2.16 um on every side. Signals use M1 to M7
only, and M8 and M9 carry the supply mesh. A keep-out for the die's thermal
sensor spans x 73.992 to 103.992 um and y 151.605 to 182.115 um. It holds no
cells or macros, and a placement blockage and M1 to M5 obstructions keep the
grid and all signals out of it. Block signals cross it on M6 and M7. The
placement of run 30 is shown below, with the macros in grey and their pin
edges in yellow, the keep-out in red, the floorplan regions framed in blue
and the cells tinted by unit. It is drawn from the final database by
``make picture PICTURE_GDS= PICTURE_PNG=doc/floorplan.png``, whose empty
GDS leaves the wires out. The picture has not been drawn again from run
41's database, so it stays run 30's. The macros and pins of the two runs
are the same (sections 6.2 and 6.4).

.. figure:: floorplan.png
   :width: 360

   Placement of run 30, from its final database

6.2 Macros
----------

The 22 SRAMs are listed in the following table, by master and then from
west to east. The positions are the lower-left corners of the placed
outlines, and every macro is fixed (``FIRM``). The table is generated from
the final database by ``flow/views_floorplan.tcl`` (``make pin-order``
writes it beside the pin order). Run 18's, run 27's and run 41's tables are
the same, and run 30's placement database equals run 27's byte for byte up
to detailed placement, macros and pins included.

=================================== ================== ========= ========= ======
Instance                            Master                x (um)    y (um) Orient
=================================== ================== ========= ========= ======
``remap.way_ram[0].ram.macro``      fakeram7_2048x39      11.992     3.264 MY
``remap.way_ram[1].ram.macro``      fakeram7_2048x39      48.662     3.264 R0
``remap.way_ram[2].ram.macro``      fakeram7_2048x39     108.992     3.264 MY
``remap.way_ram[3].ram.macro``      fakeram7_2048x39     145.662     3.264 R0
``copy.staging_low.macro``          fakeram7_64x256      167.072    70.272 MY
``copy.staging_high.macro``         fakeram7_64x256      167.072   123.072 MY
``banks[2].counters.ram.macro``     fakeram_256x64         2.160   185.280 MY
``banks[1].counters.ram.macro``     fakeram_256x64         2.160   229.440 MY
``banks[0].counters.ram.macro``     fakeram_256x64         2.160   273.600 MY
``banks[5].counters.ram.macro``     fakeram_256x64        58.160   185.280 R0
``banks[4].counters.ram.macro``     fakeram_256x64        58.160   229.440 R0
``banks[3].counters.ram.macro``     fakeram_256x64        58.160   273.600 R0
``banks[7].counters.ram.macro``     fakeram_256x64        74.880   229.440 MY
``banks[6].counters.ram.macro``     fakeram_256x64        74.880   273.600 MY
``banks[9].counters.ram.macro``     fakeram_256x64       130.880   229.440 R0
``banks[8].counters.ram.macro``     fakeram_256x64       130.880   273.600 R0
``banks[12].counters.ram.macro``    fakeram_256x64       147.600   185.280 MY
``banks[11].counters.ram.macro``    fakeram_256x64       147.600   229.440 MY
``banks[10].counters.ram.macro``    fakeram_256x64       147.600   273.600 MY
``banks[15].counters.ram.macro``    fakeram_256x64       203.600   185.280 R0
``banks[14].counters.ram.macro``    fakeram_256x64       203.600   229.440 R0
``banks[13].counters.ram.macro``    fakeram_256x64       203.600   273.600 R0
=================================== ================== ========= ========= ======

The four remap ways form the south half in two facing pairs, one pair on
each side of the keep-out column. The two staging SRAMs stand on the east
edge beside the ``copy_`` pins, and the 16 counter banks fill the north half
in six columns, as three facing pairs. Banks stacked in one column stand
2.16 um apart. Each SRAM has a halo of 2 um in which no row is left.

6.3 Regions
-----------

The database holds no placement region or fence. The units stay in the
areas given in the Hot-Page Tiering Engine Specification, section 12.3,
because the macros, the keep-out and the pin sides set where the placer
puts their cells, and the floorplan check holds each area below 60% cell
density.

6.4 Pins
--------

The pins are placed by interface on three edges, as listed in the following
table. The south edge has no pins.

============ ==================================================== ========== ==========
Edge         Interfaces                                           Pins       Layers
============ ==================================================== ========== ==========
West         ``host_req_``, y 21 to 158 um                        66         M4
East         ``fab_req_`` near the south, ``copy_`` above it,     1,178      M4 and M6
             y 4 to 172 um
North        ``mgmt_``, ``scan_``, clocks and resets,             107        M5
             x 22 to 200 um
============ ==================================================== ========== ==========

The order and position of every signal pin is in ``doc/pin_order.txt``,
one line per pin with its edge, its order along the edge, its layer and its
centre in um. The file is generated from the final database by
``flow/views_floorplan.tcl`` (``make pin-order``), and run 27's and run
41's files are the same as run 18's; run 30's pins are run 27's (section
6.2). Its order counts from the south end of the west and east edges and
from the west end of the north edge.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, and its supply pins are
the straps of its mesh on M8 and M9. The chip grid must connect to them from
above. The layers of the block's grid are listed in the following table.

======= ============ ============ =========================================
Layer   Width (um)   Pitch (um)   Use
======= ============ ============ =========================================
M1, M2  0.018        0.54         Rails along the rows, cut 2 um from SRAMs
M5      0.120        10.8         Vertical straps, sparse for signals
M6      0.288        10.8         Horizontal straps
M7      0.544        21.6         Vertical straps
M8      1.600        21.6         Horizontal straps, supply pins
M9      1.600        21.6         Vertical straps, supply pins
======= ============ ============ =========================================

On M8 and M9 the ``VDD`` and ``VSS`` straps alternate, 10.8 um apart centre
to centre, and span the core. The block's LEF
has 25 ``VDD`` and 26 ``VSS`` pin shapes on M8 and M9, and no obstruction on
those layers, so that the chip's vias can land anywhere on the straps. The
SRAMs connect to the grid on M4 and M5. Nothing of the grid is drawn in the
sensor keep-out below M6.

The assumed power at 1 GHz is 76 mW in the macros (3 mW per counter bank,
5 mW per remap SRAM and 4 mW per staging SRAM) and about 40 mW in the logic.
Sign-off of run 41 measured 117.1 mW over the sustained workload of the
testbench, 103.6 mW of it in the macros, and 116.4 mW with the late
change.
The block holds its own static drop within 3% of the supply on each rail,
measured from its pins, and run 41 dropped 2.62% (18.4 mV), and 2.60%
with the late change. The chip grid must keep its own drop to the block's
pins within what remains of the chip's total budget, because the two drops
add.

8 Scan
======

The scan ports are listed in the following table.

================== ===== ========================================================
Port               Dir   Use
================== ===== ========================================================
``scan_en``        in    1 in scan shift, 0 in functional operation
``scan_in[7:0]``   in    Core chains, shifted on ``core_clk``
``scan_in[8]``     in    Management chain, shifted on ``mgmt_clk``
``scan_out[8:0]``  out   Chain outputs, one per chain
================== ===== ========================================================

Shift runs at 100 MHz with both clocks at 10 ns. While ``scan_en`` is high
every clock gate is enabled and every SRAM is disabled, so the macros are not
tested through the chains. The first flop of each synchronizer is not on a
chain. The core chains are balanced by length, and the chain lengths are
given with the hand-off netlist.

9 Hand-Off Views
================

``make views`` writes the views of the final database into ``build/views``,
as listed in the following table, and ``make views-eco`` writes the same
set for the late change's database into ``build/eco/views``. ``VIEWS_DB``,
``VIEWS_GDS`` and ``VIEWS_DIR`` choose another database. The SRAMs are the
kit's abstracts, so the GDS holds no layout inside them, and every figure
that rests on their single typical view is an estimate.

==================================== ==============================================
File                                 Contents
==================================== ==============================================
``tiering_engine.gds``               Layout, copied from the final GDS
``tiering_engine.lef``               Abstract with every pin. M1 to M7 are
                                     obstructed, and M8 and M9 are left to the
                                     supply straps (pins).
``tiering_engine.v``                 Netlist without fill and taps
``tiering_engine_pg.v``              Netlist with supply connections, every cell
``tiering_engine.sdc``               Functional constraints as read on the layout
``tiering_engine_shift.sdc``         Scan shift constraints as read on the layout
``tiering_engine_ss.spef``           Extracted parasitics for the SS corner
``tiering_engine_tt.spef``           Extracted parasitics for the TT corner
``tiering_engine_ff.spef``           Extracted parasitics for the FF corner
``tiering_engine_ss.lib``            Timing model at SS (late)
``tiering_engine_tt.lib``            Timing model at TT (late)
``tiering_engine_ff.lib``            Timing model at FF (late)
``tiering_engine_*_early.lib``       Timing model of each corner for min
                                     analysis
``tiering_engine_pins.txt``          Pin order (section 6.4)
``tiering_engine_macros.rst``        Macro places (section 6.2)
``constraints/func_model.sdc``       Constraints that the models are written from
==================================== ==============================================

The kit has one extraction rule set, so the three SPEF files hold the same
extraction. Each timing model is written in a session with only its own
corner loaded, because with several corners loaded the fast model takes the
slow clock-to-output. The models are written from the functional
constraints without derates and without port driving cells. A chip top
applies its own derates, which would otherwise count twice, and
``write_timing_model`` would count the clock port's driver into every arc.
``VDD`` and ``VSS`` are supply pins (``pg_pin``) on a ``voltage_map`` at the
corner's voltage (0.63 V at SS, 0.70 V at TT, 0.77 V at FF), and every signal
pin is related to them. ``write_timing_model`` lists them as plain inputs,
so ``flow/views_timing.tcl`` rewrites them in the written file.

``write_timing_model`` writes each clock-to-output with the late arrival
only. The kit's pin capacitance ranges put the early arrival a few percent
earlier at one corner, so a top that times hold with the late model alone
reads the block's outputs late and its hold optimistic by as much (in run
41 up to 29.3 ps at SS, 19.5 ps at TT and 15.0 ps at FF). Each
corner therefore has an early model, equal to the late one but for
clock-to-output tables that carry the early arrival. In OpenSTA and OpenROAD
the pair is read as follows.

.. code-block:: tcl

   read_liberty -max build/views/tiering_engine_ff.lib
   read_liberty -min build/views/tiering_engine_ff_early.lib

``make check-views`` times each corner's pair in a wrapper that holds the
block as one cell, and the block's netlist with its SPEF flat, both under the
constraints that the models are written from. Without a built tree the port
budgets count from the clock edge at the clock pin, which is the same point
on both sides. The setup and hold slack of every port, for each edge, must
agree within 5 ps. That bar lies below the 10 ps hold uncertainty and far
below the errors that the check is meant to catch (25 ps for a driving cell
counted into the clock, and over 100 ps for a model written with the wrong
corner loaded). The resets are left out for the reason given in section 2,
and two inputs that reach no cell (``host_req_header[41:40]``) have no
timing on either side. The results on run 41's closed database are listed
in the following table.

========= ========= =================== =======================================
Corner    Ports     Largest difference  Where
========= ========= =================== =======================================
SS        1,347     0.99 ps             ``copy_wr_data[165]``, setup, rising
TT        1,347     0.92 ps             ``copy_wr_data[165]``, hold, rising
FF        1,347     0.91 ps             ``copy_wr_data[165]``, hold, rising
========= ========= =================== =======================================

The views were built and checked by ``make signoff`` in run 41, from the
final databases of run 40's build folder, the late change's from the ECO
database that run 41 made again, with largest differences of 0.99, 0.92
and 0.91 ps.
``make check-bad-inputs`` runs
the check on a copy of the FF views whose ``fab_req_valid`` clock-to-output
is 20 ps late, and expects it to fail. In run 41 it failed on both edges of
that port (19.72 and 19.75 ps apart) and on no other.
