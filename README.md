# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![routed layout](runs/route-2.png)

The picture is the routed layout of run route-2 before fill: the ten line-buffer banks as five facing pairs on the
west, the three flag memories on the east edge below the clock corner, and the mask memory and parent table on the
south edge, under the TopMetal1 straps (violet) and Metal5 grid (red). The channels between the bank pairs are fenced
during global placement to their own banks' cells, and each channel's last 48 um, its east mouth, has no rows, which
took the global-route overflow over the bank array from 7,314 gcells (grt-1) to 20 (grt-8).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The RTL is frozen at commit 5a47689 and
every figure below was made on it. Testbench figures are from commit 4b40976. Layout figures come from one clean
clone of the repository whose `make signoff` began at commit 42bc94f and went on, as the flow was mended, to commit
0da0aa4 (runs place-7, cts-3, grt-8, route-1, route-2, signoff-1, own-scripts-3); each later start redid only the
stages whose inputs had changed. Configuration changes after 0da0aa4 (crossings, unread inputs, own-script fixes)
are not in the sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, dense scene (`cycles_per_kpoint`) | 11,000 or less | 7,477 | bench `test=workload` |
| Linker budget, dense scene | 8,000 or less | 7,477 (the block's pace) | bench `test=workload` |
| Logic cells at the first synthesis (plan 32,000) | LANES nearest 32,000 | 40,635 at LANES 6, 37,110 at LANES 4 | synth-1 |
| Logic cells now, buffers and ties aside | 32,000 planned | 38,854 (49,355 with the mapper's buffers) | synthesis of 5a47689 |
| Utilization at the start | 52% | 52.0% at floorplan, 53.9% placed, 56.9% after the tree, 57.5% routed | place-7, cts-3, route-2 |
| Placed worst setup slack, slow corner, ideal clock | -0.43 ns or better | +0.024 ns | place-7 |
| Coverage of lines / branches | 90% / 90% | 99.75% / 99.04% | coverage-1 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | mutants-2 |
| Spare cells | 1.5% of cell area, a group within 150 um | 1.69% of routed cell area; 18 cells beyond 150 um (fail) | own-scripts-3 |
| Global route overflow | none | 10 gcells on the first route, 20 after two repairs | grt-8 |
| Setup on the global routes after repair, slow corner | no violation | -1.464 ns, TNS -4.2 ns, hold +0.033 ns | grt-8 |
| Detailed-route violations | none | 16 shorts to the supplies beside the grid's via stacks | route-2 |
| Setup, functional mode, extracted | no violation | slow -2.706 ns (299 endpoints, TNS -199.8 ns); typical and fast met | signoff-1 |
| Setup, BIST and shift modes, extracted | no violation | BIST -49.9 ns, shift -44.6 ns (slow): unbuffered BIST nets | signoff-1 |
| Hold, every mode and corner, extracted | no violation | functional and BIST met; shift -1.309 ns, one endpoint | signoff-1 |
| Insertion delay / skew | 3.0 ns / 0.6 ns | slow 1.912 to 2.452 ns, skew 0.540 ns; fast 0.841 to 1.164 ns, skew 0.323 ns (five trunk nets only partly extracted) | own-scripts-3 |
| Static IR drop at the workload power | 1.6% (2% at 1.25 times the power) | VDD 0.20%, VSS 0.17% at 47.5 mW (0.25% and 0.21% scaled by 1.25) | signoff-1 |
| Decap | 70% of empty sites | passes on the final layout | own-scripts-3 |
| Antenna | none | 12 nets over the ratio (worst 368 against 200) | signoff-1 |
| LVS on the filled GDS | clean | 5 opens on clock trunk nets, 2 supply shorts | signoff-1 |
| DRC on the filled GDS | none | not finished | signoff-1 |
| Equivalence of the final netlist to the synthesized one | proved | 6 of 6 items passed | signoff-1 |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 items passed | signoff-1 |
| Clock slew at register pins, typical corner | 150 ps | 391 ps, 35 of 7,657 pins over | signoff-1 |
| Final netlist against the RTL (rtl check) | every register and memory input matches | 2,116 registers and 20 memory inputs differ; 86 RTL registers without a partner | signoff-1 |

## Status

Closed: the specification and interface documents, the design review table, the reference model and its cases, the
whole RTL at full size, frozen at 5a47689, the self-checking testbench (12 runs, each passing against the model) with
coverage and mutants over their bars, the constraints of the three modes, and the flow from synthesis to a filled
GDS on the designed floorplan: 8 scan chains, the designed clock tree, spare groups, decap, detailed routing on
Metal2 to Metal5, antenna repair, fill, and the final database, netlist, DEF and parasitics.

Open:

- The whole `signoff run` of the first full pass started on the final layout of a clean clone but had not ended when
  the session stopped, so no run in every mode has a verdict yet; the checks it finished, and two runs of subsets,
  are in `runs/signoff-1.rst`. Passed there: design, size, bench, placement, corners, equiv, coverage, sdc,
  gatesim, macros, power, mutants, grid and ir (structure and crossings on a rerun with the mended configuration).
  Failed there besides timing, antenna and clocks: rtl (2,116 registers' next states differ from the RTL, cause not
  established) and lvs (five clock trunk nets open, two supply shorts). Not yet judged on this layout: routing, drc, constrained, exceptions, goals, faults and
  record (`runs/signoff.csv` does not exist yet).
- Timing: functional setup misses by 2.706 ns at the slow corner on the formatter's point read into bank 0's memory
  enable; the BIST data and select nets were never buffered, because repair ran under the functional mode's case
  analysis (BIST -49.9 ns, shift -44.6 ns, 2,314 slew misses); shift-mode hold misses by 1.309 ns into the BIST
  start synchronizer; 35 clock pins exceed the 150 ps clock slew at the typical corner. Five clock trunk nets, routed on
  the double-width rule, are open in the layout (lvs), so they are only partly extracted.
- Routing: 16 shorts to VDD or VSS remain, beside the via stacks that join each Metal1 rail to every TopMetal1 strap
  across the strap's full 10 um width (route-1, route-2); 12 nets break the antenna ratio. The detailed-route
  stage's own antenna round stops with ODB-0373 and is redone by the antenna stage; it goes when that stage reruns.
- Own checks: the spare check misses (18 cells beyond 150 um at the clock corner); the others pass on the final
  layout. Their keys and every sign-off miss above stand in `signoff/pending`.
- The locked planned size (64,000 cells) is twice the requirements' 32,000, listed in `signoff/pending`. At 4 lanes,
  the fewest accepted, the block has 38,854 logic cells, 21% over the plan.
- Three mutant survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).
- The kit's 64x64 SRAM has 256 Metal1 pin shapes off the 5 nm grid (gds-1), which the DRC deck may flag inside the
  macros; the DRC has not finished on the full layout.

The block is flat, so timing across a hierarchy does not apply. IR drop will be judged by the sign-off's ir check
against the locked 1.6%, which is the 2% limit at 1.25 times the workload power; no own IR script is written. Run
signoff-1 gives VDD 0.20% and VSS 0.17% at 47.5 mW, 0.25% and 0.21% scaled by 1.25.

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
