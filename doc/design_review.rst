Phecda-HdrCache design review
=============================

The plan of Phecda-HdrCache was reviewed before any design work by reviewers
who had no part in it and who had only the requirements and the plan. They
worked concrete cases through it (area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards) and reported only faults that they could show. Findings
R1 to R8 come from three independent readings. Findings R9 to R12 come from a
second reading of the corrected plan. The plan was fixed for every finding.

The relays of run 15, which changed the top's pipeline, had a further reading
of the same kind with the requirements and the changed plan alone. It gave
R13 and R14, and worked reset at the pins, throughput, acknowledgements, the
write-back room count and the counters through the change without a fault.
With all four read ports sending dropped beats to one slice, the ``DROPS``
counter became exact 25 to 27 edges after the last transfer (17 to 19 before
the relays), inside the 32 quiet cycles that the interface gives.

Each row names the test or run that covers the finding. A row stays open until
that test or run has passed on the current design. R4, R5, R7 and R11 wait for
the top's routing, which does not close yet, and for the flat timing, clock
and B0 exposure measurements that follow it. Run 8 extracted the wired trunk
at 44 to 50 ps for each 200 um stage at SS (R11), and found the south band's
M6 short in the middle of the strip when the crossbars are placed there
(R7).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 20 6

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An edit read its bank at edge 3 and wrote it back at edge 6, so a
       younger read of that bank at edge 6 had to wait. Aligned edits of lines
       0, 1 and 2 of successive threads ran at 3 lines in 4 cycles (0.75), and
       mixes with reads, random traffic with half edits and an ascending delete
       walk gave 0.80 to 0.91, against 1.0 whenever consecutive requests use
       different banks.
     - serious
     - Writes are posted through a one-line buffer in each bank, which drains
       when the bank is not read and is listed in the in-flight table and
       forwarded. A read never waits for a write.
     - ``slice_lines_per_cycle`` of run ``test=workload`` over these patterns,
       the posted-write trace of run ``test=traces,seed=23``, Murphi pipeline
       model
     - closed
   * - R2
     - A later request could pass a line walk. Thread 5 has a header at bytes
       0 to 119, and an INSERT of 4 bytes at offset 12 walks lines 0 to 3. A
       READ at offset 96 in the next cycle uses bank 3 only, finds line 3
       neither in flight nor in the table, and returns the old bytes 96 to 127
       instead of 92 to 123. A masked WRITE there is corrupted the same way.
     - serious
     - A walk holds the request slot until its last line has entered S2, and
       the in-flight table is keyed on the line written.
     - runs ``test=hazards,seed=5`` (an INSERT or DELETE followed in the next
       cycle by a READ and a masked WRITE of a later line of the same thread)
       and ``test=traces,seed=23``, Murphi pipeline model
     - closed
   * - R3
     - The tail bytes of the boundary line had no place in the window. With a
       header at bytes 0 to 179 and a tail starting at 20 mod 32, the tail
       bytes sit at 180 to 191. An INSERT of 16 bytes at offset 14 overwrote
       them, and the commit wrote stale bytes over the packet's first 12 tail
       bytes. A 192-byte header with 64 bytes of inserts and 16 tail bytes
       needs 272 bytes.
     - serious
     - A fill delivers at most six lines, up to the boundary line, so 64 bytes
       stay free. The tail bytes stay behind the header, every walk runs to the
       last tail byte, and the splice moves them with the header.
     - run ``test=commits,seed=7`` (commits at all 32 tail alignments after
       inserts and deletes, among them six-line fills with 64 bytes of inserts,
       compared byte for byte with the reference model), Murphi protocol model
     - closed
   * - R4
     - Resets, configuration and event pulses crossed the strip in one cycle.
       Slice 7's reset pin lies about 1,200 um from the synchronizer, and
       79 ps clock to output, 525 ps of repeated M6, 63 ps fan-out, 20 ps
       reset gate, 25 ps setup, 22 ps uncertainty and 60 ps clock OCV give
       794 ps against 740.7 ps (184 ps short on M4). The register budget of
       600 ps had no clock OCV.
     - serious
     - Resets, configuration and event pulses run through the crossbar's
       register columns with the same depth to every slice, and each slice
       registers its reset at the pin. The budgets are restated as about
       580 ps inside a slice and 528 ps between columns.
     - placed timing at SS at both levels, flat timing across the hierarchy,
       run ``test=reset_core,seed=13`` (accesses in the first cycle after each
       reset on slice 0 and slice 7)
     - open
   * - R5
     - B0 needed more than 3% of the instances. About 1,050 macro inputs a
       slice end A0 near 0 ps of hold slack and all fail when the hold
       uncertainty rises by 5 ps, against a cap of about 1,020 changes a
       slice. At the top, crossbar repeaters spaced for 120 ps (about 135 um
       on M4) all fail 90 ps, which is about 3,900 repeaters against a cap of
       about 1,600. Macro-input nets driven by x1 cells reach 100 to 110 ps.
     - serious
     - A0 is laid out with repair margins that keep B0's exposure under 1.5%
       of each level's instances, and with hold buffers at most 5% of cell
       area. A0 is still signed off against its own limits.
     - exposure script on every routed A0 database, B0 ECO runs with their
       instance counts
     - open
   * - R6
     - Choosing the write-back port by address bits capped write-back. Packets
       at a fixed 128-byte offset, with unchanged 64-byte headers and aligned
       tails, write only lines 0 and 1 mod 4, so ports 2 and 3 stay idle and
       the block writes 2.0 lines per cycle (3.0 with 96-byte headers).
     - moderate
     - Any write-back port takes any line, which carries its full address.
       Up to four slices are granted each cycle, round-robin.
     - ``writeback_lines_per_cycle`` of run ``test=workload``, with every
       packet at the same line alignment
     - closed
   * - R7
     - The first floorplan did not add up. 45 + 8 x 140 + 7 x 10 is 1,235 um,
       not 1,200, and 70 + 105 + 13 is 188 um, not 185. About 2,200 crossbar
       signals would fill the band's M4 and M6 tracks to 92%, which pushes the
       band to about 92 um and the aspect below 6:1.
     - moderate
     - The first outline is 1,240 x 195 um with a south band of at most about
       88 um. Part of the crossbar runs on M2 with a shorter repeater pitch,
       and the strip is made longer, not taller, if more room is needed.
     - global-route congestion map of the first top placement, floorplan
       check (aspect 6:1 to 7:1, channels at most 12 um)
     - open
   * - R8
     - A port could accept a transfer at the edge at which its logic is
       cleared. The synchronized reset reaches the logic at edge E, and
       ``thr{i}_req_ready``, set at E - 1, lets a request complete at E. The
       thread engine counts a write that the block never saw. The
       packet-buffer and AXI ready outputs behaved the same way.
     - moderate
     - Every ready output falls at least one cycle before its logic enters
       reset and rises only after the logic has left it.
     - runs ``test=reset_core,seed=13`` and ``test=reset_axi,seed=17``, which
       offer a transfer in the cycle of reset assertion and check that it is
       not accepted
     - closed
   * - R9
     - A commit could be reported complete while one of its lines still
       waited. The slice had no input from the write-back ports, so it could
       only count a line done when the crossbar took it. With
       ``pbw{j}_ready`` held low, the COMMIT response and the EMPTY window
       came before the packet buffer had the line, and the engine could send
       the packet or refill the thread over a stale header. The case held.
     - serious
     - Each acceptance at a write-back pin returns to its slice with the
       thread number. The window empties and the COMMIT response leaves only
       when all the thread's lines have been accepted at the pins
       (*Phecda-HdrCache interface*, Commit and COMMIT).
     - run ``test=writeback,seed=11`` (six-line commits with one write-back
       port held, polled with STATUS, and neither the response nor EMPTY
       before the last line's acceptance), Murphi protocol model
     - closed
   * - R10
     - A delete had no slot in which to write its last line. In an ascending
       walk the new line L needs the old line L + 1, so each line is written
       one slot after its read. The last write then falls in the slot of the
       next request, which either collides with it in S4 or, if the write is
       held back, reads the stale line. The case held.
     - serious
     - A delete walks downwards, from the line of the last tail byte to the
       edit line, and its residue holds the old bytes of the line above. Each
       slot reads and writes the same line, one line per cycle.
     - runs ``test=hazards,seed=5`` (a DELETE of 8 bytes at offset 0 in a
       two-line window, followed at once by an edit and a READ of line 1) and
       ``test=traces,seed=23``, compared with the reference model, Murphi
       pipeline model
     - closed
   * - R11
     - The clock trunk cannot reach the eastern slices within the insertion
       budget. Slice 7's ``clk`` pin is near x = 1,165 um, and at 40 to 50 ps
       per 100 um the trunk alone costs 466 to 583 ps against 450 ps to a
       slice pin. The first reading's range of 370 to 475 ps was too short.
       The case held.
     - serious
     - The trunk runs on 0.16 um M6 with double spacing, LVT repeaters about
       every 200 um on reserved tracks and sites, the ``clk`` pin at its
       height and risers on M7 (M8 and M9 carry power only). It must stay
       under about 35 ps per 100 um, and the estimate is 395 ps to slice 7's
       pin (*Phecda-HdrCache plan*, Clock tree). SLVT repeaters come next.
     - extraction of the trunk at SS before the outline is frozen, then the
       top's clock-tree run and flat timing with insertion delay and skew
     - open
   * - R12
     - Write-back could overwrite bytes in front of the packet's headroom. The
       write-back port had no byte mask, and the first line written can start
       mid-line. A header that grew by 64 bytes and starts at byte 20 of its
       line had bytes 0 to 19 of that line written as well, outside the
       headroom. The case held.
     - serious
     - The write-back ports carry a byte mask (``pbw{j}_mask``), and only the
       header and tail bytes are written (*Phecda-HdrCache interface*,
       Commit).
     - run ``test=commits,seed=7`` (commits at all 32 alignments, and packets
       from byte 28 of a line grown by two 32-byte inserts), against a
       packet-buffer model that checks the bytes in front of each packet after
       every write-back
     - closed
   * - R13
     - A port stage far from its pins. Left to the placer, each slice's fill
       queue and each read port's stage stood by the crossbars, up to 500 um
       from the slice or the pins, and 750 paths into the slices' fill pins
       missed setup on the routed top of run 14 (-373.2 ps at worst). Relays in
       both directions, the fix first tried, took the top to 113,990
       synthesized cells, over the 102,000 that sign-off takes in one level.
     - serious
     - Relays (two entries, registered handshakes) in the fill direction
       only: one by each slice's crossbar group and one at each read port's
       pins. The fill queues and the read relays are fenced by their slices
       and pins during global placement. The top synthesizes to 101,894
       cells.
     - the testbench's eleven runs on the RTL, sign-off's size check, and the
       top's placement and routing of run 15
     - open
   * - R14
     - With a relay at the write-back pins, ``pbw{j}_data``, ``_addr`` and
       ``_mask`` came from a 2:1 multiplexer of the relay's entries, not from
       a register as the interface states.
     - minor
     - The write-back pins keep their pin register, and the commit direction
       has no relay.
     - the RTL of run 15, in which ``pbw{j}_data``, ``_addr`` and ``_mask``
       come from ``output_data``; no test measures it
     - closed
