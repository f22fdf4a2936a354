# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![global-route congestion](runs/grt-6.png)

The picture is the congestion of run grt-6 after global routing and repair: the ten line-buffer banks as five facing
pairs on the west, the three flag memories on the east edge below the clock corner, and the mask memory and parent
table on the south edge. Gcells at 90% of their capacity or more are light, overflowing ones red. The channels
between the bank pairs are fenced during global placement to their own banks' cells, which took the overflow over
the bank array from 7,314 gcells (grt-1) to 52, left at the channels' east mouths.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The RTL is frozen at commit 5a47689 and
every figure below was made on it. Testbench figures are from commit 4b40976 and layout figures from the flow of
commit 3704cbe (runs place-6, cts-2 and grt-6) and of the committed flow (grt-7), as the run records say.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | bench `test=workload` |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells at the first synthesis (plan 32,000) | LANES nearest 32,000 | 40,635 at LANES 6, 37,110 at LANES 4 | synth-1 |
| Logic cells now, buffers and ties aside | 32,000 planned | 38,854 (49,355 with the mapper's buffers) | synthesis of 5a47689 |
| Utilization at the start | 52% | 52.0% at floorplan, 53.8% after placement, 57.0% after the tree | place-6, cts-2 |
| Placed worst setup slack, slow corner, ideal clock | -0.43 ns or better | -0.482 ns, TNS -0.9 ns | place-6 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.04% | coverage-1 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | mutants-2 |
| Spare cells | 1.5% of cell area, a group within 150 um | 2.00% at placement, 127 groups | place-6 (flow log); check not yet run on a final database |
| Global route overflow | none | 14 gcells before repair; 52 after repair and the incremental route (grt-6), 89 after a fresh route of the repaired netlist (grt-7, the committed flow) | grt-6, grt-7 |
| Setup on the global routes after repair, slow corner | no violation | grt-6: -9.749 ns on two detoured point-data paths, -0.654 ns on the rest, TNS -21.6 ns, hold -0.231 ns; grt-7: -4.825 ns, TNS -50.8 ns, hold -0.058 ns | grt-6, grt-7 |
| Setup and hold, every mode and corner, extracted | no violation | not run | |
| Insertion delay / skew | 3.0 ns / 0.6 ns | 2.181 to 2.580 ns at the slow corner from placement wires (estimate) | cts-2 |
| Static IR drop at the workload power | 1.6% (2% at 1.25 times the power) | not run | |
| Decap | 70% of empty sites | 95.1% on a placed copy | gds-1; not yet on a routed database |
| Antenna, DRC, LVS on the filled GDS | none | not run | |

## Status

Closed: the specification and interface documents, the design review table (the plan's findings, five from a second
reading and one from global route), the reference model and its cases, the whole RTL at full size, frozen at
5a47689, the self-checking testbench (12 runs, each passing against the model) with coverage and mutants over their
bars, the constraints of the three modes, and the flow through placement and the clock tree on the designed
floorplan with 8 scan chains, spare groups and the channel fences.

Open:

- The first full pass (routing, fill, GDS and `make signoff` from a clean checkout) has not completed. Global route
  leaves 52 gcells of overflow at the bank channels' east mouths after repair, and two point-data paths that the
  incremental route detoured miss setup by 9.7 ns (grt-6); the next floorplan pass must unload the mouths, starting
  with the formatter's point-data multiplexer, which was placed as a chain through the channels' west mouths.
  Antenna repair at global route stopped on the overflow (grt-5), so diodes are left to the detailed-route stage.
  Detailed routing, the final database and the GDS have not been made, so no sign-off run in any mode exists and the
  checks of layout, timing, power, IR, DRC and LVS are not run. The detailed-route, finish and GDS stages are written
  and the GDS and fill scripts were run on a placed copy only (gds-1).
- The project's own scripts on the final layout (`make own-checks`: clock insertion and skew at both corners on
  extracted parasitics, spares, decap, utilization and outline, the scan shift through every chain and the
  four-state reset check) wait for that layout. The scan shift and reset checks pass or fail on placed netlists as
  `runs/own-scripts-1.rst` says.
- The locked planned size (64,000 cells) is twice the requirements' 32,000, listed in `signoff/pending`. At 4 lanes,
  the fewest accepted, the block has 38,854 logic cells, 21% over the plan.
- Three mutant survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).

The block is flat, so timing across a hierarchy does not apply. IR drop will be judged by the sign-off's ir check
against the locked 1.6%, which is the 2% limit at 1.25 times the workload power; no own IR script is written.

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
| `make gds` | detailed routing with decap and antenna rounds, the final database, netlist and DEF, and the filled GDS |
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
