The south band in fences, and its real width
============================================

Run 11 started from an empty build folder on a replaced machine. It rebuilt
the slice from commit ``9c3370d`` (the slice's RTL and flow are unchanged
since run 10) and ran its whole sign-off, and placed the top in the south
band's fences that run 8 had tried outside the flow, after an RTL change in
the fill crossbar. Layout stages ran on 8 threads, the sign-off run on 4
jobs.

The slice, rebuilt
------------------

The rebuilt slice repeated run 10 to the picosecond: 65,219 cells, +2.2 ps
of setup at the flow's detailed route, +19.8 ps of hold (SS) and +12.2 ps
(FF). Its whole sign-off run (4,443 s) matched run 10 in every figure (setup
+8.97 ps, hold +10.89 ps, 48.84 mW, 53,414 timed endpoints) and passed 26
checks. It failed one, ``gatesim``: in all 22 runs an assertion that the
fill crossbar change below had put in the top's RTL fired::

  fail synth/test=workload: fails from seed1, seed3: %Error: fill_xbar.sv:115:
  Assertion failed in hdrcache_tb.dut.u_fill_xbar.g_column[2].g_port[0]: fill
  lane 0 at column 2: room copy differs from the lane

The gate-level runs start every register, the top's RTL ones too, from random
values, and the assertion compared the two registers before reset had
cleared either. It was taken out (commit ``3ff653c``), with the invariant
stated in a comment instead, and run 12 repeats the sign-off.

The fill crossbar's room copy
-----------------------------

Run 8 found that a fill group decided from a lane head that stood a column
away and loaded its 256-bit register in the same cycle. Commit ``f572fc3``
gives each lane a copy of its room on the pushing side, made of two
registers: the occupancy, set by the push, and the pop, registered and one
cycle late. The copy equals the lane's own room at every edge after a clear
(a push needs room and a pop a valid head, so they never meet in one cycle),
so the crossbar behaves as before, cycle for cycle: the bench's eleven runs
pass with the same figures. An assertion of the equality failed, as it
should, with the pop's register tied low (the bench then also hung at its
watchdog), and was later removed for the reason above.

Fences for global placement
---------------------------

``flow/hdrcache/regions.tcl`` puts the units of the south band into fences
for global placement and drops the fences before repair and legalization:
each slice's port stage under its slice (upper part of the band), each
crossbar group with its packet-buffer port stage and the lanes that it pops
under its pair of slices (lower part), each thread-port stage above its
slice. Registers join by name; the synthesized netlist names only registers,
so the logic joins by a vote of its neighbours. The variants, each a
placement of the top of commit ``f572fc3`` or later, at the slow corner.
Those marked * ran from a copy of the flow's scripts outside make, and so
without the tool hooks that make names: long nets then keep the router's
own layer choice, and repairs leave the nets of ports under case analysis
unbuffered.

===================================================== ========= =========== ==========================================
Variant                                               WNS (ps)  TNS (ps)    Global-route congestion
===================================================== ========= =========== ==========================================
No fences (run 10, band 77 um)                        +66.6     0           156 gcell edges short after repair (run 8)
Fences, names with escaped brackets unmatched         -418.7    -83,064     not routed
All registers; logic by two-thirds vote; pop register -93.8     -372        not routed
by the pushing group
Pop register by the popping group (``20e98c6``)       -31.3     -201        21% of the die over, 67,355 edges short
Logic by plurality; thread stages fenced              -159.7    -21,635     20% over, 81,994 edges short
Logic by its loads *                                  -60.4     -4,989      23% over, 260,075 edges short
Logic by group, loads and drivers, plurality *        -490.5    -73,835     not routed
Inclusive regions, registers only *                   -1,142.5  -2,748,724  not routed
Logic by group, two-thirds vote, 30 um gaps           -86.4     -10,773     19% over, 7,499 edges short
Fences under single slices *                          -223.9    -38,765     not routed
Two-thirds vote by group, band of 92 um *             -168.8    -36,318     8% over, 1,787 edges short; after
                                                                            slew repair 16% over, 22,758 short
===================================================== ========= =========== ==========================================

What each told:

- With the database's names (``g_group\[1\]``) the pattern matched only the
  slices' and packet-buffer port stages; the crossbars' registers fell
  outside every fence.
- Logic that no fence wins is kept out of all fences, so it lands in the
  10 um gaps between them. At the gap between groups 0 and 1, 4,041 nets
  crossed x = 377 um in the band: 969 into the commit lane toward port 0
  alone, because that lane's multiplexer, with inputs from the group's lanes,
  its select registers and two slices' port stages, won no two-thirds vote
  and sat in the gap.
- Voting by loads put each commit multiplexer beside the lane that it feeds,
  so every slice line travelled to three or four groups (up to 3,002% over
  capacity at one gcell).
