Slice B0: hold and transition ECO
=================================

Run 19 built the slice's B0 revision as an ECO on the routed A0 slice of run
17 (``make slice-b0``, script ``flow/b0.tcl``, constraints
``constraints/b0.sdc``) and ran part of its sign-off with
``signoff/hdr_slice_b0.toml``. The top's B0 was not built.

What B0 asks
------------

Hold uncertainty rises from 5 to 10 ps at both corners and the transition
limit falls from 120 to 90 ps. The ECO keeps ports, logic, clock tree, pins
and outline. On A0's wires, under B0's constraints, the slice has hold +5.2
ps at FF and +15.1 ps at SS, and 156 pins over 90 ps (worst 114.0 ps at
``_046968_/A3``). The A0 flow had already repaired transitions to 90 ps on
estimated wires, so only the routed wires' excess was left.

The script
----------

The script opens A0's final database with both corners, reads B0's
constraints after the mode's own, extracts the routed wires and repeats a
round until no pin is over the limit: transition repair, hold repair when
either corner is under a 2 ps margin, the A0 cells that a repair moved put
back, legalization with every unchanged A0 cell locked, fillers, and an
incremental route. The slice needed two rounds.

Two trials led to that form:

* One round with a hold repair at every run left 13 pins over 90 ps (up to
  180 ps). The hold repair had added 348 hold buffers although no endpoint
  was under its margin, and some of them stood far from their loads. The
  hold repair now runs only below the margin; why it added buffers is not
  found.
* With that, sign-off's frozen check failed its clock-tree item: one clock
  gate stood one site (0.054 um) from its A0 place. The transition repair
  had moved it, with 49 other A0 drivers. They are now put back before
  legalization, and legalization moves no A0 cell.

Results
-------

==================================== ============= ===========================
Figure                               A0 (run 17)   B0 (run 19)
==================================== ============= ===========================
Cells added, resized                 --            51 added, 64 resized
                                                   (0.18% of 63,124)
Pins over 90 ps (flow, SS)           156           0
Setup WNS at SS (flow's extraction)  +2.4 ps       -5.0 ps
Hold WNS at FF, 10 ps uncertainty    +5.2 ps       +5.0 ps
SLVT share                           20.15%        20.19%
Hold buffers, share of cell area     4.77%         4.78%
Equivalence with the RTL             proved        proved (``make
                                                   eq-slice-b0``, 36 s)
==================================== ============= ===========================

Sign-off, with the B0 configuration:

* On the B0 of commit ``1403097`` (the trial before the last, whose only
  difference from the last is the moved clock gate and 49 other drivers):
  placement, equiv (6 of 6), parasitics, electrical (13 of 13, worst 88.6
  ps against 90), routing (6 of 6), slack (36 of 36: setup +11.4 ps at SS,
  hold +5.8 ps at FF), corners, lock, size, grid, structure, design,
  crossings, LVS, macros and rtl (6 of 6) passed; frozen failed on the clock
  gate above (``runs/excerpts/hdr_slice_b0_signoff_run19.txt``). The runs
  were stopped before clocks, sdc, power, IR drop and DRC had ended, when the
  B0 was rebuilt.
* On the B0 of commit ``caa5777`` (the last): equiv (6 of 6), frozen (6 of
  6), electrical (13 of 13, worst 88.6 ps),
  slack (36 of 36: setup +11.8 ps at SS, hold +5.8 ps at FF, both modes)
  and routing (6 of 6) passed. The sdc check had not ended when this record
  was written.

Not run on B0: bench, coverage and mutants (the RTL is A0's), gatesim,
levels, goals, faults and record; not ended: power, IR drop, DRC, clocks,
constrained and exceptions. No whole
sign-off run of B0 has been made, so B0 is not signed off.
