Power-up reset in four-state simulation
=======================================

Run 18 ran the four-state testbench from power-up with each reset at its own
length, on the RTL of commit ``a121991`` and on run 17's synthesized and
routed netlists. It changed no RTL and no layout.

Cause
-----

With both resets held low for 40 cycles the testbench passed. From power-up
with ``rst_n`` low for 2 ``clk`` cycles and ``axi_rst_n`` for 4, every
``thr{i}_req_ready`` is low in cycles 6 to 10 and unknown from cycle 11 on.
The core reset reaches ``axil_regs``' second core-reset register while the
AXI reset registers, and with them the choice between CTRL and its reset value
for the core's copy of CTRL (``slice_enable``), are still unknown. That copy
loads an unknown value and holds it while the AXI domain is in reset. The
configuration registers of ``strip_pipeline``, which no reset clears, carry
it to the thread-port stages, where ``req_ready`` is loaded from a credit
test that counts ``req_ready`` itself, so the unknown value never clears in
simulation. In silicon the enables hold arbitrary values until the AXI reset
ends, and then CTRL's.

Results
-------

Unknown values on the control outputs in 400 cycles, counted from 8 cycles
after the later release (the AXI reset passes four registers on the
half-rate clock before it clears the AXI outputs), on the RTL, in both
phases of ``axi_clken`` (the counts are the same in both):

=================== ========================= ==================
``rst_n`` low       ``axi_rst_n`` low         Unknown values
=================== ========================= ==================
2, 3 or 4 cycles    4 cycles                  3,096 to 3,104
2, 3 or 4 cycles    5 or 8 cycles             3,072 to 3,096
2, 3 or 4 cycles    40 cycles                 2,816
5, 6, 7, 8 or 10    4, 5, 8 or 40 cycles      0
=================== ========================= ==================

Five cycles are the least that resolve every output. The integration notes
now ask for both resets asserted together at power-up, ``rst_n`` low for at
least 8 cycles and ``axi_rst_n`` for at least 4, so that each synchronizer
may take its reset one sample late; the 2-cycle minimum stands for later
resets. The four-state check runs at exactly that minimum (the testbench's
defaults), once in each phase of ``axi_clken``:

================================ ======================================
Netlist                          Result
================================ ======================================
RTL (``make four-state-rtl``)    0 unknown in 384 cycles, both phases
run 17, synthesized              0 unknown in 384 cycles, both phases
run 17, routed (both levels)     0 unknown in 384 cycles, both phases
top without its resets           11,904 unknown: fails, as it must
(``make four-state-bad``)
================================ ======================================

Not done: the RTL was not changed, so a first core reset shorter than 8
cycles still leaves the slice enables undefined until the AXI reset ends.
