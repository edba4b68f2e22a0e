Slice
-----

``hdr_slice`` serves the 32 threads of one thread port. It is built once and
placed eight times. It contains the port and hazard unit ``hdr_hazard``
(``u_hazard``), four banks ``hdr_bank`` (``u_bank0`` to ``u_bank3``), the edit
merge ``hdr_merge`` (``u_merge``), the read aligner ``hdr_align`` (``u_align``)
and the commit splice ``hdr_splice`` (``u_splice``). Window line ``l`` of
thread ``t`` is held in bank ``l mod 4`` at word ``{t, l div 4}``.

Every input of the slice goes into a register and every output comes from
one. Requests enter a two-entry queue and fill beats a single input register,
and the response and commit outputs leave from the head register of a
queue. All control state,
including the 32 windows, is held in flip-flops inside ``hdr_hazard``. The
request queue keeps its control fields in a shifting queue, with a second copy
of the thread field, and its 256 data bits in a two-entry ring beside it, so
that taking a request from the queue moves only 53 bits.

Ports
~~~~~

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
clk              in    1     core clock
reset            in    1     synchronous reset from the top's reset pipeline
cfg_enable       in    1     request enable, tied high at the top (see Top, Configuration)
req_valid        in    1     request valid
req_ready        out   1     request ready
req_op           in    3     operation
req_thread       in    5     thread
req_offset       in    8     window byte address
req_data         in    256   write or insert data
req_mask         in    32    byte mask or length code
rsp_valid        out   1     response valid
rsp_ready        in    1     response ready
rsp_data         out   256   read data or window status
rsp_status       out   2     completion status
rsp_thread       out   5     thread of the request
rsp_op           out   3     operation of the request
fill_valid       in    1     fill beat valid
fill_ready       out   1     fill beat ready
fill_data        in    256   descriptor or line
fill_thread      in    5     thread
fill_line        in    3     window line
fill_kind        in    2     header line, tail line, descriptor
cmt_valid        out   1     commit line valid
cmt_ready        in    1     commit line ready
cmt_data         out   256   spliced line
cmt_addr         out   24    packet-buffer line address
cmt_mask         out   32    byte enables
cmt_thread       out   5     committing thread
ack_valid        in    4     one lane for each write-back port
ack_thread       in    20    thread of each lane, lane ``k`` in bits ``5k+4:5k``
evt_request      out   1     one-cycle pulse for each accepted request
evt_line         out   1     one-cycle pulse for each commit line sent
evt_drop         out   1     one-cycle pulse for each dropped fill beat
scan_en          in    1     scan shift enable
test_mode        in    1     test mode
scan_in          in    4     scan chain inputs
scan_out         out   4     scan chain outputs, low until the chains are stitched
================ ===== ===== ==================================================

An ack lane is valid for one cycle for each line of this slice that was
accepted at that write-back port. The slice takes all four lanes in every
cycle.

Pipeline
~~~~~~~~

Edges are counted as in the block's read latency. Edge 1 is the top's request
register, and edge 2 loads the slice's request queue.

==== ===== =============================== ============================ =============================
Edge Stage Registers loaded                Read                         Edit or commit line
==== ===== =============================== ============================ =============================
2    S1    request queue or walk registers checks, lookup, bank select  checks, lookup, bank select
3    S2    macro address, S2 slot          two banks read               old line read
4    S3    bank output, forward registers  forwarding mux               forwarding mux
5    S4    aligner, merge, splice          aligned 32 bytes             merged or spliced line
6    S5    response head, write buffer     response on the slice pins   write buffer, commit queue
==== ===== =============================== ============================ =============================

A READ accepted at edge 2 is on ``rsp_data`` after edge 6, and the top's
response register takes it at edge 7. This is the block's read latency of 7
cycles. The decision in S1 and the source select of each bank fit in one
cycle, so there is no bank-access register between S1 and the macros.

