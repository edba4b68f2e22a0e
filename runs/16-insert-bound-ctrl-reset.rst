INSERT growth bound, CTRL across a core reset, and both levels again
===================================================================

Run 16 mended two design faults, one in each level, and built both levels
again from synthesis on a replaced machine, with the slice on 4 threads and
the top on 8 (layout commit ``0d04f2f``; RTL ``7b8796a``, bench
``60dee4b``).

Causes and mends
----------------

INSERT was refused only where ``head_end + tail_count + n`` passed the
window's end, so a short header could grow by up to 224 bytes. A header
filled with head start 26 and tail start 55 took six 32-byte INSERTs, and its
COMMIT wrote 8 lines from ``tail_line - 7``, 192 bytes in front of the
packet, where the packet buffer keeps 64 free. Each thread now keeps a line
limit from its fill (``growth_limit``, the boundary line plus 3), and an
INSERT whose last byte would reach it gets BAD_ARG, which is
``head_end + n <= tail start + 64``. The reference model judges INSERT by the
same bound.

A core reset alone loaded 0xFF into the core's copy of CTRL, and the strip's
configuration registers were forced to all ones beside their reset
registers, so a slice disabled in CTRL took requests at edges 9 to 14 after
the reset. The core's copy now loads CTRL during a core reset while the AXI
domain is out of reset (0xFF while both are in reset), and the
configuration registers carry it without a reset. The four-state check still
finds no control output unknown after both resets (370 cycles, RTL).

============================= ============ ============ ===========
Synthesis                     Run 15       Run 16       Change
============================= ============ ============ ===========
Slice cells                   45,319       45,806       +487
Top cells                     101,894      102,112      +218
Top, sign-off size check      101,042      see below
============================= ============ ============ ===========

Tests
-----

The bench gained three checks, each seen to fail on the RTL before the
mends (``7664a7a``):

============================== =============================================
Check                          On the RTL before the mends
============================== =============================================
commits run: INSERT headroom   ``INSERT 3 of 6 (32 bytes at offset 119)
on every slice, boundary       answered status 0, expected 2``; the commit
lines 0 to 5                   wrote 8 lines from ``tail_line - 7``, byte 26
                               of the first 192 bytes in front of the packet
every run: no write-back byte  7 of the 11 runs fail, with bytes 65 to 96
over 64 bytes in front of its  bytes in front of a packet
packet
reset_core run: CTRL 0x00 and  ``slice 0 is disabled in CTRL but thr0
0x5A across core resets of 2,  accepted a request`` at edge 2097, 9 edges
7 and 12 cycles                after a 2-cycle reset
============================== =============================================

The workload run now measures the commit rate over commit lengths of 1 to 8
lines, each slice in turn with every write-back port ready and 30 COMMITs
offered at once, over two whole rounds of the 8 response credits. The
figure is the slowest:

============ ===== ===== ===== =============
Lines        1     2     3     4 to 8
============ ===== ===== ===== =============
Lines/cycle  0.400 0.615 0.857 1.000
============ ===== ===== ===== =============

so ``bench_commit_lines_per_cycle`` is 0.400 against the goal of 1.0. A
COMMIT holds one of the port's 8 response credits until its response leaves,
and short commits cannot keep one line in every cycle with 8 in flight. The
bench reports the figure and does not fail on it.

A probe on the slice alone (``tests/progress_tb.sv``, ``make
progress-probe``) found that a fill line and a commit stream can wait
without bound: after a WRITE to line 0 of a thread and its RELEASE or
COMMIT, READs of bank 0 by another thread in every cycle took 6 of 16 fill
beats in 400 cycles and let no commit line out. Both go on within 50 cycles
once the READs stop. The probe fails on the current RTL and stays as a
listed miss, so the interface gives no bound for a fill beat under traffic.

The slice
---------

