Phecda-HdrCache plan
====================

Phecda-HdrCache is the packet header cache with edit merge of the router's
network processor. It holds a 256-byte header window for each of 256 threads,
lets the thread engines read and edit those windows at any byte offset, and
writes each edited header back to the packet buffer so that it ends exactly
where the packet's tail begins. The chip carries four of these blocks, one in
each packet-processing quadrant. Each block is a long strip between the
thread-engine clusters to the north and the packet buffer to the south.

The block is built in ASAP7 for 1.35 GHz at the SS corner (0.63 V, 100 C). It
is planned at about 306,000 instances as placed, 32 of them SRAM macros, in
two levels.

=========== ====== ===================================================================
Level       Copies Contents
=========== ====== ===================================================================
hdr_slice   8      hardened partition: 32 threads, four banks and the edit datapath
hdrcache    1      the top: port pipelines, fill and commit crossbars, AXI4-Lite
                   registers and counters, clock and reset
=========== ====== ===================================================================

The level names are also the module names and the sign-off names. What you
see at the pins and registers is specified in *Phecda-HdrCache interface*, and
this plan does not restate it.

Units
-----

Each slice serves the 32 threads of one thread port with five units.

=============== ============= ===========================================================
Unit            Module        Job
=============== ============= ===========================================================
Port and hazard hdr_hazard    per-thread state, bank scheduling, same-line ordering,
                              forwarding control, commit drain and acknowledgements
Header banks    hdr_bank (x4) one fakeram7_64x256 each, with the S3 output register
Edit merge      hdr_merge     byte-masked writes, and inserts and deletes of 1 to 32
                              bytes, as read-modify-write line walks with a residue
                              register
Read aligner    hdr_align     32 bytes at any byte offset from two adjacent lines
Commit splice   hdr_splice    shifts the window to the tail's start offset and registers
                              each output line with its address and byte mask
=============== ============= ===========================================================

The hazard unit is the one control-heavy unit, and it holds the state of all
32 windows in flip-flops. The top has six units.

============================ ================ ===================================================
Unit                         Module           Job
============================ ================ ===================================================
Thread-port pipelines        thr_port_pipe    register stage and skid buffer for each request
                             (x8)             and response, directly above its slice
Fill crossbar                fill_xbar        4 packet-buffer read ports to 8 slices by the
                                              beat's slice field, round-robin at each slice
Commit crossbar              commit_xbar      8 slices to 4 write-back ports, any port taking
                                              any line, round-robin among the slices, and the
                                              acceptances back to the slices
Packet-buffer port stages    pb_port_pipe     registered valid/ready stages at the south pins
AXI4-Lite registers          axil_regs        control and status registers, event counters,
                                              the AXI clock gate
Clock and reset              clock_gate,      AXI clock gate, reset synchronizers with their
                             reset_sync       test-mode bypass
============================ ================ ===================================================

Both crossbars span the strip and are 256 bits wide. They are pipelined
through register columns about every 300 um and use credits, so no
valid/ready loop spans more than one column. Each lane of a crossbar is a
one-entry register that stands by the group that pops it; the group that
pushes it sees its room through registers on its own side (in the fill
crossbar, a copy of the lane's occupancy that the pop, registered, frees one
cycle later). A lane therefore carries a beat or a line every second cycle,
and every group's own port runs at full rate. Every port of the block is
registered on both sides. The synchronized resets, the configuration outputs
of the AXI registers and the event pulses into the counters travel through
the same columns, with the same depth to every slice.

Header windows
--------------

A window is 8 lines of 32 bytes. Window line ``l`` of thread ``t`` lies in
bank ``l mod 4`` at word ``{t, l div 4}``, so every bank is 64 words of 256
bits and an unaligned read touches two adjacent banks.

=========== ===== ===== ===== ===== ====== ====== ====== ======
Window line 0     1     2     3     4      5      6      7
Bank        0     1     2     3     0      1      2      3
Word        2t    2t    2t    2t    2t + 1 2t + 1 2t + 1 2t + 1
=========== ===== ===== ===== ===== ====== ====== ====== ======

Fill
    A fill writes window lines 0 up to the boundary line, the line that holds
    the tail's first byte. That is at most line 5, so at least the top 64 bytes
    of every window are free for inserts. An INSERT is refused where the
    header would grow by more than those 64 bytes since its fill, so no commit
    writes more than 64 bytes in front of the packet's first byte as filled.
    The window keeps the packet buffer's byte alignment, and the tail bytes of
    the boundary line stay right behind the header.

