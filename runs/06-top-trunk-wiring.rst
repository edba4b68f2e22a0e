The top's clock trunk wired on M6
=================================

Run 4 showed that the global router gives the trunk's legs away to M2 and M4.
The legs are now wired before global routing (commit ``76ad18a``): right after
the trunk buffers are placed, each leg gets an on-track via stack from each
buffer pin up to M6 and one M6 span with the trunk's wide rule, in lanes
0.256 um apart (13 legs in 5 lanes between y = 73.74 and 74.77 um). A trial
build outside the flow's folder checked each step:

- The global router keeps the wired legs and does not route them again.
- Estimates on the global routes read the legs only once guides are laid
  over their wires, which the global-route stage now does.
- The router's checker finds no violation on the wired legs against the
  grid and the cell pins. The top's detailed route was not run.
- Extraction includes the legs.

============================================ ============== ==============
Slow corner, slice clock pins (late)         Before         After
============================================ ============== ==============
After the tree, in the tree's session        415-426 ps     415-426 ps
First global route                           940-1,080 ps   602-631 ps
Setup WNS on the first global routes         -352 ps        -337 ps
Hold WNS on the first global routes          -254 ps        -220 ps
============================================ ============== ==============

Hold repair on the global routes still stops at its buffer limit (15,875
buffers, hold -221 ps to -148 ps). The worst hold paths are the port paths of
the register port and the packet-buffer ports, about 900 ps down the tree.
Their budgets count from a register near the mean arrival, and no clock
reconvergence credit applies between a port and a register, so the spread
between early and late arrival on a long tree becomes a hold miss. The
insertion delay is the cause now, not the legs' wiring. The same tree is
priced at about 41.5 ps a stage in the session that builds it and at about
67 ps a stage when the saved database is read again, which is not explained
yet.

In the flow's own build of commit ``76ad18a`` (run 6), the top's tree ends
at +25.7 ps setup and -133 ps hold before hold repair, with the slices' clock
pins at 415 to 426 ps.
