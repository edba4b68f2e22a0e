The top routed to GDS, and its first whole sign-off run
=======================================================

Run 14 built both levels from a clean build folder on a replaced machine,
from commit ``9fb0f7f`` (the flow of run 13, ``17be417``, with one more
database saved after detailed routing), on 4 threads for the slice and 8 for
the top. Every stage repeated run 13's figures up to the top's global route
(same cells, same slack), so the route below is the end of the route that
run 13 stopped.

The slice
---------

The slice came out as in runs 10, 11 and 13: 65,219 cells, no router
violation, views written one corner a session. Its whole sign-off run on
this layout is given below with the top's.

The top's route
---------------

=================================== ==========================================
Stage                               Result
=================================== ==========================================
Placement                           -142.2 ps (TNS -1,861.6 ps), 120,280
                                    cells, 13.5% SLVT, 18.7% of the rows
Clock tree                          setup -199.9 ps, hold -147.1 ps (SS) and
                                    -101.9 ps (FF); slices' clock pins at
                                    416.7 to 426.5 ps in the tree's session
Global route, after slew repair     151,511 cells; 11% of the die over what
                                    detailed routing fills, up to 145% near
                                    (706.8, 77.5) um, 1,128 gcell edges
                                    short; estimates: setup -450.5 ps (TNS
                                    -227,728.5 ps), hold -191.0 ps (SS),
                                    -133.6 ps (FF)
Detailed route, first call          55 minutes, 9 rounds: 82,294 violations
                                    after the first pass, 1,066 at the end
                                    (408 end-of-line keep-out, 205
                                    end-of-line spacing, 175 dead ends, 169
                                    shorts, 3 opens among them)
Detailed route, further calls       705 violations, after which the count no
                                    longer fell ("738 to 737 in 16 passes");
                                    the worst places are the packet-buffer
                                    pins near x = 727 to 733 um at the south
                                    edge ("more nets than tracks") and
                                    x = 790 um under slice 4
Repair on extracted wires           one round, undone by the router: it put
                                    setup at -319.9 ps (TNS -120,130 ps) and
                                    hold at -149.0 ps, left 2,393 pins at or
                                    over their slew or load limits, and
                                    brought 905 routing violations and 440
                                    open connections
