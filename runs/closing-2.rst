closing-2: the second closing run, from an empty build folder
=============================================================

The machine had been replaced again, so the build folder was empty and every stage was rebuilt from committed
files. `make final` ran in the working checkout with 8 flow threads and 14 router threads. Its flow inputs are those
of commit 09d29e7 for every stage (synthesis to ECO at commit ba9b00b's content with the ECO changes of 60a7821,
and the fill of 09d29e7); the later commits change hand-off scripts, documents and a stage not in the chain. Three
changes since closing-1 went in before the stages that read them:

* spare groups kept whole (ba9b00b): a group's whole footprint must clear the macros' keep-outs and lie on rows;
* the ECO stage repairs in two rounds, the second estimating touched nets from placement (60a7821);
* TopMetal2 is left to the chip, with no fill (09d29e7).

The first start of this run (at about 19:23) used a spare placement that still put a group in the 15 um gap between
two bank pairs (worst spread 101.7 um at placement), and the second (about 20:10) blocked the bank channels as well,
which left 748 groups for cells out of reach; both were stopped at the first global route and are not recorded
further. The figures below are from the third start (20:27).

=============================  ==========  ================================================================
Stage                          Time (s)    Result
=============================  ==========  ================================================================
synthesis                      53          47,629 cells before scan
floorplan, scan, grid          22          utilization 52.5% after scan, 7,727 flops on 8 chains of 965 or 966
global placement               463         -0.322 ns, hold -0.284 ns; 146 spare groups, 1,460 cells, 2.07%
detailed placement             59          -0.435 ns, TNS -2.9 ns; own spare check passes (worst spread 19.1 um)
clock tree                     154         826 branches balanced to 1.191 to 2.688 ns, 80 trunk nets
tree repair                    75          +0.114 ns, hold +0.044 ns
first global route             397         -1.085 ns, hold -0.444 ns, overflow 0
fresh global route, repair     270         -0.209 ns, then -0.116 ns, hold +0.030 ns, overflow 0
detailed route                 2,409       0 violations, 286 antenna nets
antenna rounds                 2,934       286, 15, 4 and then 0 nets; 613 diodes; 0 violations
=============================  ==========  ================================================================

ECO stage
---------

The first round timed the extracted antenna-stage database in every mode (excerpt of ``logs/eco.log``)::

  FLOW 5_4_eco round 1 timed func slow setup -1.764 5 hold 0.117 0 slew 61 cap 61
  FLOW 5_4_eco round 1 timed func fast setup 2.497 0 hold 0.005 31 slew 0 cap 9
  FLOW 5_4_eco round 1 timed shift slow setup 5.467 0 hold 0.128 0 slew 25 cap 58
  FLOW 5_4_eco round 1 timed shift fast setup 4.492 0 hold -0.021 7 slew 0 cap 5
  FLOW 5_4_eco round 1 timed bist slow setup -1.508 3 hold 0.219 0 slew 25 cap 57
  FLOW 5_4_eco round 1 estimated func slow setup -0.332 3 hold 0.219 0 slew 9 cap 31
  FLOW 5_4_eco round 1 routed: violations 0 antenna nets 20
  FLOW 5_4_eco round 1 antenna round 2: violations 0 antenna nets 0
  FLOW 5_4_eco round 2 timed func slow setup -1.743 3 hold 0.217 0 slew 23 cap 35
  FLOW 5_4_eco round 2 estimated func slow setup -0.173 2 hold 0.217 0 slew 22 cap 32

The second round's repair ran to its end with the placement estimate, so the RSZ-0074 stop of closing-1 is gone.
The third round only measured (``reports/5_4_eco.summary``)::

  round 3 func slow setup -1.967 (3 under margin) hold 0.216 (0) slew 23 cap 32
  round 3 func typ setup 1.770 (0 under margin) hold 0.119 (0) slew 0 cap 9
  round 3 func fast setup 2.508 (0 under margin) hold 0.052 (0) slew 0 cap 1
  round 3 shift slow setup 5.467 (0 under margin) hold 0.182 (0) slew 23 cap 32
  round 3 bist slow setup -1.967 (3 under margin) hold 0.216 (0) slew 23 cap 32
  rounds of repair 2, minutes 131

