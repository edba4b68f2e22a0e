Phecda-HdrCache interface
=========================

This document states what you see at the pins of ``hdrcache`` and at its
AXI4-Lite registers. It is the contract that the testbench and the reference
model check. The internal structure is described in the plan
(``doc/plan.rst``).

Conventions
-----------

Every signal is sampled on the rising edge of ``clk``, except the AXI4-Lite
port, which is sampled on the rising edge of ``axi_clk`` (every second ``clk``
edge, see Clocks). A transfer on a valid/ready interface happens at an edge at
which both ``valid`` and ``ready`` are high. Once ``valid`` is high it stays
high, with its fields unchanged, until the transfer. ``ready`` may rise and
fall at any time and never depends combinationally on ``valid``. Every output
of the block comes straight from a flip-flop, and every input goes straight
into one.

In the port names ``i`` is a slice number (0 to 7) and ``j`` is a
packet-buffer port number (0 to 3). Bytes within a 256-bit bus are little
endian: byte ``k`` is bits ``8k+7:8k``, and bit ``k`` of a byte mask belongs to
byte ``k``.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
clk            in    1     core clock, 1.35 GHz
axi_clken      in    1     AXI clock phase, high in every second ``clk`` cycle
rst_n          in    1     core reset, active low, asynchronous to ``clk``
axi_rst_n      in    1     AXI reset, active low, asynchronous to ``axi_clk``
scan_en        in    1     scan shift enable
test_mode      in    1     test mode (reset synchronizers bypassed, AXI clock gate open)
scan_in        in    8     scan chain inputs
scan_out       out   8     scan chain outputs
============== ===== ===== ==========================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

Thread ports
~~~~~~~~~~~~

Each slice ``i`` has one request and one response interface.

==================== ===== ===== ===============================================
Port                 Dir   Width Description
==================== ===== ===== ===============================================
thr{i}_req_valid     in    1     request valid
thr{i}_req_ready     out   1     request ready
thr{i}_req_op        in    3     operation (see Operations)
thr{i}_req_thread    in    5     thread number within the slice
thr{i}_req_offset    in    8     window byte address
thr{i}_req_data      in    256   write or insert data
thr{i}_req_mask      in    32    byte mask (WRITE) or length code (INSERT, DELETE)
thr{i}_rsp_valid     out   1     response valid
thr{i}_rsp_ready     in    1     response ready
thr{i}_rsp_data      out   256   read data or window status
thr{i}_rsp_status    out   2     completion status
thr{i}_rsp_thread    out   5     thread of the request
thr{i}_rsp_op        out   3     operation of the request
==================== ===== ===== ===============================================

Packet-buffer read ports (fill)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
pbr{j}_valid   in    1     beat valid
pbr{j}_ready   out   1     beat ready
pbr{j}_data    in    256   descriptor or line contents
pbr{j}_slice   in    3     destination slice
pbr{j}_thread  in    5     destination thread
pbr{j}_line    in    3     window line (line beats)
pbr{j}_kind    in    2     0 header line, 1 tail line, 2 descriptor, 3 reserved
============== ===== ===== ====================================================

Write-back ports
~~~~~~~~~~~~~~~~

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
pbw{j}_valid   out   1     line valid
pbw{j}_ready   in    1     line ready
pbw{j}_data    out   256   line contents
pbw{j}_addr    out   24    packet-buffer line address (32-byte lines)
pbw{j}_mask    out   32    byte enables; a byte whose bit is low must not be written
============== ===== ===== ====================================================

AXI4-Lite port
~~~~~~~~~~~~~~

The port is an AXI4-Lite slave with 12-bit addresses and 32-bit data, on
``axi_clk``.