Final, extracted (flow's report)    setup -316.5 ps (TNS -120,332.9 ps), hold
                                    -155.3 ps (SS) and -114.6 ps (FF),
                                    151,511 cells, 11.8% SLVT, 20.6% of the
                                    rows, 705 routing violations
=================================== ==========================================

The layout was written to DEF, netlist and GDS (1,213 cells with the
slice's GDS merged) and its picture is ``doc/images/hdrcache_routed.png``.

Hold at the top
---------------

A session on the final database with its extracted parasitics, at SS,
found 3,791 endpoints under 0 ps of hold slack. Most are input ports into
the port stages whose registers take the clock late: each thread port's
``req_data`` (256 endpoints a port, -46.4 to -102.8 ps) and ``req_mask``,
``pbr1_data`` and ``pbr2_data`` (256 and 157, to -113.3 ps), and
``s_axi_wdata`` into the AXI4-Lite registers (-142.9 ps); the rest are
between top registers (the AXI4-Lite registers' own scan and data paths to
-155.3 ps, the commit crossbar, the port stages).

A hold and slew ECO on the routed database (``repair_design`` and
``repair_timing -hold`` with the flow's 10 ps margin at both corners, on
extracted wires, outside the flow) inserted 17,684 hold buffers and stopped
at the buffer cap (10% of the cells, RSZ-0060) before routing them. Hold at
the top therefore needs the clock at the port stages and the AXI4-Lite
registers brought nearer the ports' budget, not buffers alone.

The port stages fenced (trial, outside the flow)
------------------------------------------------

The worst setup paths at placement and global route run between a port stage
and what it serves: the placer draws the slices' port stages
(``u_slice_pipe<i>``) and the packet-buffer stages (``u_pb_pipe<g>``) toward
the crossbars in the middle of the strip, up to 500 um from their slices or
pins (``u_slice_pipe7``'s fill registers at x = 735 to 811 um for slice 7 at
1,224.7 um, ``u_pb_pipe3`` at 684 um for pins at 1,135 to 1,183 um), and the
first register of the event and configuration pipelines of the strip with
them (``u_slice_pipe7.evt_drop`` at 204 um). Two trials fenced the port
stages alone, in thin strips beside what they serve, and left the crossbars
and the rest free:

=============================== ============== =============== ==============
Figure                          Free (run 14)  Registers       Registers and
                                               fenced, 10 um   their logic,
                                                               14 um
=============================== ============== =============== ==============
Setup after placement           -142.2 ps      -102.2 ps       -136.5 ps
TNS after placement             -1,862 ps      -3,820 ps       -1,679 ps
Cells after placement           120,280        138,220         134,870
SLVT share                      13.5%          24.3%           24.5%
Setup after the tree            -199.9 ps      not run         -195.2 ps
                                                               (TNS -15,290)
First global route, estimate    -226.1 ps      not run         -319.7 ps
                                (TNS -60,596)                  (TNS -350,628)
Gcell edges short, first route  0              not run         14,692 (up to
                                                               399% near
                                                               (1,042, 198) um)
=============================== ============== =============== ==============

With the registers alone fenced, the thread-port stages' logic could not
enter the north band, which the fences fill, and their paths failed there.
With their logic joined by vote, the north band's fences overflowed the
global route at up to 399%, and the long wires moved to the crossbars' side
of the port stages (worst: a fill lane's head at column 0, -319.7 ps). The
trial was stopped in global routing and the flow keeps the port stages
free. The strip is 18.7% used at placement: what limits it is the band's
tracks and the distance between the crossbars and the ends of the strip,
which needs a register stage more on each side of the crossbars (a second
port stage by the crossbar, so that one register stands by each end of the
long wire), an RTL change.

Sign-off of the slice
---------------------

The slice's whole sign-off run on this layout (configuration of commit
``9fb0f7f``, 4 jobs, 4,692 s beside the top's layout runs) ended with
SIGNOFF PASS, 27 checks passed, with run 12's figures: setup +8.97 ps, hold
+10.89 ps, 48.84 mW, 53,414 timed endpoints. The project's B0 check on its
parasitics found 0.07% (43 of 65,223 instances) against 1.5%.

Sign-off of the top
-------------------

The top's whole run (configuration of ``57e4679``, 2 jobs, beside the
slice's run and CI) did not end: it was killed for memory 77 minutes in,
while its DRC check, which had cut the GDS into 612 windows, had finished
11 of them. Before that it had passed lock, size, design, placement, grid,
macros and bench (14 of 14), and six checks had stopped with an error: the
netlist that the command writes from the DEF held a net and a cell both
named ``clock_trunk_0`` (the trunk's nets bore their buffers' names), which
Verilog does not allow. Commit ``57e4679`` renames such nets in the final
stage; the top's final stage was run again on the same routed database
(21 nets renamed, the same geometry and timing) and the checks that had not
ended were run again in groups on that layout:

================ ======================================================
Check            Result
================ ======================================================
equiv            PASS, 6 of 6
structure        FAIL on ten unread AXI4-Lite inputs and four constant
                 responses, which the interface specifies; PASS 7 of 7
                 once they were listed with their reason (``d2b6d57``)
rtl              FAIL: 340 of 36,638 registers unmatched, behind 128
                 loops that the command's reader finds in the commit
                 groups' RTL
crossings        FAIL: the raw resets reach the first registers after
                 their synchronizers in functional mode, through a
                 consensus term of the synthesized bypass (an OA222 that
                 takes ``rst_n`` on two inputs); and the shift mode's
                 crossing entry matched nothing
power            PASS, 3 of 3 (124 mW at the workload, as the drop analysis read it)
gatesim          PASS, 22 of 22 on the routed netlist
ir               not judged: the group run was killed for memory after the
                 drop analysis had written its logs, which give VDD 1.30%
                 (9.1 mV) and VSS 9.72% (68.1 mV) at 124 mW; the VSS
                 maximum lies in the top row at the die's north edge
                 (y = 214.92 um), whose outer rail the strap vias do not
                 reach, as in the slice before its edge rows were left
                 empty
placement, grid, PASS (4 of 4, 7 of 7, 7 of 7)
macros
parasitics       PASS, 3 of 3
corners          PASS, 11 of 11
lvs              FAIL: the trace finds 172 shorts (``pbr2_data[15]`` to
                 ``pbw1_data[240]`` and others), where detailed routing
                 left its violations
slack            FAIL: setup -373.2 ps at SS in ``func`` (1,655 of 78,731
                 endpoints; ``pbr3_valid`` into ``u_pb_pipe3``), -148.2
                 ps at TT, -17.7 ps at FF; outputs -163.0 ps; hold
                 -159.0 ps at SS, -131.3 ps at TT and -117.5 ps at FF
                 (4,465, 5,725 and 7,399 endpoints), the same in
                 ``shift``
electrical       FAIL: 807 pins over the 120 ps slew limit at SS (worst
                 367 ps, into ``u_slice_pipe5``), and 2,896 ports that
                 meet logic with no buffer between (the top's flow buffers
                 no port)
routing, clocks, not ended: the routing check was still tracing the tiles
sdc,             at the packet-buffer pins after 80 minutes; the others
constrained,     wait for it in the same run
exceptions
drc              not run to its end (see above)
coverage,        not in these groups; both passed on this RTL in the CI
mutants          of ``d2b6d57``
================ ======================================================

The RTL fixes of commit ``8bc876e`` (the commit groups' result vectors
rotated as wholes, and the bypass built from an instantiated AND cell) were
checked on a top of that RTL placed and given its tree by the flow (not
routed; setup -200.0 ps at placement, -255.8 ps after the tree, a first
detailed-route pass of 331,321 violations, after which the route was
stopped): on its netlist the command's rtl (6 of 6), crossings (3 of 3, with
the shift mode's entry removed), structure (7 of 7) and equiv (6 of 6)
checks pass. The eleven bench runs pass on that RTL, and a loop search (Yosys's
scc) on the whole RTL of the top finds none, where it found the commit
groups' 8 before.

The project's own checks on the routed top
------------------------------------------

=============================== ==================================== ======
Check                           Result                               Limit
=============================== ==================================== ======
SLVT share                      11.81% of 151,511 cells              25%
Hold buffers                    0.08% of cell area                   7%
Scan shift, routed netlists     8 chains, 135,668 flops, all shift   all
Four-state after reset          no control output unknown (RTL,      none
                                synthesized and routed netlists)
B0 exposure                     8.59% (13,015 instances)             1.5%
Flat clock tree, SS             insertion 1,063.7 ps, skew 286.1 ps  650,
                                                                     120
Flat clock tree, FF             insertion 786.8 ps, skew 190.9 ps    650,
                                                                     120
Clock at the slices' pins, SS   427.4 to 445.5 ps early, 479.0 to    450
                                499.3 ps late (derated)
Flat timing                     not run: the script compares with    >= 0
                                each level's sign-off report, and
                                the top has no complete one
IR-drop shares                  not run: the top's ir check did not    1%, 2%
                                end, so its report has no drop
=============================== ==================================== ======

The flat clock figures come from the command's parasitics of both levels:
at SS the slices' registers take the clock at 777.7 to 845.0 ps and the
top's at 830.6 to 1,063.7 ps, the latest behind the AXI4-Lite clock gate
and the register file's own gates.

Open after this run
-------------------

- The port stages' second register (an RTL change), then the top's layout
  again, with the port stages' clock brought earlier for hold.
- A whole sign-off run of the top that ends, on a machine with the memory
  for its DRC check beside nothing else.
