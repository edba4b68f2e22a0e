Fill and commit progress under bank traffic, and both levels again
==================================================================

Run 17 mended a liveness fault of the slice, gave the interface a bound for
a fill beat under traffic, and built both levels again from synthesis: the
slice on 4 threads and the top on 8 (RTL ``3be7ec9``, flow ``5d11a40``,
bench ``ad7a3a9``; the sign-off runs read commit ``44d7df0``).

Cause and mend
--------------

A fill line waits while a write buffer holds a line of its thread (an edit
made before the RELEASE that emptied the window), and a prepared commit does
the same. Such a buffer drained only at an edge at which no request read its
bank, so READs of that bank in every cycle held the fill ring and the commit
stream without bound: on the slice alone, 6 of 16 fill beats in 400 cycles
and no commit line (``make progress-probe``, run 16).

The order of a bank's sources is now: urgent drain, fill line that has
waited 4 cycles, drain of a buffer that holds up the fill ring's oldest line
or the prepared commit (a holding drain), commit stream read, request in S1,
other drain, fill line. Aged fill lines and holding drains also go ahead of
the commit stream, so that the bound does not rest on how fast commits
return their credits. The ring's oldest line is then written at most 8 edges
after it becomes the oldest, and a line beat at most 25 edges after its
transfer at the slice pins. The plan derives the block's bound from that: a
beat takes effect within 460 cycles of its transfer at the read port (7 beats
in front on its port's path, 3 heads ahead of each in the round-robin, and
the slice's intake of one beat in at most 9 cycles). Only the slice's share
is measured.

Tests
-----

================================ ==========================================
Check                            Result
================================ ==========================================
progress probe, fill case        RTL before the mend: 6 of 16 beats in 400
(READs of bank 0 in every cycle) cycles; mended: 16 beats in 32 cycles
progress probe, commit case      before: no commit line in 400 cycles;
                                 mended: the line within the first 20
progress probe, random case      20,000 cycles of random requests (READs of
(every line beat timed from the  bank 0 in 0 to 99% of cycles), fills and
slice pins to its bank write,    acknowledgements: before the mend a line
against 25 edges)                waited 192 cycles; mended, the longest
                                 wait is 12 to 14 cycles over eight seeds
                                 of about 4,700 lines
bench, hazards run: a COMMIT     mended RTL: at most 30 cycles at all ten
after a WRITE of its thread      phases; RTL before the mend: 35 (fails);
beside READs of the same bank,   mutant 98 made by hand: 35 (fails)
answered within 30 cycles, at
ten phases of the READ stream
================================ ==========================================

The probe runs in CI (``make progress-probe``), and its fill and commit cases
joined the slice's sign-off configuration as an extra bench. The top's port
stages leave a gap in a slice's request stream about every 8 cycles, so at
the top a held-up drain costs a few cycles, not a stall.

Two mutants of the new logic survive the slice's mutant check (98 and 106;
99 and 107 in CI): the holding drain's term for the prepared commit
inverted, and a request that takes a bank from an aged fill line. Made by
hand in the RTL, 98 fails the probe's commit case in the project's simulator
and in Verilator with registers starting at zero, and 106 fails the fill
case in both and also with random initial values. In sign-off's mutant runs
(the mutated Yosys model of the slice, random initial values) both cases
pass with the mutant on: the slice's request ready there falls in 6 of 54
cycles of the READ stream, and the buffer drains in those gaps. Why that
model's ready falls where the RTL's does not was not found. With random
initial values the commit case also passes on the RTL from before the mend,
so it depends on register contents that reset does not set; this weakness
of the probe is not mended.

The slice
---------

========================= ====================== ======================
Slice, flow's reports     Run 16                 Run 17
========================= ====================== ======================
Synthesis cells           45,806                 44,469
Cells                     65,734                 63,124
Setup, hold SS, hold FF   +0.6, +24.0, +12.0 ps  +2.4, +20.1, +10.2 ps
Latest register clock     238.0 ps               236.0 ps
SLVT                      15.8%                  20.1%
Router violations         0                      0
========================= ====================== ======================

Whole sign-off run (``runs/excerpts/hdr_slice_signoff_run17.txt``): SIGNOFF
PASS, 27 checks passed. Setup +14.8 ps (SS), hold +10.8 ps (FF), 46.30 mW
(SRAMs 35.17 mW), IR drop 0.39% (2.7 mV), mean clock latency 203.5 ps, port
skew 11.2 ps, gatesim, DRC and LVS passed; mutant survivors 9, 95, 98 and 106.

The top
-------

The top's RTL did not change and its synthesis (102,112 cells) was kept. Its
flow changed in two places: the tree stage's port repair gives ``rst_n`` and
``axi_rst_n`` the shift mode's earliest arrival (0 ps at the mean clock
arrival), which the functional SDC does not give them, and the hold target on
routed wires fell from 35 to 18 ps.

========================= ====================== ======================
Top, flow's reports       Run 16                 Run 17
========================= ====================== ======================
Placement cells           139,850                139,817
Clock tree, setup         -32.0 ps               -35.1 ps (TNS -110.6)
Clock tree, hold SS, FF   -168.1, -119.0 ps      -167.8, -110.2 ps
Reset pins' hold, tree    not repaired           ``axi_rst_n`` -14.5 to
                                                 +17.1 ps, ``rst_n`` -7.0
                                                 to +28.9 ps