================ ===== ===== ===================================================
Port             Dir   Width Description
================ ===== ===== ===================================================
s_axi_awvalid    in    1     write address valid
s_axi_awready    out   1     write address ready
s_axi_awaddr     in    12    write address
s_axi_awprot     in    3     ignored
s_axi_wvalid     in    1     write data valid
s_axi_wready     out   1     write data ready
s_axi_wdata      in    32    write data
s_axi_wstrb      in    4     write byte strobes
s_axi_bvalid     out   1     write response valid
s_axi_bready     in    1     write response ready
s_axi_bresp      out   2     always OKAY (0)
s_axi_arvalid    in    1     read address valid
s_axi_arready    out   1     read address ready
s_axi_araddr     in    12    read address
s_axi_arprot     in    3     ignored
s_axi_rvalid     out   1     read data valid
s_axi_rready     in    1     read data ready
s_axi_rdata      out   32    read data
s_axi_rresp      out   2     always OKAY (0)
================ ===== ===== ===================================================

Header windows
--------------

Each slice holds a window of 256 bytes for each of its 32 threads. Window byte
``x`` lies in window line ``x / 32`` at byte ``x mod 32``. A window has four
states and a few fields.

============ ====================================================================
Field        Meaning
============ ====================================================================
state        EMPTY (0), FILLING (1), READY (2) or COMMITTING (3)
head_start   window byte of the first header byte, 0 to 31
head_end     window byte just after the last header byte (the tail's first byte)
tail_count   number of tail bytes held behind the header, 1 to 32
tail_line    packet-buffer line address of the tail's first byte
============ ====================================================================

The window holds the header at bytes ``head_start`` to ``head_end - 1`` and the
tail bytes at ``head_end`` to ``head_end + tail_count - 1``. The tail bytes are
the tail's first bytes up to the end of its packet-buffer line, so the tail
ends exactly at the end of line ``tail_line``. The invariant
``head_end + tail_count <= 256`` always holds. Bytes outside these two ranges
keep what the fill or a WRITE put there, except as INSERT and DELETE state.

Fill
----

The packet buffer fills a window through any read port. A fill is a
descriptor beat followed by the window's lines, all for one slice and thread
and all on one read port, in order. Every fill of a given thread must use the
same read port as that thread's previous fill, so that a fill's beats never
overtake the end of an earlier fill of the thread. Beats of fills of different
threads may interleave on a port and across ports.

The descriptor (kind 2) carries:

============== ============================================================
Bits of data   Field
============== ============================================================
7:0            head_start (window byte, at most 31)
15:8           tail start (window byte, from head_start to 191)
39:16          tail_line
255:40         ignored
============== ============================================================

Window line 0 is the packet-buffer line of the header's first byte, so the
window keeps the packet buffer's byte alignment. The boundary line is window
line ``b = tail start / 32``, at most 5. The descriptor is followed by lines 0
to ``b - 1`` with kind 0 (header line), in any order, and then line ``b`` with
kind 1 (tail line). Each line beat carries the packet-buffer line's 32 bytes
in ``data`` and its window line number in ``line``.

A descriptor for an EMPTY window sets the fields (``head_end`` = tail start,
``tail_count`` = 32 - tail start mod 32) and moves the window to FILLING. A
line beat for a FILLING window writes all 32 bytes of its line. The tail line
moves the window to READY once it is written. Every line of the window from
``b + 1`` up is unspecified after a fill. Under any traffic, a beat takes effect
(its descriptor applied, its line written, or the beat dropped) within 460
cycles of its transfer at the read port, unless a core reset comes between.

A beat that does not fit is dropped and counted in the slice's fill-drop
counter, and the window is left as it is. Such beats are: a descriptor for a
window that is not EMPTY, a descriptor whose head_start is over 31 or whose
tail start is below head_start or over 191, a line beat for a window that is
not FILLING, a line beat whose line is above ``b``, a tail line whose line is
not ``b``, a header line whose line is ``b``, and any beat of kind 3. A fill for
a busy window is therefore lost as a whole: its descriptor is dropped, and so
are its lines, unless the window happens to become EMPTY and receive another
descriptor in between.

Operations
----------

A request names a thread of its slice, and each request gets exactly one
response. The response carries the request's thread and op.

=== ========= ===============================================================
Op  Name      Effect
=== ========= ===============================================================
0   READ      returns window bytes ``offset`` to ``offset + 31``
1   WRITE     writes the bytes of ``data`` whose ``mask`` bit is set
2   INSERT    inserts ``n`` bytes of ``data`` at ``offset``
3   DELETE    deletes ``n`` bytes at ``offset``
4   COMMIT    writes the edited header and the tail bytes back, then empties
              the window
5   STATUS    returns the window's state and fields
6   RELEASE   empties the window without write-back
7   reserved  no effect, status BAD_OP
=== ========= ===============================================================

Window byte addresses wrap modulo 256 for READ and WRITE: byte ``offset + k``
means window byte ``(offset + k) mod 256``.

READ
    Response data byte ``k`` is window byte ``offset + k``, for ``k`` from 0
    to 31. The window must be READY.

WRITE
    For each ``k`` with ``mask[k]`` set, window byte ``offset + k`` becomes
    data byte ``k``. Any window byte may be written, including the tail bytes
    and bytes beyond them. The window must be READY.

INSERT
    The length ``n`` is given by ``mask``, which must be ``2**n - 1`` with
    ``n`` from 1 to 32. Window bytes ``offset`` to
    ``head_end + tail_count - 1`` move ``n`` bytes up, and data bytes 0 to
    ``n - 1`` take bytes ``offset`` to ``offset + n - 1``. ``head_end`` grows
    by ``n``. The window must be READY, ``offset`` must lie from
    ``head_start`` to ``head_end``, and ``head_end + n`` must be at most the
    fill descriptor's tail start plus 64. This is
    ``head_end + tail_count + n <= 32 (b + 3)``, with ``b`` the boundary line,
    so the header grows by at most 64 bytes between its fill and its commit
    and never passes the window's end. Bytes above the new
    ``head_end + tail_count - 1`` become unspecified.

DELETE
    The length ``n`` is given by ``mask`` as for INSERT. Window bytes from
    ``offset + n`` to ``head_end + tail_count - 1`` move ``n`` bytes down to
    ``offset``. ``head_end`` falls by ``n``. The window must be READY,
    ``offset`` must be at least ``head_start``, and ``offset + n`` at most
    ``head_end``. Bytes above the new ``head_end + tail_count - 1`` become
    unspecified.

COMMIT
    The window must be READY. It moves to COMMITTING, waits until the
    thread's earlier edits have been written, and sends its lines to the
    write-back ports as described under Commit. The response is given when
    the last of those lines has been accepted at a write-back port
    (``pbw{j}_valid`` and ``pbw{j}_ready`` both high), and the window is then
    EMPTY.

STATUS
    Allowed in every state. Response data: bits 1:0 state, 15:8 head_start,
    23:16 head_end, 31:24 tail_count (32 reads as 0), 55:32 tail_line, all
    other bits 0. Fields of an EMPTY window read as 0.

RELEASE
    The window must be READY or FILLING. It becomes EMPTY at once, with no
    write-back. Line beats of an unfinished fill that arrive later are
    dropped.

A request that breaks a rule above has no effect. Its status says why.

====== ========= ===============================================================
Status Name      Meaning
====== ========= ===============================================================
0      OK        done
1      NOT_READY the window's state does not allow the op
2      BAD_ARG   a length code that is not ``2**n - 1``, an offset or length
                 outside the bounds above, or an INSERT with
                 ``head_end + n`` over the fill's tail start plus 64
3      BAD_OP    op 7
====== ========= ===============================================================

NOT_READY is checked before BAD_ARG. Response data is 0 for every response
other than a READ with status OK and a STATUS.

Commit
------

Let ``T`` be the packet-buffer byte address of the tail's first byte,
``T = 32 * tail_line + (32 - tail_count)`` (with ``tail_count`` 32 meaning an
aligned tail), and ``D = T - head_end``. Window byte ``x`` is written to
packet-buffer byte ``x + D``, for every ``x`` from ``head_start`` to
``head_end + tail_count - 1``. The header therefore ends exactly where the
tail begins, the tail bytes go back where they came from, and the last line
written is ``tail_line``. The first line written is
``(head_start + D) / 32``. In the first line, only bytes from
``(head_start + D) mod 32`` up have their mask bit set. Every other line is
written whole. No byte outside the header and the tail bytes is written, so
the packet buffer needs free space in front of the packet only for the
header's growth, which INSERT keeps to 64 bytes.

A commit's lines may leave through any write-back port, in any order, and
interleave with other commits' lines. Each line carries its own address.

Responses and ordering
----------------------

Responses of one slice leave in the order in which their requests were
accepted, except the response of a COMMIT, which leaves when the commit
completes. Requests of the same thread see each other in order: a READ, WRITE,
INSERT or DELETE sees the effect of every earlier request of its thread and of
no later one, whatever lines and banks they touch. A request that arrives
while the thread's COMMIT is waiting or running sees state COMMITTING.

READ latency without contention is 7 cycles: a request accepted at edge ``e``
gives ``thr{i}_rsp_valid`` high after edge ``e + 6``, so that it is sampled
at edge ``e + 7``. The requirement's bound is 8.

The response path holds up to 8 responses in flight. ``thr{i}_req_ready`` is
low while it could not place a response, so ``thr{i}_rsp_ready`` held low
stops the request port after at most 8 more requests and loses nothing.

Request ready
~~~~~~~~~~~~~

``thr{i}_req_ready`` can be low only in these cases:

1. The slice's logic is in reset, or enters or leaves reset (see Resets).
2. The slice is disabled in CTRL.
3. A multi-line request holds the slice's request slot. An edit of ``k``
   lines keeps the slot for ``k`` cycles (see Line walks). The two-entry
   queues of the port stage and the slice absorb part of this, so ready at
   the pins falls only when requests keep arriving behind the walk.
4. The response path is full (see above).
5. Bank scheduling makes the slice's next request wait, in the cases that the
   plan lists under Slice. None of them arises while consecutive requests read
   different banks, apart from a COMMIT's line reads and a fill line that has
   waited 4 cycles for its bank.

Line walks
~~~~~~~~~~

An edit is carried out one window line per cycle.

========= ======================================================================
Op        Lines, in order
========= ======================================================================
WRITE     line ``offset / 32``, then line ``(offset / 32 + 1) mod 8`` if some
          byte with a set mask bit lies in it
INSERT    from ``offset / 32`` up to ``(head_end + tail_count + n - 1) / 32``
DELETE    from ``(head_end + tail_count - 1) / 32`` down to ``offset / 32``
========= ======================================================================

A READ takes one slot. A COMMIT, STATUS and RELEASE take one slot. The slice
therefore takes one 32-byte read or edited line per cycle.

Fill and commit conflicts
~~~~~~~~~~~~~~~~~~~~~~~~~

Where requests meet on one resource, the outcome is this.

============================================== ===================================================
Case                                           Outcome
============================================== ===================================================
two requests of one thread, any lines          in request order (see above)
requests of different threads, same bank       both complete; order between threads is free
edit while the same thread's commit waits      NOT_READY; the commit sends the window as it was
fill beat for a window not FILLING             dropped and counted
descriptor for a busy window                   dropped and counted
RELEASE during a fill                          window EMPTY; later beats of that fill dropped
several read ports to one slice                round-robin among the ports; a port's beats stay
                                               in order
several slices committing                      up to four lines a cycle, one a port; no slice
                                               starves, and each port's slot in a group
                                               alternates between the group's slices and the
                                               lines from farther groups, so the shares between
                                               slices are free; order between slices is free
write-back port not ready                      the line waits; the commit's response waits for it
AXI access during a core reset                 completes normally; counters read 0
core request during an AXI reset               completes normally on the last CTRL value that
                                               reached the slices before the reset
============================================== ===================================================

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` resets the AXI domain. Each
passes through a two-stage synchronizer on its own clock and is then
pipelined, with the same depth to every slice, so that every slice and every
port stage enters and leaves reset in the same cycle. The plan gives the depth
in cycles.

======================= ==================================================================
Reset                   Effect
======================= ==================================================================
core reset alone        every window EMPTY, every edit, fill beat, commit line and response
                        in flight dropped, every counter 0; the AXI registers keep their
                        values, a slice disabled in CTRL stays disabled, and the AXI
                        port works throughout
AXI reset alone         the AXI registers return to their reset values, and an AXI
                        transfer in progress is lost; the core keeps running and picks up
                        the reset values of CTRL within a few cycles
======================= ==================================================================

While a domain is in reset, every ready and valid output of that domain is
low. Every ready output of a domain goes low at least one cycle before the
first register behind it is cleared, and rises only after the last of them
has left reset, so that no transfer is accepted at the edge at which the
accepting register is cleared. The plan gives, for each domain, the edge
after the synchronizer samples the reset at which the last transfer is
accepted, the first edge that refuses one, and the first edge that accepts
one again after the release. The first request offered after the ready
output rises is accepted normally.

Clocks
------

``clk`` is the core clock. ``axi_clk`` is ``clk`` gated by ``axi_clken`` in
one clock gate, so it has a rising edge at every second ``clk`` rising edge,
at which ``axi_clken`` was high. When it runs, ``axi_clken`` is high in every
second ``clk`` cycle and low in the others. ``axi_clken`` may stay low while no
AXI transfer is in progress and ``axi_rst_n`` is high, and may restart in
either phase. The AXI master then follows the new phase. ``test_mode`` opens
the gate.

AXI4-Lite registers
-------------------

Every register is 32 bits wide, aligned on 4 bytes. Address bits 1:0 are
ignored. Addresses not listed read 0 and ignore writes. Every response is OKAY.
``wstrb`` applies byte by byte to every register, so a CLEAR write with
``wstrb[0]`` low clears nothing. A write address and its data may arrive in
either order; the port accepts one write and one read at a time.

=============== ======= ====== ==========================================================
Address         Name    Access Description
=============== ======= ====== ==========================================================
0x000           ID      RO     0x48445243
0x004           CTRL    RW     bits 7:0 slice_enable, reset 0xFF; bits 31:8 read 0
0x008           STATUS  RO     bit 0 core domain in reset; other bits 0
0x00C           CLEAR   WO     writing 1 to bit 0 sets every counter to 0; reads 0
0x010           SCRATCH RW     no effect, reset 0
0x100 + 16*i    REQS    RO     requests accepted by slice ``i``
0x104 + 16*i    LINES   RO     lines that slice ``i`` has sent to write-back
0x108 + 16*i    DROPS   RO     fill beats dropped by slice ``i``
0x200 + 4*j     WBACK   RO     lines accepted at write-back port ``j``
=============== ======= ====== ==========================================================

Counters are 32 bits, wrap, run on ``clk``, and are cleared by a core reset
and by CLEAR. A CLEAR sets every counter to 0 at the second ``clk`` edge after
the edge at which ``s_axi_bvalid`` rises. An event whose transfer comes within
16 cycles before that edge may still be counted after it. A REQS or WBACK
event is counted within 16 ``clk`` cycles of its transfer at the pins. A LINES
or DROPS event is counted within 16 ``clk`` cycles of the moment the slice
sends the line or judges the beat, which can come later than the beat's
transfer at the read port while the slice's fill path is held up by bank
traffic or backpressure. A counter never counts an event before its transfer
at the pins, and once the block has had no transfer on any port for 32 cycles
every counter is exact.

A slice whose ``slice_enable`` bit is 0 holds its request ready low, and
finishes what it has accepted. Fills and commits go on.
