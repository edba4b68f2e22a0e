Top
---

``hdrcache`` holds the eight slices and everything between them and the pins:
a registered stage for every port, the fill and commit crossbars, the
pipelines that carry the resets, the configuration and the event pulses along
the strip, and the AXI4-Lite registers with their counters. Every input pin
goes into a register of its port stage, every output pin comes from one, and
every slice pin is driven by a top register or read into one.

The top is built from four groups and four register columns. Group ``g``
holds slices ``2g`` and ``2g+1`` and packet-buffer port ``g``, which sits in
the south band under them. The columns lie in the south band under the
channels between the groups, so two neighbouring columns are 300 um apart and
no group is more than 150 um from its columns. Every single-cycle path of the
top stays inside a group or runs from one column to the next.

====== ====== ============ =====================================================
Column x (um)  Between      Contents
====== ====== ============ =====================================================
0      40     west end     synchronizers, counters, AXI4-Lite registers
1      340    groups 0, 1  reset and configuration registers, crossbar lanes
2      640    groups 1, 2  reset and configuration registers, crossbar lanes
3      940    groups 2, 3  reset and configuration registers, crossbar lanes
====== ====== ============ =====================================================

Slice ``i`` takes its reset and configuration from column ``(i+1)/2``
(column 3 for slice 7), and group ``g`` from column ``g``.

Core reset
~~~~~~~~~~

