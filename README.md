# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![floorplan of run release-3](runs/floorplan-release-3.png)

The picture is the floorplan of the release run release-3's final database, with the supply grid hidden: the ten
line-buffer banks B0 to B9 as five facing pairs on the west, with their own cells fenced into the channels between
them, the flag memories F0 to F2 on the east edge below the clock corner, the mask memory M0 and the parent table P0
on the south edge, and the standard cells coloured by unit. Earlier layouts' pictures are in `runs/`.

## Release 1.2 (open, not signed off)

Release 1.2 is to give one layout from the committed files in any environment. Since fe2cb56 no stage runs the
mirroring pass and the GDS carries no clock time (runs/repeat-3.rst). Its run A, release-4 (`make signoff` from an
empty folder in a clean clone of fe2cb56, alone on the machine), ended in SIGNOFF PASS (29 passed; setup +0.021 ns
at slow, hold +0.052 ns at fast), but the own clock report at slow failed: skew 0.681 ns against the
specification's 0.6 ns (runs/release-4.rst). Release 1.2 is therefore not signed off and not tagged; run B, the
release bars, the hand-off views and the BIST run on its layout were not run. The release in force stays 1.1 below;
its layout (release-3) is the one that a rebuild elsewhere may not give back.

The skew's cause was traced in run skew-1 (runs/skew-1.rst): tree nets that crossed the bank array, estimated
straight over the banks and routed round the array's end. Since 14757cf every sink inside the array's width hangs on
a tap of its own slot and each macro's clock pin on a net of the slot it faces; on release-4's placement the skew at
slow after detailed routing is 0.387 ns against 0.639 ns. The layout changes from the tree stage on, so run A has to
be made again from empty at a commit with this flow; no final layout of it exists yet. On the machine of run skew-1
the stages took about 2.4 times release-4's times (detailed routing 3,284 s against 1,339 s), which would put a
from-empty `make signoff` near 9 hours, beyond one session, so run A waits for a machine of release-4's speed.

## Release 1.1

Version 1.1, tagged `v1.1`. Its figures come from the release run release-3: `make signoff` in a clean clone of
commit 7f053f3 with build/ linked to an empty folder, brought during its ECO stage to commit 5297649, which adds one
crossing entry to the sign-off configuration and nothing that a flow stage reads (runs/release-3.rst); then
`signoff run signoff/noddy_clu.toml --release` in the same clone at commit a5a1c93, which adds only that run's
record (runs/signoff.csv), on the same layout; `make handoff`, `make handoff-selftest` and `make bist-final` in the
same clone on the same layout.

Verdict: **signed off.** `make signoff` ends in SIGNOFF PASS (29 checks passed, 5 not applicable), with every own
check passing on the same layout, and `signoff run --release` ends in SIGNOFF PASS (30 checks passed, record among
them, 4 not applicable). signoff/pending is empty. The weaknesses that no check fails are listed under Status.

Release 1.0 (tag `v1.0`, runs/release-2.rst) was not signed off: the kit's TopMetal2 density minimum failed on the
block alone (0.00%), and no mode timed scan capture. Release 1.1 changes from it (plan, Release 1.1 decisions;
design review, findings 34 to 38):

- The chip's TopMetal2 strap pair lies at two heights, VDD below (centre line y = 765.510 um) and VSS above
  (780.510 um), 10 um straps 5 um apart; each rail's five taps lie on its own strap's line and on its own net's
  TopMetal1 straps, and the grid stage stops otherwise (`make taps-selftest` sees it fail on taps moved onto the
  other net).
- TopMetal2 carries the kit's filler pattern, floating, outside the corridor that holds the strap pair (y = 757.510
  to 788.510 um) and 3 um inside the outline; the abstract has no TopMetal2 obstruction. The TM2.c pending row is
  gone, and signoff/pending is empty.
- A fourth mode, `capture` (`scan_mode` 1, `scan_en` free and timed as an input at 40% of the `tck` period), is
  signed at every corner and repaired by the ECO and electrical stages.

