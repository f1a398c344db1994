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

Each reset pin is bounded by ``set_max_delay`` of 1.0 ns to the first flop of
its synchronizer, with no hold check. The clock insertion delay of each clock
is given by the block's Liberty view.

3 Fabric Requirements
=====================

3.1 Same-Line Ordering
----------------------

The block depends on one property of the fabric. Requests to the same media
line must be performed in the order of the cycles in which the block issued
them on ``fab_req_``, ``copy_rd_req_`` and ``copy_wr_``, and within one cycle
the copy channels come first. A header is issued in the cycle in which
``fab_req_valid`` and ``fab_req_ready`` are both high, and a copy request in
the cycle in which its valid is high. Without this property a host access
and a page copy to the same line can be performed in the wrong order and
data is lost.

3.2 Copy Channel Credits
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

A channel issues at most 4 requests per credit round trip, so a round trip
of 4 cycles or less lets the copy run at one request per cycle on each
channel. A swap then takes about 65.5 us, and a longer round trip stretches it
in proportion.

3.3 Copy Channel Reset
----------------------

The fabric's copy channels must be reset with ``core_rst_n``. Every read
outstanding, every buffered copy request and every credit owed is discarded,
so that no response or credit from before a reset reaches the block after it.
``copy_rd_rsp_ready`` is low while the core is in reset and during the
initialization that follows.

4 Port Timing Budgets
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

5 Pins and Outline
==================

The pins are placed by interface on three edges, as listed in the following
table. The south edge has no pins.

============ ================================================== ==========
Edge         Interfaces                                         Pins
============ ================================================== ==========
West         ``host_req_``                                      66
East         ``fab_req_`` near the south, ``copy_`` above it     1,178
North        ``mgmt_``, ``scan_``, clocks and resets            107
============ ================================================== ==========

The ``copy_`` pins take about 112 um of the east edge on M4 and M6. The
outline is a rectangle of 222.480 by 333.720 um (2:3), fixed at RTL freeze. Signals
use M1 to M7 only. A 30 x 30 um keep-out, centered 40% across and halfway up,
is left free of cells, macros and M1 to M5 routing for the die's thermal
sensor. Block signals cross it on M6 and M7.

6 Power
=======

The supply pins are the straps of the block's mesh on M8 and M9, and the
chip grid must connect to them from above. The assumed power at 1 GHz is
76 mW in the macros (3 mW per counter bank, 5 mW per remap SRAM and 4 mW per
staging SRAM) and about 40 mW in the logic, to be replaced by the figure from
the sustained workload. The block holds its own static drop within 3% of the
supply on each rail, measured from its pins. The chip grid must keep its own
drop to the block's pins within what remains of the chip's total budget,
because the two drops add.

7 Scan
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

8 Hand-Off Views
================

``make views`` writes the views of the final database into ``build/views``,
as listed in the following table. ``make gds`` streams the GDS. The SRAMs
are the kit's abstracts, so the GDS holds no layout inside them, and every
figure that rests on their single typical view is an estimate.

============================== ==============================================
File                           Contents
============================== ==============================================
``tiering_engine.lef``         Abstract with every pin; M1 to M7 obstructed,
                               M8 and M9 left to the supply straps (pins)
``tiering_engine.v``           Netlist without fill and taps
``tiering_engine_pg.v``        Netlist with supply connections, every cell
``tiering_engine.sdc``         Functional constraints as read on the layout
``tiering_engine_shift.sdc``   Scan shift constraints as read on the layout
``tiering_engine_slow.spef``   Extracted parasitics for the SS corner
``tiering_engine_fast.spef``   Extracted parasitics for the FF corner
``tiering_engine_slow.lib``    Timing model at SS, written alone
``tiering_engine_fast.lib``    Timing model at FF, written alone
============================== ==============================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without port driving cells, because the
model would otherwise count the clock port's driver into every arc.

