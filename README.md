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

![Routed top, run 15](doc/images/hdrcache_routed.png)

**Status: the slice is signed off; the top is routed to GDS with hold met in
the flow but setup missed, it is not signed off, and RTL freeze is not
declared.** The slice's whole sign-off run 14 (commit `9fb0f7f`) ended with
SIGNOFF PASS, 27 checks passed; run 15 did not change the slice. Run 15
(commit `920e5d1`, tool logs `684b595`) added relays in the top's fill
direction (`a2f44a9`), fenced the fill direction's port registers during
placement, buffered every top port, dropped the die's edge rows and repaired
hold from the input ports in the tree's stage. The top then routed with 16
router violations (705 in run 14), and the flow's extracted timing gave
setup -315.1 ps (TNS -51,684 ps) and hold +10.7 ps (SS) and +5.3 ps (FF).
Relays in the commit direction as well were tried and left out, because
they took the top to 113,990 synthesized cells, over the 102,000 that
sign-off takes in one level. The top's sign-off checks were run in groups on
that layout: structure, equiv, rtl, crossings, placement, gatesim, LVS,
parasitics, corners, power, grid and macros passed, slack failed (setup -324.9 ps at
SS, hold -25.1 ps at FF in `func` and -68.8 ps in `shift`), electrical failed
(18 pins over the slew limit at SS) and IR drop failed (VSS 4.43%); DRC was
not run, since at the top it needs hours
beyond the time this run had (see [runs/15-port-relays](runs/15-port-relays.rst)).
Figures come from the runs in [runs/](runs/runs.rst): run 15 is the top's
rebuild above, run 14 the rebuild of commit `9fb0f7f` with the slice's
sign-off run, run 12 the slice's previous whole sign-off run. The clean-clone
CI run of commit `920e5d1` passed in 60 minutes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +9.0 ps, sign-off (paths through the SRAMs are estimates: typical-only views) | 14, 12 |
| Hold WNS, slice, all modes and corners | >= 0 | +10.9 ps, sign-off | 14, 12 |
| Setup WNS, top, `func`, SS | >= 0 | -324.9 ps, sign-off (1,215 of 92,010 endpoints; worst a fill lane's pop register into its clock gate's enable); -39.6 ps at TT; outputs -13.5 ps (4 endpoints); the flow's extraction gave -315.1 ps: **missed** | 15 |
| Hold WNS, top | >= 0 | `func`: -15.0 ps at SS and -25.1 ps at FF (11 and 2,027 endpoints); `shift`: -68.8 ps at SS and -67.3 ps at FF (`rst_n` into its synchronizer, 12 and 2,030 endpoints), sign-off; the flow's extraction gave +10.7 ps and +5.3 ps in `func`: **missed** | 15 |
| Top routing | no violation | 16 router violations after the repair rounds (42 after the first detailed route, most at the slices' south pins between x = 556 and 637 um); run 14 had 705: **missed** | 15 |
| SLVT share | <= 25% of cells | 22.06% slice (run 14), 11.23% top (routed) | 14, 15 |
| Hold buffers | < 7% of cell area, aim 5% | 5.02% slice (routed), over the aim; 3.54% top (routed) | 14, 15 |
| Slice clock insertion | <= 200 ps | 244.3 ps at the latest register, derated (sign-off's mean latency 205.0 ps): **missed** | 10 |
| Clock at a slice pin | <= 450 ps | 443.0 to 458.6 ps early and 496.4 to 514.1 ps late (SS, derated) on the extracted top: **missed** | 15 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | SS: 1,043.7 ps and 267.9 ps; FF: 766.3 ps and 171.8 ps (top registers 821.4 to 1,043.7 ps, slice registers 775.7 to 841.1 ps at SS; the latest are the AXI4-Lite registers): **missed** | 15 |
| Flat timing, both levels | setup and hold >= 0 | not run: the project's script compares with each level's sign-off report, and the top has no complete one | 15 |
| Port register skew, slice | 5% of the period | 22.6 ps, sign-off (runs 12 and 14 passed the same check) | 10, 14 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner, sign-off; top: 18 pins over at SS (worst 262.3 ps), 11 at FF, sign-off; every top port has its buffer: **missed** | 10, 15 |
| Power, workload | none | slice 48.84 mW (run 14); top: the power check passed, 3 of 3, and its instance table sums to 142.8 mW (estimates: the SRAMs' power is the 5 mW the limits state, and the top counts each slice by its Liberty view) | 14, 15 |
| Static IR drop, slice share | 1% | 0.39% (2.7 mV), sign-off | 10, 14 |
| Static IR drop, top share | 2% | VDD 1.23% (8.6 mV); VSS 4.43% (31 mV) at a clock buffer in the south band, sign-off (run 14: VSS 9.72% in the north edge row, now dropped): **missed** | 15 |
| B0 exposure, slice | <= 1.5% of instances | 0.07% (43 of 65,223 instances: nets over 90 ps, no hold endpoint under 5 ps), on the sign-off run's parasitics | 14 |
| B0 exposure, top | <= 1.5% of instances | 1.97% (3,708 of 188,501 instances: 2,320 hold endpoints under 5 ps, nearly all at FF, and 1,388 data nets over 90 ps), on the sign-off parasitics: **missed** | 15 |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 1.0 | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Coverage, mutants | 90% lines and branches; sign-off's mutant rates | slice: both passed in sign-off run 14; top: both passed in the CI of `920e5d1`; survivors listed below | 14, 15 |
| Gate-level simulation | every bench run | slice 22 of 22 (run 14); top 22 of 22 on the routed netlist of run 15 | 14, 15 |
| Equivalence with the RTL | proved | slice's routed netlist (run 14); top's routed netlist of run 15 (sign-off equiv, 6 of 6), and its netlist after the tree (CI of `920e5d1`) | 14, 15 |
| Scan chains, shift simulation | every chain shifts | slice 4 chains, 12,376 flops (run 14); top 8 chains, 142,248 flops through the slices (run 15), both on the routed netlists | 14, 15 |
| Four-state control outputs after reset | none unknown | none in 370 cycles on RTL, synthesized and routed netlists | 15 |
| Cells | 1.5 x 68,000 a level | slice 45,319, top 101,894 synthesized (sign-off's size check passed at 101,042, buffers and ties aside) | 14, 15 |
| Outline | aspect 6:1 to 7:1 | 1,388.3 x 214.9 um (6.46:1, 298,370 um2), slice 158.5 x 123.9 um; not frozen | 15 |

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
- The top routed to GDS (run 15), with its scan chains shifting and no
  control output unknown after reset on the routed netlist, hold met in the
  flow's extracted timing, and the sign-off command's structure, equiv, rtl,
  crossings, placement, gatesim, LVS, parasitics, corners, power, grid and
  macros checks passing on it.
- Relays in the fill direction (`port_relay`), by each slice's crossbar
  group and at each read port's pins, with the top's size inside the
  sign-off command's one-level limit.

Open, each with its figure in `signoff/pending`:

- The top's sign-off. No whole run of the top has ended. Run 15's checks
  were run in groups: structure, equiv, rtl, crossings, placement, gatesim,
  LVS, parasitics, corners, power, grid and macros passed; slack,
  electrical and IR drop (VSS 4.43%) failed; clocks, the constraint checks
  (sdc, constrained, exceptions) and routing had not ended when the work
  stopped, the first four behind the slack check's audit of its SS
  constraints, which had run for over an hour, and their rows in `signoff/pending`
  give what is known. DRC was not run: at the top it cuts the
  GDS into about 600 windows at about 7 minutes a window and job (run 14),
  hours beyond the time this run had, so the top has no DRC result.
- The top's timing: setup -324.9 ps at SS (1,215 of 92,010 endpoints) and
  hold -25.1 ps at FF (2,027 endpoints) in `func`, and -68.8 ps in `shift`
  from `rst_n` into its synchronizer, whose hold the flow repairs in the
  functional mode only, at sign-off. The worst paths run through the fill
  crossbar's lanes, whose registers spread along the strip (a lane's head
  register from x = 493 to 869 um), to their clock gates' enables, and the
  repair on extracted wires lost 118 ps on them in the round that took the
  pins at their limits from 2,745 to 83 (runs/15-port-relays). Fencing the lanes at their columns made placement
  worse (-309.3 ps), and relays in the commit direction do not fit the cell
  limit. The first registers of the event pipeline and the commit groups'
  arbiters follow.
- The top's clock tree: flat insertion and skew (1,043.7 ps and 267.9 ps at
  SS), the slices' clock pins (up to 458.6 ps early and 514.1 ps late
  against 450 ps), and B0's exposure at the top (1.97%, mostly FF hold
  endpoints that the repair left just over 5 ps).
