First synthesis and the line width
==================================

Both levels were synthesized at full size at 740.7 ps, slow corner, with
scan-ready flops and inferred clock gates, from the RTL as it stood before
commit ``71f6995`` (the slice's control unit was not yet committed, and the
top was read from a copy without a parameter override on the slice
instances). Logs are excerpted in ``tools/logs/first-synthesis.txt``.

============ ======== ========= =========== ===== =======================
Level        Cells    Registers Clock gates SLVT  Worst slack (estimate)
============ ======== ========= =========== ===== =======================
hdr_slice    42,500   11,948    267         3.4%  -235 ps
hdrcache     90,928   24,957    116         2.1%  -146 ps
============ ======== ========= =========== ===== =======================

Both levels are above the planned 34,000 cells. About one inverter is added
for every register, because the kit's scan flops drive only QN. In the slice
most registers sit in the 32 windows' state, the eight-entry response queue,
the four write buffers and the 256-bit stage registers. At the top they sit
in the two-entry stages of the thread and packet-buffer ports and in the
crossbar lanes. The whole block comes to about 8 x 42,500 + 90,900 = 431,000
cells against the planned 306,000 instances.

``LINE_BYTES`` stays at 32. At 16 bytes a bank would need 128 words of 128
bits, which the kit does not provide, so it would be built from two
``fakeram7_128x64`` macros per bank, 64 macros in all against the 32 that the
requirements fix. The size limit of sign-off (1.5 times the planned
68,000 cells of each level's limits file) holds at both levels, and both
levels fit sign-off's memory on this machine, so the parameter is not moved
below its range.

Equivalence of each netlist with its RTL was proved (the top with the slice
as a black box). The top's netlist as committed at the time was refused
because the slice instances carried a parameter, and the override was
removed.
