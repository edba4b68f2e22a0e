Phecda-HdrCache integration notes
=================================

Phecda-HdrCache is the packet header cache with edit merge, one block in each
packet-processing quadrant of the chip. It is a strip of about 1,240 x 195 um
in its first outline, which is fixed at RTL freeze with an aspect between 6:1
and 7:1. The thread-engine cluster abuts it on the north edge and the packet
buffer on the south edge, and the AXI4-Lite port, clocks, resets and scan enter
at the west end. The block runs at 1.35 GHz (740.7 ps) at SS, 0.63 V and
100 C. This page gives you what you need to place, connect, time and power it.
The behaviour at the pins is specified in *Phecda-HdrCache interface*.

Pins by edge
------------

Every signal pin sits on the edge that faces its neighbour. The LEF gives the
exact layer and position of each pin, and the first outline's positions are
given here so that you can plan your own pins against them.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Ports
     - Order
   * - North
     - ``thr{i}_req_*``, ``thr{i}_rsp_*``
     - Thread port ``i`` lies directly above slice ``i`` (x = 45 + 150 i to
       185 + 150 i in the first outline). Within that stretch the pins follow
       the slice's own north pins from west to east: request data and mask,
       request control (op, thread, offset, valid, ready), response control
       (valid, ready, status, thread, op), then response data. Each bus runs
       from its bit 0 upwards, so every wire drops straight to the slice.
   * - South
     - ``pbr{j}_*``, ``pbw{j}_*``
     - Read port ``j`` and write-back port ``j`` lie under slices ``2j`` and
       ``2j + 1`` (x = 45 + 300 j to 335 + 300 j in the first outline). Each
       bus runs from its bit 0 upwards.
   * - West
     - ``s_axi_*``, ``clk``, ``axi_clken``, ``rst_n``, ``axi_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk`` lies at the height of the clock trunk near the south band's
       top (about y = 75 um). The other pins fill the west edge.
   * - East
     - none
     -

The pin order and positions change with the outline until RTL freeze. The LEF
of the frozen outline is the reference.

Port budgets
------------

The block keeps its share of each interface path, and you get the rest. An
input delay is the time after the clock edge by which your output must be
stable at the block's pin. An output delay is the time that your side needs
from the block's pin to your capturing register, setup included. Both count
from the mean clock arrival at the block's port registers, and the minimum of
every input and output delay is 0 ps.

============================== ========= =========== ============ ================
Ports                          Clock     Input delay Output delay Block's own part
============================== ========= =========== ============ ================
``thr{i}_*``                   clk       300 ps      300 ps       440.7 ps
``pbr{j}_*``, ``pbw{j}_*``     clk       260 ps      260 ps       480.7 ps
``s_axi_*``                    axi_clk   700 ps      700 ps       781.4 ps
``axi_clken``                  clk       300 ps
``scan_in``, ``scan_out``      clk       300 ps      300 ps       440.7 ps
``scan_in``, ``scan_out``,     clk,      2,000 ps    2,000 ps     8,000 ps
shift mode                     10 ns
============================== ========= =========== ============ ================

``rst_n`` and ``axi_rst_n`` have no budget, because each goes straight into a
synchronizer. The block allows one core period (740.7 ps) for the wire from
each reset pin to its synchronizer, and it does not check hold on them.

Every port of the block is registered on the block's side, and no ready output
depends on a valid input in the same cycle. Your side can therefore treat each
interface as register to register.

Drivers and loads
-----------------

The block's timing assumes that a ``BUFx4_ASAP7_75t_R`` drives each input pin
and that each output pin carries 3 fF. Drive each input with a cell at least as
strong, placed at the boundary, and keep the load on each output to about one
register input and a few micrometres of wire. If your side needs a longer
wire, put your own register or buffer at the boundary.

Clocks
------

=========== ===================================================================
Signal      Requirement
=========== ===================================================================
clk         740.7 ps with a 50% duty cycle in functional use, 10 ns in scan
            shift. The block's tree has an insertion delay of at most 650 ps
            from the pin to every register, and each Liberty view gives the
            latency to the port registers. Balance your tree so that your
            registers at each interface see the same clock arrival as the
            block's port registers.
axi_clken   High in every second ``clk`` cycle and low in the others, from a
            register on ``clk``. The block gates ``clk`` with it, so the
            AXI4-Lite port is sampled at every second rising edge of ``clk``,
            at which ``axi_clken`` was high. Your AXI4-Lite master must run on
            a clock of the same phase. ``axi_clken`` may stay low while no AXI
            transfer is in progress and ``axi_rst_n`` is high, and may restart
            in either phase. The AXI master then follows the new phase. Keep
            it toggling during and after ``axi_rst_n``, because the AXI reset
            synchronizer runs on the gated clock.
