# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![floorplan of run release-5](runs/floorplan-release-5.png)

The picture is the floorplan of run release-5's final database, with the supply grid hidden: the ten line-buffer
banks B0 to B9 as five facing pairs on the west, with their own cells fenced into the channels between them, the flag
memories F0 to F2 on the east edge below the clock corner, the mask memory M0 and the parent table P0 on the south
edge, and the standard cells coloured by unit. Earlier layouts' pictures are in `runs/`.

## The layout in force: release-5 (RTL of 116e186)

Release-5 is the layout of the mended RTL (commit 116e186, design review findings 41 to 43), made from synthesis on
by the flow of commit 493870a: `make signoff` in a clean clone of commit 92260b9 (whose commits after 493870a change
documents only) with build/ linked to an empty folder, from 12:43 to 17:30 on 2026-12-25 (runs/release-5.rst): 3 h
44 min to the filled GDS, then the sign-off and the own checks.

Verdict: **signed off by `make signoff`.** The whole sign-off run ends in SIGNOFF PASS (29 checks passed, 5 not
applicable: frozen, rebuilt, levels, faults, record), every own check passes on the same layout, and `make
bist-final` passes on its final netlist (run bist-final-7, with the script and bench of commit 04de576, which change
no design file). signoff/pending is empty. The hand-off views of release-5 read back 15 of 15, and their selftest
catches 21 of 21 damaged views (run handoff-9, with the hand-off scripts of 942222c, which change no design file or
flow stage). The release bars were not run.

It changes from release 1.1's layout (release-3) as follows:

- RTL (commit 116e186, after the closure freeze, for three failing bench runs; specification, section on the
  freeze): the memory BIST's fail flags have no reset, so a `BIST_STAT` capture that shows done always shows its
  run's flags (finding 41); the linker's bookkeeping check compares the mask read position at 18 bits, so a frame of
  exactly 4,096 columns runs (finding 42); the linker's checks stand down from a BIST start until `rst_n` (finding
  43). Only the first reaches the netlist (15 flops lose their reset). `make bench` has 19 runs, the three new ones
  among them, and each fails on the RTL before the mend (runs/repair-1.rst).
- Flow: no stage runs the mirroring pass, and the GDS carries no clock time (fe2cb56, runs/repeat-3.rst); every sink
  inside the bank array's width hangs on a clock tap of its own slot, and each macro's clock pin on a tree net of the
  slot that it faces (14757cf, runs/skew-1.rst, design review finding 40); where the incremental global route after
  an ECO or electrical repair stops on GRT-0183, a fault of the router's maze stage, the unrouted nets are routed
  afresh in a new session from the database written just before (493870a).

Release-5 is not a tagged release. The release 1.2 steps that were planned for it (a second run in another
environment compared stage by stage, `signoff run --release`, a tag) were deferred and were not run; release-5's
own record is in runs/signoff.csv.

## Release 1.1

Version 1.1, tagged `v1.1`, kept as history: its RTL (the closure freeze, fc28640) has the three faults of design
review findings 41 to 43, mended in 116e186, and its layout is no longer the one in force. Its figures come from the release run release-3: `make signoff` in a clean clone of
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

