First sign-off run of the slice
===============================

A whole sign-off run of ``hdr_slice`` (run 5) read the slice as built in
run 4 (commit ``98e5705``), with power from the bench's workload and static
IR drop fed at the 435 points on each rail where the top's M7 straps land on
the slice's M6 pins. It ran with 4 jobs and took 92 minutes. It ended with SIGNOFF FAIL: 23
checks passed, and structure, electrical, clocks, ir and record failed.

=============== ======= =====================================================
Check           Verdict Lines from the report
=============== ======= =====================================================
slack           PASS    36 of 36 items, both modes, SS, TT and FF;
                        setup +27.7 ps, hold +8.7 ps
drc, gatesim    PASS    DRC on 42 of 208 windows; bench on both netlists
bench, coverage PASS    coverage and mutants through the top's bench, with
mutants                 three survivors noted
routing, lvs    PASS    no router violation, no open or short
equiv, rtl      PASS    compared with scan_en and test_mode at 0
structure       FAIL    unread input ``test_mode``
electrical      FAIL    slew/func/SS: 1794 pins over; worst
                        u_hazard.splice_valid/SE 0.234 ns (at most 0.12);
                        port_buffers: 7 ports meet logic with no buffer
clocks          FAIL    port_skew/func/SS/clk: 0.041443 ns (at most
                        0.037035), u_hazard.fill_ready at 0.2309, mean
                        0.1894
power           PASS    47.97 mW from the workload run
ir              FAIL    drop/VDD: 3.3186 % (at most 1), 23.2 mV at
                        (68.958, 123.93); drop/VSS: 1.5447 %
record          FAIL    runs/signoff.csv has no row for hdr_slice
=============== ======= =====================================================

Causes and fixes
----------------

The slew misses sit on the scan-enable network. ``scan_en`` is held at 0 by
case analysis in both modes' timing, and the design repairs skip such nets
unless asked. The repair on extracted wires did not ask, so the enables were
left on weak repeaters. The hooks now give every design repair the router's
option for case-analysis ports (commit ``00fe199``), and the slice buffers
every port after global placement (commit ``76ad18a``).

``test_mode`` has no load in the slice, because the top bypasses the reset
synchronizers before the slice's reset pin. It is listed for the structure
check with that reason.

Run 6 rebuilt the slice from commit ``76ad18a`` and ran the parasitics,
electrical and slack checks again:

============================== ====================== ======================
Figure                         Run 5 (``98e5705``)    Run 6 (``76ad18a``)
============================== ====================== ======================
Setup slack, sign-off          +27.7 ps               +24.9 ps
Hold slack, sign-off           +8.7 ps                +11.4 ps
Slew misses at SS              1,794 pins, 234 ps     1,303 pins, 243 ps
Ports with no buffer           7                      0
Cells                          62,973                 62,482
SLVT share                     14.4%                  12.7%
Latest register clock pin      254 ps                 224.5 ps
============================== ====================== ======================

The slew misses remain on the scan-enable tree (worst at
``clockgate$_123/SE``), whose repeaters are still too weak after the repair
on extracted wires. The IR drop is more than three times the slice's share of
1%. The worst point lies on the north edge, where the slice's own M5 and M6
straps carry the current from the nearest strap landings. Both stay open in
``signoff/pending``. The run was not recorded, so runs/signoff.csv
has no row yet; ``make signoff`` now records its runs.
