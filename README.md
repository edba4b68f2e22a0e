# Phecda-HdrCache

Phecda-HdrCache is the packet header cache with edit merge of a router's
network processor. It holds a 256-byte header window for each of 256 threads
in eight slices, lets the thread engines read and edit the windows at any
byte offset (byte-masked writes, inserts and deletes of up to 32 bytes), and
writes each edited header back to the packet buffer so that it ends where the
packet's tail begins. It is built in ASAP7 for 1.35 GHz (740.7 ps) at the SS
corner (0.63 V, 100 C), in two levels: the slice `hdr_slice`, hardened once
and placed eight times, with four `fakeram7_64x256` banks each (32 macros in
all), and the top `hdrcache`, a strip with thread ports on its north edge,
packet-buffer ports on its south edge and AXI4-Lite, clock, resets and scan
at its west end.

![Placed top](doc/images/hdrcache_placed.png)

**Status: the slice is signed off, the top is not.** The slice is routed to
GDS, and its whole sign-off run 12 (commit `3ff653c`) ended with SIGNOFF PASS,
27 checks passed. The top is placed and its clock tree is built, but it is
not yet routed. Its south band is tight: up to 4,294 nets cross its middle,
against 4,476 free tracks at 77 um (run 11). Placed as the plan places them,
in fences under their slices, the top misses setup by 31 to 169 ps and its
global route stops on congestion even with the band at 92 um (run 11). Left
free, the placer packs both crossbars into the middle of the strip, and
detailed routing stopped with 797,047 violations (run 8) and 503,348 (run
11), most of them on M6, to which the flow held every net of 250 um and
more. The flow now leaves long nets to the router (commit `17be417`), and
run 13's detailed route came down from 82,294 violations to 1,449 in
eight passes, still falling when the session's time ran out; there is no
routed database yet, and setup at placement fell to -142.2 ps.
RTL freeze is not declared.
Figures come from the runs in [runs/](runs/runs.rst): run 13 is the build of
commit `17be417` with the top's detailed route, run 12 the slice's latest
whole sign-off run, run 11 the rebuild of both levels on a replaced
machine (commit `9c3370d` for the slice, `17d4e87` for the top) with the
fence trials and a detailed route, and run 8 the top's first detailed route
(commit `33d3894`). A clean-clone CI run of commit `83f6978` (61 minutes,
passed) gave the equivalence, scan and four-state figures.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +9.0 ps, sign-off (paths through the SRAMs are estimates: typical-only views) | 12 |
| Hold WNS, slice, all modes and corners | >= 0 | +10.9 ps, sign-off | 12 |
| Setup WNS, top, `func`, SS | >= 0 | -142.2 ps placed, -199.9 ps after the tree (+64.8 and -93.9 ps with long nets held to M6 and M7, run 11; -31.3 to -1,142.5 ps placed in fences); not routed | 13, 11 |
| Hold WNS, top | >= 0 | -147.1 ps (SS) after the tree, before hold repair; not routed | 13 |
| Top routing | no violation | 1,449 violations after eight passes of detailed routing, still falling when stopped (503,348 with long nets held to M6 and M7 in run 11, 797,047 in run 8); in fences, the global route stops on congestion: **missed** | 13, 11, 8 |
| SLVT share | <= 25% of cells | 22.1% slice (routed), 13.5% top (placed) | 11, 13 |
| Hold buffers | < 7% of cell area, aim 5% | 5.02% slice (routed), over the aim; top 0.00% before its hold repair | 10 |
| Slice clock insertion | <= 200 ps | 244.3 ps at the latest register, derated (sign-off's mean latency 205.0 ps): **missed** | 10 |
| Clock at a slice pin | <= 450 ps | 416.7 to 426.5 ps in the tree's session; trunk legs extract at 44 to 50 ps a 200 um stage; not measured on a routed top | 8, 13 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | not measured: the top is not routed | - |
| Port register skew, slice | 5% of the period | 22.6 ps, sign-off (run 12 passed the same check) | 10, 12 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner, sign-off (run 9 had two SRAM clock-buffer inputs at 173 and 145 ps) | 10 |
| Power, slice, workload | none | 48.84 mW (estimate: the SRAMs' power is the 5 mW the limits state) | 12 |
| Static IR drop, slice share | 1% | 0.39% (2.7 mV), sign-off (3.32% before the edge rows were left empty); run 12 passed the same check | 10, 12 |
| Static IR drop, top share | 2% | not run | - |
| B0 exposure, slice | <= 1.5% of instances | 0.07% (43 of 65,223 instances: nets over 90 ps, no hold endpoint under 5 ps), on the sign-off run's parasitics | 12 |
| B0 exposure, top | <= 1.5% of instances | not measured: the top is not routed | - |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 1.0 | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Coverage, mutants | 90% lines and branches; sign-off's mutant rates | slice: both passed in sign-off run 12; top: mutants passed in run 11 (commit `f572fc3`), coverage in the CI of `6eb2a78`; survivors listed below | 12, 11 |
| Equivalence with the RTL | proved | slice's routed netlist and top's netlist after its tree proved | CI of `83f6978` |
| Scan chains, shift simulation | every chain shifts | slice 4 chains, 12,376 flops; top 8 chains, 135,668 flops through the slices | CI of `83f6978` |
| Four-state control outputs after reset | none unknown | none in 370 cycles on RTL, synthesized and layout netlists | CI of `83f6978` |
| Cells | 1.5 x 68,000 a level | slice 45,319, top 91,858 synthesized | 12, 11 |
| Outline | aspect 6:1 to 7:1 | 1,388.3 x 214.9 um (6.46:1, 298,370 um2), slice 158.5 x 123.9 um; not frozen | 11 |

## Closed and open

Closed:

- Specification, interface, review table, protocol models and reference model
  (`doc/`, `model/`).
- RTL of both levels at full size, one module per file (`rtl/`).
- The self-checking top-level testbench with eleven runs, passing on the RTL
  at both levels, with coverage and mutants passing at both levels (`tb/`).
- Constraints by mode (`constraints/`), synthesis and equivalence of both
  levels, scan swap and stitching, clock trees, power grids.
- The slice: placed, routed with no router violations, views for each corner
  in a session of its own, GDS, and signed off: SIGNOFF PASS in run 12, 27
  checks passed (IR drop, port skew, electrical, slack, DRC, LVS,
  equivalence, crossings, power, gate-level simulation, coverage, mutants and
  the timing-constraint checks among them; `runs/excerpts/`). Its own
  targets that the command does not judge are listed below where open.

Open, each with its figure in `signoff/pending`:

- The top's routing (runs 8 and 11). Up to 4,294 nets cross a cut of the
  south band, against the plan's 2,480 and 4,476 free tracks at 77 um. In
  fences under their slices (`flow/hdrcache/regions.tcl`, switched off) the
  fill groups' arbitration across a pair of slices misses setup, and the
  global route stops on congestion even with the band at 92 um, the tallest
  within 6:1; without fences the placer packs the crossbars into the middle,
  and detailed routing failed there while the flow held long nets to M6 and
  M7 (run 11). The flow has left long nets to the router since commit
  `17be417`: run 13's route fell to 1,449 violations and was stopped
  still falling, and setup at placement is -142.2 ps. Next: the route to its
  end and its repair on extracted wires, repeaters spaced for the layers
  that long nets now get, and, if the band still limits, an arbiter per
  slice with registered candidates in the fill groups or a longer strip for
  a taller band. CI takes the top through its clock tree only.
- With it: the top's sign-off run, flat timing and clock checks, the top's
  IR drop and B0 exposure, the clock at the slices' pins on extracted wires,
  and RTL freeze. The outline above is the current netlists', not frozen.
- The slice's tree insertion (244.3 ps against 200 ps). No tree setting
  tried brought the latest register under about 225 ps.
- The slice's port budgets: at the top's placement the south side does not
  fit, because the outer slices' port stages sit up to 500 um from their
  slices (*Phecda-HdrCache plan*, Slice, Port budgets).
- Two slice mutants survive the bench and are argued rather than caught:
  mutant 9 (the reset write of one `tail_line` entry goes to another) cannot
  reach an output, because the field is read only in READY or COMMITTING
  windows and a fill rewrites it first; mutant 95 (`evt_line` pulsing during
  the slice's reset) reaches only the LINES counter, which is cleared in
  exactly those cycles. Neither is proved by a tool.
- The top's mutant draw leaves mutants 6, 25, 94 and 107 alive; the
  mutants check passes with them. Mutant 6 is out of the bench's reach: in
  the netlist that the command mutates, the per-bit read multiplexer of slice
  2's fill queue is built as a chain of ever wider multiplexers of which each
  passes on only its top bit, and the mutant inverts bit 83 of the 110-bit one,
  whose bit 109 alone is read. Its run logs and a rerun of the command's own
  mutated model on the `ops`, `workload` and `random` runs pass, while a
  hand-made inversion of the queue's bit 83 fails all three. Three are argued
  unobservable at the pins, without a tool proof: 25 changes only the reset
  value of a window's `head_end`, which no reader sees before a descriptor
  rewrites it; 94 loads `s3_op` in cycles in which `s3_valid` is low, and
  every reader of `s3_op` is gated by `s3_valid`; 107 raises a slice's ready
  outputs one edge early after reset, while the port stages in front of it
  are still clearing and offer nothing.

The sign-off limits in `signoff/*.limits.toml` set 68,000 cells for each
level; the requirements estimate 34,000. Both levels synthesize above
34,000 and below 1.5 x 68,000. `LINE_BYTES` stays at 32, as
[runs/01-first-synthesis](runs/01-first-synthesis.rst) explains.

## Using the repository

Everything is built by `make` from the committed files into `build/`:

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, synthesis, layout as far as CI takes it (the slice to GDS views, the top through its clock tree), early and routed sign-off checks, equivalence, the floorplan check and the project's own checks (about an hour on 15 cores, above the 30 minutes aimed at) |
| `make synth`, `make eq` | synthesis and equivalence of both levels |
| `make layout-final` | both levels to GDS, with pictures |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (outside CI) |
| `make model` | the protocol models (outside CI, needs Rumur) |

The build needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (at
`$FLOW_HOME`, default `/opt/orfs/flow`), and the tools that `tools/README.rst`
lists for synthesis, layout, simulation and equivalence.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL; `rtl/macro/` holds the behavioural SRAM model |
| `tb/`, `model/` | the testbench and the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, power grid, placement, clock tree and routing scripts |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration, limits, IR-drop feed points and `pending`, the list of open items |
| `doc/` | plan, interface, review table, integration notes |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the tool layer |
