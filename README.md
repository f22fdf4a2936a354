# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![floorplan of run release-2](runs/floorplan-release-2.png)

The picture is the floorplan of the release run release-2's final database, with the supply grid hidden: the ten
line-buffer banks B0 to B9 as five facing pairs on the west, with their own cells fenced into the channels between
them, the flag memories F0 to F2 on the east edge below the clock corner, the mask memory M0 and the parent table P0
on the south edge, and the standard cells coloured by unit. Earlier layouts' pictures are in `runs/`.

## Release 1.0

Version 1.0, tagged `v1.0`. Its figures come from the release run release-2: `make signoff` in a clean clone of
commit 9cec1e1, then `signoff run signoff/noddy_clu.toml --release` in the same clone at commit 02c96f2, which adds
only that run's record (runs/signoff.csv), on the same layout; `make handoff`, `make handoff-selftest` and `make
bist-final` ran in the same clone on the same layout (runs/release-2.rst). The tagged commit differs from 9cec1e1 in
records and documents only. Commits after the tag add records and run the tree repair stage on one thread
(runs/repeat-1.rst), which v1.0's flow does not.

Verdict: **not signed off.** `make signoff` ends in SIGNOFF OPEN (28 checks passed, 5 not applicable, drc open on
one pending row), and `signoff run --release` ends in SIGNOFF FAIL (29 checks passed, record among them, 4 not
applicable, drc failed on that row alone, since nothing may stay open under `--release`). The one open item is the
kit's global TopMetal2 density minimum (TM2.c, 25%), at 0.00% on the block alone, because the customer's
requirements (Floorplan) give TopMetal2 to the chip; the chip's strap pair and fill are to meet it. Every other
check of the sign-off and every own check passes on that layout. The other open items below are weaknesses that no
check fails.

## Where the figures come from

The RTL is frozen at commit fc28640 (the closure freeze; the first freeze was 5a47689). Figures marked release-2 are
the release run above. Its build folder started empty at commit 8434a4b (release-1's start); every stage whose
inputs' content was unchanged since was kept by its content hash, so synthesis to the ECO stage are release-1's
(runs/release-1.rst) and the electrical stage, the final database, the GDS, the sign-off and the own checks are
release-2's. The release run's folder was therefore not empty at its own start: a `make signoff` from an empty
folder takes about 7 hours on this machine by the stage logs' times (the ECO stage 91 min, the electrical stage 84
min, the sign-off run 83 min, and the stages before them about 2 h 40 min), longer than a session may run, so the
chain ran across sessions and each stage was redone only when its inputs' content changed. Closing-2 was `make
final` started with an empty build folder on another machine, whose chain is byte for byte release-2's through the
tree build (see the open item on inexact repeats); the table gives release-2's own chain's stage figures instead,
marked "release-2 chain", from the stage summaries in its build folder. The testbench, the model and the cases are
unchanged since commit 1c64c49. Every run is listed in `runs/runs.csv` with its record in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | release-2 (bench `test=workload`) |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells, buffers and ties aside (requirements' estimate 32,000) | LANES nearest 32,000 | 40,066 at LANES 4, the fewest that meet the throughput (38,854 at the first freeze); the sign-off's size check counts 40,102 on the same synthesized netlist by its own rule | synthesis of fc28640; release-2 |
| Die area | 3,562,000 to 3,563,500 um2 | 2,304.48 x 1,546.02 um, 3,562,772 um2 | release-2 (goals) |
| Utilization | 52% at the start | 52.5% after scan, 54.6% placed, 57.8% after the tree, 58.0% routed | release-2 chain (stage summaries) |
| Placed setup, slow corner, ideal clock | within 5% of the period (-0.435 ns) | -0.435 ns at three digits, so the margin to the bound is not resolved | release-2 chain (detailed placement) |
| Global route, overflow; setup / hold after repair | none | 0 gcells in every region; -0.521 ns / +0.050 ns (the ECO and electrical stages close setup on the routed layout) | release-2 chain (global route) |
| Detailed route | no violation | 0 violations; 264 antenna nets, 1 after three antenna rounds, 0 after the ECO stage | release-2 chain (detailed route, antenna stage) |
| ECO stage, slow corner | no violation | three rounds: setup func -2.307, -0.305, -0.309 ns; hold met in every mode and corner | release-1 (kept by release-2) |
| Electrical ECO stage | no violation | three rounds: 113, 16, then 0 drivers; router 0 violations, 0 antenna nets; setup func -0.309 to +0.061 ns at slow | release-2 |
| Setup, every mode, extracted, slow / typical / fast | no violation | func and BIST +0.061, +1.776, +2.496 ns; shift +5.490, +4.856, +4.503 ns | release-2 |
| Hold, every mode, slow / typical / fast | no violation | func and BIST +0.213, +0.119, +0.053 ns; shift +0.161, +0.098, +0.051 ns | release-2 |
| Output setup, functional | no violation | +1.205, +2.196, +2.752 ns | release-2 |
| Slew / capacitance / fanout | no miss | none, 28 of 28 items in every mode and corner | release-2 |
| Clock slew at typical | 150 ps | 110.8 ps | release-2 |
| Static IR drop at 1.25 times the dense-scene power | 2% (1.6% at that power) | VDD 0.406% (4.87 mV), VSS 0.232% at 49.44 mW | release-2 |
| Insertion delay / skew | 3.0 ns / 0.6 ns (aim 2.8 / 0.5) | slow 2.277 to 2.789 ns, skew 0.512 ns; fast 0.977 to 1.313 ns, skew 0.337 ns | release-2 own checks |
| Spare cells | a group within 150 um of each logic cell, groups within 50 um of their centre, 1.5% of cell area | 1.75%, farthest cell 136.9 um, worst spread 33.4 um | release-2 own checks |
| Decap, floorplan and scan checks, scan shift, four-state reset check | pass | decap in 94.0% of empty sites; scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles; all pass | release-2 own checks |
| Density fill, Metal1 to TopMetal1 | the kit's windows | Activ 40.48%, GatPoly 24.31%, Metal1 42.15%, Metal2 39.02%, Metal3 40.55%, Metal4 51.62%, Metal5 56.20%, TopMetal1 51.60% | release-2 own checks |
| TopMetal2 density (TM2.c) | 25% | 0.00%: left to the chip (open) | release-2 |
| LVS, routing, antenna | pass | 194,734 instances, 62,872 nets and 198 ports compared; 0 of 61,264 nets open; 0 antenna nets | release-2 |
| Gate-level simulation | every run on the synthesized and final netlists | 24 of 24 | release-2 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.05% | release-2 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 18 of 20 (90%) | release-2 |
| Memory BIST on the final netlist, PDK's macro models | all 15 pass, planted faults flagged by their macro | all 15 flags clear; faults in u_bank6, u_flag1, u_flag2, u_mask, u_parent flagged by their own macros | bist-final-5 |
| Hand-off views | each read back by its tool, each check failing on a damaged view | 14 of 14 read back, the port model's arc within 1.0% of the full path at each corner; 16 of 16 damaged views caught | handoff-6 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, 5 not applicable, drc open on TM2.c alone (release-1 before the setup rule: SIGNOFF FAIL, setup -0.047 ns at slow) | release-2 |
| Release bars, `signoff run --release` | nothing open | SIGNOFF FAIL: 29 passed, record 17 of 17 within its bounds; drc fails on TM2.c alone (the kit's extra drc rules are not run under `--release` for over 10,000 cells; the plain run ran them) | release-signoff-2 |

## Status

Closed: the specification, interface and design-review documents, the reference model and its cases, the whole RTL
at full size (frozen at fc28640 with the reasons in the specification's section on the freeze), the self-checking
testbench (16 runs in `make bench`, each against the model) with coverage and mutants over their bars, the
constraints of the three modes, the flow from synthesis to a filled GDS with scripted ECO and electrical stages on
the routed database, the hand-off views with their read-back checks (`make handoff`, `make handoff-selftest`), the
memory BIST on the final netlist with the PDK's models (`make bist-final`), the own checks, and the tapeout
checklist in doc/integration.rst, generated from release-2. In the clean clone of the release, `make signoff`,
`make handoff`, `make handoff-selftest` and `make bist-final` ran to their end. CI passes on a clean clone.

The block is not signed off. Open, each with its figure and cause:

- TopMetal2 density: the block leaves TopMetal2 empty, since the customer's requirements (Floorplan) give it to the
  chip, so the kit's global TopMetal2 minimum (TM2.c, 25%) fails on the block alone (0.00%). A pending row, as a
  limit that misstates the requirements for this layer; the chip is to meet it with its strap pair and fill. Under
  `--release` no row may stay open, so the release bars fail on it.
- The release run did not start from an empty build folder: the stages to the ECO stage were kept by their content
  hash from a chain that started empty at commit 8434a4b (Where the figures come from). No `make signoff` of the
  release commit from an empty folder has run in one go.
- Thin setup margin at slow: +0.061 ns (0.7% of the period) on the line buffer's read of bank 1, after the
  electrical stage's third round; a later layout change can undo it.
- Runs do not repeat exactly. In the tree repair stage the database before the mirroring pass (`optimize_mirroring`)
  is the same to the byte in every run, but the pass mirrors 23,098 or 23,099 instances from it depending on the
  session's earlier state: at 8 threads mostly 23,099, at 1 thread 23,098 in five of five runs, and alone in a fresh
  session 23,099 in eight of eight (runs/repeat-1.rst, `scripts/probe_mirroring.sh`). The release chain's stage gave
  23,098 at 8 threads, so a run of v1.0 from an empty folder (empty-1 gave 23,099) builds another layout from that
  stage on, not known to close setup. The commit after the v1.0 tag runs that stage on one thread; with it, a run
  from an empty folder repeated the release chain to the byte through the detailed route (empty-2). The antenna,
  ECO and electrical stages and everything after them were not run from it yet, and v1.0 itself does not have the
  change.
- The equiv check's proof is not complete: 95 of 27,027 compare points (lane distance registers among them) rest on
  20,000 random cycles, as its note says; gatesim on the final netlist passes.
- Testbench probes that the bench does not catch: the BIST command copies' stage removed, or commands that skip the
  copies (a compare read one cycle late is hidden by the solid data background); a select without its copy, and
  copies without reset, which change nothing observable; the check0 stage out of the done count, with no effect; a
  done one cycle early, caught only at the 32 ns tck phase offset, which is not among the sign-off's 12 bench runs.
- Mutants: three survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).
- Size: 40,066 logic cells at LANES 4, 25% over the requirements' estimate of 32,000 (the specification's size
  section gives the reasons).
- No mode times scan capture (scan_mode 1, scan_en 0).
- The whole sign-off run signoff-4 on the layout of route-3 was lost with its machine before its report was kept.
- The kit's 64x64 SRAM has 256 Metal1 pin shapes off the 5 nm grid (gds-1); the drc check takes the kit's memories
  as black boxes, and does not check inside them.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design, and Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, case regeneration check, the four-state reset check on the RTL, `signoff` lock, design, bench, coverage and mutants, the flow through placement with the early sign-off run and the floorplan check, the grid stage's feed-point check with its planted faults (`make taps-selftest`), and the scan shift through the placed netlist |
| `make bench` | builds and runs the testbench with Verilator |
| `make place` | synthesis, floorplan, scan replacement, power grid, global and detailed placement, a database per stage |
| `make route-global` | the clock tree, hold and setup repair, the first global route with a repair on its parasitics (`route-global-first`), then a fresh global route with a second repair, a session each |
| `make picture` | a small picture of the routed layout before fill (`flow/picture.py`) |
| `make floorplan-picture [FLOORPLAN_DB=...]` | the floorplan of the final database, or of any placed one: macros named, standard cells coloured by unit, no routing (`build/flow/reports/floorplan.png`) |
| `make gds` | detailed routing with decap and antenna rounds, the ECO stage on extracted parasitics in every mode (`flow/eco.tcl`), the electrical ECO stage (`flow/electrical.tcl`), the final database, netlist and DEF, and the filled GDS |
| `make handoff` / `make handoff-selftest` | the integrator's views from the final database, each read back by its tool / each view damaged, and its check expected to fail (doc/integration.rst) |
| `make bist-final [NETLIST=...]` | test=mbist and test=mbist_fault on the final netlist with the PDK's own macro models in Icarus |
| `make signoff` | the whole flow, then `signoff run signoff/noddy_clu.toml -j 8 --record` on its results and `make own-checks` on the same layout |
| `make own-checks` | the project's own checks on the final layout: clock insertion and skew at slow and fast, spares, decap, floorplan, scan shift, four-state reset check, and the layer densities for the checklist |
| `make electrical` | the electrical ECO stage on the ECO stage's database (part of `make gds`) |
| `python3 scripts/checklist.py REPORT OWN_LOGS RUN doc/integration.rst` | the checklist table of doc/integration.rst from a sign-off report and the own-check logs (with `scripts/density.py GDS` for the layer densities) |
| `make scan-shift NETLIST=...` / `make xcheck [NETLIST=...]` | the scan shift through every chain / the four-state reset check |
| `make paths` | the failing paths of the placed design, by unit |
| `scripts/probe_mirroring.sh CLOCK_DB OUT [THREADS...]` | the tree repair stage run with a database before each step, and its mirroring pass alone in fresh sessions, with each database's hash (runs/repeat-1.rst); it judges nothing |
| `make taps-selftest [CHECK_DB=...]` | the grid stage's feed-point check (`flow/taps.tcl`) on the grid database: the plan's ten taps pass, and a VSS tap moved onto the VDD strap and a VDD tap moved onto the VSS strap each fail |
| `make model-check` | regenerates the test cases and compares them with the committed ones |

## Layout of the repository

`rtl/` the design, `tb/` the testbench, `model/` the reference model and case generator, `tests/cases/` the
generated cases, `tests/unit/` unit benches, `flow/` the constraints and the flow, `signoff/` the sign-off
configuration and open items, `scripts/` the project's own checks, `doc/` the specification, interface and design
review, `runs/` the run table and records.
