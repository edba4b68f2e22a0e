Relays in the fill direction, fenced port registers and port hold repair
=========================================================================

Run 15 made the RTL change that run 14 called for and built the top again
from synthesis, on 8 threads. The slice was not built again: its RTL, flow
and views are those of run 14, whose sign-off stands for it.

Cause
-----

On the routed top of run 14, 750 of the 1,655 failing setup endpoints were
the slices' fill pins, driven from fill queues that the placer had drawn
toward the crossbars, up to 500 um from their slices. The read ports' stages
stood in the middle of the strip as well (``pbr3_data`` into
``u_pb_pipe3``). A register chain whose nets have two pins each costs the
same wire length wherever its registers stand between the two ends, so
nothing held a queue by its slice, and a single register stage could not
cover a 500 um wire in one cycle.

Fix
---

``port_relay`` is a two-entry queue with a registered ready and a registered
valid. One stands by each slice's fill crossbar group (``u_beat_relay``) and
one at each read port's pins (``u_read_relay``), so each long wire of the
fill direction starts and ends at a register.

========================== =========== =========== ============ ==========
RTL                        Cells       Registers   Sign-off     Synthesis
                           (synthesis)             size check   slack
========================== =========== =========== ============ ==========
Run 14 (``8bc876e``)       91,709      36,636      pass         n/a
Relays in both directions  115,134     51,048      FAIL,        -31.3 ps
                                                   113,990 of
                                                   102,000
Relays in the fill         101,894     43,240      pass,        +1.2 ps
direction (``a2f44a9``)                            101,042
========================== =========== =========== ============ ==========

Relays in the commit direction as well (by each slice's commit crossbar group
and at each write-back port's pins) would have cost another 12,950 cells and
put the top over the cell count that sign-off takes in one level, so they
were left out. The testbench's eleven runs pass on both versions with the
same figures (read latency 7, one line per cycle per slice in both
directions, four write-backs per cycle).

The relays alone did not bring the queues back: with no fences the placer
put slice 7's fill queue at x = 604 to 717 um and its relay at 501 to 646 um,
beside the crossbar, while slice 7 stands at 1,224.7 um. Global placement
now fences the fill direction's port-side registers (``regions.tcl``, ports
mode): each slice's fill queue, acknowledgement and event registers in a
strip 4.3 um high under the slice, and each read relay in a strip 4.3 um
high on the south edge under its pins. The logic between them joins by
vote, in two rounds.

=============================================== =========== ==========
Top placement (``func``, SS, estimates)         WNS (ps)    TNS (ps)
=============================================== =========== ==========
Run 14 (no relays, no fences)                   -142.2      -1,862
Relays in both directions, no fences            -130.4      -11,120
Relays in both directions, port registers of    -44.1       -44.1
both directions fenced
Relays in the fill direction, both directions'  -449.9      -19,286
port registers fenced
Relays in the fill direction, fill direction's  -147.2      -147.2
port registers fenced (``cd93a44``)
=============================================== =========== ==========

With the commit queues and the write-back registers fenced too, the commit
groups' arbiters (``u_commit_xbar.g_group[2].u_group.select_q``) missed by
up to 450 ps, because their grant logic then reached a fenced register at
each end. The one endpoint that fails in the last row is
``u_thr_pipe0.req_ready``, from ``thr0_rsp_ready``.