Edits
    Every edit is a walk of one line per cycle that holds the slice's request
    slot until its last line has entered S2. An insert walks upwards from the
    edit line to the line of the last tail byte, and its residue register holds
    the old bytes of the line below. A delete walks downwards from the line of
    the last tail byte to the edit line, and its residue register holds the old
    bytes of the line above. Each slot therefore reads and writes the same line,
    and the tail bytes always move with the header.

Commit
    A commit waits until the thread's edits in flight reach zero. It then reads
    the window from line 0 to the line of the last tail byte, one line a cycle.
    The splice shifts the lines by ``D mod 32`` bytes, so that the header ends
    exactly at the tail's start, and gives each output line its packet-buffer
    line address and byte mask. Only header and tail bytes are written. Each
    acceptance at a write-back pin returns to its slice with the thread number.
    The window becomes EMPTY, and the COMMIT response leaves, when all of the
    thread's lines have been accepted. A commit has at most 8 output lines.

The exact rules of every operation, of the fill descriptor and of the
write-back addresses and masks are in *Phecda-HdrCache interface* (sections
Fill, Operations, Line walks and Commit).

Pipeline and read latency
-------------------------

Edges are counted from the edge that captures a request at the top's pins.

==== ================================= ====================== ==========================
Edge Stage                             Read                   Edit (one line)
==== ================================= ====================== ==========================
1    top request register (north band) capture                capture
2    S1 slice input register           hazard check           hazard check
3    S2 bank access                    SRAM read of two banks SRAM read of the old line
4    S3 bank output register           two raw lines          old line
5    S4                                aligned 32 bytes       merged line, residue
6    S5 slice output register          response               merged line into the
                                                              bank's write buffer
7    top response register             read data on the pins
==== ================================= ====================== ==========================

A READ accepted at edge ``e`` is sampled on the response pins at edge
``e + 7``, against the requirement's bound of 8. The spare cycle is kept for a
bank-access register between S1 and the macros. The slice's S1 decision is
built to fit in one cycle with the bank's source select and the macro's
setup, so that register is not there now.

Same-line ordering is kept by forwarding, not by stalls. Writes are posted
through a one-line write buffer in each bank, which is written in the first
cycle in which that bank is not read. From the bank read until it reaches its
bank, an edited line is held in the in-flight table, keyed on the line
written, and a younger request takes it from there instead of from the bank.
The merge forwarding (S4 back into S4) and the residue register are
single-cycle loops, so both are placed next to each other in the middle of the
slice.

.. include:: plan/slice.rst

.. include:: plan/top.rst

Memories
--------

Each slice has four ``fakeram7_64x256`` macros from the ASAP7 platform
(33.25 x 46.8 um, every pin on one edge on M4). The kit ships an empty stub
for its Verilog, so the project keeps its own behavioral model for simulation.
The macro has a typical Liberty view only (0.7 V, 25 C), and sign-off derates
it by 10%. Every figure that rests on this view is an estimate.

===================== ========= ============ =============================
Figure                Liberty   Derated 10%  Consequence
===================== ========= ============ =============================
Clock to read data    218 ps    240 ps       read data go straight into
                                             the S3 register at the pins
Setup, every input    50 ps     55 ps        every input comes from a
                                             register, with at most the
                                             bank's source select
Hold, every input     50 ps     55 ps        delay cells on the inputs
Inputs per macro      264       --           1,056 a slice
===================== ========= ============ =============================

The S3 capture path has 740.7 - 240 - 25 - 22 = 454 ps for its wire, which is
short because the S3 register sits at the pin edge. The hold on the 1,056
macro inputs of each slice is the largest source of hold buffers. The macro
clock pins hang on the same tree level as the registers that feed them.

Clocks, resets and modes
------------------------

========== ======================================= ========= ==========================
Clock      Source                                  Period    Registers
========== ======================================= ========= ==========================
clk        port ``clk``                            740.7 ps  every core register
axi_clk    output of the clock gate in axil_regs,  1,481.4   AXI4-Lite port and
           generated from ``clk`` (edges 1, 2, 5)  ps        registers
clk, shift port ``clk``                            10 ns     every register
========== ======================================= ========= ==========================