The S1 decision does not wait for the window checks. A READ, WRITE, INSERT
or DELETE reads its banks whatever its status, and a request that fails a
check has its write and its response data suppressed further down. This keeps
the per-thread lookup off the path into the macros, except for the first line
of a DELETE, which is bits 7:5 of the thread's ``tail_end``, looked up with the
second copy of the thread field. Each bank's address is a last 2:1 choice
between the request's read and a source chosen from registers alone, and the
write data select depends on registers alone.

The S3 stage takes its lines through one-hot selects that are registered at
edge 4, one copy for each 32-bit group of a line, for the merge's bank line,
both aligner lines and the splice line.

Requests in S1
~~~~~~~~~~~~~~

A request is carried out as a sequence of slots, one line per cycle, and each
slot that leaves S1 enters S2. A READ, COMMIT, STATUS, RELEASE, op 7, and
every request that fails a check take one slot. A WRITE or an edit that passes
its checks takes one slot for each line that it walks. The first slot is taken
from entry 0 of the request queue, which gives the request up at that edge.
The later slots of a walk come from walk registers (op, thread, offset,
length, next and last line), and the request data stays in the S2 data
register for the whole walk.

========= ============================================= =========================================
Op        Lines, in slot order                          Residue of the merge
========= ============================================= =========================================
WRITE     ``o/32``, then ``(o/32 + 1) mod 8`` if a set  not used
          mask bit lies in the second line
INSERT    ``o/32`` up to ``(he + tc + n - 1)/32``       old line ``L - 1``
DELETE    ``(he + tc - 1)/32`` down to ``o/32``         old line ``L + 1``
========= ============================================= =========================================

Here ``o`` is the offset, ``n`` the length, ``he`` the thread's ``head_end``
and ``tc`` its ``tail_count``, all taken in the cycle in which the first slot
leaves S1. The walk holds the slot until its last line has entered S2, so no
later request can pass it. For ``req_ready`` a walk counts as an occupied
queue entry, so an edit of ``k`` lines keeps ``req_ready`` low for ``k - 1``
cycles once a second request waits behind it. An INSERT or DELETE updates
``head_end`` and ``tail_end`` when its first slot leaves S1. A COMMIT sets
COMMITTING and a RELEASE sets EMPTY at the same edge. Every later request
therefore sees the new fields, while the walk keeps the bounds that it
started with. The response of a walk is sent with its last slot.

The checks use the thread's fields as they are in the cycle in which the
first slot leaves S1. A request that waits in S1 is checked again in every
cycle, so a fill that makes the window READY during the wait is seen. An
INSERT gets BAD_ARG when ``(tail_end + n) / 32`` reaches the thread's
``growth_limit``, which the descriptor sets to the boundary line plus 3. This
is the interface's bound ``head_end + n <= tail start + 64``, so the header
grows by at most the 64 bytes of headroom since its fill.

In-flight table and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every edit line that passes its checks is written back, and until it reaches
its bank it is listed in the in-flight table under the line that it writes
(thread and window line). The table has seven entries, all of them registers
of the pipeline: the S2, S3 and S4 slots and the four write buffers. A line
that is read in S1 is looked up in the table, for an unaligned READ both of
its lines separately. The youngest match decides where the S3 stage takes the
line from. The bank is still read, and its word is not used.

=============================== ========================================== ==========================
Youngest entry holding the line Source of the line in S3                   Name
=============================== ========================================== ==========================
none                            bank output register                       bank
S2 slot                         merge output register (S4 back into S4)    merge
S3 slot                         forward register, loaded at edge S2 to S3  forward, from the merge
                                from the merge output register
S4 slot or write buffer         forward register, loaded at edge S2 to S3  forward, from the buffer
                                from the write buffer of the line's bank
=============================== ========================================== ==========================

There is one forward register for the low line and one for the high line of
a READ. An edit uses the low one. The forward register is loaded at the edge
after the bank read, and at that edge the write buffer still holds the line:
a buffer never drains at the edge at which its bank is read, and the line in
S4 has reached the buffer one edge earlier. The merge output loop and the
residue loop are the only single-cycle loops of the slice.