``rst_n`` passes through the two registers of ``u_core_reset`` and then
through one register per column to column 3. Columns 0 to 2 add padding
registers so that every column holds the reset three registers after the
synchronizer. From there, one more register next to each unit drives the
unit's reset input: the reset pin of each slice, the thread-port stage above
it and the port stage under it (which share the slice's register), each
packet-buffer port stage with its crossbar group, each crossbar column and the
counters. Every unit registers its reset input twice and is cleared by the
second of these registers. Each ready output of the unit is a register loaded
with the inverse of the OR of the reset input and both reset registers,
together with the unit's own conditions. It therefore falls two cycles before
the unit is cleared, and it rises at the first edge at which the unit loads
normally, so the first transfer reaches a unit that is out of reset.

Edges are counted from the first rising edge of ``clk`` at which the
synchronizer samples the new level of ``rst_n`` (edge 0). Because ``rst_n`` is
asynchronous, edge 0 can fall one cycle later than you expect.

==== ==================================================================
Edge Event after ``rst_n`` falls
==== ==================================================================
1    synchronizer output high
2, 3 columns 1 and 2 (and the padding registers)
4    column 3 and every padded tap
5    unit reset inputs high (slice ``reset`` pins and the top's units)
6    ready registers loaded low (``thr{i}_req_ready``, ``pbr{j}_ready``);
     the last transfer is accepted at this edge
7    first edge that refuses a transfer
8    every register of the core cleared except the configuration
     registers; ``STATUS`` bit 0 reads 1
==== ==================================================================

After ``rst_n`` rises, the same chain runs with the same depths. The core
registers are cleared for the last time at edge 7, load normally from edge 8,
and the ready registers are loaded high at edge 8. A request or beat that is
offered from edge 8 on is therefore accepted at edge 9. The counters stay at
zero until edge 13, so that event pulses left in the event pipelines are not
counted.

A core reset alone leaves the AXI domain running: the AXI registers keep
their values, ``CTRL`` keeps applying to the slices (see Configuration), and
an AXI read of a counter returns 0 while the core is in reset.

AXI reset
~~~~~~~~~

``axi_rst_n`` passes through ``u_axi_reset`` on ``axi_clk`` and then through
two more registers inside ``axil_regs``. Edges below are ``axi_clk`` edges,
counted from the first one at which the synchronizer samples the new level.

==== ==================================================================
Edge Event after ``axi_rst_n`` falls
==== ==================================================================
1    synchronizer output high
2    ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` loaded low;
     the last transfer is accepted at this edge
4    every AXI register cleared (``CTRL`` 0xFF, ``SCRATCH`` 0)
==== ==================================================================

After the release the AXI registers load normally from edge 4, the ready
registers are loaded high at edge 4, and the first address or data is
accepted at edge 5. The core keeps running. The register that passes ``CTRL``
to the core stops loading while the synchronizer output or either AXI reset
register is high, so the slices keep the last value that they had. They pick
up 0xFF once the AXI domain has left reset. While the core is in reset as
well, the register loads 0xFF, the reset value of ``CTRL``.

Thread-port stages
~~~~~~~~~~~~~~~~~~

``thr_port_pipe`` sits in the north band directly above its slice. Every
request pin goes into the input register, which loads at every edge at which
``thr{i}_req_ready`` is high, so its load enable comes from a register and the
pins drive nothing but register inputs. The slice reads the input register,
or the skid register when that holds a request. A request that the slice has
not taken when the input register loads again moves into the skid register,
and the slice takes it first. A request that finds the stage empty is
therefore presented to the slice from the input register after edge 1, and a
READ returns in 7 cycles without contention: edge 1 in the stage, edges 2 to
6 in the slice and edge 7 in the stage's response register.

``thr{i}_req_ready`` is a register that is loaded only from registers. It is
loaded high when all of these hold for the next edge:

- the stage and its slice are out of reset (see Core reset),
- the slice is enabled in the stage's copy of ``CTRL`` (see Configuration),
- the skid register will be free even if a request arrives at this edge,
- fewer than 8 responses are owed at the pins.

Because the stage can't see whether a request arrives at this edge, it
assumes one whenever ready is high. With the slice taking a request in every
cycle, one entry is in use and ready stays high, so the port accepts a
request per cycle. After an edge at which the slice refused a request, which
the skid register then holds, ready is low for at least one cycle.

A response is owed from the edge at which its request is accepted at the pins
until the edge at which the response is taken there. The count assumes a
request at this edge whenever ready is high, and it counts a response as gone
at this edge when ``thr{i}_rsp_valid`` and ``thr{i}_rsp_ready`` are both high.
At full rate 7 responses are owed and the assumed request makes 8, so the
count must see the response that leaves at this edge, or ready would fall in
every other cycle. The slice keeps the same limit for its own pipeline. The
count at the pins is needed as well, because the stage adds four entries
between the slice and the pins, so this count is what makes
``thr{i}_rsp_ready`` held low stop the port after 8 requests.

The response register drives the pins, with a hold register behind it. A
response from the slice goes straight into the response register when that
register is empty or taken at this edge, and otherwise into the hold
register, which refills the response register first. The slice's
``rsp_ready`` is loaded high when the hold register will be free.

An output register must change at the edge at which the far side takes its
value, so ``thr{i}_rsp_ready`` can't go into a register alone. It reaches only
these register inputs, each through one or two gates: the load enables of the
response register (one enable for every 32 bits, each from its own copy of
the valid register), the next state of ``thr{i}_rsp_valid``, of the hold
register's valid bit, of the slice's ``rsp_ready`` and of the owed count, and
``thr{i}_req_ready``. The hold register and every select of a 266-bit
multiplexer load from registers only.

Slice port stages
~~~~~~~~~~~~~~~~~

``slice_port_pipe`` sits in the south band under its slice, within about
100 um of the slice's fill and commit pins. Every south pin of the slice is
driven by a register of this stage or read into one, except ``fill_data`` and
its fields, which come from a 2:1 multiplexer with a select register beside
it. The crossbars reach a slice only through its stage. A commit line moves
from the queue to the crossbar group in one register-to-register hop. A fill
beat moves from the group's output register into a relay (``port_relay``, two
entries with a registered ready and a registered valid) that stands by the
group, and from there into the fill queue by the slice, so the long wire
between the slice and its group starts and ends at a register. Without the
relay the placer drew the fill queues toward the crossbars, up to 500 um from
their slices, and 750 paths into the slices' fill pins missed setup
(runs/14-top-routed). Relays in the commit direction as well would take the
top over the cell count that sign-off takes in one level (see Size in the
plan).

=============== ============= ===================================================
Part            Registers     Handshake
=============== ============= ===================================================
commit queue    2 x 317 bits  ``cmt_ready`` is a register, loaded high when at
                              most one line will be held after the edge
fill queue      2 x 266 bits  the ready to the fill relay is loaded in the same
                              way
fill relay      2 x 266 bits  takes the group's output register; the ready to
                              the group is a register loaded in the same way
acknowledgement 4 + 20 bits   one register stage in front of ``ack_valid`` and
                              ``ack_thread``
event pulses    2 bits        the first register after the slice's ``evt_line``
                              and ``evt_drop``
=============== ============= ===================================================

Each queue needs two entries because its ready is loaded before the stage
knows whether a line leaves at the next edge. With a line taken out in every
cycle only one entry is in use, so the ready stays high and each direction
carries one line per cycle. The group arbiter sees the head of the commit
queue, and the group's take register pops it at the next edge when the head
is valid. The slice pops the fill queue with ``fill_ready``. Both queues write
and read their two entries by pointer. The free entry is loaded at every edge
at which the ready is high, whether or not a line comes, so its load enable
depends on registers only and can be clock-gated. ``cmt_ready`` has a twin
register for these enables, so that the register at the slice pin drives
nothing else.

Packet-buffer port stages
~~~~~~~~~~~~~~~~~~~~~~~~~

``pb_port_pipe`` holds the stages of one read port and one write-back port.
The read stage works like the request side of the thread-port stage. The pins
go into an input register that loads whenever ``pbr{j}_ready`` is high, with a
skid register in front of it for the crossbar, and ``pbr{j}_ready`` is loaded
from registers only, high when the skid register will be free even if a beat
arrives at this edge.

The read pins go into a relay (``port_relay``) that stands by the pins, and
the read stage behind it stands by the crossbar group, so that the long wire
between the pins and the group starts and ends at a register.
``pbr{j}_ready`` is the relay's ready register, loaded high when the relay will
hold at most one beat after the edge.

The write-back stage holds three lines: the pin register and a ring of two
lines behind it. Every line that the crossbar pushes is written into the ring,
and the pin register loads the oldest line that it has not yet shown, from
the ring or straight from the crossbar. ``pbw{j}_ready`` reaches only the
load enables of the pin register (one for every 32 bits), its valid bit and
the ring's read pointer. The room that the stage reports to the crossbar's
arbiter counts the lines held and the push granted for this edge, and assumes
that none leaves, so the arbiter never sees the pin. The lines held are
counted in a register of their own, so room is two gates from the grant. With
a line pushed and one taken in every cycle, two lines are counted and room
stays high, so the port writes back one line per cycle.

``pbw{j}_valid`` and the line come from the pin register. When a line is
taken at the pins, the stage registers an acknowledgement (slice and thread
of the line) and an event pulse for ``WBACK``.

Fill crossbar
~~~~~~~~~~~~~

Each read port has a lane that runs east and west from its group and crosses
every column in a one-entry buffer (``LANE_DEPTH``). In group ``g`` the
sources are the head of port ``g``'s read stage and the lane buffers of the
other three ports at the group's two columns. At every edge each source head
does one of these:

1. If its slice field names a slice of this group, it competes for that
   slice's output register in the group. The register is loaded when it is
   empty or the slice's port stage takes its beat at this edge, which the
   stage's registered ready tells. Among the heads for the slice, the port
   after the one served last wins (round-robin over ports).
2. Otherwise it moves to its lane's buffer at the next column, if that buffer
   is empty before the edge.

A port's beats to one slice always take the same path, so they arrive in the
order in which the port accepted them. A beat that waits for its slice holds
the beats behind it on its lane.

A beat accepted at ``pbr{j}`` at edge ``e`` is in the slice's port stage
after edge ``e + 4 + k``, and in its fill relay after edge ``e + 3 + k``,
where ``k`` is the number of columns between port ``j`` and the slice (0 to
3). The read relay and the fill relay each add one edge. Each port feeds the slices of its own group at
one beat per cycle. A lane carries a beat every second cycle, because its
buffer is only refilled in the cycle after it is emptied. With every port
sending to random slices, the bench measured 2.4 beats per cycle for the
block.

Under any traffic a beat takes effect within 460 cycles of its transfer at
the read port, with no core reset between. The bound is derived, not
measured; the bench times only the slice's share of it (Slice, Fill path).

* In front of a beat on its port's path stand at most 7 others: two in the
  read relay, two in the read stage and one in each lane buffer between the
  port's group and the slice's.
* A source head wins its slice's output register after at most 3 other
  heads (round-robin over ports). Each grant waits for the register to be
  freed, that is for one beat to leave the slice's fill relay and queue. The
  slice takes a beat at least once in 9 cycles, and the registered readies
  of the queue and the relay add 3 edges: at most 12 cycles a grant, 48 for
  a head.
* The 7 beats in front leave the lane one after another within 48 cycles
  each once at the head, and the beat itself wins its register within 48
  more: 384 cycles.
* From the register the beat passes the fill relay and queue behind at most
  4 beats (36 cycles and 3 edges of ready), and the slice writes it within
  25 edges of its transfer at the slice pins: 64 cycles.
* Without waiting, the path from the pins to the group's register takes
  ``3 + k`` edges, at most 6.

The sum, 454 cycles, is stated as 460.

Commit crossbar
~~~~~~~~~~~~~~~

Each write-back port has a lane that runs toward it from both ends of the
strip and crosses every column in a one-entry buffer. Each group has one slot
for each port. The slot for the group's own port is that port's write-back
stage, and the slot for another port is the lane buffer at the column toward
it. A slot takes at most one line per edge, from the lane that arrives from
the far side (from either side for the own port) or from the port stage of one
of the group's two slices. Every line carries its address, byte mask, slice
and thread, so any port can take any line.

Grants are made one edge ahead and held in registers, so the take signal to
each port stage is a register and no handshake runs between columns within a
cycle. Each side of a lane sees the other side through registers only. A
group counts a lane line that the upstream group has been granted as present,
and the upstream group counts the same grant as taking the room, whether or
not a line then moves. The write-back stage counts a granted push in its room
in the same way. A granted source that turns out empty moves nothing. The line
multiplexer of each slot takes its selects from copies of the grant
registers, one copy for every 64 bits of the 320-bit line, so that no grant
register drives the whole line. At each edge the group arbiter decides for
the next edge:

1. A slot is open to the slices if its downstream buffer will have room and
   either no lane line waits for it or the slot's turn belongs to the slices.
   The turn alternates between the lane and the slices after every grant of
   the slot.
2. A slice whose port stage holds a line is served, never with more than one
   slot. One slice leads: a slice whose line is not taken at this edge leads a
   slice whose line is taken at this edge (which may or may not present
   another), and otherwise the two take turns. Counting from a pointer that
   advances every cycle, the leader takes the first open slot upward and the
   other slice the first open slot downward. A single open slot goes to the
   leader alone. A slice that is alone takes the first open slot upward.
3. Each remaining slot with room goes to its lane. For the own-port slot with a
   line on both lanes, west and east alternate.

A grant to a slice that then shows no line leaves its slot unused for that
cycle. With all eight slices committing and all ports ready, the block writes
back four lines per cycle whatever the addresses, because each port's own
slot is filled every cycle. A slice that commits alone gets one line per
cycle, since its own port's slot is open to it every cycle. The lines of one
commit may leave through any port, in any order.

A line taken from a slice's port stage at edge ``t`` is on the ``pbw{j}`` pins
after edge ``t`` when ``j`` is the slice's own port, and ``k`` edges later when
``k`` columns lie between the slice and port ``j``. A line spends at least one
cycle in the port stage, and two when the stage was empty, because the group
only grants a stage that holds a line or whose line leaves at this edge.

Acknowledgements
~~~~~~~~~~~~~~~~

Every line taken at ``pbw{j}`` is acknowledged to its slice on lane ``j`` of
the slice's ``ack_valid`` and ``ack_thread`` pins. The write-back stage
registers the acknowledgement at the edge of the transfer. It then runs
outward along the strip through one register per column and reaches a
register in each group, which keeps only the lanes that name a slice of the
group, and then the slice's port stage, whose register drives the slice's
acknowledgement pins. The acknowledgement of a transfer at edge ``t`` is
on the slice's pins after edge ``t + 2 + k``, where ``k`` is the number of
columns between the port and the slice (0 to 3). A commit completes only when
all its lines have been acknowledged, so the COMMIT response always follows
the last line's transfer at the pins.

Configuration
~~~~~~~~~~~~~

``CTRL.slice_enable`` is copied into a ``clk`` register at the west end at
every edge, during a core reset as well (see AXI reset for the exception),
and runs through the same columns and padding as the core reset. The
configuration registers are not reset. After an AXI reset ``CTRL`` is 0xFF and
every slice is enabled. A core reset alone keeps the value of ``CTRL``, so a
slice whose ``slice_enable`` bit is 0 stays disabled across it. The bit closes
only the thread-port stage at the pins. Each slice's ``cfg_enable`` pin is
tied high, so a disabled slice takes every request that its stage has already
accepted, even when a line walk or the response credits stall it at the
moment the stage closes. Counted from the ``axi_clk`` edge that writes
``CTRL``, the new bit reaches:

==== =========================================================
Edge Register
==== =========================================================
1    west-end copy
5    register next to the slice
7    ``thr{i}_req_ready`` follows the bit
==== =========================================================

Events and counters
~~~~~~~~~~~~~~~~~~~

Each event pulse comes from a register at its source and passes through five
more registers on its way to the west end, and the counter adds it at the next
edge. An event is therefore counted 6 edges after the edge that registers it.
The slice's ``evt_line`` and ``evt_drop`` pass through three registers, the
first in the slice's port stage, and are counted 4 edges after the slice
registers them. They are kept short because the fill beats that cause
``DROPS`` reach the slice only after the lanes and the port stage. ``REQS``
counts requests at the thread-port stage's pins, because a request may wait in
the stage while the slice holds ``req_ready`` low. The slice's ``evt_request``
output is not used. ``LINES`` and ``DROPS`` count the slice's ``evt_line`` and
``evt_drop`` pulses, and ``WBACK`` counts the write-back stage's transfers.

AXI4-Lite registers
~~~~~~~~~~~~~~~~~~~

``axil_regs`` contains the ``clock_gate`` instance that makes ``axi_clk`` from
``clk`` and ``axi_clken``, with ``test_mode | scan_en`` on its test enable.
The write address and the write data are held in registers as they arrive, in
either order, and the write is made at the first AXI edge at which both are
held. ``s_axi_bvalid`` rises after that edge. ``s_axi_awready`` and
``s_axi_wready`` stay low from the acceptance of their half until the response
has been taken. A read address is held in the same way and the read data is
loaded at the next AXI edge. The port handles one write and one read at a
time.

The address and data pins go into their registers at every AXI edge at which
the matching ready is high. Each ready register is loaded from registers
only, so it can't know whether a transfer happens at the edge that loads it.
It is therefore loaded low after every edge at which it was high, and an idle
port shows each ready high in every second AXI cycle. A ready also stays low
for one AXI cycle after its response has been taken. ``s_axi_bready`` and
``s_axi_rready`` reach only the valid register of their own response.

The counters are 32-bit registers on ``clk`` at the west end. Each counts in
four bytes, and a byte steps at the same edge as the bytes below it wrap, from
a flag registered one cycle ahead, so no carry runs through more than one byte
in a cycle and a read never sees the bytes apart. The read multiplexer on the
AXI side reads them directly, as a synchronous path from ``clk`` to
``axi_clk``. A write of 1 to ``CLEAR`` bit 0 holds a request for one AXI
cycle, and the core side turns it into a clear of exactly one ``clk`` cycle.
``STATUS`` bit 0 reads the second reset register of the west-end counters,
which is high while the core registers are cleared.

Scan
~~~~

Chains 0 to 3 run through the slices from west to east
(``scan_in[3:0]`` into slice 0, each slice's ``scan_out`` into the next
slice's ``scan_in``, slice 7 to ``scan_out[3:0]``). Chains 4 to 7 hold the
top's own registers. The layout flow stitches all of them, and until then
``scan_out[7:4]`` are tied low.

Register count
~~~~~~~~~~~~~~

The figures are from one synthesis of the whole top at the SS corner for the
core clock, with clock gating and the top's constraints, without the slice's
timing view as the build runs it (run 15), and count standard cells.
Registers are counted by the unit that holds them.

=================== ========= ===============
Unit                Instances Registers each
=================== ========= ===============
``thr_port_pipe``   8         1,182
``slice_port_pipe`` 8         1,760
``pb_port_pipe``    4         2,116
``fill_xbar``       1         5,446
``commit_xbar``     1         4,478
``axil_regs``       1         1,163
``strip_pipeline``  1         149
``reset_sync``      2         2
=================== ========= ===============

The top has 43,240 registers in 101,894 cells. Without the slice's timing
view synthesis takes every slice output as late and keeps a multiplexer on
the load enables that depend on one. The port stages alone take 32,000
registers, because each one holds two or three entries of a 266 to 320-bit
interface, and the fill-direction stages a relay of two more. Before the
relays (run 14) the top had 36,636 registers in 91,709 cells. Synthesis must keep the padding registers of
``strip_pipeline``: they have the same function as the column registers and
would otherwise be merged into them, which would bring back the long path
that they split.
