release-5: the layout of the mended RTL (findings 41 to 43), make signoff from an empty folder
==============================================================================================

What ran
--------

``make signoff`` in a clean clone of commit 92260b9 with build/ linked to an empty folder, 4 flow threads, one
thread for the tree repair stage, from 12:43 on 2026-12-25, with CI's ``make test`` in another clone beside it for
its first 25 minutes (through the first global route) and nothing else until the GDS. The RTL is commit 116e186's
(the mend of design review findings 41 to 43, runs/repair-1.rst); the flow is commit 493870a's (the fresh global
route where an incremental one stops on GRT-0183). The commits between 493870a and 92260b9 change the specification
only, and no stage reads them.

An earlier try of this run, in a clean clone of 116e186 from an empty folder on the morning of the same day, went
through the antenna stage with the same figures as below and stopped in the ECO stage's first round on GRT-0183
(FastRoute's 3D maze heap underflow on ``net21383``, a fanout buffer net that the shift mode's repair added in the
channel between banks 7 and 6), inside ``global_route -end_incremental``. The fresh route of the unrouted nets from
the database written just before finished with no overflow; commit 493870a makes that the fallback. The try's ECO
stage then passed on the fallback, and its build folder was lost with its machine during the electrical stage, so
the run was made again from empty: this record is that second run. Its ECO stage met GRT-0183 on the same net in
the same round and took the fallback again.

Stage times (``done in``): synthesis 39 s, floorplan 5 s, scan 4 s, grid 5 s, global placement 241 s, detailed
placement 39 s, tree build 81 s, tree repair 64 s, first global route 160 s, second global route 143 s, detailed
route 1,717 s, antenna stage 2,527 s, ECO stage 4,664 s, electrical stage 3,532 s, final database 54 s, GDS 143 s;
3 h 44 min from empty to the GDS.