The stage took 131 minutes, finish 51 s and the GDS with fill 181 s. Hold is met in every mode and corner, and no
antenna net or router violation is left. But the repair does not converge on setup: each round's repair reaches
about -0.2 to -0.3 ns on its estimate, and the next extraction reads -1.7 to -2.0 ns. The worst path
(``reports/5_4_eco_r2.func.timing``) runs from ``u_line_buffer.fetch_bank_q[0]`` through ``_70836_`` (a22oi_1),
``_70839_`` (nand3_1), ``_70840_`` (a221oi_1) and ``_70844_`` (nand4_1) into ``u_line_buffer.below_intensity_q[4]``:
four of the smallest gates, each driving 0.07 to 0.14 pF with slews of 1.5 to 2.3 ns. On the antenna-stage database
the nets these four gates drive carry 2.2 to 2.8 times more extracted wire capacitance than the placement estimate
gives them (``_29859_``, 234 um between its two pins: 0.045 pF estimated, 0.128 pF extracted at slow), and two nets
behind slew misses 1.4 and 6.7 times (``_37880_``, 192 um: 0.037 against 0.251 pF). So a repair judged on the estimate
leaves the path short. The same gap is behind the slew and capacitance misses that repair_design leaves: in shift
mode of round 1 it found 14 slew and 59 capacitance misses, inserted 3 buffers and called 74 nets repaired, while the
extracted figures still showed 25 and 57. The floorplan picture (runs/floorplan-closing-2.png) shows line-buffer
logic in the strip west of the bank array and in the channels, so nets of the read path run round the banks' ends.
closing-1 reached -0.207 ns on the same logic placed differently (its spare groups sat elsewhere).

Not yet settled: how much of the gap is detour round the bank array and how much the platform's wire RC lying under
the extraction's. Next steps: calibrate the estimate to the extraction in the ECO sessions, and chain the electrical
stage (below).

Own checks and views on the final layout
----------------------------------------

``make own-checks`` (logs in ``build/own``): every check passes. Clock insertion at slow 2.270 to 2.811 ns, skew
0.541 ns; at fast 0.975 to 1.305 ns, skew 0.330 ns (limits 3.0 and 0.6 ns; the issue's aim of 2.8 and 0.5 ns at slow
missed). Spares: 146 groups, 1,460 cells, 1.76% of the cell area, every logic cell within 136.9 um of a group, worst
spread 35.3 um. Decap in 94.0% of the empty sites. Floorplan and scan checks pass; the scan shift passes through all 8
chains in 1,996 cycles; the four-state reset check passes on the final netlist.

``scripts/density.py`` on ``6_final.gds`` (99 s), global density with fill: Activ 40.47%, GatPoly 24.32%, Metal1
42.15%, Metal2 39.07%, Metal3 40.54%, Metal4 51.61%, Metal5 56.11%, TopMetal1 51.60%, TopMetal2 0.00% (left to the
chip; the kit's minimum of 25% is a pending row).

handoff-2: ``make handoff`` read back 14 of 14 views, the new scan chain description among them, and every corner's
model arc lies within 1.0% of its full path (rise: slow 4.954 against 4.906 ns, typical 3.034 against 3.003, fast
1.961 against 1.941). ``make handoff-selftest`` caught 16 of 16 damaged
views; the slow model under the fast name was 154.7% off the fast full path.

Electrical stage, run by hand
-----------------------------

``flow/electrical.tcl`` (commit 28b97bd) ran by hand with the flow's settings on a copy of this build folder, since
``make electrical`` in the copied folder would have rebuilt every stage (the stage hashes name their input paths).
Its find step took 43 drivers from the three modes (the slew and capacitance misses and the slow drivers of the
failing setup paths); the apply step resized 24 and buffered 19, and the route step rerouted 352 nets with no
violation and 7 antenna nets before its antenna rounds, none after two. The stage took 65 minutes with the sign-off
run beside it. Its own extraction and timing in every mode afterwards (``reports/5_5_electrical.summary`` of the
copy)::

  after func slow setup 0.108 (0 under margin) hold 0.216 (0) slew 0 cap 3
  after func typ setup 1.767 (0 under margin) hold 0.119 (0) slew 0 cap 0
  after func fast setup 2.505 (0 under margin) hold 0.052 (0) slew 0 cap 0
  after shift slow setup 5.470 (0 under margin) hold 0.184 (0) slew 0 cap 3
  after bist slow setup 0.108 (0 under margin) hold 0.216 (0) slew 0 cap 3
  routed: violations 0 antenna nets 0

These figures come from the flow's own measurement, which equalled signoff-6's on the ECO stage's database to the
digit (-1.967 ns, 23 and 32 misses), but no sign-off run has judged this database, and no GDS was made from it. The
stage is chained before ``finish`` from the commit after c1acaa4, on this evidence.
