The slice without its edge rows, and its second whole sign-off run
===================================================================

Run 5 measured the slice's static IR drop at 3.32% on VDD and 1.54% on VSS,
against 1%, with the worst point on the north edge. The router's own grid
analysis of the routed slice of run 7, fed at the same 435 landings of the
top's M7 straps, gave 3.46% at the north edge and about 0.5% elsewhere. The
cause is the outermost rails: the south and north rows put a rail on the die
edge, where no via stack from the M5 straps fits inside the die, so each of
those rails was fed at its two ends only (2 stacks on the north VDD rail, 1
on the south VSS rail, against 31 on every other rail).

The floorplan now leaves the two edge rows out (commit ``b97174f``), which
costs 47.5 um\ :sup:`2` of rows. Run 9 rebuilt the slice from commit
``199c32a`` and the top to its clock tree, and ran a whole sign-off of the
slice (4 jobs, 81 minutes).

============================== =============== =================
Slice                          Run 5 (98e5705) Run 9 (199c32a)
============================== =============== =================
IR drop, VDD (sign-off)        3.32%           0.39% (2.7 mV)
Port-register skew             41.4 ps         22.8 ps
Setup slack, sign-off          +27.7 ps        +16.4 ps
Hold slack, sign-off           +8.7 ps         +10.9 ps (FF)
Power, workload                47.97 mW        48.53 mW
Cells, placed                  62,973          62,977
SLVT share                     14.4%           12.5%
Latest register clock (flow)   254 ps          256.2 ps
============================== =============== =================

The run ended with SIGNOFF FAIL: 24 checks passed. The ``ir`` and ``clocks``
checks failed only because their pending rows named misses that had gone,
and ``record`` because its row asked for the first recorded run, which this
run wrote. The one real miss is in ``electrical``::

  fail slew/func/SS: 2 pins over; worst macro_clock_buffer_2/A 0.173 ns
  (at most 0.12), macro_clock_buffer_3/A 0.1445 ns (at most 0.12)

The clock buffers of banks 2 and 3 stood by their banks, 144 um and 82 um
from the ``BUFx6f`` that drives their net, because the registers that feed
those banks hang on a leaf on the west side. The clock repairs do not touch
that wire. The buffer now stands by its driver and drives the long wire to
the bank (commit ``9b59e12``, run 10).

The B0 exposure script on run 9's sign-off parasitics counts 0 hold endpoints
under 5 ps and 45 data nets over 90 ps in either mode and corner, 0.07% of
62,981 instances against 1.5%. The first of the 45 is the clock net of bank
2's buffer above, at 173 ps.

The top was rebuilt on run 9's slice views. It placed at +59.1 ps with
120,941 cells (7.4% SLVT), and after its tree stood at -65.4 ps of setup,
on the ``cmt_ready`` inputs of slices 0, 1 and 7, and -130.5 ps of hold
before repair. The tree's session put the slices' clock pins at 417 to
425 ps.
