# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![floorplan of run closing-1](runs/floorplan-closing-1.png)

The picture is the floorplan of the closing run closing-1 (commit 14af4cc for every stage up to antenna repair),
with the supply grid hidden: the ten line-buffer banks B0 to B9 as five facing pairs on the west, with their own
cells fenced into the channels between them, the flag memories F0 to F2 on the east edge below the clock corner, the
mask memory M0 and the parent table P0 on the south edge, and the standard cells coloured by unit. Its global-route
congestion picture is runs/grt-13.png (grt-13 and closing-1 give the same figures stage by stage), and the earlier
routed layout is in runs/route-3.png.

## Where the figures come from

The RTL is frozen at commit fc28640 (the closure freeze; the first freeze was 5a47689). Figures marked closing-1
come from a clean clone started with an empty build folder at commit 14af4cc, whose stages up to antenna repair ran
at that commit and whose ECO stage ran at commit e6223fc; figures of the earlier layouts name their runs, which are
recorded in `runs/` and listed in `runs/runs.csv`. The whole sign-off run signoff-5 ran on that layout at commit
e6223fc; drc-6 ran on the GDS refilled at commit 7766a4b, and the later runs of parts at commit fd52cfd. The
testbench figures are from commit 1c64c49.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | bench `test=workload` |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells, buffers and ties aside (requirements' estimate 32,000) | LANES nearest 32,000 | 40,066 at LANES 4, the fewest that meet the throughput (38,854 at the first freeze) | synthesis of fc28640 |
| Die area | 3,562,000 to 3,563,500 um2 | 2,304.48 x 1,546.02 um, 3,562,772 um2 | closing-1 floorplan |
| Utilization | 52% at the start | 52.5% after scan, 54.6% placed, 57.7% after the tree, 57.9% routed | closing-1 |
| Placed setup, slow corner, ideal clock | within 5% of the period (-0.435 ns) | -0.435 ns at three digits, so the margin to the bound is not resolved (the BIST start synchronizer into the linker's list count, repaired before the tree) | closing-1 |
| Setup / hold after the tree and repair | no violation | +0.108 ns / +0.046 ns | closing-1 |
| Global route, overflow and setup / hold after repair | none | 0 gcells; -0.017 ns (mask read into the linker) / +0.050 ns | closing-1 (as grt-13) |
| Detailed route | no violation | 0 violations; 259 antenna nets, 1 after three antenna rounds | closing-1 |
| Extracted timing before the ECO, slow corner | no violation | functional -1.930 ns on 6 endpoints, BIST -1.694 ns on 3; shift met; hold met but for 26 fast-corner endpoints in func (-0.001 ns) and 70 in shift (-0.049 ns) | closing-1 ECO round 1 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.04% | coverage-1 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | mutants-2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 21 passed; slack -0.207 ns and electrical left, the rest failed only on stale pending rows, an allowance no longer needed, and off-grid fill (fixed, drc-6 clean) | signoff-5 |

| ECO stage, one round, slow corner | no violation | setup func -1.930 to -0.207 ns, BIST -1.694 to -0.207 ns; hold met in every mode and corner; antenna nets 1 to 0; no router violation | closing-1 |
| Setup / hold, every mode, extracted, slow / typical / fast | no violation | func and BIST slow -0.207 ns (5 paths in the report, the parser's entry clock-gate enables worst), typical +3.948, fast +5.751; shift +32.122 or more; hold +0.790, +0.484, +0.318 (func, BIST), shift +0.173, +0.102, +0.023 | signoff-5 (first part) |
| Insertion delay / skew | 3.0 ns / 0.6 ns (aim 2.8 / 0.5) | slow 2.266 to 2.851 ns, skew 0.585 ns; fast 0.972 to 1.335 ns, skew 0.363 ns | closing-1 own checks |
| Spare cells | a group within 150 um of each logic cell, groups within 50 um of their centre | 0 cells beyond 150 um; one group spread 86.2 um (fail) | closing-1 own checks |
| Decap, floorplan and scan checks, scan shift, four-state reset check | pass | pass; scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles | closing-1 own checks |

## Status

Closed: the specification, interface and design-review documents, the reference model and its cases, the whole RTL
at full size (frozen at fc28640 with the reasons in the specification's section on the freeze), the self-checking
testbench (16 runs in `make bench`, each against the model) with coverage and mutants over their bars, the
constraints of the three modes, the flow from synthesis to a filled GDS with a scripted ECO stage on the routed
database, and the hand-off scripts (`make handoff`, `make bist-final`). CI passes on a clean clone.

Open:

- Sign-off on the closing layout (signoff-5, whole run): SIGNOFF FAIL with 21 checks passing, LVS, routing, gatesim,
  ir, equiv, crossings, mutants and goals among them. Later runs of parts on the committed configuration pass
  structure, rtl and antenna, and drc on the GDS with the fill rounded to 5 nm (drc-6). What still fails, each a row
  in `signoff/pending`: setup at the slow corner, -0.207 ns on 13 functional and 12 BIST endpoints (the parser's
  entry clock-gate copies first); 8 slew and 24 capacitance misses; the spread of one spare group (own check). No
  whole `make signoff` has run on the committed state since those fixes (runs/closing-1.rst).
- The ECO stage repairs in one round only: a second round of repair on the rerouted database stopped with RSZ-0074
  (no global route to a pin, run closing-1), so what one round leaves is measured by a second round and left to the
  sign-off.
- TopMetal2 is not left free to the chip: `flow/fill.py` fills it outside a 100 um band at mid-height for the kit's
  TopMetal2 density minimum (run gds-1), while the LEF abstract shows TopMetal2 open (doc/integration.rst, Open
  items).
- Testbench probes that the bench does not catch: the BIST command copies' stage removed, or commands that skip the
  copies (a compare read one cycle late is hidden by the solid data background); a select without its copy, and
  copies without reset, which change nothing observable; the check0 stage out of the done count, with no effect; a
  done one cycle early, caught only at the 32 ns tck phase offset, which is not among the sign-off's 12 bench runs.
- Mutants: three survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).
- Size: 40,066 logic cells at LANES 4, 25% over the requirements' estimate of 32,000 (the specification's size
  section gives the reasons).
- Hand-off: `make handoff` and `make handoff-selftest` pass 13 of 13 on the closing database (runs/handoff-1.rst),
  and `make bist-final` passes on all 15 macros of the final netlist with the PDK's models (runs/bist-final-1.rst),
  but the views come from a layout that is not signed off. No scan chain description is among the views, no mode
  times scan capture, the checklist table of doc/integration.rst is empty, and there is no release.
- The whole sign-off run signoff-4 on the layout of route-3 with the new limits was lost with its machine before its
  report was kept, and is not recorded.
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
| `make gds` | detailed routing with decap and antenna rounds, the ECO stage on extracted parasitics in every mode (`flow/eco.tcl`), the final database, netlist and DEF, and the filled GDS |
| `make handoff` / `make handoff-selftest` | the integrator's views from the final database, each read back by its tool / each view damaged, and its check expected to fail (doc/integration.rst) |
| `make bist-final [NETLIST=...]` | test=mbist and test=mbist_fault on the final netlist with the PDK's own macro models in Icarus |
| `make signoff` | the whole flow, then `signoff run signoff/noddy_clu.toml` on its results |
| `make own-checks` | the project's own checks on the final layout |
| `make scan-shift NETLIST=...` / `make xcheck [NETLIST=...]` | the scan shift through every chain / the four-state reset check |
| `make paths` | the failing paths of the placed design, by unit |
| `make model-check` | regenerates the test cases and compares them with the committed ones |

## Layout of the repository

`rtl/` the design, `tb/` the testbench, `model/` the reference model and case generator, `tests/cases/` the
generated cases, `tests/unit/` unit benches, `flow/` the constraints and the flow, `signoff/` the sign-off
configuration and open items, `scripts/` the project's own checks, `doc/` the specification, interface and design
review, `runs/` the run table and records.