Stage results (first 12 hex digits of each file's SHA-256): ``1_synth.v`` 93cc29b29db2, ``2_1`` 13058516cc05,
``2_2`` 5b669c33f82e, ``2_3`` 9956a6ee7c76, ``3_1`` 765c7de5e027, ``3_2`` cb75df7ae047, ``4_0`` eecd78e4ed48,
``4_1`` ab0587125cf4, ``5_0`` 32327da32aad, ``5_1`` d53555b3d9c5, ``5_2`` bd94792d2995, ``5_3`` e0b4d2637a02,
``5_4`` f32964fd7c7f, ``5_5`` and ``6_final.odb`` 7237531a53b1, ``6_final.gds`` dbaad7bc90c1. CI's clone of the same
commit, at another path and with another ``HOME``, gave the same synthesized netlist and the same ``3_1`` and
``3_2``.

Layout
------

Synthesis: 40,084 cells by the sign-off's size rule (buffers and ties aside; 40,102 before the mend). Detailed placement: 56,032 cells, utilization 54.7%, setup -0.005 ns and
hold -0.292 ns with an ideal clock at slow. Tree build: 111 clock gates with 739 copies beside their registers, 4,227
sinks and 20 macro clock pins on ``core_clk``, 30 taps, 17 of them slot taps inside the bank array; setup -1.388 ns
before the tree repair, +0.012 ns and hold +0.050 ns after it (estimate). First global route: overflow 0, setup
-2.061 ns on its parasitics; second global route, repaired: setup 0.000 ns, hold +0.051 ns, overflow 0,
utilization 58.2%. Detailed route: 0 violations, 250 antenna nets, 0 after the antenna stage's three rounds.

ECO stage, extracted, slow corner, functional mode: -1.819 ns on 6 endpoints in round 1, -1.085 ns on 4 in round 2,
-1.236 ns on 4 in the measuring round (release-4: -1.785, -2.259, -2.322 ns; release-3: -1.764, -1.630,
-1.742 ns); hold met in every mode and corner, the shift and capture modes at +0.046 ns at fast on one endpoint,
under the flow's margin of 0.05 ns. Electrical stage: 111, 9, then 0 drivers in the functional mode; after it, setup
func and BIST +0.048 ns at slow, +1.628 typical, +2.400 fast; shift and capture +5.486 / +4.858 / +4.517 ns; hold
func +0.214 / +0.121 / +0.055 ns, BIST +0.214 / +0.121 / +0.052 ns, shift and capture +0.199 / +0.114 / +0.046 ns;
no slew or capacitance miss; routed clean (the flow's own figures, before the sign-off).

Sign-off run
------------

``signoff run signoff/noddy_clu.toml -j 8 --record``, from about 16:28, 3,314 s in its longest check (drc)::

  SIGNOFF PASS noddy_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_cycles_per_kpoint=7477 bench_cycles=58085 synth_cells=50748 die_area_um2=3.5628e+06
  core_area_um2=3.4798e+06 cell_area_um2=1.052e+06 wire_length_um=3.9538e+06 power_mw=50.001 period_ns=8.696
  setup_slack_ns=0.047997 hold_slack_ns=0.044325 timed_endpoints=90751 exceptions=21 excepted_endpoints=12300
  max_delays_ns=48.696

Every check passed: slack 78 of 78, electrical 37 of 37, clocks 20 of 20, drc 3 of 3, lvs 12 of 12 (194,563
instances, 63,400 nets, 198 ports), routing (0 of 61,825 signal nets open, 0 violations), antenna 0 nets, ir (VDD
0.252%, VSS 0.229% against 1.6%), gatesim 24 of 24, coverage (lines 99.752%, branches 99.045%), mutants (26 of 30,
18 of 20 in control; the six survivors are the six mutations that runs/mutants-2.rst answers, its numbers 20, 24 and 28 being 21, 25 and 29 in this draw), bench 16 of
16, crossings 12 of 12, equiv 6 of 6. Worst setup at slow, func and BIST: +0.048 ns, ``u_mask.u_macro/B_DOUT[15]`` to
``u_linker.g_mask[0].word[15]/D``; typical +1.626, fast +2.402 ns. Shift and capture setup +5.484 / +4.860 /
+4.515 ns (output ``tdo``). Hold func +0.214 / +0.121 / +0.055 ns, BIST +0.214 / +0.121 / +0.052 ns, shift and
capture +0.197 / +0.116 / +0.044 ns (at fast, ``m_axis_rec_tready`` to ``u_formatter.retire_accepted_q/D``). Output
setup func +1.300 / +2.225 / +2.740 ns. Clock slew at typical 120.4 ps. The record went to runs/signoff.csv.

Own checks
----------

``make own-checks`` on the same layout (run by ``make signoff``): every own check passes.

- Clock report at slow: 7,892 pins (20 on macros), 2.349 to 2.864 ns, skew 0.515 ns (limit 0.6, aim 0.5); at fast
  1.042 to 1.363 ns, skew 0.321 ns. The latest pin at both corners is ``u_line_buffer.write_word_q[37]/CLK``, and the
  earliest at slow ``u_line_buffer.g_window[1].row_q[2][19]/CLK``, the same two ends that a trace of the earlier try's
  detailed-routed database gave (0.528 ns there). Cause, read there from the layout: the tree stage splits a clock
  gate's copies into groups by distance only, not by slot, so the copy ``u_line_buffer.u_write_gate.u_gate_copy10``
  stands at y = 308 um below bank 9 (313.7 to 378.1 um) with its sink at y = 383 um above it, and its net runs round
  the array's end; without that pin the skew there was 0.457 ns. Not mended: splitting gate groups by slot, as the
  taps already are, is the fix this points to.
- Spares: 1,430 cells in 143 groups, 1.71% of cell area, farthest logic cell 136.4 um from a group, worst group
  spread 35.8 um. Decap in 94.0% of empty sites.
- Floorplan and scan checks pass (8 chains of 966, 966, 966, 965, 966, 966, 966, 966 flops); scan shift through 8
  chains in 1,996 cycles; the four-state reset check keeps 9 outputs known for 600 cycles.
- Layer densities: Activ 40.49%, GatPoly 24.27%, Metal1 42.15%, Metal2 38.87%, Metal3 40.52%, Metal4 51.60%,
  Metal5 56.45%, TopMetal1 51.60%, TopMetal2 46.32%.

So ``make signoff`` ended with exit status 0.

Margins against earlier layouts
-------------------------------

Setup at slow +0.048 ns against release-3's +0.122 ns and release-4's +0.021 ns; hold at fast +0.044 ns against
+0.049 and +0.052 ns, inside the flow's own hold margin of 0.05 ns on one endpoint (an input port path), though
positive at sign-off. Skew at slow 0.515 ns against 0.548 (release-3) and 0.681 ns (release-4); the slot taps took
the bank array's branches off the list of late pins (the macros' clock pins now lie at 2.365 to 2.708 ns, bank 8 at
2.515 ns against 2.931 ns in release-4). Wire length 3.9538e+06 um against 3.9682e+06 (release-3); power 50.00 mW
against 49.41 mW; cell area 1.0520e+06 against 1.0454e+06 um2.

Also run on this layout
-----------------------

- ``make bist-final`` on the final netlist (``6_final.v``) with the PDK's macro models in Icarus: PASS, all 15
  flags clear, and the faults planted in ``u_bank6``, ``u_flag1``, ``u_flag2``, ``u_mask`` and ``u_parent`` flagged
  by their own macros, 1,233 s (run bist-final-7). It first stopped before simulating: its own guard found 18 lines of
  the bench rewritten for Icarus where it expected 16, since the bench had gained runs; then the copy did not
  compile (the run name ``frame_4096`` holds digits, and the bench read ``edge_count`` ahead of its declaration).
  Commit 04de576 mends both in the script and the bench, changes no design file, and the run above is at that
  commit, on release-5's netlist. CI does not run ``make bist-final``, so the break went unseen from the bench's new
  runs (a06a2c9) to this run.
- ``make handoff`` on the final database (run handoff-8, at commit 04de576's hand-off scripts): 12 of 15 views read
  back; the three Liberty models failed the check that every budgeted port has an arc from its clock: no arc from
  ``clk`` to ``scan_out[5]``. Scan chain 5 ends on ``u_bist_pair0.select_q``, a BIST select copy, whose output the
  functional constraints hold at 0 by case analysis (the select is 0 whenever the BIST is idle), so in the functional
  mode ``scan_out[5]`` is a constant and the model rightly has no arc; the check took only case analysis on ports as
  holding a port. Commit cce69e1 has the model's own session list the ports that the functional constraints hold
  constant through the netlist (``checks/held_CORNER.txt``), and the check takes a port without an arc as held only
  if listed there (a missing list fails); commit 942222c adds to the selftest the list moved aside. Run handoff-9, at
  942222c on the same layout: ``make handoff`` 15 of 15 read back (``scan_out[5]`` reported as held at 0 at each
  corner; 189 budgeted ports with their arc; the port model's arc to ``m_axis_pt_tvalid`` within +1.0% of the full
  path at each corner), and ``make handoff-selftest`` caught 21 of 21 damaged views.
- Not run: the release bars (``signoff run --release``), a second run in another environment compared stage by
  stage, and the repeat-check of the ECO and electrical stages.