The chip's clock controller drives ``axi_clken`` high in every second core
cycle. The block gates ``clk`` with it in one ``ICGx1`` cell behind the
``clock_gate`` wrapper, so the AXI domain is a gated branch of the core tree.
Paths between the two domains are timed as synchronous paths. The only
asynchronous inputs are the two resets.

Each reset passes a two-stage synchronizer on its own clock (``reset_sync``).
The core reset is then pipelined through the south band's register columns to
every slice and port stage with the same depth, so that all of them enter and
leave reset in the same cycle. Registers are reset synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. Each slice registers its reset
at the pin, and every ready output falls at least one cycle before the
registers behind it are cleared and rises only after they have left reset.
The depth in cycles is given under Top, and the slice's own reset timing under
Slice (Reset and enable). What a reset of one domain alone does is specified in
*Phecda-HdrCache interface*, section Resets.

======= ======= ========= ================= =======================================
Mode    scan_en test_mode Clocks            Notes
======= ======= ========= ================= =======================================
func    0       0         740.7 ps core     ``axi_clk`` gated by ``axi_clken``
shift   1       1         10 ns (100 MHz)   AXI clock gate held open by its test
                                            enable, reset synchronizers bypassed
======= ======= ========= ================= =======================================

Every flip-flop is a scan flip-flop, and every register bank with an enable is
gated by an ICG cell behind the ``clock_gate`` wrapper.

========== ================ ============================================================
Chains     Ports            Route
========== ================ ============================================================
top 0 to 3 scan_in/out[3:0] through the slices, slice ``k`` chain ``k`` from its west
                            edge to its east edge, slice 0 to slice 7
top 4 to 7 scan_in/out[7:4] the top's own registers
slice 0..3 scan_in/out[3:0] four chains in each slice, west edge to east edge
========== ================ ============================================================

The chains are stitched by location after the first global placement. Until
then the RTL ties the scan outputs low and connects the slice scan ports in
chain order.

Floorplan
---------

The first outline is about 1,240 x 195 um (6.4 to 1). It is corrected from the
first synthesis and fixed at RTL freeze, between 6:1 and 7:1.

============== ============ =============================================================
Region         Place        Contents
============== ============ =============================================================
West end       x 0 to 45    AXI4-Lite registers and counters, clock entry, reset
                            synchronizers, the pins of AXI4-Lite, clocks, resets and scan
South band     y 0 to 77    both crossbars with their register columns, the packet-buffer
                            port stages, the clock trunk
Slice row      y 77 to 182  ``u_slice0`` to ``u_slice7``, all R0, west to east, slice
                            ``i`` at x = 45 + 150 i, plain channels of 10 um
North band     y 182 to 195 one ``thr_port_pipe`` directly above each slice
============== ============ =============================================================

======================= ================================== ===========
Length                  Arithmetic                         um
======================= ================================== ===========
West end                                                   45
Slices                  8 x 140                            1,120
Channels                7 x 10                             70
Sum                     45 + 1,120 + 70                    1,235
Outline width           sum and 5 um at the east end       1,240
Height                  77 + 105 + 13                      195
Aspect                  1,240 / 195                        6.36
Height at 6:1           1,240 / 6                          206.7
Height at 7:1           1,240 / 7                          177.1
South band at 6:1       206.7 - 105 - 13                   88.7
======================= ================================== ===========

Slice ``i`` has its ``clk`` pin in the middle of its south edge, at
x = 115 + 150 i (1,165 um for slice 7). Routing layers are M1 to M6 in the
slice and M1 to M7 at the top. M8 and M9 carry power only.

Slice
~~~~~

A slice is about 140 x 105 um at first. Banks 0 and 1 are stacked on its west
side, mirrored (MY) so that their pins face east, and banks 2 and 3 on its east
side at R0, with their pins facing west. The central column between the two
pin edges holds the aligner, the merge and the splice, with the hazard unit at
its north end near the request pins and the fill and commit registers at its
south end. Utilization is standard-cell area over the core area less the
macros and their 2 um halos, and it starts at 62%.

=============================== ======================================== ==========
Figure                          Arithmetic                               Value
=============================== ======================================== ==========
Core area                       140 x 105                                14,700 um2
Banks in the corners with halos 4 x (33.25 + 2) x (46.8 + 2)             6,881 um2
Row area for cells              14,700 - 6,881                           7,819 um2
Cell area at 62%                0.62 x 7,819                             4,848 um2
Mean cell area for 34,000 cells 4,848 / 34,000                           0.143 um2
=============================== ======================================== ==========