The top's flow now buffers every port, as the slice's does, and drops the
rows on the die's south and north edges, whose outer rails the strap vias
could not reach (run 14's VSS maximum of 9.72% lay in the north row).

Hold at the input ports
-----------------------

After the tree, 5,297 endpoints missed hold at SS, and most of them were
input bits into the port registers:

================================= =========== ============
Start                             Endpoints   Worst (ps)
================================= =========== ============
``pbr0_data`` to ``pbr3_data``    2,048       -97.9
``thr0_req_data`` to ``thr7_...`` 2,048       -99.5
``thr*_req_mask``                 256         -98.2
``s_axi_wdata``                   32          -139.5
``u_axil_regs`` to itself         120         -150.5
fill crossbar to itself           112         -46.5
================================= =========== ============

A port's budget counts from the mean clock arrival, which the timer takes
with the early derate, and its register takes the clock with the late
derate, so with about 800 ps of insertion each input bit misses hold by
60 to 100 ps wherever its register stands (``pbr0_data[5]``: launch 751.1 ps,
capture 870.8 ps, -96.5 ps). The tree's stage now repairs hold on the port
paths alone before global routing (the paths from registers and slices are
set false for that one repair):

================================= =============== ================
After the tree (SS)               Before          After the port
                                                  repair
================================= =============== ================
Setup                             -180.6 ps       -179.7 ps
                                  (TNS -1,051)    (TNS -1,088)
Hold, SS                          -213.3 ps       -150.5 ps
                                  (TNS -305,490)  (TNS -13,019)
Hold, FF                          -140.1 ps       -110.4 ps
                                  (TNS -256,713)  (TNS -26,514)
Hold buffers added                0               8,061
================================= =============== ================

The slices' clock pins were reached at 253.6 to 261.2 ps early and 417.4 to
428.9 ps late in the tree's session.

Global route
------------

After the port hold repair the global route gave 180,921 cells (24.3% of the
rows, 11.3% SLVT). 13% of the die asks for more than detailed routing can
fill, up to 140% near (549.5, 74.1) um, the middle of the strip where the
crossbars meet, with no gcell edge short of tracks (1,128 in run 14). Setup
estimates were -341.8 ps (TNS -33,753 ps) on the first route and -428.9 ps
(TNS -133,054 ps) after slew repair; run 14's estimates were -450.5 ps
before a routed -316.5 ps. The worst endpoints are the first registers of
the event pipeline (``u_strip.u_slice_events.stage[0]``), which are free and
were not fenced with the event registers under the slices, and the commit
groups' arbiters.

Detailed route and repair
-------------------------

The first detailed route took 9 minutes (55 in run 14): 51,273 violations
after the first pass, 44 after the sixth, and 42 at its end, all but eight of
them at the slices' south pins between x = 556 and 637 um (16 spacing on M3,
9 rect-only and 6 off-grid on M6, 4 cut spacing), where the fill queues'
strips meet the pins ("more nets than tracks"). Run 14 ended at 705.

The repair on extracted wires then ran in rounds, each routed and kept only
when it helped:

============================ =========== ============ ========= ===========
Round (extracted, SS)        Setup (ps)  TNS (ps)     Hold (ps) Pins at or
                                                                over limits
============================ =========== ============ ========= ===========
Routed                       -199.0      -41,864      -139.5    3,180
1 (undone: 39 violations,    -200.0      -46,617      -29.1     52
10 open connections)
2 to 4                       -197.4      -46,887      -1.8      2,745
5                            -315.0      -55,008      -1.1      83
6 to 8                       -315.0      -55,191      +5.3      9
============================ =========== ============ ========= ===========

Round 5 took the pins at or over their limits from 2,745 to 83 and lost
118 ps of setup on the path
from a fill lane's pop register (``u_fill_xbar.g_column[1].g_port[3].pop_q``)
to the clock gate of the lane's head register (``clockgate$_188/ENA``, at
x = 548 um): two long wires in one cycle, 13 repeaters and 825 ps of data
delay. The last kept round left 16 router violations (the router's log;
``tools/logs/run15-top-route.txt``).

Final
-----

============================ ================================ ===============
Figure (flow's report,       Run 15 (``920e5d1``)             Run 14
extracted)                                                    (``9fb0f7f``)
============================ ================================ ===============
Setup, SS                    -315.1 ps (TNS -51,684 ps)       -316.5 ps (TNS
                                                              -120,333 ps)
Hold, SS and FF              +10.7 ps and +5.3 ps             -155.3 ps and
                                                              -114.6 ps
Cells                        188,493                          151,511
Rows used, SLVT              24.6%, 11.2%                     20.6%, 11.8%
Router violations            16                               705
============================ ================================ ===============

The crossbar lanes fenced at their columns (trial, outside the flow)
---------------------------------------------------------------------

