First layout of both levels from a clean build
==============================================

Both levels were built from commit ``98e5705`` in an empty build folder:
synthesis, floorplan, scan swap, power grid, placement, clock tree, and for
the slice global and detailed routing, its views and its GDS. Each stage ran
with 4 threads. The slice took about 18 minutes from its RTL to its views,
and the top about 10 minutes from its RTL to its clock tree.

The slice
---------

============================ ========== ========== ========== ============
Stage (slow corner)          Setup WNS  Hold slow  Hold fast  Cells
============================ ========== ========== ========== ============
Synthesis (estimate)         -106.5 ps  n/a        n/a        45,323
Placement                    +12.1 ps   n/a        n/a        55,693
Clock tree, repaired         -0.4 ps    +21.5 ps   +11.9 ps
Global route, repaired       +11.7 ps   +24.6 ps   +10.6 ps   62,951
Detailed route, extracted    +16.2 ps   +27.5 ps   +12.1 ps   62,973
============================ ========== ========== ========== ============

The router left no violation and no antenna fault. Utilization ends at 74.4%
and the SLVT share at 14.4%. The clock tree builder reports 181.7 to 199.8 ps
of latency, but the latest register clock pin of the routed slice sees the
clock at 254 ps with derates, against the 200 ps of the plan. Hold repair put
in 2,388 hold buffers, 3.05% of the cell area.

The top
-------

The top placed at +45.2 ps with 122,000 cells. After the clock tree, and the
sizing that follows it, setup is at +15.5 ps, and hold at -123 ps before any
hold repair. The tree's estimate puts each slice's clock pin at 438 to 447 ps
late (the trunk priced on M6).

The south band's demand was read from a global route of the placed top,
which is kept only for this measure. The worst cuts lie in the middle of the
strip, where both crossbars cross::

      x_um       M2 nets/free       M4 nets/free       M6 nets/free    all_pct
       750      1371/1731          1379/1620           999/1125          83.8%
       850      1339/1731          1434/1620           964/1125          83.5%

The router reported 191,702 gcell edges over the adjusted capacity, by
256,090 tracks in all, each with free tracks left (its message is kept in
``tools/logs/run04-top-congestion.txt``).

No gcell edge is short of free tracks, so the band's 77.8 um hold the
crossbars. The edges over the adjusted capacity eat into the quarter of each
layer that global routing keeps for the detailed router, mostly near the
slices' south pins around x = 700 um, and the band is kept at its height
until a detailed route of the top shows whether that reserve was needed.

Global routing then failed. The first global route put the trunk's legs on
M2 and M4, and the estimate on those routes gave each 170 to 200 um leg 100
to 180 ps (37 to 47 ps on M6)::

   27.3   31.4 ^ clock_trunk_0/Y (BUFx24_ASAP7_75t_SL)
   52.4   83.8 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_SL)
  112.4  196.2 ^ clock_trunk_2/Y (BUFx24_ASAP7_75t_SL)
  108.5  304.7 ^ clock_trunk_3/Y (BUFx24_ASAP7_75t_SL)
  134.1  438.8 ^ clock_trunk_4/Y (BUFx24_ASAP7_75t_SL)
  163.6  602.4 ^ clock_trunk_5/Y (BUFx24_ASAP7_75t_SL)

Each slice's clock pin then sat at 940 to 1,080 ps. Setup fell to -352 ps
and hold to -254 ps, and hold repair stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 15972 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Trial routes of the same database, each outside the flow's folder, showed
the cause. With unlimited capacity the router puts the trunk on M6. With the
real capacity it does not, whether the trunk keeps its wide rule or not, with
the router's layer request for the trunk, with no reserve on M6 and M7, and
with the trunk moved from 3 um under the slices to the middle of the south
band. M6 carries most of the crossbars' long wires, and the trunk gives way
to them. A detailed route of the trunk alone, before the other nets, is not
possible: the detailed router routed every net.

The same trial routes found that the detailed router could reach none of
the slices' 4,592 north pins, because the slice's abstract closed every
layer over the whole outline and 0.023 um beyond it. The abstract now keeps
the shapes within 2 um of its edges, and a trial route then reached every
pin (commit ``98e5705``).

=================================== ============ ==============
Top, slow corner                    Tree         First global
                                    estimate     route
=================================== ============ ==============
Clock at a slice pin                438-447 ps   940-1,080 ps
Setup WNS                           +15.5 ps     -352 ps
Hold WNS, before repair             -123 ps      -254 ps
=================================== ============ ==============

Next: reserve the trunk's M6 tracks by pre-routing the legs before global
routing, and measure them by extraction. Until then CI takes the top through
its clock tree only. Row R11 of the review table (the trunk's insertion
budget) stays open.