The mean of 0.143 um\ :sup:`2` is tight. A scan flip-flop (``SDFHx1``) is
0.365 um\ :sup:`2` and a typical gate about 0.10 um\ :sup:`2`, so the outline
holds only while a slice has fewer than about 5,500 flip-flops. The registers
of the slice's structure (see Slice) come to about 11,150.

========================================== ================================ ==========
Registers                                  Arithmetic                       Bits
========================================== ================================ ==========
Thread state                               32 x 61                          1,952
Request queue, fill queue, fill write      2 x 304 + 2 x 266 + 264          1,404
Bank outputs and forward registers         6 x 256                          1,536
S4 aligner, merge, residue and splice      5 x 256 + 61                     1,341
Write buffers                              4 x (256 + 6)                    1,048
Response head and queue                    8 x 266                          2,128
Commit queue                               5 x 317                          1,585
Slots, commit stream and credits                                            about 200
Total                                                                       about 11,150
========================================== ================================ ==========

With 22,850 other cells that is 11,150 x 0.365 + 22,850 x 0.10 = 6,355
um\ :sup:`2` of cells, and at 62% a core of 6,355 / 0.62 + 6,881 = 17,131
um\ :sup:`2`, or about 163 x 105 um. The floorplan script sets the slice's
width this way, from the synthesized cell area. The strip then is
45 + 8 x 163 + 70 + 5 = 1,424 um long, which is over 7:1 at a height of 195 um
(7.30) and within it at 206 um (6.91). A slice of 148 x 115 um keeps the strip
at about 1,304 um and the aspect between 6.0 and 6.4. The first synthesis
decides between them before the outline is frozen. A longer strip also moves
slice 7's clock pin east (see Clock tree).

South band
~~~~~~~~~~

The south band is sized by wires, not by cells. Its east-west signals run on
M2, M4 and M6, because M7 is vertical and a slice uses every layer up to M6.
The count at the worst cut, between slices 3 and 4, is this.

========================================= ======== ===== =======
Group                                     Per lane Lanes Signals
========================================= ======== ===== =======
Fill beats (data, thread, line, kind,     270      4     1,080
slice, valid)
Commit lines (data, address, mask,        321      4     1,284
thread, slice, valid)
Write-back acceptances (valid, slice,     9        4     36
thread)
Credits and grants                                       about 60
Reset, configuration, event pulses                       about 20
Total                                                    about 2,480
========================================= ======== ===== =======

Data and addresses alone (4 x 267 + 4 x 281 = 2,192) give the first estimate
of about 2,200. The byte mask and the acceptance lanes bring it to
about 2,480.

================================= ================================== ==============
Tracks per um of band height      Arithmetic                         Tracks
================================= ================================== ==============
M4, 48 nm pitch                   1 / 0.048                          20.8
M6, 64 nm pitch                   1 / 0.064                          15.6
M4 and M6 less 15% for straps     0.85 x 36.4                        31.0
M2 left by the cells, about 25%   0.25 x 7 / 0.27                    6.5
================================= ================================== ==============

In 77 um, M4 and M6 give 77 x 31.0 = 2,390 tracks, which 2,200 signals would
fill to 92%. With M2 and a fill of 80%, the band needs 2,480 / (0.8 x 37.5) =
83 um, and 73 um for 2,200 signals. On M4 and M6 alone it would need
2,480 / (0.8 x 31.0) = 100 um. Part of the crossbar therefore runs on M2, with
repeaters at a shorter pitch. The first placement's global-route congestion
sets the band's height, and the outline follows it. The band can grow to about
88 um within 6:1. If it needs more, the strip is made longer, not taller.

The global routes of run 11 found more than this count: up to 4,294 nets
cross a cut in the middle of the band, against 4,476 tracks free of supply
wires at 77 um, because inside a group each lane's beats and lines also
cross the group to its slice registers and onward lanes. At 80% of the
tracks the band would need about 110 um, which this strip's length does not
allow within 6:1. This is open (see the README).

Outline of the current netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline below is the one that the current netlists give, and the one
to be fixed at RTL freeze. The slice's outline comes from its
synthesized cell area of 6,994 um\ :sup:`2` at 62% utilization beside the four
banks and their halos, with the height chosen so that the strip comes out at
an aspect of 6.5. The slices sit on a 0.432 um grid and the bands on whole
rows, and global routing of the first placements kept the south band at 77 um
(see South band). The edge rows of the slice are left empty, because their
outer rails would lie on the die edge, out of reach of the strap vias.