The worst routed path runs through a fill lane whose registers had spread
along the strip: the head register of port 3's lane at column 1 stood
anywhere from x = 493 to 869 um (median 747 um), and the gate between its
pop register (544.6 um) and its clock gate (548.3 um) stood at 880.3 um. A
trial fenced every lane register of both crossbars at its column, in a
strip 38 to 51 um wide in the channel between the groups, with the logic
joined by vote. The vote took 5,076 to 9,629 cells into each column, and
placement fell to -309.3 ps (TNS -98,456 ps), led by the fill groups'
output registers (``u_fill_xbar.g_group[1].u_group.fill_data``), which now
stood a group's width from the columns that feed them. The trial was
stopped after placement and the flow keeps the lanes free.

Sign-off of the top
-------------------

The top's checks were run in two groups on this layout (configuration of
``920e5d1`` with ``signoff/pending`` as then), 3 and 2 jobs side by side;
DRC was left out, since at the top it needs hours (run 14: 612 windows, about
7 minutes a window and job).

================ ======================================================
Check            Result
================ ======================================================
structure        PASS, 7 of 7
equiv            PASS, 6 of 6
rtl              6 of 7 items; the seventh was the pending row, under
                 which nothing failed any more, and the row is removed
crossings        3 of 4 items, likewise
placement        PASS, 4 of 4
gatesim          PASS, 22 of 22 on the routed netlist
lvs              7 of 8 items, likewise (run 14's trace found 172 shorts)
antenna          N/A, the kit has no antenna rules
parasitics       PASS, 3 of 3
corners          PASS, 11 of 11
power            PASS, 3 of 3 (the instance table sums to 142.8 mW)
slack            FAIL, 27 of 36 items: setup -324.9 ps at SS in ``func``
                 (1,215 of 92,010 endpoints, the path of the flow's
                 worst), -39.6 ps at TT, outputs -13.5 ps (4 endpoints);
                 hold -15.0 ps at SS, -17.1 ps at TT and -25.1 ps at FF
                 (11, 83 and 2,027 endpoints, lane and scan paths by the
                 crossbars' column 1), and in ``shift`` -68.8 ps at SS to
                 -67.3 ps at FF from ``rst_n`` into the first register of
                 its synchronizer, whose hold the flow repairs in the
                 functional mode only
electrical       FAIL, 7 of 13 items: 18 pins over the 120 ps slew limit
                 at SS (worst 262.3 ps), 15 at TT and 11 at FF, in both
                 modes; the port buffers' item passes
clocks, sdc,     not ended when the work stopped: they waited behind the
constrained,     slack check's audit of its SS constraints, which had run
exceptions       for over an hour
grid             PASS, 7 of 7
ir               FAIL, 1 of 2 items: VSS 4.43% (31 mV) at a clock buffer
                 in the south band (442.8, 5.4) um; VDD passes (1.23% in
                 the drop analysis's log); run 14's VSS maximum of 9.72% in
                 the north edge row is gone with that row
macros           PASS, 7 of 7
routing          not ended when the work stopped (tracing its tiles)
================ ======================================================

Own checks on this layout and the sign-off run's parasitics:

============================== =========================== ================
Check                          Run 15                      Run 14
============================== =========================== ================
SLVT share                     11.23% (PASS)               11.81%
Hold buffers                   3.54% of cell area (PASS)   0.08%
Scan shift, 8 chains           142,248 flops (PASS)        135,668
Four-state after reset         none unknown (PASS)         none unknown
B0 exposure                    1.97% (FAIL, 1.5%)          8.59%
Flat insertion and skew, SS    1,043.7 and 267.9 ps (FAIL) 1,063.7 and
                                                           286.1 ps
Flat insertion and skew, FF    766.3 and 171.8 ps (FAIL)   786.8 and
                                                           190.9 ps
Slices' clock pins (flow,      443.0 to 458.6 ps early,    427.4 to 445.5,
extracted, SS)                 496.4 to 514.1 ps late      479.0 to 499.3
============================== =========================== ================

B0's exposure is 2,320 hold endpoints under 5 ps (2,315 of them at FF) and
1,388 data nets over 90 ps (at SS), of 188,501 instances. Flat timing was
not run: the project's script compares with each level's sign-off report,
and the top has no complete one.