=========== ===================================================================

In scan shift ``test_mode`` and ``scan_en`` are held high, the AXI clock gate
is held open, and both domains run on ``clk``.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low. After the power-up reset below, you may assert and release them at
any time. Each passes a two-stage synchronizer on its own clock and is then
pipelined with the same depth to every slice and port stage. The depth and the first cycle in which a
request is accepted after release are given in *Phecda-HdrCache plan*,
sections Top and Slice.

* At power-up, assert both resets together and hold ``rst_n`` low for at
  least 8 ``clk`` cycles and ``axi_rst_n`` low for at least 4 ``clk`` cycles
  with ``axi_clken`` running. The core loads CTRL's reset value into its copy
  of CTRL only while its reset overlaps the AXI reset, so a shorter first core
  reset can leave the slice enables, and with them the thread-port readies, at
  arbitrary values until the AXI reset ends. Five cycles are the least at
  which every control output is known in four-state simulation, and eight
  allow for each synchronizer taking its reset one sample late.
* Later, hold ``rst_n`` low for at least 2 ``clk`` cycles and ``axi_rst_n``
  low for at least 2 ``axi_clk`` cycles (4 ``clk`` cycles with ``axi_clken``
  running), so that each synchronizer samples it.
* While a domain is in reset, every ready and valid output of that domain is
  low. *Phecda-HdrCache plan* (section Top) gives the last edge at which a
  transfer is accepted after a reset is asserted and the first after it is
  released, counted from the edge at which the synchronizer first samples the
  new level.
* A reset of one domain alone leaves the other domain working. What each reset
  clears is specified in *Phecda-HdrCache interface*, section Resets.
* In test mode the synchronizers are bypassed and the reset pins act directly.
  Hold both resets high during scan shift unless the test program drives them.

Scan
----

The block has 8 scan chains with their inputs and outputs at the west end.
Chains 0 to 3 run through the eight slices from west to east, and chains 4 to
7 hold the top's own registers. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` high. The chain lengths are known only after the chains are
stitched in the layout, and they will be given in the run records.

Packet buffer
-------------

The packet buffer must keep these rules, which the block relies on.

* Keep at least 64 bytes of free space in front of every packet whose header
  is cached. A commit writes the header so that it ends where the tail begins,
  and inserts can move its first byte up to 64 bytes earlier.
* Honour ``pbw{j}_mask``. Bytes whose mask bit is low belong to whatever lies
  in front of the header and must not be written.
* Start the next fill of a slice and thread only after every beat of its
  previous fill has been accepted, and send it through the same read port.
  The beats carry no fill number, so the block cannot tell two fills of one
  thread apart, and beats from different ports reach a slice with different
  delays. Fills of different threads may interleave freely. This rule is
  stricter than *Phecda-HdrCache interface* (section Fill), which lets any
  fills interleave, and it follows from the protocol model
  (*Phecda-HdrCache plan*, Protocol models, decision 2).

Power
-----

The block's power grid ends in an M8 and M9 mesh. Connect the supply at bump
points on the M9 straps at a 50 um pitch. The block uses 2% of the supply for
static IR drop at the top and 1% inside each slice, so the chip's own drop
outside the block comes on top of 3%. Each of the 32 SRAM macros counts 5 mW,
160 mW in all. The standard cells' power comes from the sustained workload's
activity and is not yet known.

Hand-off views
--------------

The views are to be built from the routed database of each revision, A0 and
B0. The Makefile has no ``views`` target yet, and the B0 revision is not built
yet. The top's hand-off views in LEF, Liberty and SDC are not written.
``make signoff`` rebuilds every level from a clean checkout and signs it off.

=========== ================================================================
View        Contents
=========== ================================================================
GDS         the top merged with the eight slices
LEF         outline, pins, routing obstructions on M1 to M7, power pins
Liberty     timing at the slow (SS, 0.63 V, 100 C) and fast corners
Netlist     Verilog netlist of the top with ``hdr_slice`` as a partition,
            and the slice's netlist
SPEF        extracted parasitics of the top and of the slice
SDC         the block's constraints for the ``func`` and ``shift`` modes
=========== ================================================================

The SRAM macro has a typical Liberty view only, derated by 10% at sign-off, so
the timing views are estimates on every path through the macros.

What is not yet measured
------------------------

No view has been built yet. None of the figures on this page has been measured
on a layout. The outline, the pin positions, the insertion delay, the latency
to the port registers, the chain lengths and the power are targets or
estimates until the first routed database and its sign-off. The clock trunk to
the eastern slices is an open risk until it has been extracted at SS. The runs
table records each figure as it is measured.
