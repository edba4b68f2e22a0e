Slice port stages and the crossbar
==================================

The first placement of the top, with the port registers of run 2, met
740.7 ps at synthesis but missed it by 146 ps once placed, with 149,540
cells. The failing paths were the commit and fill handshakes that crossed
the strip in one cycle: a slice's commit valid reached the arbiter at the
other end, and the grant came back to the slice in the same cycle, over up
to 1.2 mm of wire.

A slice port stage was placed beside every slice (commit ``f16f52c``). It
holds two commit and two fill entries with registered readies, and registers
the acknowledgement lanes and the first event stage, so that no handshake
crosses the strip in one cycle. The commit arbiter reads only registered
grants and searches its slots in parallel, the fill priority is one-hot, and
the event counters are split into 8-bit segments with registered carries.

================================ ============ ============
Figure (placement, slow corner)  Before       After
================================ ============ ============
Worst setup slack                -146 ps      +17.5 ps
Total negative slack             not kept     0
Cells                            149,540      127,155
================================ ============ ============

The second placement was a trial build outside the flow's folder. In it the
placer pulled several slice port stages towards the middle of the strip,
away from their slices, so the result depended on the draw; run 4 repeats
the placement in the flow from a clean build. The build folders of both
runs were not kept, so no report lines are reproduced here.