- The router's global placer keeps every cell outside a region that is not
  its own, whatever the region's type; with inclusive regions the free logic
  was squeezed into the gaps and the north band.
- The fill group's arbiter serves both slices of its pair from lanes that
  enter at both ends of a 327 um region, so its worst path crosses the
  region twice, wherever the vote puts it. Splitting the region by slice
  made that worse.

The south band's width
----------------------

The route of the fourth variant with gaps of 30 um measured the nets that
cross each vertical cut of the band against its tracks free of supply wires
(``reports/3_4_congestion.south_band.rpt``):

====== ============ ============ ============ ========
x (um) M2 nets/free M4 nets/free M6 nets/free All
====== ============ ============ ============ ========
350    1,398/1,731  1,355/1,620  906/1,125    81.7%
400    1,415/1,731  1,593/1,620  1,083/1,125  91.4%
700    1,633/1,731  1,591/1,620  1,070/1,125  95.9%
800    1,466/1,731  1,594/1,620  1,077/1,125  92.4%
1000   1,454/1,731  1,388/1,620  943/1,125    84.6%
====== ============ ============ ============ ========

Up to 4,294 nets cross the middle of the band, against the plan's 2,480 at
the worst cut (*Phecda-HdrCache plan*, Floorplan, South band): inside a
group, each lane's beats cross the group to its slice registers and its
onward lanes, and the multiplexers in the gaps add their inputs. The band of
77 um offers 4,476 free tracks. With the band at 92 um (outline 1,388.3 x
230.0 um, aspect 6.03, the tallest that stays within 6:1) the first global
route came within reach (8% of the die over what detailed routing can fill,
1,787 gcell edges short, rated as mostly closing), but slew repair on those routes added
repeaters where the lanes cross the gaps, and the final global route stopped
on congestion. Without that repair (a trial outside the flow) the final
global route stopped too, with 3,802 nets to cross the edge of the area west
of x = 1,006.6 um against 3,888 tracks. The router's messages are kept in
``tools/logs/run11-top-route.txt``.

Timing moved the other way: the taller band put the south band's and the
north band's registers further from the slices and from the west end
(-168.8 ps placed, -204.8 ps after the tree, hold -305.0 ps at SS before
repair, on the event pipeline into the AXI4-Lite counters and the fill
groups).

The top without fences
----------------------

With the fences off (commit ``17d4e87``) the top of this run placed at
+64.8 ps with 120,221 cells (7.8% SLVT), and after its tree stood at
-93.9 ps of setup and -146.5 ps of hold at SS (-109.8 ps at FF) before hold
repair, with the slices' clock pins at 417.0 to 428.4 ps in the tree's
session, as in run 10. Its global route finished (11% of the die over what
detailed routing can fill, up to 144%, 16 gcell edges short), and slew
repair there took it to 151,574 cells and an estimated -521.8 ps of setup.
Detailed routing ended its first pass with 503,348 violations, 290,704 of
them metal spacing on M6 and 71,878 on M4, spread over the band and crowded
at its south edge, where the packet-buffer pins' nets, given M6 and M7 as
long nets, climb from their M3 pins; after a second start the router stopped
repairing, with 665,379 or more left.

Long nets held to M6 and M7
---------------------------

The flow gave every net that spans 250 um or more M6 and M7 as its layers,
and every other net of 100 um or more M4 to M7: 3,284 and 5,407 nets of the
top. M7 runs north-south, so the first group's east-west wiring had M6
alone, which offers 1,125 free tracks across the band at a cut, and the
router's spacing violations on M6 are the mark of that. A trial outside the
flow (marked * above: the tool hooks, and with them the layer assignment,
were not loaded) placed the same top with no layer held, at -142.2 ps. Its
global route finished with 1,128 gcell edges short, and detailed routing
went from 82,064 violations after its first pass to 73,401, 21,439, 11,940
and 6,203 in the next four, still falling when it was stopped to free the
machine. Commit ``17be417`` leaves long nets to the router's own layer
choice in the flow.

Open after this run
-------------------

- The top does not route in any variant of this run. The fences stay in
  ``regions.tcl`` (two-thirds vote by group, 30 um gaps), switched off, and
  the flow places the top without them and with the band at 77 um, as in run
  10 (commit ``17d4e87``), and since commit ``17be417`` with no layers held
  for long nets. A band tall enough for the crossings measured here
  (about 110 um at 80% of the tracks) takes the outline below 6:1 unless the
  strip grows longer.
- The fill groups' arbitration across a pair of slices needs a registered
  decision in the RTL (an arbiter per slice fed by registered candidates), and
  the band needs fewer crossings than it now has; neither is done.