A COMMIT's line reads are never forwarded. The commit stream starts only
after every entry of the table for its thread has left, so the banks hold the
window.

Write buffers
~~~~~~~~~~~~~

Each bank has a one-line posted write buffer. A merged line leaves S4 into
the buffer of its bank at the next edge, so an edit that reads its bank at
edge ``e`` loads the buffer at edge ``e + 3``. The buffer is written into the
bank at the first edge at which no source ahead of it in the bank's order
(below) takes the bank.

A buffer drain is urgent when the buffer is full and the line in S4 belongs
to the same bank, because that line enters the buffer at the next edge. An
urgent drain takes the bank ahead of every read, so a buffer never has to
hold two lines.

Bank scheduling
~~~~~~~~~~~~~~~

At every edge each bank does at most one thing. The sources are taken in this
order:

#. urgent write-buffer drain,
#. write of a fill line that has waited 4 cycles or more,
#. drain of a buffer whose line belongs to the thread of the fill ring's
   oldest line or of the prepared commit (a holding drain),
#. commit stream read,
#. read for the request in S1,
#. write-buffer drain,
#. write of a fill line.

A request in S1 leaves S1 only when every bank that its slot reads is free of
the first four sources. An unaligned READ needs both of its banks in the
same cycle. If the request wants a bank but does not leave, for example
because its other bank is busy, the bank is still given to the request and
the lower sources wait.

``req_ready`` is a register. It is high in every cycle except these:

#. ``reset`` or one of its two pin registers is high (see Reset and enable).
#. ``cfg_enable``, as registered at the pin, is low.
#. Both entries of the request queue are full after the edge. This happens
   when the slot holds a walk or a request that waits, and one more request
   has been accepted behind it.
#. Eight requests have been accepted whose responses have not left the
   slice.

Case 3 is how a walk and every bank conflict reach the port. A request in S1
waits for one of these reasons only:

* a bank that it reads has an urgent drain,
* a fill line that has waited 4 cycles writes that bank,
* a holding drain takes that bank,
* the commit stream wants that bank.

An urgent drain delays a request only after its bank has been read at two
consecutive edges within the last four. None of these cases therefore arises
while consecutive slots read different banks, unless a commit is streaming, a
fill line has waited 4 cycles or an edit of a released or committed window
is still buffered. Such sequences include edits
that rotate through two or three banks, unaligned READs on two banks, and
walks. Back-to-back edits of one bank run at about one line every two
cycles.

Commit stream
~~~~~~~~~~~~~

A COMMIT that passes its check sets the window to COMMITTING and puts its
thread into an eight-entry commit queue. A preparation register takes the
next thread from that queue and registers its fields. The stream takes the
prepared commit, with the values below computed on the way, once no entry of
the in-flight table belongs to the thread, and reads the window lines ``0``
to ``jl`` in ascending order, one per cycle. A line read waits while its bank
has an urgent drain, a holding drain or a fill line that has waited 4 cycles,
which costs a commit at most one cycle for each fill line written and one
for each of its own buffered edits. It takes the next prepared commit
at the edge at which it reads the last line of the current one, so commits
follow each other without a gap.

========== ========================================================================
Value      Definition
========== ========================================================================
``jl``     ``tail_end / 32``, the last window line
``s``      ``(0 - head_end - tail_count) mod 32``, which is ``31 - tail_end mod 32``
``emit0``  ``head_start mod 32 + s < 32``, line 0 gives an output line
``addr``   ``tail_line - jl + j`` for window line ``j``
``mask``   line 0: bits from ``head_start + s`` up if ``emit0``, nothing otherwise;
           line 1 when not ``emit0``: bits from ``head_start + s - 32`` up; other lines all
``last``   set for window line ``jl``
``lines``  ``jl + 1`` if ``emit0``, else ``jl``
========== ========================================================================

A line read leaves for the splice at S3, and the spliced line enters the
commit queue at edge ``e + 3`` for a read at edge ``e``. The commit queue has
five entries, and its head drives ``cmt_*``. The stream reads a line only
while fewer than five of its lines are in the queue or on their way to it,
which is enough for one line per cycle while ``cmt_ready`` stays high.

