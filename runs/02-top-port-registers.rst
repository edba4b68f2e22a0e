Top port registers
==================

The first synthesis of the top (run 1) missed 740.7 ps by 146 ps. The worst
paths ran from the thread and packet-buffer input pins through the ready
logic of the two-entry port stages and back out to the ready pins, so each
pin budget of 260 to 300 ps was spent twice in one cycle.

Every top port was then registered at the pin (commit ``71f6995``). Request
and packet-buffer inputs go straight into input registers that load while
the registered ready is high, with a skid register behind them, and the
response and write-back readies drive only copied load enables. The commit
crossbar copies its grant registers for each 64 bits of data.

=============================== ============== ==============
Figure (synthesis, slow corner) Before         After
=============================== ============== ==============
Worst slack                     -146 ps        +110 ps
Worst path                      pin to pin     inside a stage
=============================== ============== ==============

The figures are the synthesis estimates quoted in the commit message. The
build folder of that run was not kept, so no report lines are reproduced
here.
