release-3: make signoff from an empty folder for release 1.1, and the release bars
==================================================================================

What ran
--------

``make signoff`` in a clean clone of commit 7f053f3 with build/ linked to an empty folder, on 8 flow threads, one
thread for the tree repair stage and 14 router threads, from 02:11. Nothing else heavy ran on the machine beside
it; light work beside it: the probes of runs/repeat-2.rst (one thread, about a minute each, during the tree and
route stages), and three sign-off runs of single checks on empty-3's antenna database with one or two workers
(crossings twice, sdc and exceptions, clocks), during the ECO stage.

The crossings run on empty-3's database found that the capture mode's reset bypass needed a crossing entry (2,968
unlisted crossings from ``rst_n`` in ``capture``). Commit 5297649 adds that entry to signoff/noddy_clu.toml and
changes nothing else that a flow stage reads: no stage lists that file among its inputs, so every stage's key is the
same at both commits. At 04:00, during the ECO stage, the clone was brought to commit 5297649 (``git pull``); the
stages after it, the sign-off run and the own checks ran at that commit.

Stage times (``done in`` of the stage logs): synthesis 27 s, floorplan 3 s, scan 3 s, grid 5 s, global placement
198 s, detailed placement 38 s, tree build 89 s, tree repair 56 s, first global route 173 s, second global route
146 s, detailed route 1,129 s, antenna stage 1,252 s, ECO stage 4,773 s, electrical stage 4,304 s, final database
32 s, GDS 85 s: the flow to the filled GDS took 3 h 25 min (idle-1, the flow of release 1.0 from empty: 2 h 27 min).
The ECO and electrical stages now time and repair four modes; the electrical stage ran three rounds of changes.

Layout
------

Every result through the tree build (``4_0_clock.odb``) equals empty-3's and idle-1's to the byte. The tree repair
stage mirrored 23,099 instances, not 23,098, because the process environment differs (runs/repeat-2.rst), so the
layout from there on is this run's own. Placed: setup -0.435 ns at slow (ideal clock), utilization 54.6%; after the
tree +0.114 ns and hold +0.044 ns (estimate); global route: overflow 0, fresh route -0.209 ns, repaired -0.116 ns,
hold +0.030 ns; detailed route: 0 violations, 286 antenna nets, 0 after the antenna stage's three rounds.

ECO stage (``reports/5_4_eco.summary``), slow corner::

  round 1 func slow setup -1.764 (5 under margin) hold 0.117 (0) slew 61 cap 61
  round 1 capture slow setup 5.467 (0 under margin) hold 0.164 (0) slew 25 cap 61
  round 1 capture fast setup 4.492 (0 under margin) hold 0.050 (0) slew 0 cap 5
  round 2 func slow setup -1.630 (3 under margin) hold 0.216 (0) slew 6 cap 33
  round 3 func slow setup -1.742 (3 under margin) hold 0.214 (0) slew 8 cap 32
  round 3 capture fast setup 4.497 (0 under margin) hold 0.052 (0) slew 0 cap 2
  rounds of repair 2, minutes 79

The capture-edge hold misses that capture-1 found (the BIST select copies into their macros) were repaired in round 1
by the ``shift`` session, which times the same paths, before the ``capture`` session measured them; the ``capture``
session added 7 cells in round 1 and 2 in round 2. The worst setup path at slow after the ECO stage,
``u_line_buffer.fetch_bank_q[1]`` to ``u_line_buffer.below_intensity_q[4]``, ran through four one-size gates with
1.7 to 2.3 ns slews under 0.12 to 0.14 pF of routed wire, which the ECO stage's wire estimate does not see.

Electrical stage (``reports/5_5_electrical.summary``), 71 minutes::

  round 1: func 95, shift 90, capture 91, bist 95 drivers; 96 applied (57 resized, 39 buffered); routed clean
  round 2: 14, 14, 15, 14 drivers; 15 applied (8 resized, 7 buffered); routed clean
  round 3: 1 driver in each mode; 1 buffered; routed clean
  round 4: 0 drivers in every mode
  after func slow setup 0.122 (0 under margin) hold 0.215 (0) slew 0 cap 0
  after func fast setup 2.473 (0 under margin) hold 0.049 (2) slew 0 cap 0
  after capture slow setup 5.478 (0 under margin) hold 0.175 (0) slew 0 cap 0
  after capture fast setup 4.497 (0 under margin) hold 0.049 (2) slew 0 cap 0

Final database: 61,769 cells, 1,041,418 um2, utilization 58.1%. GDS fill (``logs/gds.log``): the TopMetal2
corridor from y = 757.510 to 788.510 um; TopMetal2 filler 33,005 boxes, 46.3% of the die.

Sign-off run (make signoff)
---------------------------

``signoff run signoff/noddy_clu.toml -j 8 --record`` from 05:36 to 06:22, then the own checks to 06:27. Verdict::

  SIGNOFF PASS noddy_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Excerpt::

  PASS  crossings    12 of 12 items passed, 108 s
  PASS  electrical   37 of 37 items passed, 291 s
  PASS  slack        78 of 78 items passed, 295 s
  PASS  clocks       20 of 20 items passed, 518 s
  PASS  ir           2 of 2 items passed, 1150 s
  PASS  lvs          12 of 12 items passed, 1261 s
  PASS  drc          3 of 3 items passed, 2747 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
        RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_kpoint=7477 bench_cycles=58085 synth_cells=50722 die_area_um2=3.5628e+06
  core_area_um2=3.4798e+06 cell_area_um2=1.0453e+06 wire_length_um=3.9682e+06 power_mw=49.408 period_ns=8.696
  setup_slack_ns=0.12193 hold_slack_ns=0.049283 timed_endpoints=90583 exceptions=21 excepted_endpoints=12344
  max_delays_ns=48.696