When the stream takes a commit it also sets the thread's count of
outstanding lines to ``lines``. Every valid ack lane with the thread's number
lowers the count by one, one edge after the lane is valid at the pin. When it
reaches zero the window becomes EMPTY and the COMMIT's response is marked
ready to send.

The stream reads one window line per cycle, but a commit whose line 0 does
not emit gives one cycle without an output line, because the splice takes one
line per cycle and needs line 0 as the previous line of line 1. Such a commit
of ``k`` output lines takes ``k + 1`` cycles. This happens when
``head_start + s`` is 32 or more, which is when the net growth of the header
since the fill, taken modulo 32, lies from 1 to ``head_start``.

Fill path
~~~~~~~~~

A fill beat is taken into the fill input register and checked against the
drop rules of the interface in the next cycle, always, so a beat that arrives
at edge ``e`` is applied or dropped at edge ``e + 1`` and a dropped beat sets
``evt_drop`` at that edge. A valid descriptor sets the fields and the FILLING
state. A valid line beat moves into a three-entry fill write ring, which
writes its lines into the banks in order. ``fill_ready`` is a register, high
when the ring keeps an entry free for the beat in the input register and
one more, and the slice is not in reset.

A line beat is checked against the window state when it arrives, but its
line is written later. A window whose tail line waits in the ring therefore
counts as READY for the check, so a line beat behind the tail line is dropped
as it would be once the tail line is written. A RELEASE takes the tail mark
off the lines of its thread in the ring, so that they cannot complete a later
fill of the same window. A line beat that has passed its check is written
even if a RELEASE follows.

The oldest line of the ring asks for the bank of its line while no entry of
the in-flight table belongs to its thread. Such entries are left from edits
made before a RELEASE. A tail line sets the window READY at the edge at which
it is written, if the window is still FILLING. A RELEASE in the same cycle
wins, and the window becomes EMPTY. The ring counts the cycles that its oldest
line has waited, and after 4 that line takes the second place among the bank's
sources.

Under any traffic the ring's oldest line is written at most 8 edges after it
becomes the oldest. Edits of its thread can still be in S2 to S4, from
before the RELEASE that emptied the window, but no new one enters, since the
window is not READY. They reach the write buffers within 3 edges, and a
buffered line of the thread is drained at the next edge, as a holding drain
or as an urgent one, since only an urgent drain goes ahead of a holding
drain. By then the line has waited 4 cycles and goes second. Its bank is then
closed to new requests, and at most the 3 edits of that bank in S2 to S4 can
take it first by urgent drains. A line beat taken at the slice pins at edge
``e`` enters the ring at ``e + 1`` behind at most two lines, so it is written
by edge ``e + 25``, and the slice takes a beat at least once in 9 cycles
while one waits at its pins. ``make progress-probe`` times every line beat
under random traffic against the 25 edges (longest seen: 12 to 14).

On an idle slice, with no request, walk, commit stream or buffered edit
pending, a line beat is written at most 16 cycles after it is taken at the
pins, so a request accepted at the pins 16 or more cycles after the tail
beat's transfer sees the window READY.

Responses and credits
~~~~~~~~~~~~~~~~~~~~~

Every request takes one of eight response credits when it is accepted and
returns it when its response leaves at ``rsp_valid`` and ``rsp_ready``.
Responses leave S4 in slot order into the response head register, or, when
that is busy, into a seven-entry queue behind it. The response of a COMMIT
that passed its check is held as one bit for its thread until the commit
completes. The head register takes a finished COMMIT's response first, then
the queue, then the response from S4. A finished commit's response therefore
leaves ahead of every response to a request that was accepted after the
window became EMPTY.

A request that fails its checks, and every RELEASE, STATUS and op 7, gets its
response in slot order. A COMMIT that fails with NOT_READY also answers in
slot order.