========================== ================================================ ==============
Figure                     Arithmetic                                       Value
========================== ================================================ ==============
Slice area                 6,994.4 / 0.62 + 4 x (33.25 + 2) x (46.8 + 2)    18,162 um\ :sup:`2`
Slice outline              459 rows of 0.27 um, width on 0.432 um           158.544 x 123.930 um
Slice 7's west edge        45 + 7 x (158.544 + 10), on 0.432 um             1,224.720 um
Die width                  1,224.720 + 158.544 + 5, on 0.054 um             1,388.286 um
South band                 77, on 2.16 um rows of slices                    77.760 um
Die height                 77.760 + 123.930 + 13, on 0.27 um                214.920 um
Aspect                     1,388.286 / 214.920                              6.46
Die area                   1,388.286 x 214.920                              298,370 um\ :sup:`2`
========================== ================================================ ==============

Slice ``i`` lies at x = 44.928 + 168.480 i um, and its ``clk`` pin near the
middle of its south edge, 1,304 um from the west edge for slice 7.

Timing budgets
--------------

The period is 740.7 ps. A register-to-register path is budgeted with the
derated clock-to-output and setup of an LVT scan flip-flop (``SDFHx1``, 75 ps
at a 30 ps clock slew and 3 fF, 79 ps with the 5% derate), the 22 ps setup
uncertainty, the 5% clock derate on the part of the two clock paths that is
not shared, and the 5% data derate.

=============================================== ============== ================
Item (ps)                                       Inside a slice Between columns
=============================================== ============== ================
Period                                          740.7          740.7
Setup uncertainty                               -22            -22
Setup                                           -25            -25
Clock to output, derated                        -79            -79
Clock derate on unshared clock paths            -6             -60
Left for derated logic and wire                 608.7          554.7
Logic and wire (divided by 1.05)                580            528
=============================================== ============== ================

Inside a slice two registers share the clock tree down to their last branches,
about 60 ps on each side, so the clock derate costs 0.05 x 120 = 6 ps, and
without it the figure would be 585 ps. Two columns of the south band share
little more than the root, and 0.05 x (600 + 600) = 60 ps.

The estimates of repeated wire delay below come from the slow LVT Liberty
tables and the platform's layer resistance and capacitance, as an Elmore
calculation without coupling. They are not extracted.

================= =============== =================== ===========
Layer             Repeater        Delay per 100 um    Pitch
================= =============== =================== ===========
M2                BUFx12f         81 ps               65 um
M4                BUFx12f         55 ps               95 um
M6                BUFx12f         42 ps               135 um
M6, 0.16 um wide  BUFx12f         31 ps               210 um
================= =============== =================== ===========

The plan takes 40 to 50 ps per 100 um of repeated M6 at SS. No single-cycle
path crosses the strip, because 1,200 um of M6 alone costs 480 to 600 ps
against the 528 ps between columns, before any logic or fan-out. A hop of
300 um between columns costs 126 to 150 ps on M6 and about 245 ps on M2. With
about 150 ps of crossbar logic and fan-out, even an all-M2 hop leaves about
130 ps of the 528 ps.

Every slice port is registered on both sides of the boundary. The slice's
constraints give each port 150 ps outside the slice, at most, and 0 ps at
least, from the mean clock arrival at the slice's registers. The top spends
that on the 79 ps clock-to-output of its port register and about 70 ps of
wire, so it places that register within about 120 um of the slice pin. The
slice keeps 740.7 - 22 - 150 = 568.7 ps for the path from its pin to its first
or from its last register. Each budget pair is checked against the top's
placement. The check follows *An Algorithm for the Verification of Timing
Diagrams Realizability* (sections 2.3 and 4): the budgets on the two sides
of every boundary path must be consistent at both extremes of the outside
delay, minimum and maximum. It also follows *Timing Performance Enhance for
Routing Channel in 28nm FPGA Chip* (sections 3.2 to 3.4): every port has
exactly one constraint in each mode, no two constraints conflict, and no
budget is far from the delay that the placement gives.

The budgets at the block's own ports are given in *Phecda-HdrCache
integration notes*. Placed timing at SS, with scan flip-flops, clock gates,
derates and uncertainty, must come within about 5% of the period before
routing is attempted, and long paths are fixed in the RTL while that is
cheap.

