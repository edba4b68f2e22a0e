The SRAMs' clock buffers beside their drivers
=============================================

Run 9's only real sign-off miss was slew at the inputs of two SRAM clock
buffers (173 and 145 ps at SS against 120 ps). Each buffer stood by its bank
and took its input from the parent net of a leaf buffer of the registers that
feed the bank. For banks 2 and 3 that net's driver, a ``BUFx6f``, lies on the
west side of the slice, 144 um and 82 um away, and no repair touches a clock
wire. The buffer now stands beside that driver and drives the long wire to the
bank itself (commit ``9b59e12``).

Run 10 built commit ``9b59e12``: the slice to its views and GDS and the top
to its clock tree, and a whole sign-off run of the slice (4 jobs, 90 minutes,
beside a CI run).

================================ ================ ================
Slice                            Run 9 (199c32a)  Run 10 (9b59e12)
================================ ================ ================
Slew at the SRAM clock buffers   173, 145 ps      within 120 ps
Setup slack, sign-off            +16.4 ps         +9.0 ps
Hold slack, sign-off             +10.9 ps         +10.9 ps
IR drop, sign-off                0.39%            0.39%
Port-register skew, sign-off     22.8 ps          22.6 ps
Clock skew, sign-off             51.3 ps          44.9 ps
Power, workload                  48.53 mW         48.84 mW
Cells, placed                    62,977           65,219
SLVT share                       12.5%            22.1%
Hold buffers, cell area          2.94%            5.02%
Latest register clock (flow)     256.2 ps         244.3 ps
B0 exposure                      0.07% (45)       0.07% (43)
================================ ================ ================

The run ended with SIGNOFF FAIL on one check, ``record``, whose pending row
(asking for the first recorded run, which run 9 wrote) had been read when the
run began and was removed during it::

  fail pending/*: nothing fails under the pending row hdr_slice:record:
  remove the row
  SIGNOFF FAIL hdr_slice (not signed off): 27 passed; failed: record

Every other check passed: electrical, slack, clocks, IR drop, power, DRC,
LVS, routing, equivalence, crossings, gate-level simulation, bench,
coverage, mutants and the timing-constraint checks among them.

Later arrival at banks 2 and 3 cost setup on the paths out of the SRAMs, and
the repairs took more SLVT cells and more hold buffers than in run 9. Both
stay within their limits (25% of cells, 7% of cell area), and the hold
buffers are just over the 5% aimed at.

The top was rebuilt on run 10's slice views. It placed at +66.6 ps with
120,835 cells (6.3% SLVT), and after its tree stood at -88.9 ps of setup, on
``u_slice0/scan_in[1]`` and the ``cmt_ready`` inputs of slices 0 and 7, and
-132.3 ps of hold before repair, with the slices' clock pins at 416.5 to
428.8 ps in the tree's session.