## Where the figures come from

The RTL is frozen at commit fc28640 (the closure freeze; the first freeze was 5a47689); release 1.1 changes no RTL.
Figures marked release-3 are the release run above, whose build folder started empty at 02:11 on 2026-12-24 and ran
in one go; every stage and the sign-off are its own. A run of `make signoff` from an empty folder takes about 3 h 20
min on an idle machine of this kind for release 1.0's flow (idle-1) and took 4 h 15 min for release 1.1's, whose ECO
and electrical stages time four modes (runs/repeat-2.rst gives the stage times, and why release 1.0's record of about
7 hours held only for a machine shared with other runs). The testbench, the model and the cases are unchanged since
commit 1c64c49. Every run is listed in `runs/runs.csv` with its record in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | release-3 (bench `test=workload`) |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells, buffers and ties aside (requirements' estimate 32,000) | LANES nearest 32,000 | 40,066 at LANES 4, the fewest that meet the throughput (38,854 at the first freeze); the sign-off's size check counts 40,102 on the same synthesized netlist by its own rule | synthesis of fc28640; release-3 |
| Die area | 3,562,000 to 3,563,500 um2 | 2,304.48 x 1,546.02 um, 3,562,772 um2 | release-3 (goals) |
| Utilization | 52% at the start | 52.5% after scan, 54.6% placed, 57.8% after the tree, 58.1% final | release-3 (stage summaries) |
| Placed setup, slow corner, ideal clock | within 5% of the period (-0.435 ns) | -0.435 ns at three digits, so the margin to the bound is not resolved | release-3 (detailed placement) |
| Global route, overflow; setup / hold after repair | none | 0 gcells; -0.116 ns / +0.030 ns (the ECO and electrical stages close setup on the routed layout) | release-3 (global route) |
| Detailed route | no violation | 0 violations; 286 antenna nets, 0 after three antenna rounds | release-3 (detailed route, antenna stage) |
| ECO stage, slow corner | no violation | two rounds and a measurement: setup func -1.764, -1.630, -1.742 ns; hold met in every mode and corner | release-3 |
| Electrical ECO stage | no violation | three rounds: 96, 15, then 1 driver, and none left; router 0 violations, 0 antenna nets; setup func -1.742 to +0.122 ns at slow | release-3 |
| Setup, every mode, extracted, slow / typical / fast | no violation | func and BIST +0.122, +1.759, +2.474 ns; shift and capture +5.477, +4.848, +4.498 ns (output `tdo`; capture's worst register path, `scan_en` to a clock gate's test enable, +14.065 ns at slow) | release-3 |
| Hold, every mode, slow / typical / fast | no violation | func and BIST +0.215, +0.104, +0.049 ns; shift and capture +0.174, +0.104, +0.049 ns | release-3 |
| Output setup, functional | no violation | +1.294, +2.253, +2.791 ns | release-3 |
| Clock slew at typical | 150 ps | 105.4 ps | release-3 |
| Slew / capacitance / fanout | no miss | none, 37 of 37 items in every mode and corner | release-3 |
| Static IR drop at 1.25 times the dense-scene power | 2% (1.6% at that power) | VDD 0.35% (4.18 mV), VSS 0.23% (2.79 mV) at 49.41 mW, fed at the ten taps of the strap pair | release-3 |
| Insertion delay / skew | 3.0 ns / 0.6 ns (aim 2.8 / 0.5) | slow 2.265 to 2.812 ns, skew 0.548 ns; fast 0.975 to 1.320 ns, skew 0.346 ns | release-3 own checks |
| Spare cells | a group within 150 um of each logic cell, groups within 50 um of their centre, 1.5% of cell area | 1.76%, farthest cell 136.9 um, worst spread 35.3 um | release-3 own checks |
| Decap, floorplan and scan checks, scan shift, four-state reset check | pass | decap in 94.0% of empty sites; feed points on their own nets' straps and equal to the sign-off's; scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles; all pass | release-3 own checks |
| Density fill, every layer | the kit's global bounds | Activ 40.48%, GatPoly 24.31%, Metal1 42.15%, Metal2 39.05%, Metal3 40.57%, Metal4 51.57%, Metal5 56.13%, TopMetal1 51.60%, TopMetal2 46.32% (filler alone); drc passes the kit's density rules | release-3 own checks (`scripts/density.py`), release-3 drc |
| LVS, routing, antenna | pass | 0 opens, 0 shorts, GDS and database alike; 0 of 61,259 signal nets open, 0 violations; 0 antenna nets | release-3 |
| Gate-level simulation | every run on the synthesized and final netlists | 24 of 24 | release-3 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.05% | release-3 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 18 of 20 (90%) | release-3 |
| Memory BIST on the final netlist, PDK's macro models | all 15 pass, planted faults flagged by their macro | all 15 flags clear; faults in u_bank6, u_flag1, u_flag2, u_mask, u_parent flagged by their own macros | bist-final-6 |
| Hand-off views | each read back by its tool, each check failing on a damaged view | 15 of 15 read back (the capture SDC among them), the port model's arc within 1.0% of the full path at each corner; 20 of 20 damaged views caught, TopMetal2 filler in the corridor and at the edge, a drawn TopMetal2 square and a TopMetal2 obstruction among them | handoff-7 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 passed, 5 not applicable (frozen, rebuilt, levels, faults, record) | release-3 |
| Release bars, `signoff run --release` | nothing open | SIGNOFF PASS: 30 passed, record 17 of 17 within its bounds, 4 not applicable (the kit's extra drc rules are not run under `--release` for over 10,000 cells; the plain run ran them) | release-signoff-3 |

## Status

Closed: the specification, interface and design-review documents, the reference model and its cases, the whole RTL
at full size (frozen at fc28640 with the reasons in the specification's section on the freeze), the self-checking
testbench (16 runs in `make bench`, each against the model) with coverage and mutants over their bars, the
constraints of the four modes, the flow from synthesis to a filled GDS with scripted ECO and electrical stages on
the routed database, the hand-off views with their read-back checks (`make handoff`, `make handoff-selftest`), the
memory BIST on the final netlist with the PDK's models (`make bist-final`), the own checks, and the tapeout
checklist in doc/integration.rst, generated from release-3. CI (`make test` on a clean clone of 31ddf1b with an empty HOME) passed 8 of 8 steps in about 2,180 s on a machine about 2.4 times slower than release-4's, beside a router run (1,075 s for dffb44c on the faster machine), the repeat of the placement stages in a second environment among them (equal digests).

The block is signed off by `make signoff` (SIGNOFF PASS, release-3) and the release bars (`signoff run --release`, SIGNOFF PASS, release-signoff-3). signoff/pending is empty.
Still open, as weaknesses that no check fails, each with its figure and cause:

- Runs across environments. Release 1.1's tree repair stage gave one of two results from the same database as the
  process environment changed (23,098 or 23,099 cells mirrored by `optimize_mirroring`; runs/repeat-2.rst), so a
  rebuild of release 1.1 elsewhere can give another layout, which is not known to close. Since fe2cb56 no stage
  runs the mirroring pass and the GDS carries no clock time; `make repeat-check` finds every stage through the
  global routes, and the finish and GDS stages, equal in two environments (runs/repeat-3.rst), and detailed routing
  and the antenna stage too (runs/repeat-4.rst, on the slot-tap flow). Not yet compared across environments: the
  ECO and electrical stages (run B of release 1.2).
- The layout without the mirroring pass (release-4) misses the specification's clock skew at slow: 0.681 ns against
  0.6 ns in the own clock report, though the sign-off passes; its setup margin at slow is +0.021 ns. Cause: tree nets
  across the bank array (run skew-1). The slot taps of 14757cf bring the skew after detailed routing to 0.387 ns on
  the same placement; the ECO, electrical and later stages, the final skew and the setup margin with this tree are
  not yet run.
- Thin setup margin at slow: +0.122 ns (1.4% of the period), on the mask memory's read into the BIST
  (`u_mask.u_macro/B_DOUT[18]` to `u_mbist.mask_b_data_q[18]`), after the electrical stage's three rounds; the ECO
  stage left -1.742 ns on gates that its wire estimate did not see.
- Hold margin at fast: +0.049 ns in every mode, inside the flow's own margin of 0.05 ns (two endpoints), though
  positive at sign-off.
- The equivalence proof of the rtl check is not complete: 95 of 27,027 compare points (lane distance registers
  among them) rest on 20,000 random cycles, as its note says; gatesim on the final netlist passes, and the equiv
  check proves all 7,777 registers of the final netlist against the synthesized one.
- Testbench probes that the bench does not catch: the BIST command copies' stage removed, or commands that skip the
  copies (a compare read one cycle late is hidden by the solid data background); a select without its copy, and
  copies without reset, which change nothing observable; the check0 stage out of the done count, with no effect; a
  done one cycle early, caught only at the 32 ns tck phase offset, which is not among the sign-off's 12 bench runs.
- Mutants: three survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).
- Size: 40,066 logic cells at LANES 4, 25% over the requirements' estimate of 32,000 (the specification's size
  section gives the reasons).
- The capture mode is signed with `rst_n` listed as a crossing of scheme `other` (the reset synchronizer's scan
  bypass), which the sign-off takes on its reason and does not verify; the integration notes require `rst_n` high
  while shifting and capturing.
- The whole sign-off run signoff-4 on the layout of route-3 was lost with its machine before its report was kept.
- The kit's 64x64 SRAM has 256 Metal1 pin shapes off the 5 nm grid (gds-1); the drc and lvs checks take the kit's
  memories as black boxes, and do not check inside them.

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
| `make repeat-check STAGE=... [SOURCE=build folder] [AGAINST_SOURCE=1]` | one stage run in two environments (clone path, `HOME`, one variable more and one fewer) on the same inputs, every result file compared by digest; fails on any difference; with `AGAINST_SOURCE=1` only the second environment runs and is compared with SOURCE's own results (CI, on the placement stages; runs/repeat-3.rst and repeat-4.rst) |
| `make compare-builds BUILD_A=... BUILD_B=...` | two runs' flow folders compared stage by stage, from synthesis to the filled GDS, every result file by digest (a SPEF's date line left out); fails on any difference or missing file |
| `make probe-environment [CLOCK_DB=...] [LENGTHS=...]` | the tree repair stage on one thread with one more variable of each length, printing the mirrored count and the result's hash (runs/repeat-2.rst; since fe2cb56 the stage has no mirroring pass, so the count is absent); it judges nothing |
| `make taps-selftest [CHECK_DB=...]` | the grid stage's feed-point check (`flow/taps.tcl`) on the grid database: the plan's ten taps pass, and a VSS tap moved onto the VDD strap and a VDD tap moved onto the VSS strap each fail |
| `make model-check` | regenerates the test cases and compares them with the committed ones |
| `scripts/clock_arrivals.tcl`, `scripts/clock_path.tcl`, `scripts/clock_compare.py` | analysis for run records (runs/skew-1.rst): every clock pin's late arrival at slow from a placement estimate or extracted parasitics, one pin's clock path stage by stage, and the per-pin difference of two such lists; they judge nothing |

## Layout of the repository

`rtl/` the design, `tb/` the testbench, `model/` the reference model and case generator, `tests/cases/` the
generated cases, `tests/unit/` unit benches, `flow/` the constraints and the flow, `signoff/` the sign-off
configuration and open items, `scripts/` the project's own checks, `doc/` the specification, interface and design
review, `runs/` the run table and records.