========================= ====================== ======================
Slice, flow's reports     Run 14                 Run 16
========================= ====================== ======================
Cells                     65,219                 65,734
Outline                   158.5 x 123.9 um       158.976 x 124.2 um
Setup, hold SS, hold FF   +2.2, +19.8, +10.9 ps  +0.6, +24.0, +12.0 ps
Latest register clock     244.3 ps               238.0 ps
SLVT                      22.06%                 15.8%
Router violations         0                      0
========================= ====================== ======================

The first whole sign-off run of this slice failed on two SRAM clock pins
(``u_bank2.u_ram/clk`` 193.1 ps and ``u_bank1.u_ram/clk`` 125.8 ps at SS,
against 120 ps). The tree stage puts each SRAM's clock buffer beside its
leaf's parent driver, and those wires ran 157.5 and 107.1 um. A new stage
after the detailed route (``flow/hdr_slice/eco.tcl``, ``5_3_eco``) splits
every SRAM clock wire over 60 um with a buffer at its middle (three of four),
legalizes the buffers among the fillers and routes the changed nets again:
362 violations after the first pass, none at the end. The same run's
gate-level builds (gatesim and the power check's activity run) passed their
60-minute time-outs while the top's detailed route and the CI run shared the
machine, so power, IR drop and gatesim had no result; the slice's
configuration now doubles every time-out.

The top's layout was built against the slice's views from before the ECO.
The ECO moved no pin, and changed only M5 and M6 obstructions inside the
slice near its north edge and the SRAMs' clock arrival.

The top
-------

========================= ====================== ======================
Top, flow's reports       Run 15                 Run 16
========================= ====================== ======================
Placement                 -147.2 ps              +9.4 ps (after repair;
                                                 -238.8 ps before)
Clock tree, setup         -179.7 ps              -32.0 ps (TNS -134.6)
Clock tree, hold SS, FF   -150.5, -110.4 ps      -168.1, -119.0 ps
Hold buffers in the tree  8,061                  8,099 (reset pins too)
Global route              180,921 cells; 13%     180,144 cells; 12%
                          over, up to 140%,      over, up to 141%, 794
                          no edge short          edges short
Setup estimate, routed    -428.9 ps              -203.8 ps
========================= ====================== ======================

The tree stage now repairs the reset pins' hold together with the other
input ports (run 15's shift mode missed by -68.8 ps from ``rst_n``), and
the repair on routed wires aims at 35 ps of hold (run 15's sign-off gave
-25.1 ps at FF where the flow's extraction gave +5.3 ps).

The repair on routed wires ran 19 rounds in 50 minutes. Setup stayed at
-260 ps from round 2, while hold and the pins at their limits were mended:

============================ ==================================
Route and repair             Result
============================ ==================================
First detailed route         38 minutes, 2,839 violations after
                             the first pass, 140 after the
                             tenth (run 15: 9 minutes, 42)
Repair rounds                19, ending "short of the target
                             (setup, hold, limits), since they
                             mend nothing more"
Final (flow's report,        setup -259.9 ps (TNS -75,319 ps),
extracted)                   hold +23.2 ps (SS), -7.7 ps (FF)
Cells, rows used, SLVT       231,524, 26.8%, 7.9%
Router violations            43
============================ ==================================

The tree stage's repair of the reset pins' hold did not reach ``rst_n``:
the functional SDC gives the reset pins no input delay, so with their false
path lifted that repair still timed nothing from them, and the shift mode
still misses by -66.3 ps into ``u_core_reset.stage1``.

The 35 ps hold target added about 43,000 cells to the routed top, and the
hold buffers came to 11.95% of the cell area, over the 7% limit (run 15 with
10 ps: 3.54%). B0's exposure fell to 0.57% (run 15: 1.97%). The cause of
run 15's 30 ps gap between the flow's and sign-off's FF hold is still not
found, and a lower target needs it first.

Sign-off
--------

The slice's first whole run (before the ECO) ended with SIGNOFF FAIL:
electrical (the two SRAM clock pins), and gatesim, power and IR drop, whose
gate-level builds passed their 60-minute time-outs; the other 23 checks
passed. Its second whole run, on the layout after the ECO (``0d04f2f``):

================ ======================================================
Check            Slice, second whole run
================ ======================================================
passed           lock, placement, size, grid, structure, design,
                 crossings, LVS, macros, equiv, electrical (13 of 13),
                 parasitics, rtl, slack (36 of 36: setup +12.1 ps at SS,
                 hold +10.3 ps at FF), corners, clocks, sdc, routing,
                 bench, coverage, DRC, mutants (survivors 9 and 95),
                 gatesim (22 of 22), power (46.44 mW, SRAMs 35.19 mW),
                 IR drop (0.39%, 2.7 mV)
verdict          SIGNOFF PASS, 27 checks passed
                 (``runs/excerpts/hdr_slice_signoff_run16.txt``)
================ ======================================================

The top's checks ran in three group runs beside the slice's, since a whole
top run does not fit the time left. Passed: lock, design, size, structure,
equiv (6 of 6), rtl (6 of 6) and placement. Slack, electrical, clocks, sdc,
constrained and exceptions had not ended at the stop (the slack check's
audit), nor macros, grid, parasitics, corners, crossings and LVS. The slack
check's STA reports, read as they stand:

============== ============== ============= ==================================
Mode, corner   Setup (ps)     Hold (ps)     Worst
============== ============== ============= ==================================
func, SS       -288.2         +20.2         commit group 1's ``claim[2]`` into
                                            group 2's ``select_copy[41]``
func, TT       -21.7          +5.6
func, FF       +124.5         -17.8         ``scan_in[6]`` into
                                            ``u_axi_reset.stage1``; lane and
                                            port paths to -8.3
shift, SS      +7,429         -66.3         ``rst_n`` into
                                            ``u_core_reset.stage1``
shift, FF      +7,657         -57.7         the same
============== ============== ============= ==================================

Slew: 18 pins over 120 ps at SS (worst 193.0 ps at ``load_slew217201/A``,
then clock-trunk buffers at 137 to 151 ps) and 16 at FF.

The top's first power run gave each slice copy 0.0 W: the slice's Liberty
view carries no power, and the sign-off command counts a hardened block only
by that view and power.macro_mw. The configuration now adds 48.84 mW (the
slice's sign-off power in the bench's workload, run 14) to each copy. With
it the power check passed, 3 of 3, but its instance table still gives each
slice 0.0 W and sums to 149.6 mW, so it is not shown that the added power
reaches the total or the IR currents. The IR check had not ended at the
stop.

Own checks
----------

================================ ===================================
Check                            Run 16
================================ ===================================
SLVT share                       slice 15.79%, top 7.93% (PASS)
Hold buffers                     slice 5.30% (PASS, over the 5% aim),
                                 top 11.95% (FAIL, 7%)
B0 exposure                      slice 0.10% (68 nets), top 0.57%
                                 (139 hold endpoints under 5 ps and
                                 1,173 nets over 90 ps, of 231,532
                                 instances) (PASS)
Scan shift                       slice 4 chains, 12,504 flops; top 8
                                 chains, 143,272 flops (PASS)
Four-state after reset           RTL and routed netlists, none
                                 unknown in 370 cycles (PASS)
Flat insertion and skew          SS 1,113.5 and 288.9 ps, FF 815.4
                                 and 187.9 ps (FAIL; run 15: 1,043.7
                                 and 267.9 ps at SS)
Flat timing                      not run: no complete top sign-off
                                 report
Progress under bank traffic      FAIL (a listed miss, see Tests)
================================ ===================================

The top's B0 exposure and flat clock tree were measured on the parasitics of
the top's sign-off group runs, since no whole top run exists. The clean-clone
CI run of ``0d04f2f`` passed in 88 minutes, with the machine shared with the
sign-off runs; in its mutant check the equivalence step for survivors was
killed for memory, which the check notes and passes.