Clock tree
----------

``clk`` enters at the west end. The top's tree is a designed trunk along the
north edge of the south band, just below the slices' ``clk`` pins, with one tap
for each slice and risers to the north band. The trunk's taps and the top's
own branches are balanced to the latency that each slice's timing view gives.

=================================== =========================================
Budget                              Limit
=================================== =========================================
Insertion delay at every register   650 ps
Inside a slice                      200 ps
From the ``clk`` pin to a slice pin 450 ps
Skew over all registers, flat       120 ps
=================================== =========================================

The trunk decides whether the 450 ps hold. Slice 7's ``clk`` pin is near
x = 1,165 um, and at 40 to 50 ps per 100 um the trunk alone costs 466 to
583 ps. A trunk of minimum-width M6 therefore fails the budget. No other
layer helps, because M7 is vertical and M8 and M9 carry power only, so the
trunk stays on M6 and is made faster.

==================================== ====== =================== ===================
Leg to slice 7's clk pin             um     M6, 40 to 50 ps     M6 0.16 um wide,
                                            per 100 um          31 ps per 100 um
==================================== ====== =================== ===================
Pin and root buffer at the west end  20     15                  15
Trunk to slice 7's tap               1,145  458 to 573          355
Tap buffer and branch to the pin     10     25                  25
Total                                       498 to 613          395
==================================== ====== =================== ===================

The trunk is therefore built as follows:

* one wire of M6 at 0.16 um, the next width in M6's width table, with double
  spacing, as a non-default rule,
* LVT ``BUFx12f`` or ``BUFx16f`` repeaters about every 200 um, which keeps the
  clock slew under about 70 ps,
* the trunk's M6 tracks and the repeater sites are reserved before the
  crossbar is placed, so that no signal takes them,
* the ``clk`` pin lies on the west edge at the height of the trunk, and the
  taps to the slices are under 10 um long,
* the risers to the north band run on M7 over the slices, which leave M7 to
  the top,
* the western taps are delayed to meet the skew limit against slice 7.

The trunk must come to no more than about 35 ps per 100 um, which gives
15 + 401 + 25 = 441 ps. The estimate of 31 ps is an Elmore calculation without
coupling or via resistance. The trunk must be confirmed by extraction at SS
before the outline is frozen, and until then it is an open risk. A wider slice
makes it worse, because every 10 um of slice width moves slice 7's pin 75 um
east, or about 23 ps. With the 162 um slices of the register count under
Floorplan, slice 7's pin lies at 1,330 um and the estimate comes to 446 ps. If
extraction misses, SLVT repeaters come next (about 26 ps per 100 um by the same
estimate, and a few cells against the 25% cap), and then a new split of the
650 ps once the slices' own trees are measured.

The reservation is not built yet. In the first layout of the top (run 4 in
``runs/``), the router put the trunk's legs on M2 and M4 wherever M6 was
taken by the crossbars, each leg took 100 to 180 ps, and the slices' pins saw
the clock at about 1 ns. The slice's own tree also came to 254 ps at its
latest register against the 200 ps above.

Power
-----

The slice grid has M1 and M2 rails and straps on M5 and M6, and exposes VDD and
VSS pins on M6. The top's grid adds M7 straps and an M8 and M9 mesh, and lands
on the slices' M6 pins. The static IR-drop limit of 3% per rail is shared
between the levels, because their drops add.

======= ====== ============= ==========================================================
Level   Share  At 0.63 V     Measured from
======= ====== ============= ==========================================================
Slice   1.0%   6.3 mV        the points where the top's vias land on the slice's pins
Top     2.0%   12.6 mV       bump points on the M9 straps at a 50 um pitch
Sum     3.0%   18.9 mV
======= ====== ============= ==========================================================

Each SRAM macro counts 5 mW, which is 20 mW (32 mA at 0.63 V) a slice and
160 mW for the block. A 50 um grid over the outline gives about 24 x 4 = 96
bump points, about six of them over each slice. The standard cells' share comes
from the sustained workload's activity.

Size
----

=========== ============== ================================================
Level       Cells, planned Instances as placed
=========== ============== ================================================
hdr_slice   34,000         34,004 with its four banks
hdrcache    34,000         34,000 besides the slices
Block       306,000        8 x 34,004 + 34,000 = 306,032
=========== ============== ================================================