Global route              180,144 cells; 12%     182,014 cells; 10% of
                          over, up to 141%       the die over, up to 142%
Setup estimate, routed    -203.8 ps              -293.4 ps (TNS -232,892)
First detailed route      38 minutes             45 minutes
Repair rounds             19, setup stuck at     9, setup stuck at -206
                          -260 ps                ps, hold to +18.1 ps
Final (extracted)         setup -259.9 ps, hold  setup -205.9 ps (TNS
                          +23.2 (SS), -7.7 (FF)  -87,894), hold +29.1 (SS),
                                                 +18.1 (FF)
Cells, rows used, SLVT    231,524, 26.8%, 7.9%   198,005, 25.2%, 9.9%
Router violations         43                     0
========================= ====================== ======================

The top's route stage was killed for memory (the machine's 47 GB shared
with the CI rehearsal and the slice's sign-off) in its third repair round.
It was resumed from its saved routed database (``5_2_droute.odb``, which
``flow/droute.tcl`` writes for that purpose) by the second half of the same
script, with the same threads and hooks; the repair rounds started again
from round 1.

The worst setup paths are still the commit crossbar's lanes and group
arbiters (a group's ``claim`` register into the next group's select through
the lane between them, about 350 um of wire in one cycle) and the fill
crossbar's group registers.

Sign-off
--------

The slice's whole run is above. The top's checks ran in four group runs
beside each other after the layout, since a whole top run does not fit the
time left. Passed: lock, size, design, structure, equiv (6 of 6), rtl (6 of
6), placement and crossings (3 of 3). Parasitics, levels, LVS, macros, grid,
slack, electrical, clocks, sdc, constrained, exceptions, corners and IR had not ended at the stop (power passed, 3 of 3; its total is written when the run ends). The power and IR run was started again on
feed points regenerated from run 17's grid (the top's outline shrank to
1,388.286 x 214.65 um, and its first start read run 16's points). The slack
check's STA reports, read as they stood:

============== ============== ============= ==================================
Mode, corner   Setup (ps)     Hold (ps)     Worst
============== ============== ============= ==================================
func, SS       -222.1         +5.0          commit group 1's ``claim[3]`` into
                                            its ``claim[2]``; then
                                            ``u_slice_pipe2.read_slot[3]``
                                            into a column-1 lane (-206.9)
func, TT       +37.4          -7.9          ``thr5_rsp_ready`` into a clock
                                            gate's enable
func, FF       +137.2         -20.4         ``thr5_req_data[14]`` into
                                            ``u_thr_pipe5.input_data[14]``
shift          not reported by the stop
============== ============== ============= ==================================

Slew at SS: 31 pins over 120 ps, the worst on the ``test_mode`` net into the
slices (283.5 ps at ``load_slew151724/A`` and ``u_slice4/test_mode``) and on
clock-gate subtrees (190 to 196 ps).

The top's power and IR drop with each slice copy at the slice's sign-off
power were measured on run 16's layout (46.44 mW a copy): 521.09 mW, of which
371.52 mW are the slices, and IR drop 2.42% on VDD (17 mV at ``u_slice2``) and
6.71% on VSS (47 mV at ``u_slice5``), against 2%
(``runs/excerpts/hdrcache_power_ir_run16.txt``). Every VSS node stands 27 to
47 mV above the feed points while VDD nodes drop 1 to 17 mV, with the same
feed points, straps and via counts on both nets; the cause is not found.

Own checks
----------

================================ ===================================
Check                            Run 17
================================ ===================================
SLVT share                       slice 20.15%, top 9.88% (PASS)
Hold buffers                     slice 4.77%, top 5.09% (PASS, the top
                                 over the 5% aim; run 16: 11.95%)
B0 exposure                      slice 0.06% (41 instances, PASS); top
                                 2.50% (3,793 hold endpoints under 5 ps
                                 at FF, down to -25.8 ps at
                                 ``u_thr_pipe5.input_data``, and 1,159
                                 nets over 90 ps at SS, of 198,013
                                 instances) (FAIL)
Scan shift                       slice 4 chains, 12,504 flops; top 8
                                 chains, 143,272 flops (PASS)
Four-state after reset           routed netlists, none unknown in 370
                                 cycles (PASS)
Flat insertion and skew          SS 1,073.0 and 255.7 ps, FF 774.9 and
                                 153.8 ps (FAIL; run 16: 1,113.5 and
                                 288.9 ps at SS)
Flat timing                      not run: no complete top sign-off
                                 report
================================ ===================================

The B0 exposure and the flat clock tree were measured on the parasitics of
the top's sign-off group run. Sign-off's parasitics put hold at FF 20 to 45
ps below the flow's extraction on the thread-port input registers; with the
18 ps target the routed repair left them under 0, where run 16's 35 ps target
left them above 5 ps at the cost of the hold-buffer limit.

The clean-clone CI run of ``ad7a3a9`` passed in 79 minutes, with the machine
shared with the top's route and the slice's sign-off. The top's first route
stage was killed for memory while both ran beside it.