A COMMIT holds its credit until its response leaves, so at most eight
commits are under way at once. A lone one-line COMMIT is answered 19 to 25
edges after the pins accept it, depending on the slice and the write-back
port, so a slice completes at most eight commits per round trip. With every write-back port ready, the stream reads one window line per
cycle for commits of four lines or more. Shorter commits are limited by
the 8 response credits and give fewer lines per cycle (see Verification for
the measured rates).

Per-thread state
~~~~~~~~~~~~~~~~

=============== ===== =====================================================
Field           Bits  Use
=============== ===== =====================================================
state           2     EMPTY, FILLING, READY or COMMITTING
head_start      5     first header byte
head_end        8     first tail byte
tail_count      5     tail bytes held, 1 to 32, with 32 held as 0
tail_line       24    packet-buffer line of the first tail byte
tail_end        8     last tail byte, ``head_end + tail_count - 1``
growth_limit    4     line that an INSERT may not reach, boundary line + 3
outstanding     4     commit lines not yet acknowledged
commit_done     1     COMMIT response ready to send
=============== ===== =====================================================

That is 61 bits a thread and 1,952 flip-flops a slice. STATUS reads the first
five fields, with zeros for an EMPTY window. There is no count of edits in
flight for each thread, because the in-flight table holds every edit line
that has left S1 and is compared with the thread directly. A commit and a
fill line wait on that comparison.

Reset and enable
~~~~~~~~~~~~~~~~

``reset`` is registered twice at the pin, and the second register clears the
slice's logic. Let ``R`` be the first edge that samples ``reset`` high and
``F`` the first edge that samples it low again.

===================================== ==========================
Event                                 Edge
===================================== ==========================
``req_ready`` and ``fill_ready`` low  ``R``
first edge that clears the logic      ``R + 2``
``rsp_valid`` and ``cmt_valid`` low   ``R + 2``
last edge that clears the logic       ``F + 1``
``req_ready`` and ``fill_ready`` high ``F + 2``
first request accepted                ``F + 3``
===================================== ==========================

A reset held for one cycle therefore clears the logic at exactly one edge.
Every window is EMPTY after it, and every request, fill beat, commit line and
response inside the slice is lost. ``cfg_enable`` is registered at the pin,
and ``req_ready`` follows it at the next edge. A disabled slice finishes
every request that it has accepted, and fills and commits go on.

Port budgets
~~~~~~~~~~~~

The slice's constraints give every port at most 150 ps and at least 0 ps
outside the slice, counted from the mean clock arrival at the slice's
registers. This split was checked against the first placement of the top.
For each slice pin the top's register was found through buffers and gates,
and its distance to the pin was measured. Typical is the median over the
eight slices of the farthest register of each pin.

================================ ===== ============ ======== ==========================
Side                             Pins  Typical (um) Max (um) Worst pin
================================ ===== ============ ======== ==========================
North inputs (req_*, rsp_ready)  2,448 12           48       ``req_valid``, slice 3
North outputs (req_ready, rsp_*) 2,144 15           60       ``rsp_valid``, slice 4
South inputs                     2,344 171          585      ``fill_data[58]``, slice 7
South outputs                    2,568 245          1,061    ``evt_drop``, slice 7
================================ ===== ============ ======== ==========================

The south port stages are placed toward the middle of the strip. Their median
distance is 45 to 50 um for slices 2 to 4 and 300 to 500 um for slices 0
and 7. Note also that ``cfg_enable`` is tied high at the top, ``evt_request``
has no load at the top, and ``reset`` comes from the strip's reset pipeline
up to 400 um away, so these three pins have budgets but no path through the
port stages.

The budgets were derived with the figures below.

=================================================== ==========================
Figure                                              Value
=================================================== ==========================
Clock to output, ``SDFHx1`` RVT, SS, 30 ps, 3 fF    103 ps, 108 ps derated
Clock to output, ``SDFHx1`` LVT, same conditions    76 ps, 80 ps derated
Setup, ``SDFHx1``, 30 ps slews, rising and falling  RVT 33 and 58 ps, LVT 25 and 44 ps
Repeated wire, ``BUFx12f`` LVT                      M4 55 ps, M6 42 ps per 100 um
Skew, top register to the slice's mean              60 ps, half the 120 ps flat limit
Setup uncertainty                                   22 ps
Slice's own mean clock latency                      175 ps
=================================================== ==========================

