The top's first detailed route, and the south band's placement
==============================================================

Run 8 took the top of run 7 (commit ``33d3894``, slice views of that build)
from its clock tree through global and detailed routing, with the flow of
commit ``693996a``: slew repair only on the global routes, and setup and hold
left to the repair on extracted wires. Each stage ran on 8 threads.

The trunk on extracted wires
----------------------------

The clock trunk's legs are wired on M6 at 0.16 um before global routing, so
they can be extracted before the rest is routed. Arrival at the trunk
buffers' outputs, slow corner, on the reloaded clock-tree database:

=========================== ========= ========= ========= =========
Trunk buffer                1         3         5         7
=========================== ========= ========= ========= =========
Placement estimate          101 ps    236 ps    378 ps    518 ps
Extracted legs              77 ps     165 ps    264 ps    367 ps
=========================== ========= ========= ========= =========

A 200 um stage takes 44 to 50 ps extracted and about 68 ps as estimated,
because a reloaded database prices the trunk at the default width of the
clock layer. The session that builds the tree prices it by its routing
layers, which is why the tree balanced well there and fell apart on the global
routes of run 6. On these figures the slices' clock pins sit near 430 ps, not
600 ps.

Global and detailed routing
---------------------------

The router's messages quoted below in words are kept in
``tools/logs/run08-top-route.txt``.

The global routes closed without an edge over capacity, but they warned of
the middle of the band: 10% of the die asked for more than detailed routing
can fill, up to 141% near (847.0, 77.5) um, with 156 gcell edges short of
free tracks, a case that the router rates as one that mostly closes.

Slew repair on the global routes added about 30,000 repeaters (150,981
cells). Detailed routing stopped after its first pass, in 8 minutes, with
797,047 violations left after no repair round, which the router judged a
layout that does not close, because 159,354 nets met in far more places than
rounds can part.

Of the 452,745 shorts, 316,000 are on M6, all in the south band, and most lie
between x = 500 and 900 um. The placer had drawn the slices' port stages and
both crossbars into the middle of the strip (the port stage of slice 0 has
its median at x = 534 um, slice 0 ends at 203 um), so every beat and line
crosses the middle twice, and M6, the band's only fast east-west layer, runs
out there. No repair ran on the extracted wires, because the router found the
route too far from closing.

Placing the band as the plan does
---------------------------------

Four placements on the floorplan of run 7 kept the south band's units in
regions for global placement: each slice's port stage under its slice, and
each crossbar group with its port stage under its pair of slices. Registers
join a region by name, and the logic within four cells of them by the
regions of its neighbours.

============================================ =========== ========== =========
Placement (setup at the slow corner)         WNS         Cells      SLVT
============================================ =========== ========== =========
No regions (run 7)                           +25.9 ps    120,795    7.3%
Registers only, regions kept as fences       -1,719 ps   198,053    50.3%
With logic, groups 250 um, columns 90 um     -305.0 ps   136,519    26.1%
With logic, groups 120 um, columns 90 um     -338.6 ps   129,996    25.5%
Lanes beside the group that pops them        -545.5 ps   138,617    33.6%
============================================ =========== ========== =========

With the regions kept, the detailed placer kept every repair buffer out of
them, and those landed in the north band. With the regions dropped after
global placement, the worst paths are all of one kind: a fill lane's head at
a column, through the group's arbitration, to the select of the group's
256-bit ``fill_data`` registers (799 endpoints below -20 ps, worst -320 ps
in the third placement)::

  u_fill_xbar.g_column[1].g_port[2].u_lane.head_data[268] (CLK)    0.0
  ... OR4x2, OR2x6, OA21x2, AO32x1, OR3x2, INVx6                  592.5
  ... five repeaters of the select, AO32x2, AO221x1                994.9
  u_fill_xbar.g_group[1].u_group.fill_data[29] (D)   slack      -305.0

The fill group decides from the lane's head and drives its whole register
with that decision in one cycle. That holds while the crossbar is packed in
the middle, as the placer packs it, but not over the 170 to 340 um that the
plan puts between a column and its groups. The top therefore needs an RTL
change in the crossbars before its band can be placed as planned: a
registered decision in each group (the lane's head decoded for the group's
slices when it is pushed, and the select taken from a register). RTL freeze
waits for it.

Open after this run
-------------------

- The top has no routed database, so no extracted timing, flat timing, B0
  exposure or whole sign-off run.
- The placement regions are not in the flow. The experiments ran outside the
  flow's build folder and are recorded here only.
