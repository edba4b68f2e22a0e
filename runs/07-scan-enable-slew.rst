Scan-enable slew
================

Run 6 left 1,303 pins of the slice over the 120 ps slew limit at SS, all on
the scan-enable tree (worst 243 ps at ``clockgate$_123/SE``). The layout's
timing holds ``scan_en`` at 0 by case analysis in the functional mode, and
on a constant net it reports no slew, so no repair saw the misses. Sign-off
judges slew on every net.

The slew repairs at placement, on the global routes and on the extracted
wires now lift that case analysis while they run (commit ``33d3894``).
``scan_en`` has no budget in the functional mode, so no path through it is
timed while it is lifted. Run 7 rebuilt both levels from that commit, the
slice to its views and the top to its clock tree, and ran sign-off's
parasitics, electrical and slack checks on the slice.

================================= ============== ==============
Slice                             Run 6          Run 7
================================= ============== ==============
Slew misses at SS                 1,303          0
Setup slack, sign-off             +24.9 ps       +31.1 ps
Hold slack, sign-off              +11.4 ps       +11.4 ps
Cells                             62,482         62,183
SLVT share                        12.7%          14.1%
Latest register clock pin (flow)  224.5 ps       236.7 ps
================================= ============== ==============

The electrical check's only failure in run 7 was the pending row of the old
slew miss, which has been removed. The top in run 7 placed at +25.9 ps and
ends its tree at +25.3 ps setup and -153 ps hold before hold repair, with
the slices' clock pins at 418.8 to 438.1 ps.