The wire figures are an Elmore estimate from the platform's layer resistance
and capacitance, as under Timing budgets. The latency lies midway between the
slow view's shortest and longest clock-tree paths (146 and 202 ps). The top's
part of each path is given below without skew. The estimate from distance
uses the LVT register and repeated M4. The placed figure is static timing at
SS on the placement's estimated parasitics with ideal clocks.

============= ============ ============ ============ ============ ================
Side          Estimate,    Estimate,    Placed,      Placed,      Placed max
              typical (ps) max (ps)     median (ps)  max (ps)     and skew (ps)
============= ============ ============ ============ ============ ================
North inputs  87           106          251          312          372
North outputs 33           58           92           332          392
South inputs  174          402          322          577          637
South outputs 160          609          239          719          779
============= ============ ============ ============ ============ ================

The north side costs more than its distance because every north input passes
the QN inverter and the skid buffer's ``AO32`` mux, and most of the top's port
registers are RVT. ``req_data[17]`` of slice 3 arrives at 262 ps from a
register 6 um away. ``req_ready`` and ``rsp_valid`` pass up to four gates
before the top's registers. Without skew the top's part exceeds 150 ps on
2,435 of 2,448 north inputs, 16 of 2,144 north outputs, 2,244 of 2,344 south
inputs and 1,787 of 2,568 south outputs. With the 60 ps skew it exceeds 150 ps
on every side. The split of 150 ps outside and 568.7 ps inside therefore does
not hold, with or without margin.

Consistency was checked as in *An Algorithm for the Verification of Timing
Diagrams Realizability* (sections 2.3 and 4). Each register-to-register path
across the boundary is a cycle from the launching edge through the pin to the
capturing edge, and the budgets are consistent if no cycle is negative. That
is, the top's part with skew and the slice's own part must fit in
740.7 - 22 = 718.7 ps. Both extremes of the pin's arrival were taken, as the
extreme configurations of section 4.1. The slice's own part comes from its
slow timing view.

============= ========== ============ ============ ======================== ============
Side          Top needs  Left to the  Slice's own  Worst single pin         Pins over
              (ps)       slice (ps)   worst (ps)   (ps)                     718.7 ps
============= ========== ============ ============ ======================== ============
North inputs  372        347          481          707, ``req_valid``       0 of 306
North outputs 392        327          368          658, ``req_ready``       0 of 268
South inputs  637        82           432          843, ``fill_data[16]``   169 of 293
South outputs 779        -60          298          1,013, ``evt_drop``      5 of 321
============= ========== ============ ============ ======================== ============

Every north path fits within the period, but no single pair of figures serves
a whole side, because the top's worst pin and the slice's worst pin differ.
The north side needs budgets split between data and handshake pins, or a
shorter top side. The south side does not fit at all until the port stages of
the outer slices are placed at their slices. At the minimum extreme the
earliest change at a pin is the top register's fast clock to output (about
37 ps derated for LVT) less the skew. For a register next to the pin the 0 ps
minimum holds only while the skew stays under that figure plus the delay of
the cells between register and pin.

The completeness check follows *Timing Performance Enhance for Routing Channel
in 28nm FPGA Chip* (sections 1.2 and 1.3), which asks for no missing, no
conflicting and no incorrectly set constraints.

=============================================== ===============================
Check                                           Result
=============================================== ===============================
Signal pins in the slice's LEF                  1,201 (607 in, 594 out)
Pins with exactly one budget, func and shift    1,198
Pins without a budget                           ``clk``, ``scan_en``,
                                                ``test_mode`` (clock and case
                                                analysis)
Pins with two budgets or the wrong direction    none
Inputs with both minimum and maximum            all, in both modes
Minimum at or above 0 and below maximum         all (0 against 150, 350, 2,000)
Sign-off file against the constraints           same figures
=============================================== ===============================
