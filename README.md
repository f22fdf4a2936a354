# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![floorplan of run release-1](runs/floorplan-release-1.png)

The picture is the floorplan of the release run release-1's final database (`make signoff` in a clean clone of
commit c8c28e9), with the supply grid hidden: the ten line-buffer banks B0 to B9 as five facing pairs on the west, with their own cells fenced into the
channels between them, the flag memories F0 to F2 on the east edge below the clock corner, the mask memory M0 and the
parent table P0 on the south edge, and the standard cells coloured by unit. The earlier layouts' pictures are in
`runs/` (runs/floorplan-closing-2.png, runs/floorplan-closing-1.png, runs/grt-13.png, runs/route-3.png).

## Where the figures come from

The RTL is frozen at commit fc28640 (the closure freeze; the first freeze was 5a47689). Figures marked closing-2
come from `make final` started with an empty build folder on a new machine, whose flow inputs are those of commit
09d29e7 (runs/closing-2.rst). Run closing-3 is `make final` at commit 8434a4b: every stage to the ECO
stage kept closing-2's database by its content hash, and the electrical ECO stage ran for the first time in the chain
(runs/closing-3.rst), judged by the whole sign-off run signoff-7 (runs/signoff-7.rst). The newest layout is run
electrical-2's: the electrical stage's later changes (commits 1f09b29 and b3d8e34) ran by hand on closing-2's ECO database, byte for byte the one closing-3
started from, with the final database and the filled GDS made by hand from the same commit
(runs/electrical-2.rst). Figures marked signoff-8 are the whole sign-off run on that layout with the configuration
of commit e4ea7a2, and the own checks, layer densities and hand-off views (handoff-4) ran on the same layout. That
layout was not built by `make`. The release run release-1 (`make signoff` in a clean clone of commit c8c28e9, its
build folder empty at its start at 8434a4b, stages to the antenna stage kept by content hash) built its own layout,
which misses setup at slow by 0.047 ns (runs/release-1.rst); its figures are in the table's last rows. The
electrical stage's setup rule of commit 62e74a9 closes that miss on release-1's layout (run fix-1), but the release
run has not been repeated with it.
The testbench figures are from commit 1c64c49. Figures of earlier layouts name their runs, listed in `runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | bench `test=workload` |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells, buffers and ties aside (requirements' estimate 32,000) | LANES nearest 32,000 | 40,066 at LANES 4, the fewest that meet the throughput (38,854 at the first freeze) | synthesis of fc28640 |
| Die area | 3,562,000 to 3,563,500 um2 | 2,304.48 x 1,546.02 um, 3,562,772 um2 | closing-2 floorplan |
| Utilization | 52% at the start | 52.5% after scan, 54.6% placed, 57.8% after the tree, 58.0% routed | closing-2 |
| Placed setup, slow corner, ideal clock | within 5% of the period (-0.435 ns) | -0.435 ns at three digits, so the margin to the bound is not resolved | closing-2 |
| Setup / hold after the tree and repair | no violation | +0.114 ns / +0.044 ns | closing-2 |
| Global route, overflow and setup / hold after repair | none | 0 gcells; -0.116 ns / +0.030 ns | closing-2 |
| Detailed route | no violation | 0 violations; 286 antenna nets, 0 after three antenna rounds | closing-2 |
| ECO stage, two rounds, slow corner | no violation | setup func -1.764 to -1.967 ns on 3 endpoints (each round's repair reached -0.3 and -0.2 ns on its estimate, the next extraction -1.7 and -2.0); hold met in every mode and corner; 23 slew and 32 capacitance misses left; antenna 0; router 0 | closing-2 |
| Electrical ECO stage, slow corner | no violation | two rounds: 98 drivers over 0.9 of a limit or slow on a failing path (57 resized, 41 buffered), then the 10 that the reroute moved (4 resized, 6 buffered), then none; router 0, antenna 14 nets then 0; setup func -1.967 to +0.116 ns (closing-3, one round: 90 drivers, one slew and one capacitance miss left) | electrical-2 |
| Setup / hold, every mode, extracted, slow / typical / fast | no violation | func and BIST +0.116, +1.772, +2.497 ns; shift +5.470, +4.842, +4.492 ns; hold func and BIST +0.217, +0.119, +0.052 ns, shift +0.184, +0.112, +0.052 ns (signoff-6 on closing-2: func -1.967 ns at slow) | signoff-8 |
| Slew / capacitance | no miss | none, 28 of 28 items in every mode and corner (signoff-7 on closing-3: one memory input over its slew limit and one memory output over its capacitance limit at slow; signoff-6 on closing-2: 23 slew and 32 capacitance misses at slow) | signoff-8 |
| Static IR drop at 1.25 times the dense-scene power | 2% (1.6% at that power) | VDD 0.346% (4.15 mV), VSS 0.232% at 49.41 mW | signoff-8 |
| Insertion delay / skew | 3.0 ns / 0.6 ns (aim 2.8 / 0.5) | slow 2.271 to 2.804 ns, skew 0.533 ns; fast 0.976 to 1.301 ns, skew 0.325 ns | electrical-2 own checks |
| Spare cells | a group within 150 um of each logic cell, groups within 50 um of their centre, 1.5% of cell area | 1.76%, farthest cell 136.9 um, worst spread 35.3 um (pass) | electrical-2 own checks |
| Decap, floorplan and scan checks, scan shift, four-state reset check | pass | decap in 94.0% of empty sites; scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles; all pass | electrical-2 own checks |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.04% | coverage-1 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | mutants-2 |
| Hand-off views | each read back by its tool, each check failing on a damaged view | 14 of 14 read back, the port model's arc within 1.0% of the full path at each corner; 16 of 16 damaged views caught (the same on closing-3, handoff-3) | handoff-4 |
| Release run: `make signoff` in a clean clone (c8c28e9) | SIGNOFF PASS | SIGNOFF FAIL: 27 passed; slack fails at slow in func and BIST, -0.047 ns on 3 endpoints (u_mask B_DOUT[16] into the linker and the BIST), drc open on TM2.c; hold +0.051 ns, IR VDD 0.407%, own checks pass (slow 2.279 to 2.786 ns, skew 0.507 ns) | release-1 |
| Release bars, `signoff run --release` on the same layout | nothing open | SIGNOFF FAIL: drc (TM2.c), slack, and record (compared with signoff-8's record of another layout) | release-signoff-1 |
| Setup rule of 62e74a9, one round on release-1's layout | no violation | setup +0.061 ns, electrical 28 of 28 (`--only slack,electrical`; other checks not run) | fix-1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed (electrical, slack, LVS, routing, antenna, gatesim 24/24, ir, equiv, rtl, crossings, mutants, clocks, sdc, constrained, power and goals among them), 5 not applicable; open: drc on TM2.c alone, the pending row of a limit that misstates the requirements (signoff-7 on closing-3: slack failed on stale pending rows, electrical open on two memory pins) | signoff-8 |

## Status

Closed: the specification, interface and design-review documents, the reference model and its cases, the whole RTL
at full size (frozen at fc28640 with the reasons in the specification's section on the freeze), the self-checking
testbench (16 runs in `make bench`, each against the model) with coverage and mutants over their bars, the
constraints of the three modes, the flow from synthesis to a filled GDS with a scripted ECO stage on the routed
database, the hand-off views with their read-back checks (`make handoff`, `make handoff-selftest`), the memory BIST
on the final netlist with the PDK's models (`make bist-final`, runs bist-final-2, bist-final-3 and bist-final-4 on the
netlists of closing-3, electrical-2 and release-1), and the own checks, which all pass on closing-3, electrical-2
and release-1. In the clean clone of release-1, `make signoff`, `make handoff` (handoff-5: 14 of 14 views read back),
`make handoff-selftest` (16 of 16) and `make bist-final` ran to their end. CI passes on a clean clone.

The block is not signed off. Open, each with its figure and cause:

- TopMetal2 density: the block leaves TopMetal2 empty, since the customer's requirements (Floorplan) give it to the
  chip, so the kit's global TopMetal2 minimum (TM2.c, 25%) fails on the block alone (0.00%). A pending row, as a
  limit that misstates the requirements for this layer; the chip is to meet it with its strap pair and fill.
- No release and no v1.0 tag. The release run release-1 (`make signoff` in a clean clone of commit c8c28e9) ended
  in SIGNOFF FAIL: its own layout misses setup at slow by 0.047 ns on three endpoints of one net, the mask memory's
  port B data bit 16 through three `sg13g2_buf_4` of 0.22 to 0.28 ns on the long wire from the mask memory to the
  linker and the BIST, which no rule of the electrical stage listed. `signoff run --release` on that layout failed
  on drc (TM2.c), slack and record. Commit 62e74a9 adds the rule (each gate over 0.25 ns on a failing setup path at
  slow resized one step, up to three rounds); tried by hand for one round on release-1's layout (fix-1) it passes
  slack at +0.061 ns, but the release run has not been repeated with it, and the stage as committed starts from the
  ECO database, so its layout will differ. A `--release` run must follow the sign-off run whose record it compares
  (release-signoff-1 ran beside it and compared signoff-8's record). The checklist in doc/integration.rst is
  generated from signoff-8, which is not signed off.
- Runs do not repeat exactly. The release run release-1 and closing-2, with the same inputs and thread counts, match
  to the byte through detailed placement and the clock tree's build, but in the tree repair stage the detailed
  placer's mirroring pass mirrored 23,098 instances against 23,099, so every later stage of release-1 differs from
  closing-2's. The stage run twice more by hand on closing-2's tree database gave release-1's database to the byte
  both times, so closing-2's run of it is the odd one; its cause is not found.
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
  as black boxes.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design, and Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 PDK in `$PDK_ROOT`.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, case regeneration check, the four-state reset check on the RTL, `signoff` lock, design, bench, coverage and mutants, the flow through placement with the early sign-off run and the floorplan check, and the scan shift through the placed netlist |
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
| `make model-check` | regenerates the test cases and compares them with the committed ones |

## Layout of the repository

`rtl/` the design, `tb/` the testbench, `model/` the reference model and case generator, `tests/cases/` the
generated cases, `tests/unit/` unit benches, `flow/` the constraints and the flow, `signoff/` the sign-off
configuration and open items, `scripts/` the project's own checks, `doc/` the specification, interface and design
review, `runs/` the run table and records.