The line width (parameter ``LINE_BYTES``, accepted from 16 to 32) sets the
size. Cells are counted at the first synthesis, and the parameter is then set
to come nearest the planned size. It is planned at 32, because the bank then
is ``fakeram7_64x256`` (32 threads x 2 words of 256 bits). At 16 bytes a window
has 16 lines, and a bank would be 32 x 4 = 128 words of 128 bits, which the kit
does not provide. Two ``fakeram7_128x64`` side by side would double the macro
count, so a move to 16 needs its own decision. At 16 bytes the throughput also
halves and the total falls by about a third.

The top's 34,000 cells do not hold. The top synthesizes to 101,894 cells
(run 15, see Top, Register count), most of them in the two-entry port stages,
the fill relays and the crossbar lanes, and the layout's repeaters come on
top of that. The slice synthesizes to 45,319 cells, so the block comes to
about 8 x 45,319 + 101,894 = 464,446 synthesized cells. The sign-off command
takes at most 1.5 times its setting of 68,000 synthesized cells in one level
(102,000, buffers and ties aside). The top stands about 1,000 cells under
that, which is why only the fill direction has relays: relays in the commit
direction as well took the top to 113,990 cells.

Verification
------------

The specification and a reference model come before the RTL. The
self-checking top-level testbench is written from the specification, and the
slice is tested where it stands, by the top's bench. Its sustained workload
prints these figures, which the top's sign-off holds as goals.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Figure
     - Meaning
     - Bound
   * - read_latency_cycles
     - longest READ latency without contention, from the accepting edge to the
       edge that samples the response
     - at most 8
   * - slice_lines_per_cycle
     - lines taken per cycle by the slowest slice, with consecutive requests on
       different banks, including edits over three banks and unaligned reads
     - at least 1.0
   * - commit_lines_per_cycle
     - lines committed per cycle by the slowest slice, with the write-back
       ports free, the slowest over commit lengths of 1 to 8 lines
     - at least 1.0
   * - writeback_lines_per_cycle
     - lines written back per cycle by the block, with all ports ready and every
       packet at the same line alignment
     - at least 4.0

Short commits are limited by the response credits (see Slice, Responses and
credits). The workload run measures each length on every slice in turn, with
30 commits offered at once and every write-back port ready, over two whole
rounds of the 8 credits. The requirement of one line per cycle is missed for
commits of one to three lines.

============ ===============
Commit lines Lines per cycle
============ ===============
1            0.400
2            0.615
3            0.857
4 to 8       1.000
============ ===============

.. include:: plan/models.rst

B0 revision
-----------

B0 raises the hold uncertainty to 10 ps at both corners and lowers the
data-net transition limit to 90 ps. RTL, flip-flops, macros and the clock tree
are frozen, and at most 3% of the instances may be added, resized or moved. The
3% is a count of instances, and it binds before the area does.

================================= ========== ========== ========================
Limit                             A0         B0         Room left by A0
================================= ========== ========== ========================
Hold uncertainty                  5 ps       10 ps      exposure under 1.5%
Data-net transition               120 ps     90 ps      exposure under 1.5%
Instances changed by the ECO      --         3%
Hold buffers, share of cell area  under 7%   under 7%   at most 5% after A0
================================= ========== ========== ========================

B0's exposure on a routed A0 database is the number of hold endpoints with
less than 5 ps of slack at either corner plus the number of data nets over
90 ps, as a share of the level's instances. A project script counts it on
every routed A0 database, with a limit of 1.5%, half the cap.

=========== ========= ============= ================
Level       Instances Cap (3%)      Exposure (1.5%)
=========== ========= ============= ================
hdr_slice   34,004    1,020         510
hdrcache    101,894   3,057         1,528
=========== ========= ============= ================

The instance counts are the planned slice and the top's synthesis of run 15,
and the routed databases replace them. The 1,056 macro inputs
of a slice, which all finish A0 close to zero hold slack if nothing is done,
are 3.1% on their own. The A0 flow therefore repairs hold and transition with
margins beyond A0's own limits, and keeps the placement density low near the
forwarding and residue loops and along the macro pin edges, so that buffers
can go in. A0 is still signed off against its own limits. The ECO is a script
on each level's routed A0 database, with its own sign-off configuration.

Status
------

Every size, wire-delay and clock figure above is a hand estimate from the
kit's Liberty tables, its layer values and the macro's typical view, made
before the first synthesis. The runs table records the measured figures.
