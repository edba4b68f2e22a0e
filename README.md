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

**Status: not signed off.** The slice is routed to GDS with no router
violations and positive slack at sign-off, and has had one whole sign-off
run, which found slew, port skew and IR-drop misses; the slew misses are
fixed (run 7). The top is placed and
its clock tree is built, but its global routing does not close yet (see
Open). Figures come from runs 4 to 7 in [runs/](runs/runs.rst): run 4 is the
first clean build of commit `98e5705`, run 5 the slice's whole sign-off run
on it, and run 7 the build of commit `33d3894`, the layout scripts as they
stand, with sign-off's parasitics, electrical and slack checks on the slice.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS, slice, all modes and corners | >= 0 | +31.1 ps, sign-off (paths through the SRAMs are estimates: typical-only views) | 7 |
| Hold WNS, slice, all modes and corners | >= 0 | +11.4 ps, sign-off | 7 |
| Setup WNS, top, `func`, SS | >= 0 | +25.9 ps placed, +25.3 ps after the tree; not routed | 7 |
| Hold WNS, top | >= 0 | -153 ps after the tree, before hold repair; not routed | 7 |
| SLVT share | <= 25% of cells | 14.1% slice (routed), 7.3% top (placed) | 7 |
| Hold buffers | < 7% of cell area | 2.63% slice (routed); top 0.01% before its hold repair | 7 |
| Slice clock insertion | <= 200 ps | 236.7 ps at the latest register, derated: **missed** | 7 |
| Clock at a slice pin | <= 450 ps | 418.8 to 438.1 ps after the tree (run 7); 602 to 631 ps on the first global routes (run 6): **missed** | 6, 7 |
| Insertion delay, skew, flat | <= 650 ps, <= 120 ps | not measured: the top is not routed | - |
| Port register skew, slice | 5% of the period | 41.4 ps against 37.0 ps at one of 4,105 registers: **missed** | 5 |
| Max transition, data | 120 ps (A0) | slice: no pin over at any corner, sign-off | 7 |
| Power, slice, workload | none | 47.97 mW (estimate: the SRAMs' power is the 5 mW the limits state) | 5 |
| Static IR drop, slice share | 1% | VDD 3.32%, VSS 1.54% (estimate, as for power): **missed** | 5 |
| Static IR drop, top share | 2% | not run | - |
| Read latency | <= 8 cycles | 7 cycles | bench |
| Slice lines per cycle | >= 1.0 | 1.0 | bench |
| Commit lines per cycle | >= 1.0 | 1.0 | bench |
| Write-back lines per cycle | >= 4.0 | 4.0 | bench |
| Coverage, mutants (top bench) | 90% lines and branches; sign-off's mutant rates | passed; four survivors noted | bench |
| Equivalence with the RTL | proved | slice's routed netlist and top's netlist after its tree proved | 7 |
| Scan chains, shift simulation | every chain shifts | slice 4 x 3,094 flops; top 8 chains, 135,644 flops through the slices | 7 |
| Four-state control outputs after reset | none unknown | none in 370 cycles on RTL, synthesized and layout netlists | 7 |
| Cells | 1.5 x 68,000 a level | slice 45,323, top 91,709 synthesized | 4 |
| Outline | aspect 6:1 to 7:1 | 1,388.3 x 214.9 um (6.46:1), slice 158.5 x 123.9 um | 4 |

## Closed and open

Closed:

- Specification, interface, review table, protocol models and reference model
  (`doc/`, `model/`).
- RTL of both levels at full size, one module per file (`rtl/`).
- The self-checking top-level testbench with eleven runs, passing on the RTL
  at both levels, with coverage and mutants passing at the top (`tb/`).
- Constraints by mode (`constraints/`), synthesis and equivalence of both
  levels, scan swap and stitching, clock trees, power grids.
- The slice: placed, routed with no router violations, views for each corner
  in a session of its own, GDS; sign-off's slack, routing, LVS, equivalence,
  crossings, power, DRC, gate-level simulation, coverage, mutants and
  timing-constraint checks pass (run 5).

Open, each with its figure in `signoff/pending`:

- The top's routing. The clock trunk's legs are now wired on M6 before global
  routing, but the tree is still too long: on the first global routes the
  slices' clock pins sit at about 600 ps, and hold repair there stops at its
  buffer limit. CI takes the top through its clock tree only.
- The slice's tree insertion (236.7 ps against 200 ps), one port register's
  skew, and its IR drop.
- The slice's port budgets: at the top's placement the south side does not
  fit, because the outer slices' port stages sit up to 500 um from their
  slices (*Phecda-HdrCache plan*, Slice, Port budgets).
- The top's sign-off run, the flat timing and clock checks, the B0 ECO, and
  RTL freeze. The outline above is not frozen.

The sign-off limits in `signoff/*.limits.toml` set 68,000 cells for each
level; the requirements estimate 34,000. Both levels synthesize above
34,000 and below 1.5 x 68,000. `LINE_BYTES` stays at 32, as
[runs/01-first-synthesis](runs/01-first-synthesis.rst) explains.

## Using the repository

Everything is built by `make` from the committed files into `build/`:

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants, synthesis, layout as far as CI takes it, early and routed sign-off checks, equivalence, the floorplan check and the project's own checks (about 1.5 hours on 15 cores, above the 30 minutes aimed at) |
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
