release-2: make signoff in a clean clone of the release commit, and the release bars
====================================================================================

What ran
--------

``make signoff`` in a clean clone of commit 9cec1e1, with build/ linked to the folder of release-1 (which had
started empty at commit 8434a4b), on 8 flow threads and 14 router threads. Every stage whose inputs' content is
unchanged since release-1 (synthesis to the ECO stage) was kept by its content hash; the electrical stage's script
and settings changed in commit 62e74a9, so this run made the electrical stage from the ECO database, the final
database, the filled GDS, the whole sign-off run with ``--record`` and the own checks. It started at 15:01 and ended
at 17:57.

In the same clone and on the same layout: ``make bist-final`` (bist-final-5) and ``make handoff`` (handoff-6) beside
the sign-off run, then ``make handoff-selftest`` and ``make floorplan-picture``
(runs/floorplan-release-2.png). After the sign-off run, its record was committed (commit 02c96f2, runs/signoff.csv
alone), the clone was brought to that commit, and ``signoff run signoff/noddy_clu.toml --release -j 8 --out ...``
ran on the same layout (release-signoff-2).

Layout
------

Through the ECO stage the chain is release-1's, byte for byte (kept by hash), so the ECO stage left setup at
-0.309 ns at slow as in release-1 (runs/release-1.rst).

The congestion picture of the chain's last global route is runs/grt-release-2.png (``make congestion`` in the
clone after the run: macros dark, gcells at 90% of capacity or more light, overflowing gcells red; none overflows).

Electrical stage (``reports/5_5_electrical.summary``), 84 minutes::

  round 1 func: 113 drivers over 0.9 of a limit, or slow on a failing setup path
  round 1 routed: violations 0 antenna nets 0
  round 2 func: 16 drivers over 0.9 of a limit, or slow on a failing setup path
  round 2 routed: violations 0 antenna nets 0
  round 3 func: 0 drivers over 0.9 of a limit, or slow on a failing setup path
  after func slow setup 0.061 (0 under margin) hold 0.213 (0) slew 0 cap 0
  after shift fast setup 4.504 (0 under margin) hold 0.053 (0) slew 0 cap 0

Round 1 applied 113 drivers (60 resized, 52 buffered) and left one, ``_80327_/Y`` (``sg13g2_o21ai_1``), a slow stage
on a failing setup path with no larger size; round 2 applied 16 (11 resized, 5 buffered), and round 3 found none.

Sign-off run (make signoff)
---------------------------

Verdict::

  SIGNOFF OPEN noddy_clu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults,
  record

Excerpt::

  PASS  electrical   28 of 28 items passed, 330 s
  PASS  slack        60 of 60 items passed, 334 s
  PASS  ir           2 of 2 items passed, 1655 s
  PASS  rtl          7 of 7 items passed, 2016 s
  OPEN  drc          3 of 4 items passed, 4930 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1152.24, 773.01)
        note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
        RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_kpoint=7477 bench_cycles=58085 synth_cells=50722 die_area_um2=3.5628e+06
  core_area_um2=3.4798e+06 cell_area_um2=1.0452e+06 wire_length_um=3.9698e+06 power_mw=49.44 period_ns=8.696
  setup_slack_ns=0.061108 hold_slack_ns=0.050868 timed_endpoints=61458 exceptions=18 excepted_endpoints=6332
  max_delays_ns=48.696

Every other check passed: lock, design, size, bench (16 of 16), structure, placement, antenna, equiv, crossings,
coverage, grid, parasitics, corners, constrained, clocks, exceptions, sdc, power, lvs, gatesim (24 of 24), macros,
routing and mutants. The equiv check notes that it is not a full proof: 95 of 27,027 compare points (lane distance
registers among them) rest on 20,000 random cycles.

=================  ============================================  ================================
Figure             slow / typical / fast                         from
=================  ============================================  ================================
setup func, BIST   +0.061 / +1.776 / +2.496                      report.json, slack items
setup shift        +5.490 / +4.856 / +4.503 (tdo output)         report.json
output setup func  +1.205 / +2.196 / +2.752                      report.json
hold func, BIST    +0.213 / +0.119 / +0.053                      report.json
hold shift         +0.161 / +0.098 / +0.051                      report.json
clock slew         110.8 ps at typical (limit 150)               clocks items
IR drop            VDD 0.406% (4.87 mV), VSS 0.232%              ir items
power              49.44 mW, dense-scene workload, typical       power items
routing            0 of 61,264 signal nets open, 0 violations    routing items
size               40,102 logic cells (buffers and ties aside)   size items
=================  ============================================  ================================

The worst setup path at slow is now the line buffer's read of bank 1 (``u_bank1.u_macro/A_DOUT[35]`` to
``u_line_buffer.g_point[0].word_q[35]``); the mask memory's read into the linker and the BIST, release-1's miss, is
no longer the worst.

Own checks on the same layout (make signoff runs them after the sign-off): all pass. Clock at slow 2.277 to 2.789 ns,
skew 0.512 ns; at fast 0.977 to 1.313 ns, skew 0.337 ns; spares 1,460 cells in 146 groups, 1.75% of cell area,
farthest logic cell 136.9 um, worst group spread 33.4 um; decap in 94.0% of empty sites; floorplan and scan checks;
scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles after reset. Layer densities: Activ
40.48%, GatPoly 24.31%, Metal1 42.15%, Metal2 39.02%, Metal3 40.55%, Metal4 51.62%, Metal5 56.20%, TopMetal1 51.60%,
TopMetal2 0.00%.

The run wrote its figures to runs/signoff.csv (--record); commit 02c96f2 holds them.

Hand-off views and BIST on the same layout
------------------------------------------

- handoff-6: ``make handoff`` read back 14 of 14 views; the ``clk`` to ``m_axis_pt_tvalid`` arc of the slow model is
  5.048 against 4.999 ns of full path (+1.0%), typical 3.093 against 3.063 ns (+1.0%), fast 2.001 against 1.981 ns
  (+1.0%). ``make handoff-selftest``: 16 of 16 damaged views caught.
- bist-final-5: ``make bist-final`` with the PDK's macro models passes on all 15 macros (test=mbist, three
  readouts), and the faults planted in u_bank6, u_flag1, u_flag2, u_mask and u_parent are flagged by their own macros
  alone (966 s, beside the sign-off run).

The release bars (release-signoff-2)
------------------------------------

``signoff run signoff/noddy_clu.toml --release -j 8`` in the clone at commit 02c96f2, on the same layout, after the
record above was committed, from 17:53 to 18:35. Verdict::

  SIGNOFF FAIL noddy_clu (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

Excerpt::

  FAIL  drc          3 of 4 items passed, 2548 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1152.24, 773.01)
        note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
        RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s

Under --release the TM2.c row cannot stay open, so drc fails on it alone; every other check passed, the record
among them, with the same figures as the sign-off run. The kit's extra drc rules were run by the plain sign-off run
above and not by this one.

Release 1.0
-----------

The block is released as version 1.0 from this run, not signed off: the one open item is TM2.c, a limit that
misstates the customer's requirements for TopMetal2, which is the chip's. The tag ``v1.0`` stands on the README
commit that records this run; it differs from commit 9cec1e1 in records and documents only.
