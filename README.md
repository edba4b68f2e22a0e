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

![Routed top, run 16](doc/images/hdrcache_routed.png)

**Status: the slice is signed off at run 16 (SIGNOFF PASS); the top is
routed but not signed off, and RTL freeze is not declared.** Run 16 mended two design faults (commit `7b8796a`): INSERT is
now bounded by the header's 64 bytes of headroom since its fill, and a slice
disabled in CTRL stays disabled across a core reset. Both levels were built
again from synthesis (layout commit `0d04f2f`). The slice's second whole sign-off run, on the layout with its new SRAM clock relays (a scripted ECO stage after its detailed route), ended with SIGNOFF PASS, 27 checks passed (setup +12.1 ps, hold +10.3 ps, 46.44 mW, IR drop 0.39%; `runs/excerpts/hdr_slice_signoff_run16.txt`). The top
routed with 43 router violations, and the flow's extracted timing gave setup
-259.9 ps (TNS -75,319 ps) and hold +23.2 ps (SS) and -7.7 ps (FF); its
repair on routed wires aimed at 35 ps of hold and left hold buffers at
11.95% of the cell area, over the 7% limit (3.54% in run 15). The top's sign-off checks ran in groups and had not all ended at the stop; read from the STA reports of its slack check, the top misses setup by -288.2 ps at SS (the commit groups' arbiters) and hold by -17.8 ps at FF in `func` and by -66.3 ps in `shift`, where `rst_n` still reaches its synchronizer's first register too early.
The commit rate is now measured over commit lengths of 1 to 8 lines, and
short commits miss one line per cycle (0.400 for one-line commits). A probe
found that a fill beat or a commit line can wait without bound behind READs
of its bank (`make progress-probe`, a listed miss). Figures come from the
runs in [runs/](runs/runs.rst): run 16 is the rebuild above
([runs/16-insert-bound-ctrl-reset](runs/16-insert-bound-ctrl-reset.rst)),
run 15 the top's previous layout and run 14 the slice's previous whole
sign-off run (SIGNOFF PASS on commit `9fb0f7f`, before the mends).
The clean-clone CI run of commit `0d04f2f` passed in 88 minutes, on a machine shared with the sign-off runs.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +12.1 ps (SS, `func`), from the sign-off slack check, which passed 36 of 36 (paths through the SRAMs are estimates: typical-only views) | 16 |
| Hold WNS, slice, all modes and corners | >= 0 | +10.3 ps (FF), sign-off | 16 |
| Setup WNS, top, `func`, SS | >= 0 | -288.2 ps at SS (`u_commit_xbar.g_group[1].u_group.claim[2]` into `g_group[2].select_copy`), -21.7 ps at TT, read from the sign-off slack check's STA reports (the check had not ended); the flow's extraction gave -259.9 ps (TNS -75,319 ps): **missed** | 16 |
| Hold WNS, top | >= 0 | `func`: +20.2 ps at SS, +5.6 ps at TT, -17.8 ps at FF (`scan_in[6]` into `u_axi_reset.stage1`, and lane and port paths to -8.3 ps); `shift`: -66.3 ps at SS and -57.7 ps at FF from `rst_n` into `u_core_reset.stage1`; from the slack check's STA reports (not ended): **missed** | 16 |
| Top routing | no violation | 43 router violations after the repair rounds (3 corner spacing, 6 end-of-line keep-out, 3 end-of-line spacing, 4 metal spacing, 1 minimum area, 13 rect-only, 3 off-grid, 10 shorts), most at the slices' south pins near x = 544 to 651 um, by slice 7 (x = 1,333 um) and at the south edge near x = 871 um; run 15 had 16: **missed** | 16 |
| SLVT share | <= 25% of cells | 15.79% slice, 7.93% top (routed) | 16 |
| Hold buffers | < 7% of cell area, aim 5% | 5.30% slice (routed), over the aim; 11.95% top (routed), from the routed repair's 35 ps hold target: **missed** | 16 |
| Slice clock insertion | <= 200 ps | 238.0 ps at the latest register (flow's report; sign-off's mean latency 203.8 ps): **missed** | 16 |
| Clock at a slice pin | <= 450 ps | not measured on run 16; run 15: 443.0 to 458.6 ps early and 496.4 to 514.1 ps late: **missed** | 15 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | SS: 1,113.5 ps and 288.9 ps; FF: 815.4 ps and 187.9 ps, on the sign-off group runs' parasitics (the latest are the AXI4-Lite registers): **missed** | 16 |
| Flat timing, both levels | setup and hold >= 0 | not run: the project's script compares with each level's whole sign-off report, and the top has none | 16 |
| Port register skew, slice | 5% of the period | 13.4 ps, sign-off (clocks check 10 of 10) | 16 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner after the SRAM clock relays, sign-off (13 of 13); top: 18 pins over at SS (worst 193.0 ps, `load_slew217201/A`, then clock-trunk buffers at 137 to 151 ps) and 16 at FF, from the STA reports of the top's sign-off run (not ended): **missed** | 16 |
| Power, workload | none | slice 46.44 mW (sign-off, run 16, SRAMs at the 5 mW the limits state; run 14: 48.84 mW); top: the check counts each slice copy with the slice's sign-off power (48.84 mW, run 14) since `5593d8c`, because the slice's Liberty view carries none (run 16's first power run gave each `u_slice` 0.0 W); the power check of that run passed (3 of 3), with an instance table of 149.6 mW that still lists each `u_slice` at 0.0 W, so the added 8 x 48.84 mW is not seen in the table; its total and IR drop had not ended at the stop | 16 |
| Static IR drop, slice share | 1% | 0.39% (2.7 mV), sign-off | 16 |
| Static IR drop, top share | 2% | not measured with the slices' current: the check that counts it had not ended at the stop; run 15, without the slices' current: VDD 1.23%, VSS 4.43%: **missed** | 16 |
| B0 exposure | <= 1.5% of instances | slice 0.10% (68 of 65,738 instances, nets over 90 ps, no hold endpoint under 5 ps); top 0.57% (139 hold endpoints under 5 ps and 1,173 nets over 90 ps, of 231,532 instances), on the sign-off group runs' parasitics | 16 |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 0.400, the slowest slice over commit lengths of 1 to 8 lines: 0.400, 0.615 and 0.857 for one to three lines, 1.000 from four lines up; a COMMIT holds one of its port's 8 response credits until its response leaves: **missed** | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Fill and commit progress under traffic | a bound | none: behind READs of the same bank in every cycle a fill line and a commit stream wait without bound (`make progress-probe` fails): **missed** | probe |
| Coverage, mutants | 90% lines and branches; sign-off's mutant rates | slice: both passed (sign-off, run 16); top: both passed in the CI of `0d04f2f`; survivors listed below | 16 |
| Gate-level simulation | every bench run | slice 22 of 22 (sign-off, run 16); top: not run on run 16 (run 15: 22 of 22) | 16 |
| Equivalence with the RTL | proved | slice routed netlist: sign-off equiv 6 of 6 and rtl 6 of 6 passed; top's routed netlist: sign-off equiv 6 of 6 and rtl 6 of 6 passed | 16 |
| Scan chains, shift simulation | every chain shifts | slice 4 chains, 12,504 flops; top 8 chains, 143,272 flops through the slices, both on the routed netlists | 16 |
| Four-state control outputs after reset | none unknown | none in 370 cycles on the RTL and the routed netlists | 16 |
| Cells | 1.5 x 68,000 a level | slice 45,806, top 102,112 synthesized (sign-off's size check passed at both levels) | 16 |
| Outline | aspect 6:1 to 7:1 | 1,391.7 x 215.2 um (6.47:1, 299,488 um2), slice 158.976 x 124.2 um; not frozen | 16 |

## Closed and open

Closed:

- Specification, interface, review table, protocol models and reference model
  (`doc/`, `model/`).
- RTL of both levels at full size, one module per file (`rtl/`), with the
  INSERT growth bound and CTRL kept across a core reset.
- The self-checking top-level testbench with eleven runs, passing on the RTL
  at both levels (`tb/`), with tests of the INSERT headroom against a
  packet-buffer check and of CTRL across core resets on every slice, both
  seen to fail on the RTL before the mends.
- Constraints by mode (`constraints/`), synthesis and equivalence of both
  levels, scan swap and stitching, clock trees, power grids.
- Both levels routed to GDS (run 16), with the scan chains shifting and no
  control output unknown after reset on the routed netlists.
- The slice: placed, routed with no router violations, its SRAM clock wires
  split by a scripted ECO stage, views for each corner in a session of its
  own, GDS, and signed off: SIGNOFF PASS in run 16, 27 checks passed
  (`runs/excerpts/hdr_slice_signoff_run16.txt`). Its own targets that the
  command does not judge are listed below where open.

Open, each with its figure in `signoff/pending`:

- The top's sign-off. No whole run of the top has ended. Run 16's checks
  were run in groups on the routed top. Passed: lock, design, size, structure, equiv, rtl and placement. The slack, electrical, clocks and constraint checks (sdc, constrained, exceptions), and macros, grid, parasitics, corners, crossings and LVS, had not ended at the stop; their STA reports are read above. DRC was not run: at
  the top it cuts the GDS into about 600 windows at about 7 minutes a window
  and job (run 14), hours beyond the time this run had. The routing check was
  not run (it had not ended after two hours in run 15); the router's own
  report gives 43 violations.
- The top's timing: setup -288.2 ps at SS and hold -17.8 ps at FF in `func`, and -66.3 ps in `shift` from `rst_n`, from the sign-off slack check's STA reports (the check had not ended). The tree stage's repair of the reset pins' hold did not reach `rst_n`: the functional SDC gives the reset pins no input delay, so that repair times nothing from them. The worst paths are those of run 15,
  through the fill crossbar's lanes, whose registers spread along the strip,
  into their clock gates' enables. The repair on routed wires kept setup at
  -260 ps through 19 rounds while it mended hold.
- The top's hold buffers (11.95% of the cell area, against 7%). The repair on
  routed wires aimed at 35 ps of hold, because run 15's sign-off timed hold
  at FF about 30 ps worse than the flow's extraction, and that target took the
  top from about 180,000 to 231,524 cells. The cause of that gap is not
  found, so the next layout needs it before a lower target.
- The top's power and IR drop with the slices' own power. Run 16's first power run counted each slice by its Liberty view, 0.0 W a copy, so the SRAMs' 160 mW and the slices' logic were left out, as they were in run 15's 142.8 mW and its IR figures. The configuration now adds the slice's sign-off power (48.84 mW, run 14; run 16's slice gives 46.44 mW) to each copy. With it the power check passed, but its instance table still lists each slice at 0.0 W (149.6 mW in all), and the IR drop had not ended at the stop, so the top's drop with the slices' current is not known and it is not shown that the added power reaches it.
- The commit rate: one to three lines a commit give 0.400, 0.615 and 0.857
  lines per cycle, because every COMMIT holds one of its port's 8 response
  credits until its response leaves. Meeting 1.0 needs more credits or a
  shorter commit round trip, an RTL change that was not made.
- Fill and commit progress under traffic: behind READs of the same bank in
  every cycle, a fill line and a commit stream wait without bound (6 of 16
  fill beats taken in 400 cycles, no commit line; both go on within 50 cycles
  once the READs stop). The write buffer that holds the thread's earlier line
  drains below the READs' priority while it is not urgent, and the fill or
  commit waits for it. `make progress-probe` shows it and fails; the
  interface therefore gives no bound for a fill beat under traffic. Mending
  it is an RTL change that was not made.
- The top's clock tree: flat insertion and skew, the slices' clock pins
  (run 15: up to 458.6 ps early and 514.1 ps late against 450 ps, not
  measured on run 16) and B0's exposure. B0's exposure passes at the top (0.57%) at the cost of the hold buffers above.
- The top's 43 router violations.
- The slice's tree insertion (238.0 ps against 200 ps) and its port budgets,
  not measured since run 10.
- Hand-off: the Makefile has no `views` target, the top's hand-off views
  (LEF, Liberty, SDC) are not written, and the B0 revision (the hold and
  transition ECO) is not built.
- RTL freeze. The top's setup is not met and its cause lies in the
  crossbars' structure, and the commit rate and the progress probe call for
  RTL changes, so the outline above is the current netlists', not frozen.
- CI takes the top through its clock tree only; the top's detailed route and
  repair took 105 minutes in run 16.
- Mutants that survive the bench: the slice's 9 and 95, argued as in earlier runs (a reset write of one `tail_line` entry going to another, read only after a fill rewrites it; `evt_line` pulsing during the slice's reset, which reaches only the LINES counter that is cleared in exactly those cycles), not proved by a tool; the top's 6, 9, 27, 94, 106 and 109 in the CI of `0d04f2f`. Mutant 27 (a bit of `head_end`'s reset value) takes the place of run 15's 26 and, like it, is not seen before a descriptor rewrites the field; 6 inverts a bit of a chained multiplexer of which only the top bit is read, and 9 looks to be of the same kind, which is not checked; 94 loads `s3_op` while `s3_valid` is low; 106 raises a slice's ready one edge early while the port stages in front of it still clear; 109 is not analysed. The check passed with them.
- The slice's ECO stage (`flow/hdr_slice/eco.tcl`) runs on every build, in
  the flow and in CI; no ECO script or patch of an earlier layout is kept
  outside the build. The top of run 16 was laid out against the slice's
  views from before that stage (the ECO moved no pin and changed M5 and M6
  obstructions near the slice's north edge), and its sign-off reads the views
  after it.
- Possible limit misstatement: the locked limits give 68,000 cells a level,
  where the requirements estimate 34,000 (pending row `planned_cells`).
The sign-off limits in `signoff/*.limits.toml` set 68,000 cells for each
level; the requirements estimate 34,000. Both levels synthesize above
34,000 and below 1.5 x 68,000. `LINE_BYTES` stays at 32, as
[runs/01-first-synthesis](runs/01-first-synthesis.rst) explains.

## Using the repository

Everything is built by `make` from the committed files into `build/`:

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, synthesis, layout as far as CI takes it (the slice to GDS views, the top through its clock tree), early and routed sign-off checks, equivalence, the floorplan check and the project's own checks (60 to 90 minutes on 15 cores, above the 30 minutes aimed at) |
| `make synth`, `make eq` | synthesis and equivalence of both levels |
| `make layout-final` | both levels to GDS, with pictures |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (outside CI) |
| `make model` | the protocol models (outside CI, needs Rumur) |
| `make progress-probe` | the slice's progress under bank traffic (outside CI; fails on the current RTL, a listed miss) |
| `make lint` | lint of the whole RTL |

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
