The slice signed off
====================

Run 12 repeated the slice's whole sign-off run on the layout of run 11
(built from commit ``9c3370d``; the slice's RTL, flow and constraints have
not changed since), with the top's RTL of commit ``3ff653c``, whose fill
crossbar no longer carries the assertion that failed run 11's gate-level
runs. It ran on 4 jobs for 4,433 s beside the top's layout runs.

The command ended with SIGNOFF PASS: 27 checks passed and none failed
(``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``goals``, ``faults`` and
``record`` had nothing to judge). The check lines are in
``runs/excerpts/hdr_slice_signoff_run12.txt``. Its figures equal run 10's:

============================== =================
Slice                          Run 12 (sign-off)
============================== =================
Setup slack                    +8.97 ps
Hold slack                     +10.89 ps
Timed endpoints                53,414
Power, workload                48.84 mW
Cell area                      9,774.3 um2
Wire length                    633,040 um
Gate-level runs                22 of 22
============================== =================

The project's B0 check, run on this sign-off run's parasitics in both modes
at SS and FF, found no hold endpoint under 5 ps and 43 data nets over 90 ps
(0.07% of 65,223 instances, against 1.5%).

The slice's own targets that the command does not judge stay as before:
its tree's insertion (244.3 ps against 200 ps) and its port budgets at the
top's placement are open, and are listed in ``signoff/pending``.