The RTL is frozen at commit fc28640 (the closure freeze; the first freeze was 5a47689), changed after it only by
commit 116e186 for three failing bench runs (specification, section on the freeze; design review, findings 41 to
43). Figures marked release-5 come from the run above, whose build folder started empty at 12:43 on 2026-12-25 and
ran in one go at commit 92260b9; every stage and the sign-off are its own. The testbench and cases are commit
04de576's (19 runs in `make bench`; the sign-off's twelve unchanged since commit 1c64c49). Every run is listed in
`runs/runs.csv` with its record in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | release-5 (bench `test=workload`) |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells, buffers and ties aside (requirements' estimate 32,000) | LANES nearest 32,000 | 40,084 by the sign-off's size rule at LANES 4, the fewest that meet the throughput (40,102 before the mend of 116e186; 38,854 at the first freeze by the project's count) | release-5 (size) |
| Die area | 3,562,000 to 3,563,500 um2 | 2,304.48 x 1,546.02 um, 3,562,772 um2 | release-5 (goals) |
| Utilization | 52% at the start | 54.7% placed, 58.0% after the tree, 58.2% after global routing | release-5 (stage summaries) |
| Placed setup, slow corner, ideal clock | within 5% of the period (-0.435 ns) | -0.005 ns (hold -0.292 ns with an ideal clock) | release-5 (detailed placement) |
| Global route, overflow; setup / hold after repair | none | 0 gcells; 0.000 ns / +0.051 ns | release-5 (second global route) |
| Detailed route | no violation | 0 violations; 250 antenna nets, 0 after three antenna rounds | release-5 (detailed route, antenna stage) |
| ECO stage, slow corner | no violation | two rounds and a measurement: setup func -1.819, -1.085, -1.236 ns; hold met in every mode and corner; GRT-0183 in round 1, fresh global route of the unrouted nets | release-5 |
| Electrical ECO stage | no violation | three rounds: 111, 9, then 0 drivers; router 0 violations, 0 antenna nets; setup func -1.236 to +0.048 ns at slow | release-5 |
| Setup, every mode, extracted, slow / typical / fast | no violation | func and BIST +0.048, +1.626, +2.402 ns (slow: `u_mask.u_macro/B_DOUT[15]` to the linker); shift and capture +5.484, +4.860, +4.515 ns (output `tdo`) | release-5 |
| Hold, every mode, slow / typical / fast | no violation | func +0.214, +0.121, +0.055 ns; BIST +0.214, +0.121, +0.052 ns; shift and capture +0.197, +0.116, +0.044 ns | release-5 |
| Output setup, functional | no violation | +1.300, +2.225, +2.740 ns | release-5 |
| Clock slew at typical | 150 ps | 120.4 ps | release-5 |
| Slew / capacitance / fanout | no miss | none, 37 of 37 items in every mode and corner | release-5 |
| Static IR drop at 1.25 times the dense-scene power | 2% (1.6% at that power) | VDD 0.252% (3.02 mV), VSS 0.229% (2.75 mV) at 50.00 mW, fed at the ten taps of the strap pair | release-5 |
| Insertion delay / skew | 3.0 ns / 0.6 ns (aim 2.8 / 0.5) | slow 2.349 to 2.864 ns, skew 0.515 ns; fast 1.042 to 1.363 ns, skew 0.321 ns | release-5 own checks |
| Spare cells | a group within 150 um of each logic cell, groups within 50 um of their centre, 1.5% of cell area | 1.71%, farthest cell 136.4 um, worst spread 35.8 um | release-5 own checks |
| Decap, floorplan and scan checks, scan shift, four-state reset check | pass | decap in 94.0% of empty sites; feed points on their own nets' straps and equal to the sign-off's; scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles; all pass | release-5 own checks |
| Density fill, every layer | the kit's global bounds | Activ 40.49%, GatPoly 24.27%, Metal1 42.15%, Metal2 38.87%, Metal3 40.52%, Metal4 51.60%, Metal5 56.45%, TopMetal1 51.60%, TopMetal2 46.32% (filler alone); drc passes the kit's density rules | release-5 own checks (`scripts/density.py`), release-5 drc |
| LVS, routing, antenna | pass | 0 opens, 0 shorts, GDS and database alike; 0 of 61,825 signal nets open, 0 violations; 0 antenna nets | release-5 |
| Gate-level simulation | every run on the synthesized and final netlists | 24 of 24 | release-5 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.05% | release-5 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 18 of 20 (90%) | release-5 |
| Testbench, every run of `make bench` | all pass | 19 of 19, `frame_4096` (one frame of 4,096 columns) among them | bench at 04de576 (and CI on 92260b9) |
| Memory BIST on the final netlist, PDK's macro models | all 15 pass, planted faults flagged by their macro | all 15 flags clear; faults in u_bank6, u_flag1, u_flag2, u_mask, u_parent flagged by their own macros | bist-final-7 |
| Hand-off views | each read back by its tool, each check failing on a damaged view | 15 of 15 read back (the capture SDC among them; `scan_out[5]`, held at 0 by the functional constraints, has no arc and is reported as held), the port model's arc within 1.0% of the full path at each corner; 21 of 21 damaged views caught. The first try, handoff-8, failed the three Liberty checks on `scan_out[5]` before the check knew held ports | handoff-9 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS: 29 passed, 5 not applicable (frozen, rebuilt, levels, faults, record) | release-5 |
| Release bars, `signoff run --release` | nothing open | not run on release-5 (release-3: SIGNOFF PASS, 30 passed, release-signoff-3) | none |

## Status

Closed: the specification, interface and design-review documents, the reference model and its cases, the whole RTL
at full size (frozen at fc28640 and changed after it only by 116e186, with the reasons in the specification's
section on the freeze), the self-checking testbench (19 runs in `make bench`, each against the model) with coverage
and mutants over their bars, the constraints of the four modes, the flow from synthesis to a filled GDS with
scripted ECO and electrical stages on the routed database, the hand-off views with their read-back checks (`make
handoff`, `make handoff-selftest`), the memory BIST on the final netlist with the PDK's models (`make bist-final`),
the own checks, and the tapeout checklist in doc/integration.rst, generated from release-5. CI (`make test` on a
clean clone with an empty HOME) passed 9 of 9 steps on commit 92260b9 in about 16 minutes, beside run release-5's
first stages, and on commit 4f8bd13 in about 26 minutes, beside the hand-off runs (later commits change hand-off
scripts and documents only), the repeat of the placement stages in a second environment among them (equal digests);
its synthesized netlist and placements equal release-5's.

The layout of the mended RTL, release-5, is signed off by `make signoff` (SIGNOFF PASS, every own check passing).
signoff/pending is empty. Still open, each with its figure and cause:

- The hand-off check of the Liberty models was changed on release-5 (cce69e1): its first run there (handoff-8)
  failed on `scan_out[5]`, which the functional constraints hold at 0 (scan chain 5 now ends on the BIST select copy
  `u_bist_pair0.select_q`), and the check now takes a port without an arc as held where the model's own session
  finds it constant under those constraints. That list comes from the same session that writes the model, so the
  check rests on the session's case analysis for such ports; the selftest shows it fails without the list.
- `make bist-final` is not in CI. A bench change (the runs of a06a2c9) broke it unseen until release-5's run; commit
  04de576 mends it.
- Clock skew at slow 0.515 ns: inside the specification's 0.6 ns but over its aim of 0.5 ns. The latest pin,
  `u_line_buffer.write_word_q[37]`, hangs on the clock gate copy `u_line_buffer.u_write_gate.u_gate_copy10`, which
  the tree stage placed below bank 9 with its sink above it, since it groups a gate's copies by distance and not by
  slot; its net runs round the array's end. Without that pin the skew on the detailed-routed database was 0.457 ns.
  Not mended (the fix would split gate groups by slot, as the slot taps already do for the tree).
- Thin timing margins: setup at slow +0.048 ns (0.6% of the period), on the mask memory's read into the linker
  (`u_mask.u_macro/B_DOUT[15]` to `u_linker.g_mask[0].word[15]`), after the electrical stage's rounds (the ECO
  stage left -1.236 ns on gates that its wire estimate did not see); hold at fast +0.044 ns in the shift and capture
  modes, on the input port `m_axis_rec_tready`, inside the flow's own margin of 0.05 ns though positive at
  sign-off.
- The router's GRT-0183 (FastRoute's 3D maze heap underflow) stops the incremental global route after the ECO
  stage's repair in round 1, on a fanout net of the shift mode's repair; the flow then routes the unrouted nets
  afresh in a new session (493870a). It is a fault of the tool, worked round, not removed.