- The top's 16 router violations at the slices' south pins.
- RTL freeze. The top's setup is not met and its cause lies in the
  crossbars' structure, so a further RTL change may still be needed; the
  outline above is the current netlists', not frozen.
- The slice's tree insertion (244.3 ps against 200 ps). No tree setting
  tried brought the latest register under about 225 ps.
- The slice's port budgets, not measured since run 10.
- CI takes the top through its clock tree only. Its detailed route and repair
  took 33 minutes in run 15 (80 in run 14), and the whole CI run then takes
  60 minutes without them.
- Two slice mutants survive the bench and are argued rather than caught:
  mutant 9 (the reset write of one `tail_line` entry goes to another) cannot
  reach an output, because the field is read only in READY or COMMITTING
  windows and a fill rewrites it first; mutant 95 (`evt_line` pulsing during
  the slice's reset) reaches only the LINES counter, which is cleared in
  exactly those cycles. Neither is proved by a tool.
- The top's mutant draw in the CI of `920e5d1` left mutants 6, 9, 26, 94,
  106 and 109 alive; the mutants check passed with them. Mutant 6 is out of
  the bench's reach: in the netlist that the command mutates, the per-bit
  read multiplexer of slice 2's fill queue is built as a chain of ever wider
  multiplexers of which each passes on only its top bit, and the mutant
  inverts bit 83 of the 110-bit one, whose bit 109 alone is read. Mutant 9,
  new with the relays, inverts bit 36 of a 131-bit multiplexer in the read
  path of slice 0's fill relay, and looks to be of the same kind; that is
  not checked. Three are argued unobservable at the pins, without a tool
  proof: 26 changes only the reset value of a window's `head_end`, which no
  reader sees before a descriptor rewrites it; 94 loads `s3_op` in cycles in
  which `s3_valid` is low, and every reader of `s3_op` is gated by
  `s3_valid`; 106 raises a slice's ready outputs one edge early after reset,
  while the port stages in front of it are still clearing and offer
  nothing. Mutant 109 (the thread comparison of the slice's ring tail stuck
  at 0) is not analysed.

RTL changes of run 15, each with its reason:

- `port_relay`, `slice_port_pipe`, `pb_port_pipe`: a two-entry relay with
  registered handshakes by each slice's fill crossbar group and at each read
  port's pins. Without it the placer drew the fill queues and read stages up
  to 500 um from their pins, and 750 paths into the slices' fill pins failed
  on the routed top of run 14. Beats reach the slices two edges later; the
  bench's eleven runs pass with the same throughput and read latency.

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
