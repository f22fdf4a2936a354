# Noddy-CLU

Noddy-CLU is a density-based point clusterer for a 64-ring spinning lidar. Points arrive on a 64-bit AXI4-Stream,
each is tested against the 26 neighbors of a three-ring by nine-column window with a radius that grows with range,
core points are joined by union-find four columns behind the counting pass, and every point leaves with a class and a
cluster label. Cluster records and configuration read-back leave on a 32-bit stream. The block is one flat level,
`noddy_clu`, on IHP SG13G2 at 115 MHz, with 15 SRAM macros and four distance lanes.

![routed layout](runs/route-3.png)

The picture is the routed layout of run route-3 (the new flow, commit d142fc9) before fill: the ten line-buffer
banks as five facing pairs on the west, the three flag memories on the east edge below the clock corner, and the
mask memory and parent table on the south edge, under the TopMetal1 straps (violet) and Metal5 grid (red). The
channels between the bank pairs are fenced during global placement to their own banks' cells, and each channel's
last 48 um, its east mouth, has no rows, which took the global-route overflow over the bank array from 7,314 gcells
(grt-1) to 20 (grt-8), and with four-cut rail-to-strap via stacks to none (grt-12). The first pass's layout is in
runs/route-2.png.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`. The RTL is frozen at commit 5a47689 and
every figure below was made on it. Testbench figures are from commit 4b40976. The first full pass's layout figures
come from one clean clone of the repository whose `make signoff` began at commit 42bc94f and went on, as the flow
was mended, to commit 0da0aa4 (runs place-7, cts-3, grt-8, route-1, route-2, signoff-1, own-scripts-3); each later
start redid only the stages whose inputs had changed. Its whole sign-off run (signoff-2) ran to its end on that
layout with the configuration of commit cf5018c. The flow has changed since (commits 0b2a572 to d142fc9, traced in
runs/signoff-1.rst and runs grt-9 to grt-12); figures of the new flow come from a second clean clone, started empty
and pulled forward the same way, and are marked with their runs (place-11, cts-7, grt-12). That layout has not been
through sign-off yet.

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
| Global route overflow | none | first pass: 10 gcells on the first route, 20 after two repairs (grt-8); new flow: 0 on both routes (grt-12) | grt-8, grt-12 |
| Setup on the global routes after repair, slow corner | no violation | first pass: -1.464 ns, TNS -4.2 ns, hold +0.033 ns (grt-8); new flow: -0.147 ns, TNS -0.1 ns, hold -0.136 ns (grt-12) | grt-8, grt-12 |
| Detailed-route violations | none | 16 shorts to the supplies beside the grid's via stacks | route-2 |
| Routing check on the final layout | clean | 5 open trunk nets, 27 minimum-area stubs, 16 shorts to VDD or VSS | signoff-2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; rtl, routing, drc, lvs and clocks fail; antenna, parasitics, slack and electrical open | signoff-2 |
| New flow: detailed route / antenna nets | none | 0 violations after five iterations; 2 nets after three antenna rounds (sign-off antenna check agrees) | route-3, signoff-3 |
| New flow: routing check and LVS on the filled GDS | clean | routing 6 of 6 pass; LVS matches (no open, no short) | signoff-3 |
| New flow: setup / hold, functional mode, extracted, slow corner | no violation | -2.706 ns (152 endpoints, TNS -74.65 ns) / -0.124 ns (4 endpoints) | signoff-3 |
| New flow: clock slew at register pins, typical corner | 150 ps | 199.5 ps, 10 of 7,659 pins over | signoff-3 |
| New flow: insertion delay / skew | 3.0 ns / 0.6 ns | slow 2.107 to 2.705 ns, skew 0.598 ns; fast 0.908 to 1.264 ns, skew 0.356 ns (every trunk net extracted) | own-scripts-4 |
| New flow: spare cells | 1.5% of cell area, a group within 150 um | 1.70%; 10 cells beyond 150 um in the clock corner (fail) | own-scripts-4 |
| Setup, functional mode, extracted | no violation | slow -2.706 ns (299 endpoints, TNS -199.8 ns); typical and fast met | signoff-1 |
| Setup, BIST and shift modes, extracted | no violation | BIST -49.9 ns, shift -44.6 ns (slow): unbuffered BIST nets | signoff-1 |
| Hold, every mode and corner, extracted | no violation | functional and BIST met; shift -1.309 ns, one endpoint | signoff-1 |
| Insertion delay / skew | 3.0 ns / 0.6 ns | slow 1.912 to 2.452 ns, skew 0.540 ns; fast 0.841 to 1.164 ns, skew 0.323 ns (five trunk nets only partly extracted) | own-scripts-3 |
| Static IR drop at the workload power | 1.6% (2% at 1.25 times the power) | first pass VDD 0.20%, VSS 0.17% at 47.5 mW (0.25% and 0.21% scaled by 1.25); new flow VDD 0.38%, VSS 0.22% at 46.8 mW (0.48% and 0.28%) | signoff-1, signoff-3 |
| Decap | 70% of empty sites | passes on the final layout | own-scripts-3 |
| Antenna | none | 12 nets over the ratio (worst 368 against 200) | signoff-1 |
| LVS on the filled GDS | clean | 5 opens on clock trunk nets, 2 supply shorts | signoff-1, signoff-2 |
| DRC on the filled GDS | none | 27 minimum-area stubs on the open trunk nets; metal density: global Metal2 27.0%, Metal3 30.7%, Metal4 34.0% against 35%, eight 800 um windows under 25% | signoff-2 |
| Equivalence of the final netlist to the synthesized one | proved | 6 of 6 items passed | signoff-1 |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 items passed | signoff-1 |
| Clock slew at register pins, typical corner | 150 ps | 391 ps, 35 of 7,657 pins over | signoff-1 |
| Final netlist against the RTL (rtl check) | every register and memory input matches | 2,115 registers and 20 memory inputs differ; 86 RTL registers without a partner | signoff-2 |

## Status

Closed: the specification and interface documents, the design review table, the reference model and its cases, the
whole RTL at full size, frozen at 5a47689, the self-checking testbench (12 runs, each passing against the model) with
coverage and mutants over their bars and coverage in CI, the constraints of the three modes, and the first full
pass: the flow from synthesis to a filled GDS on the designed floorplan (8 scan chains, the designed clock tree,
spare groups, decap, detailed routing on Metal2 to Metal5, antenna repair, fill, the final database, netlist, DEF
and parasitics), the project's own checks on that layout (own-scripts-3), and a whole `signoff run` on it that ran
to its end (signoff-2), with every miss in `signoff/pending`.

Open (closure):

- The first-pass layout does not sign off (signoff-2): rtl, routing, drc, lvs and clocks fail; antenna,
  parasitics, slack and electrical are open on pending rows. Causes, traced in `runs/signoff-1.rst`: five clock trunk
  nets on the double-width rule left open by the router's incremental pass (lvs, routing, parasitics, the drc
  minimum-area stubs); shorts to the supplies beside full-width rail-to-strap via stacks; metal fill too sparse for
  the kit's 35% density minimum; register names of unpacked arrays that differ from the check's reading of the RTL
  (rtl); a leaf clock net across bank 9 (clock slew 391 ps) and two tree nets with 16 loads; the BIST data and select
  nets unbuffered (BIST -49.9 ns, shift -44.6 ns, 2,314 slew misses); shift hold -1.309 ns into the BIST start
  synchronizer; functional setup -2.706 ns at the slow corner on the formatter's point read into bank 0's memory
  enable; 12 antenna nets.
- The flow carries a fix for each of these except the BIST nets and the functional path (commits 0b2a572 to
  d142fc9): four-cut via stacks, trunk nets rerouted whole after each antenna round, up to three antenna rounds,
  fill from the free space (38.7%, 39.7% and 48.8% of Metal2 to Metal4 on the first-pass layout in a scratch fill,
  no fill rule broken in a whole-die check of width, spacing and size), word-by-word array mapping in synthesis,
  slot and fanout splits of the clock tree, delay cells ahead of the synchronizer, a spare group at the clock pin.
  The new flow's second clean clone routed with no global-route overflow (-0.147 ns after repair, grt-12), no
  detailed-route violation after five iterations and 2 antenna nets after three rounds (route-3); its whole sign-off
  run was stopped by the session's end (signoff-3), before drc ended: of what it finished, routing and LVS are
  clean, the trunk nets are whole and extracted, the shift hold into the synchronizer is met, clock slew is 199.5 ps on 10 pins, and functional setup is -2.706 ns on
  152 endpoints (the point multiplexer's chain through the channels), with a new functional hold miss of 0.124 ns
  on 4 data inputs of flag memory F2.
- Tried and taken out: moving other cells out of the bank channels after the fenced placement (grt-9 to grt-11,
  20,011 to 79,991 gcells of overflow), and electrical repair with the BIST select free, which buffered the banks'
  shared nets across the banks (grt-9). A buffer per channel for nets that reach several channels, with the BIST
  select freed (side runs, runs/grt-11.rst), placed at +0.114 ns but left 1,357 gcells of overflow after repair; it
  is not in the flow.
- The BIST and shift setup misses and the electrical misses behind them remain until the BIST nets are buffered per
  channel; the functional path and the chained multiplexer stages that cross channels are the next timing items.
- Own checks: the spare check misses on both layouts, in the clock corner (18 cells beyond 150 um on the first pass,
  10 on the new flow's, own-scripts-4); the others pass on both, with the new flow's slow-corner skew at 0.598 ns.
- The locked planned size (64,000 cells) is twice the requirements' 32,000, listed in `signoff/pending`. At 4 lanes,
  the fewest accepted, the block has 38,854 logic cells, 21% over the plan.
- Three mutant survivors are equivalent by hand arguments that no tool has checked, and three need runs far longer
  than the bench budget (runs/mutants-2.rst).
- The kit's 64x64 SRAM has 256 Metal1 pin shapes off the 5 nm grid (gds-1); the drc check takes the kit's memories
  as black boxes, and flagged nothing of them.

The block is flat, so timing across a hierarchy does not apply. IR drop will be judged by the sign-off's ir check
against the locked 1.6%, which is the 2% limit at 1.25 times the workload power; no own IR script is written. Runs
signoff-1 and signoff-2 give VDD 0.20% and VSS 0.17% at 47.5 mW, 0.25% and 0.21% scaled by 1.25; the new flow's layout
(signoff-3, four-cut via stacks) gives VDD 0.38% and VSS 0.22% at 46.8 mW, 0.48% and 0.28% scaled.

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
