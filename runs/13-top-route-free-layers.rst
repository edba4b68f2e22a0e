The top routed with long nets left to the router
================================================

Run 13 built commit ``17be417`` (the tree of ``e3f8f9c``) in the flow, on 8
threads for the top and 4 for the slice. The slice was built again because
the top's settings, which its floorplan reads, had changed; it came out the
same as in runs 10 and 11 (65,219 cells, +2.2 ps of setup and +19.8 ps of
hold at SS in the flow's report), so run 12's sign-off stands for it.

The top, with no layers held for long nets and no fences:

=============================== =============================================
Stage                           Result
=============================== =============================================
Placement                       -142.2 ps (TNS -1,862 ps), 120,280 cells,
                                13.5% SLVT
Clock tree                      setup -199.9 ps, hold -147.1 ps (SS) and
                                -101.9 ps (FF) before hold repair; slices'
                                clock pins at 416.7 to 426.5 ps in the tree's
                                session
Global route, after slew repair 151,511 cells; 11% of the die over what
                                detailed routing fills, up to 145%, 1,128
                                gcell edges short; estimates: setup -450.5 ps,
                                hold -191.0 ps (SS)
Detailed route, violations      82,294 after the first pass, then 73,723,
after each pass                 21,104, 12,220, 6,573, 2,007, 1,606
                                and 1,449 after the eighth
=============================== =============================================

The route went the way of run 11's trial outside the flow and was still
falling when the session's time ran out; it was stopped there, before the
repair on extracted wires that follows it in the stage, so there is no
routed database, no extraction and no timing of routed wires yet. The
router also reported that long searches found no way past fixed metal for
some pins (its message is in ``tools/logs/run13-top-route.txt``).

Setup at placement is 207 ps worse than with long nets held to M6 and M7
(run 11, +64.8 ps): the estimates now price long nets at the default layers'
resistance, and the repairs space repeaters for M6 and M7.

Open after this run
-------------------

- The route to its end, then the repair on extracted wires, the top's views
  of timing, and the checks that need a routed top.
- Setup at placement (-142.2 ps against the -37 ps aimed at), by spacing the
  repeaters for the layers the router gives long nets.