Every other check passed: lock, design, size, bench (16 of 16), structure, placement, antenna, equiv, coverage, grid,
parasitics, corners, constrained, exceptions, sdc, routing, macros, power, gatesim (24 of 24), rtl, mutants and goals.
The drc check ran the kit's deck with its density rules and extra rules, 862 rules, with no marker; its density log
gives TopMetal2 at 46.32% (1,650,250 um2) against the kit's 25% to 70%. The rtl check notes that its proof is not
complete: 95 of 27,027 compare points rest on 20,000 random cycles. The crossings check lists ``other/rst_n`` and
``other/trst_n`` as taken on their reasons, not verified.

=====================  ==========================================================  ==========================
Figure                 slow / typical / fast                                       from
=====================  ==========================================================  ==========================
setup func, BIST       +0.122 / +1.759 / +2.474                                    report.json, slack items
setup shift            +5.477 / +4.848 / +4.498 (``tdo`` output)                   report.json
setup capture          +5.477 / +4.848 / +4.498 (``tdo`` output); register paths   report.json
                       +14.065 at slow (``scan_en`` to a gate's test enable)
output setup func      +1.294 / +2.253 / +2.791                                    report.json
hold func, BIST        +0.215 / +0.104 / +0.049                                    report.json
hold shift, capture    +0.174 / +0.104 / +0.049                                    report.json
port skew, capture     0.333 / 0.227 / 0.175 ns (limit 1.2), 7,727 port registers  clocks items
clock slew             105.4 ps at typical (limit 150)                             clocks items
IR drop                VDD 0.349% (4.18 mV), VSS 0.233% (2.79 mV)                  ir items
power                  49.41 mW, dense-scene workload, typical                     power items
routing                0 of 61,259 signal nets open, 0 violations                  routing items
size                   40,102 logic cells (buffers and ties aside)                 size items
=====================  ==========================================================  ==========================

The IR drop is judged at the ten taps of the strap pair at their new heights (VDD on y = 765.510 um, VSS on
780.510 um). The worst setup path at slow is the mask memory's read into the BIST (``u_mask.u_macro/B_DOUT[18]`` to
``u_mbist.mask_b_data_q[18]``); the worst hold path at fast is a line-buffer window shift into a scan input
(``u_line_buffer.g_window[8].row_q[0][31]`` to ``u_line_buffer.g_window[2].row_q[2][32]``).

Own checks on the same layout (make signoff runs them after the sign-off): all pass. Clock at slow 2.265 to 2.812 ns,
skew 0.548 ns; at fast 0.975 to 1.320 ns, skew 0.346 ns; spares 1,460 cells in 146 groups, 1.76% of cell area,
farthest logic cell 136.9 um, worst group spread 35.3 um; decap in 94.0% of empty sites; floorplan and scan checks,
the feed points among them (the sign-off's ten points equal the grid stage's, at the plan's places, each on TopMetal1
of its own net and of no other; the same check fails on release 1.0's grid stage points at y = 773.010 um, run by
hand on empty-3's placed database); scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles after
reset. Layer densities: Activ 40.48%, GatPoly 24.31%, Metal1 42.15%, Metal2 39.05%, Metal3 40.57%, Metal4 51.57%,
Metal5 56.13%, TopMetal1 51.60%, TopMetal2 46.32%.

The run wrote its figures to runs/signoff.csv (--record); commit a5a1c93 holds them. The congestion picture of the
chain's last global route is runs/grt-release-3.png (``make congestion``), and the floorplan runs/floorplan-release-3.png
(``make floorplan-picture``), both in the clone after the run.

Hand-off views and BIST on the same layout
------------------------------------------

In the same clone at commit a5a1c93, after the sign-off run and beside the release bars' run:

- handoff-7: ``make handoff`` read back 15 of 15 views, ``noddy_clu_capture.sdc`` among them; the GDS check found
  only TopMetal2 filler, none in the corridor or within 3 um of the outline, and the LEF check no TopMetal2
  obstruction. The ``clk`` to ``m_axis_pt_tvalid`` arc of the slow model is 4.958 against 4.910 ns of full path
  (+1.0%), typical 3.036 against 3.006 ns (+1.0%), fast 1.962 against 1.942 ns (+1.0%). ``make handoff-selftest``:
  20 of 20 damaged views caught, among them a TopMetal2 filler square in the strap pair's corridor, one at the
  outline's corner, a drawn TopMetal2 square, a TopMetal2 obstruction in the LEF, and the capture SDC without the
  input delays of ``scan_en``.
- bist-final-6: ``make bist-final`` with the PDK's macro models passes on all 15 macros (test=mbist, three
  readouts), and the faults planted in u_bank6, u_flag1, u_flag2, u_mask and u_parent are flagged by their own macros
  alone (976 s).

The release bars (release-signoff-3)
------------------------------------

``signoff run signoff/noddy_clu.toml --release -j 8 --out ...`` in the clone at commit a5a1c93, on the same layout,
after the record above was committed, from 06:22 to 06:48, beside the hand-off views and the BIST run. Verdict::

  SIGNOFF PASS noddy_clu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Excerpt::

  PASS  drc          3 of 3 items passed, 1537 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
        RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s

Every check that the plain run passed passed again, and the record's 17 figures lie within their bounds of the
committed record. The kit's extra drc rules were run by the plain sign-off run above and not by this one.

Release 1.1
-----------

The block is released as version 1.1 from this run and is signed off: SIGNOFF PASS from ``make signoff`` and from
``--release`` on the same layout, with every own check passing. The tag ``v1.1`` stands on the README commit that
records this run.
