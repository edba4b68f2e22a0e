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

![Routed top, run 17](doc/images/hdrcache_routed.png)

**Status: the slice is signed off at run 17 (SIGNOFF PASS); its B0 revision
is built (run 19) but has no whole sign-off run; the top is routed with no
router violation but not signed off, and RTL freeze is not declared.**

Run 19 built the slice's B0 revision, the hold and transition ECO, as a
scripted stage on the routed A0 slice (`make slice-b0`, `flow/b0.tcl`): 51
cells added and 64 resized, no pin over B0's 90 ps, and the netlist proved
equal to the RTL. On its last build, sign-off checks of its B0
configuration (`signoff/hdr_slice_b0.toml`) passed slack (setup +11.8 ps,
hold +5.8 ps with 10 ps of hold uncertainty), electrical (worst 88.6 ps
against 90), routing, frozen and equivalence; lock, size, LVS, rtl and
eight more passed on the trial before it
([runs/19-slice-b0](runs/19-slice-b0.rst)). Run 18 ran the four-state check
from power-up at the shortest resets that the integration notes allow; they
now ask for `rst_n` low for at least 8 cycles at power-up
([runs/18-power-up-reset](runs/18-power-up-reset.rst)). Run 17 rebuilt both
levels after a liveness mend of the slice (RTL `3be7ec9`): the slice's whole
sign-off run ended with SIGNOFF PASS, 27 checks passed (setup +14.8 ps, hold
+10.8 ps, 46.30 mW, IR drop 0.39%;
`runs/excerpts/hdr_slice_signoff_run17.txt`). The top's sign-off slack check
gives setup -222.1 ps at SS and hold -20.4 ps at FF, and 31 pins are over
the slew limit at SS. The top's power with each slice at its sign-off power
is 521.09 mW and its IR drop 2.42% (VDD) and 6.71% (VSS) against 2%, both
measured on run 16's layout. Short commits miss one line per cycle (0.400
for one-line commits). Figures come from the runs in
[runs/](runs/runs.rst), each named in the table below. A clean-clone CI run
of commit `771ccd5` passed every step but the slice's routed sign-off
checks, whose timing process was stopped by a command meant for another run;
that step (`make signoff-routed`) passed when run again in the same clone.
Later commits change only the B0 stage, its equivalence target, documents
and run records.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +14.8 ps (SS, `func`), from the sign-off slack check, which passed 36 of 36 (paths through the SRAMs are estimates: typical-only views) | 17 |
| Hold WNS, slice, all modes and corners | >= 0 | +10.8 ps (FF), sign-off | 17 |
| Setup WNS, top, `func`, SS | >= 0 | -222.1 ps from the sign-off slack check (2,103 endpoints; group 1's `claim[3]` into `claim[2]` of the commit crossbar), -205.9 ps (TNS -87,894 ps) in the flow's extraction; `shift` met: **missed** | 17 |
| Hold WNS, top | >= 0 | sign-off slack check: -20.4 ps at FF (`thr5_req_data[14]` into `u_thr_pipe5.input_data[14]`, the thread-port inputs, 2,261 endpoints) and -7.9 ps at TT (`thr5_rsp_ready` into a clock gate's enable), the same in `func` and `shift`; the flow's extraction gives +29.1 ps at SS and +18.1 ps at FF: **missed** | 17 |
| Top routing | no violation | the router's last pass reports no violation (run 16: 43); sign-off's routing check not run | 17 |
| SLVT share | <= 25% of cells | 20.15% slice, 9.88% top (routed) | 17 |
| Hold buffers | < 7% of cell area, aim 5% | 4.77% slice, 5.09% top (routed; run 16: 11.95%), the top over the aim | 17 |
| Slice clock insertion | <= 200 ps | 236.0 ps at the latest register (flow's report; sign-off's mean latency 203.5 ps): **missed** | 17 |
| Clock at a slice pin | <= 450 ps | not measured on runs 16 and 17; run 15: 443.0 to 458.6 ps early and 496.4 to 514.1 ps late: **missed** | 15 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | SS: 1,073.0 ps and 255.7 ps; FF: 774.9 ps and 153.8 ps, on the sign-off group runs' parasitics (the latest are the AXI4-Lite registers behind their clock gate): **missed** | 17 |
| Flat timing, both levels | setup and hold >= 0 | not run: the project's script compares with each level's whole sign-off report, and the top has none | 17 |
| Port register skew, slice | 5% of the period | 11.2 ps, sign-off (clocks check 10 of 10) | 17 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner, sign-off (electrical passed); top, sign-off electrical check: 31 pins over at SS, 27 at TT, 26 at FF, worst 283.5 ps at `load_slew151724/A` and `u_slice4/test_mode` (the `test_mode` net to the slices), then clock-gate subtrees up to 202.9 ps: **missed** | 17 |
| Power, workload | none | slice 46.30 mW (sign-off, run 17, SRAMs 35.17 mW at the 5 mW the limits state); top 521.09 mW on run 16's layout with each slice copy at its sign-off power (46.44 mW, run 16), 371.52 mW of it the slices (`runs/excerpts/hdrcache_power_ir_run16.txt`); on run 17's layout the power check passed (3 of 3, at 46.30 mW a slice copy) and its total is written only when the run ends, which with the IR check it had not at the stop | 16, 17 |
| Static IR drop, slice share | 1% | 0.39% (2.7 mV), sign-off | 17 |
| Static IR drop, top share | 2% | VDD 2.42% (17 mV at `u_slice2`), VSS 6.71% (47 mV at `u_slice5`), on run 16's layout with the slices' current; not measured on run 17's layout (its run had not ended at the stop): **missed** | 16, 17 |
| B0 exposure | <= 1.5% of instances | slice 0.06% (41 instances); top 2.50% (3,793 hold endpoints under 5 ps at FF and 1,159 nets over 90 ps, of 198,013 instances), on the sign-off runs' parasitics: top **missed** | 17 |
| B0 revision, slice | 10 ps hold uncertainty, 90 ps transition, setup, SLVT and hold-buffer limits kept, at most 3% of instances changed | 51 added and 64 resized (0.18%); sign-off checks: setup +11.8 ps (SS), hold +5.8 ps (FF), worst transition 88.6 ps, frozen and equiv passed; SLVT 20.19%, hold buffers 4.78% (trial before the last); equal to the RTL; no whole sign-off run | 19 |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 0.400, the slowest slice over commit lengths of 1 to 8 lines: 0.400, 0.615 and 0.857 for one to three lines, 1.000 from four lines up; a COMMIT holds one of its port's 8 response credits until its response leaves: **missed** | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Fill and commit progress under traffic | a bound | a fill beat within 460 cycles of its transfer at the read port (derived in the plan); the slice's share, 25 edges from its pins, timed under random traffic (longest 12 to 14 cycles) by `make progress-probe`; a COMMIT after a WRITE beside READs of its bank answered within 30 cycles (bench); the top's share is not measured | probe, bench |
| Coverage, mutants | 90% lines and branches; sign-off's mutant rates | slice: both passed (sign-off, run 17); top: both passed in the CI of `ad7a3a9`; survivors listed below | 17 |
| Gate-level simulation | every bench run | slice 22 of 22 (sign-off, run 17); top: not run on runs 16 and 17 (run 15: 22 of 22) | 17 |
| Equivalence with the RTL | proved | slice routed netlist: sign-off equiv 6 of 6 and rtl 6 of 6 passed; top's routed netlist: sign-off equiv 6 of 6 and rtl 6 of 6 passed | 17 |
| Scan chains, shift simulation | every chain shifts | slice 4 chains, 12,504 flops; top 8 chains, 143,272 flops through the slices, both on the routed netlists | 17 |
| Four-state control outputs after reset | none unknown | none in 384 cycles from power-up at the shortest resets that the integration notes allow (`rst_n` 8 cycles, `axi_rst_n` 4, in both phases of `axi_clken`), on the RTL and run 17's synthesized and routed netlists; a first `rst_n` of 2 to 4 cycles leaves the thread-port readies unknown, so the notes ask for 8 at power-up | 17, 18 |
| Cells | 1.5 x 68,000 a level | slice 44,469, top 102,112 synthesized (sign-off's size check passed at both levels) | 17 |
| Outline | aspect 6:1 to 7:1 | 1,388.3 x 214.65 um (6.47:1, 297,996 um2), slice 158.544 x 123.66 um, both sized from their synthesized area; not frozen | 17 |

## Closed and open

Closed:

- Specification, interface, review table, protocol models and reference model
  (`doc/`, `model/`), with a bound for a fill beat under traffic.
- RTL of both levels at full size, one module per file (`rtl/`), with the
  INSERT growth bound, CTRL kept across a core reset, and a bank order in
  which a fill line and a commit stream always go on.
- The self-checking top-level testbench with eleven runs, passing on the RTL
  (`tb/`), and the slice's progress bench (`tests/progress_tb.sv`, `make
  progress-probe`, in CI), each new check seen to fail on the RTL before its
  mend.
- Constraints by mode (`constraints/`), synthesis and equivalence of both
  levels, scan swap and stitching, clock trees, power grids.
- Both levels routed to GDS (run 17), the top with no router violation, with
  the scan chains shifting and no control output unknown after reset on the
  routed netlists.
- The slice: placed, routed with no router violations, its SRAM clock wires
  split by a scripted ECO stage, views for each corner in a session of its
  own, GDS, and signed off: SIGNOFF PASS in run 17, 27 checks passed
  (`runs/excerpts/hdr_slice_signoff_run17.txt`). Its own targets that the
  command does not judge are listed below where open.
- The top's power with the slices' own power (521.09 mW on run 16's layout,
  `runs/excerpts/hdrcache_power_ir_run16.txt`); its IR drop is open below.

Open, each with its figure in `signoff/pending`:

- The top's sign-off. No whole run of the top has ended. Run 17's checks
  ran in groups on the routed top. Passed: lock, size, design, structure,
  equiv (6 of 6), rtl (6 of 6), placement, crossings, power, parasitics and
  corners. Slack and electrical ended open (below). Levels, LVS, macros,
  grid, clocks, sdc, constrained, exceptions and IR have not ended. DRC was
  not run: at the top it cuts the GDS into about 600 windows at about 7
  minutes a window and job (run 14), hours beyond the time a run had. The routing check was not run (it had
  not ended after two hours in run 15); the router's last pass reports no
  violation. Gatesim was not run at the top.
- The top's timing: setup -205.9 ps in the flow's extraction and -222.1 ps
  in sign-off's slack check at SS, in the commit crossbar's group arbiters and
  lanes (a group's `claim` register into the next group's select through the
  lane between them, about 350 um of wire in one cycle) and the fill
  crossbar's group registers; the repair on routed wires kept setup at -206
  ps through 9 rounds. Hold at FF on sign-off's parasitics: 3,790 endpoints
  under 5 ps, down to -25.8 ps at the thread-port input registers, where the
  flow's extraction gives +18.1 ps; the cause of that gap between the flow's
  and sign-off's FF hold (20 to 45 ps, since run 15) is not found. The slack
  check gives the same hold misses in `shift` as in `func` (-7.9 ps at TT,
  -20.4 ps at FF); the reset pins' shift-mode hold, missed by -66.3 ps in run
  16, is repaired in the tree stage now.
- Electrical at the top: 31 pins over the 120 ps slew limit at SS, 27 at TT
  and 26 at FF, the worst on the `test_mode` net into the slices (283.5 ps at
  SS) and on clock-gate subtrees (up to 202.9 ps at FF).
- B0 exposure at the top: 2.50% against 1.5%, from the FF hold endpoints
  above (run 16's 35 ps hold target gave 0.57% but 11.95% hold buffers).
- The top's IR drop with the slices' current: 2.42% on VDD and 6.71% on VSS
  against 2% (run 16's layout, 521.09 mW). Every VSS node stands 27 to 47 mV
  above the feed points while VDD nodes drop 1 to 17 mV, with the same feed
  points, straps and via counts on both nets; the cause is not found.
- The commit rate: one to three lines a commit give 0.400, 0.615 and 0.857
  lines per cycle, because every COMMIT holds one of its port's 8 response
  credits until its response leaves. Meeting 1.0 needs more credits or a
  shorter commit round trip, an RTL change that was not made.
- The fill bound at the read port (460 cycles) is derived in the plan and
  not measured; only the slice's share is timed. The progress bench's commit
  case passes on the RTL from before the mend when registers start at random
  values (sign-off's simulation), so it depends on state that reset does not
  set.
- The top's clock tree: flat insertion and skew 1,073.0 and 255.7 ps at SS
  and 774.9 and 153.8 ps at FF (run 17, against 650 and 120 ps); the slices'
  clock pins not measured since run 15 (up to 458.6 ps early and 514.1 ps
  late against 450 ps).
- The slice's tree insertion (236.0 ps against 200 ps) and its port budgets,
  not measured since run 10.
- Hand-off: the Makefile has no `views` target, and the top's hand-off views
  (LEF, Liberty, SDC) are not written.
- B0. The slice's B0 has no whole sign-off run: on its last build, the
  checks named in [runs/19-slice-b0](runs/19-slice-b0.rst) ran, and bench,
  coverage, mutants, gatesim, power, IR drop, DRC, clocks, levels, goals,
  faults and record were not run on any B0 build. Its hold repair added 348
  buffers in a trial where no endpoint was under its margin, for a reason
  not found; the stage now skips it in that case. The slice's views are
  still A0's. The top's B0 is not built, because the top's A0 misses setup
  and hold.
- RTL freeze. The top's setup is not met and its cause lies in the
  crossbars' structure, and the commit rate calls for an RTL change, so the
  outline above is the current netlists', not frozen.
- CI takes the top through its clock tree only; the top's detailed route and
  repair took about 100 minutes in run 17.
- Mutants that survive the bench: the slice's 9 and 95, argued as in earlier
  runs (a reset write of one `tail_line` entry going to another, read only
  after a fill rewrites it; `evt_line` pulsing during the slice's reset,
  which reaches only the LINES counter that is cleared in exactly those
  cycles), not proved by a tool; the slice's 98 and 106 (99 and 107 in CI),
  in the new bank order, which the progress bench's fill and commit cases
  fail in the project's simulator but not in sign-off's mutant runs, where
  the slice's request ready falls in 6 of 54 cycles of the READ stream and
  the buffer drains in the gaps (why that model's ready differs was not
  found); the top's 6, 9, 23, 28, 94, 106 and 109 in the CI run of
  `ad7a3a9`, not analysed one by one in this run. Each mutant check passed
  with them.
- The slice's ECO stage (`flow/hdr_slice/eco.tcl`) runs on every build, in
  the flow and in CI; no ECO script or patch of an earlier layout is kept
  outside the build.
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
| `make ci` | the test command: the progress probe, bench, coverage and mutants, synthesis, layout as far as CI takes it (the slice to GDS views, the top through its clock tree), early and routed sign-off checks, equivalence, the floorplan check and the project's own checks (60 to 90 minutes on 15 cores, above the 30 minutes aimed at) |
| `make synth`, `make eq` | synthesis and equivalence of both levels |
| `make layout-final` | both levels to GDS, with pictures |
| `make slice-b0`, `make eq-slice-b0` | the slice's B0 revision (hold and transition ECO on the routed A0 slice, to `build/hdr_slice/b0/`) and its equivalence with the RTL; sign-off with `signoff/hdr_slice_b0.toml` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks (outside CI) |
| `make model` | the protocol models (outside CI, needs Rumur) |
| `make progress-probe` | the slice's progress under bank traffic: fill and commit beside READs of their bank in every cycle, and every fill line timed against 25 edges under random traffic (in CI) |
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