- Runs across environments: every stage through the antenna stage, and the finish and GDS stages, repeat equal in a
  second environment (runs/repeat-3.rst, repeat-4.rst, and CI's repeat of the placement stages); the ECO and
  electrical stages have not been compared across environments, and no second run from empty (run B) was made.
- The release bars (`signoff run --release`) have not been run on release-5, and release-5 is not tagged.
- The new bench runs' own limits (runs/repair-1.rst): `bist_busy` meets a find in flight only at some start cycles,
  `frame_4096` is one uniform scene, and the scan cut by `trst_n` in `bist_reset_status` is not judged. The three
  runs are in `make bench` and CI, not in the sign-off's list of twelve.
- The equivalence proof of the rtl check is not complete: 95 of 27,027 compare points (lane distance registers
  among them) rest on 20,000 random cycles, as its note says; gatesim on the final netlist passes.
- Testbench probes that the bench does not catch: the BIST command copies' stage removed, or commands that skip the
  copies (a compare read one cycle late is hidden by the solid data background); a select without its copy, and
  copies without reset, which change nothing observable; the check0 stage out of the done count, with no effect; a
  done one cycle early, caught only at the 32 ns tck phase offset, which is not among the sign-off's 12 bench runs.
- Mutants: three survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst; the same six mutations survive on release-5's RTL).
- Size: 40,084 logic cells by the sign-off's rule at LANES 4, 25% over the requirements' estimate of 32,000 (the
  specification's size section gives the reasons).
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
| `make test` | the CI run (`.ci/run`): model tests, case regeneration check, the four-state reset check on the RTL, `signoff` lock, design, bench, coverage and mutants, every run of `make bench`, the flow through placement with the early sign-off run and the floorplan check, the grid stage's feed-point check with its planted faults (`make taps-selftest`), and the scan shift through the placed netlist |
| `make bench` | builds and runs the testbench with Verilator: 19 runs, the sign-off's twelve and the longer ones (`frame_4096` writes its case under build/bench first) |
| `make bench-cases` | writes the generated cases that are not committed (the 4,096-column frame) under build/bench |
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
