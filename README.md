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

![Routed top, run 14](doc/images/hdrcache_routed.png)

**Status: the slice is signed off; the top is routed to GDS but not signed
off, and RTL freeze is not declared.** The slice's whole sign-off run 14
(commit `9fb0f7f`) ended with SIGNOFF PASS, 27 checks passed, with run 12's
figures. The top was routed to GDS in run 14
(commit `9fb0f7f` for the layout, net names from `57e4679`): detailed
routing stopped at 705 violations, and at sign-off the top misses setup by
373.2 ps and hold by 159.0 ps (SS), because the placer draws the port
stages toward the crossbars in the middle of the strip and the port stages'
registers take the clock later than the ports' budget. Its whole sign-off
run was killed for memory in the DRC check, 77 minutes in; the checks that
had not ended were run again in groups on the same layout (see
[runs/14-top-routed](runs/14-top-routed.rst)). Two of them failed on the
RTL (a loop in the commit groups' slot search, and a reset bypass that
synthesis folded into the synchronized reset); commit `8bc876e` fixes both,
and on a placed top of that RTL the sign-off command's rtl, crossings,
structure and equiv checks pass (run 14), but the top has not been routed
again since.
Figures come from the runs in [runs/](runs/runs.rst): run 14 is the
rebuild of commit `9fb0f7f` on a replaced machine with the top's route to
GDS and the sign-off runs of both levels, run 13 the top's first long
route, run 12 the slice's previous whole sign-off run. The clean-clone CI
runs of commits `d2b6d57` (59 minutes) and `59f7338` (64 minutes) passed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +9.0 ps, sign-off (paths through the SRAMs are estimates: typical-only views) | 14, 12 |
| Hold WNS, slice, all modes and corners | >= 0 | +10.9 ps, sign-off | 14, 12 |
| Setup WNS, top, `func`, SS | >= 0 | -373.2 ps, sign-off (1,655 of 78,731 endpoints; worst `pbr3_valid` into `u_pb_pipe3`); outputs -163.0 ps; the flow's extraction gave -316.5 ps: **missed** | 14 |
| Hold WNS, top | >= 0 | -159.0 ps at SS and -117.5 ps at FF, sign-off (4,465 and 7,399 endpoints), in both modes: **missed** | 14 |
| Top routing | no violation | 705 router violations after the detailed route and its further calls (1,066 after the first call); the sign-off command's LVS trace finds 172 shorts: **missed** | 14 |
| SLVT share | <= 25% of cells | 22.06% slice, 11.81% top (routed) | 14 |
| Hold buffers | < 7% of cell area, aim 5% | 5.02% slice (routed), over the aim; top 0.08%, because the repair on extracted wires was undone (it needs more than 17,684 buffers) | 14 |
| Slice clock insertion | <= 200 ps | 244.3 ps at the latest register, derated (sign-off's mean latency 205.0 ps): **missed** | 10 |
| Clock at a slice pin | <= 450 ps | 427.4 to 445.5 ps early and 479.0 to 499.3 ps late (SS, derated) on the extracted top: **missed** | 14 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | SS: 1,063.7 ps and 286.1 ps; FF: 786.8 ps and 190.9 ps (top registers 830.6 to 1,063.7 ps, slice registers 777.7 to 845.0 ps at SS): **missed** | 14 |
| Flat timing, both levels | setup and hold >= 0 | not run: the project's script compares with each level's sign-off report, and the top has no complete one (run 14) | 14 |
| Port register skew, slice | 5% of the period | 22.6 ps, sign-off (runs 12 and 14 passed the same check) | 10, 14 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner, sign-off; top: 807 pins over at SS (worst 367 ps, into `u_slice_pipe5`), and 2,896 ports that meet logic with no buffer between, sign-off: **missed** | 10, 14 |
| Power, workload | none | slice 48.84 mW; top 124 mW, as the drop analysis read it (the power check passed, 3 of 3) (estimates: the SRAMs' power is the 5 mW the limits state, and the top counts each slice by its Liberty view) | 14 |
| Static IR drop, slice share | 1% | 0.39% (2.7 mV), sign-off | 10, 14 |
| Static IR drop, top share | 2% | not judged: the check's run was killed for memory after the drop analysis had written its logs, which give VDD 1.30% (9.1 mV) and VSS 9.72% (68.1 mV), the VSS maximum in the top row at the die's north edge, whose outer rail the strap vias do not reach: **missed** | 14 |
| B0 exposure, slice | <= 1.5% of instances | 0.07% (43 of 65,223 instances: nets over 90 ps, no hold endpoint under 5 ps), on the sign-off run's parasitics | 14 |
| B0 exposure, top | <= 1.5% of instances | 8.59% (13,015 instances), on the sign-off run's parasitics: **missed** | 14 |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 1.0 | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Coverage, mutants | 90% lines and branches; sign-off's mutant rates | slice: both passed in sign-off run 14; top: both passed in the CI of `d2b6d57`; survivors listed below | 14 |
| Gate-level simulation | every bench run | slice 22 of 22 (run 14); top 22 of 22 on the routed netlist (run 14) | 14 |
| Equivalence with the RTL | proved | slice's routed netlist; top's routed netlist (run 14, sign-off), and the netlist after the tree of RTL `8bc876e` | 14 |
| Scan chains, shift simulation | every chain shifts | slice 4 chains, 12,376 flops; top 8 chains, 135,668 flops through the slices, both on the routed netlists | 14 |
| Four-state control outputs after reset | none unknown | none in 370 cycles on RTL, synthesized and routed netlists | 14 |
| Cells | 1.5 x 68,000 a level | slice 45,319, top 91,850 synthesized | 14 |
| Outline | aspect 6:1 to 7:1 | 1,388.3 x 214.9 um (6.46:1, 298,370 um2), slice 158.5 x 123.9 um; not frozen | 14 |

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
  in a session of its own, GDS, and signed off: SIGNOFF PASS in runs 12 and
  14, 27 checks passed (IR drop, port skew, electrical, slack, DRC, LVS,
  equivalence, crossings, power, gate-level simulation, coverage, mutants and
  the timing-constraint checks among them; `runs/excerpts/`). Its own
  targets that the command does not judge are listed below where open.
- The top routed to GDS (run 14), with its scan chains shifting and no
  control output unknown after reset on the routed netlist, and the sign-off
  command's equiv, structure, power and gatesim checks passing on it.

Open, each with its figure in `signoff/pending`:

- The top's sign-off. No whole run of the top has ended: the first was
  killed for memory in its DRC check, which had cut the top's GDS into 612
  windows and finished 11 in 40 minutes on two jobs. The checks were run
  again in groups on the same layout; equiv, structure, power, gatesim,
  placement, grid, macros, parasitics and corners passed; slack, electrical
  and lvs failed (the figures above), and rtl and crossings failed on the
  RTL that commit `8bc876e` has since fixed; the ir check did not end
  (killed for memory); the routing check had not ended after 80 minutes on
  the tiles at the packet-buffer pins, and clocks, sdc, constrained and
  exceptions wait for it in the same run. The DRC check of the top has not
  run to its end.
- The top's ports: 2,896 of them meet logic with no buffer between, because
  the top's flow buffers no port (the slice's does).
- The top's timing and routing (run 14). The placer draws the slices' and
  the packet buffer's port stages toward the crossbars in the middle of the
  strip, up to 500 um from what they serve, so setup misses by 373.2 ps at
  sign-off; fencing the port stages beside their slices (run 14's
  trial) only moved the long wires to the crossbars' side and overflowed the
  north band. What is called for is an RTL change: a second register stage
  on each port stage, by the crossbar, so that a register stands at each end
  of the long wire. The band's tracks stay tight: 705 router violations
  remain, most at the packet-buffer pins near x = 730 um.
- Hold at the top (-159.0 ps at SS and -117.5 ps at FF at sign-off). Most misses are input
  ports into port stages whose registers take the clock up to 100 ps after
  the mean arrival that the ports' budgets count from; a hold repair needed
  more than 17,684 buffers. The top's tree needs the port stages' clock
  brought earlier before hold is repaired. With it: the clock at the slices'
  pins (up to 445.5 ps early, 499.3 ps late against 450 ps), flat insertion
  and skew (1,063.7 ps and 286.1 ps at SS), and B0's exposure at the top
  (8.59%).
- RTL freeze. Commit `8bc876e` made the RTL changes that the top's sign-off
  run called for (see below), and the port stages' second register is still
  to come, so the outline above is the current netlists', not frozen.
- The slice's tree insertion (244.3 ps against 200 ps). No tree setting
  tried brought the latest register under about 225 ps.
- The slice's port budgets: at the top's placement the south side does not
  fit, because the outer slices' port stages sit up to 500 um from their
  slices (*Phecda-HdrCache plan*, Slice, Port budgets).
- CI takes the top through its clock tree only: its detailed route and the
  repair after it take about 80 minutes on 8 threads, and CI would then run
  well over the 180 minutes allowed.
- Two slice mutants survive the bench and are argued rather than caught:
  mutant 9 (the reset write of one `tail_line` entry goes to another) cannot
  reach an output, because the field is read only in READY or COMMITTING
  windows and a fill rewrites it first; mutant 95 (`evt_line` pulsing during
  the slice's reset) reaches only the LINES counter, which is cleared in
  exactly those cycles. Neither is proved by a tool.
- The top's mutant draw of run 11 left mutants 6, 25, 94 and 107 alive; the
  mutants check passed with them, and passed again in the CI of `d2b6d57`.
  Mutant 6 is out of the bench's reach: in the netlist that the command
  mutates, the per-bit read multiplexer of slice 2's fill queue is built as
  a chain of ever wider multiplexers of which each passes on only its top
  bit, and the mutant inverts bit 83 of the 110-bit one, whose bit 109 alone
  is read. Three are argued unobservable at the pins, without a tool proof:
  25 changes only the reset value of a window's `head_end`, which no reader
  sees before a descriptor rewrites it; 94 loads `s3_op` in cycles in which
  `s3_valid` is low, and every reader of `s3_op` is gated by `s3_valid`; 107
  raises a slice's ready outputs one edge early after reset, while the port
  stages in front of it are still clearing and offer nothing.

RTL changes of this session, each with its reason:

- `commit_group`: the slot search's result vectors are rotated back as
  wholes. Written a bit at a time at a computed index, they read to the
  sign-off command as loops, and its rtl check could not match 340 registers
  of the routed top (run 14). Function is unchanged (bench, equivalence).
- `reset_sync`: the test-mode bypass passes one instantiated AND cell. As a
  multiplexer, synthesis built it with a consensus term through which the
  raw resets reached the registers after the synchronizers in functional
  mode, and the crossings check failed (run 14).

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
