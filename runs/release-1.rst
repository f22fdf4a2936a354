release-1: make signoff in a clean clone of the release candidate, and the release bars
=====================================================================================

What ran
--------

``make signoff`` in a clean clone of commit c8c28e9, with build/ linked to a folder of its own, on 8 flow threads and
14 router threads. The same folder had started empty at commit 8434a4b in the session before and was stopped at the
start of the ECO stage; every stage whose inputs' content is unchanged since (synthesis to the antenna stage) was
kept by its content hash, so this run made the ECO stage, the electrical stage, the final database, the filled GDS,
the whole sign-off run with ``--record`` and the own checks. It started at 09:03 and ended at 13:06.

Beside its sign-off run, in the same clone and on the same layout: ``signoff run signoff/noddy_clu.toml --release -j 6
--out ...`` (release-signoff-1), then ``make bist-final`` (bist-final-4), ``make handoff`` (handoff-5) and ``make
handoff-selftest``.

Layout
------

Through detailed placement and the tree build the chain is byte for byte closing-2's; from the tree repair stage on it
is release-1's own (README, inexact repeat), so its ECO stage started from another routed database than
electrical-2's.

ECO stage (``reports/5_4_eco.summary``), 91 minutes::

  round 1 func slow setup -2.307 (8 under margin) hold 0.142 (0) slew 50 cap 58
  round 2 func slow setup -0.305 (2 under margin) hold 0.213 (0) slew 5 cap 25
  round 3 func slow setup -0.309 (3 under margin) hold 0.213 (0) slew 5 cap 24
  left after the last round: setup/func (slow -0.309 ns on 3, typ 1.774 ns on 0, fast 2.495 ns on 0)

Electrical stage (``reports/5_5_electrical.summary``), 70 minutes::

  round 1 func: 106 drivers over 0.9 of a limit, or slow on a failing setup path
  round 2 func: 11 drivers over 0.9 of a limit, or slow on a failing setup path
  round 3 func: 0 drivers over 0.9 of a limit, or slow on a failing setup path
  after func slow setup -0.047 (3 under margin) hold 0.217 (0) slew 0 cap 0
  after shift fast setup 4.501 (0 under margin) hold 0.049 (1) slew 0 cap 0

Sign-off run (make signoff)
---------------------------

Verdict::

  SIGNOFF FAIL noddy_clu (not signed off): 27 passed; failed: slack; open: drc; not applicable: frozen, rebuilt,
  levels, faults, record

Excerpt::

  PASS  electrical   28 of 28 items passed, 328 s
  FAIL  slack        58 of 60 items passed, 336 s
        fail setup/func/slow_1p08V_125C: -0.046695 ns (at least 0), u_mask.u_macro/B_DOUT[16] to
        u_mbist.mask_b_data_q[16]/D; 3 of 17245 endpoints miss, by 0.1143 ns in all
        fail setup/bist/slow_1p08V_125C: -0.046695 ns (at least 0), u_mask.u_macro/B_DOUT[16] to
        u_mbist.mask_b_data_q[16]/D; 3 of 17355 endpoints miss, by 0.1143 ns in all
  PASS  ir           2 of 2 items passed, 2451 s
  OPEN  drc          3 of 4 items passed, 4465 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1152.24, 773.01)
  N/A   record       15 figures were written to runs/signoff.csv, not compared

Every other check passed: lock, design, size, bench, structure, antenna, placement, equiv, crossings, coverage,
parasitics, corners, grid, constrained, exceptions, clocks, sdc, lvs, routing, power, gatesim (24 of 24), macros, rtl,
mutants and goals.

=================  ============================================  ================================
Figure             slow / typical / fast                         from
=================  ============================================  ================================
setup func, BIST   -0.047 / +1.776 / +2.496                      report.json, slack items
output setup       func +1.205 / +2.196 / +2.752; shift +5.490 /  report.json
                   +4.856 / +4.502
hold func, BIST    +0.217 / +0.119 / +0.053                      report.json
hold shift         +0.161 / +0.098 / +0.051                      report.json
IR drop            VDD 0.407% (4.89 mV), VSS 0.232%              ir items
power              49.44 mW, dense-scene workload, typical       power items
routing            0 of 61,262 signal nets open, 0 violations    routing items
=================  ============================================  ================================

The three misses are one net: the mask memory's port B data bit 16 leaves the macro 6.91 ns after its clock at slow,
then passes three ``sg13g2_buf_4`` (the electrical stage's buffer at the macro pin for its capacitance limit, then two
repair buffers on the long wire) of 0.218, 0.282 and 0.285 ns on 66 to 73 fF each, to the BIST's compare register
and the linker's two mask words. The buffers stand at x = 598, 864 and 1,151 um, on the wire from the mask memory in the south band's west half to the linker east of the lanes (runs/floorplan-release-1.png). No slew is near a limit, so no rule of the electrical stage listed the buffers. The
macro's clock arrives 0.50 ns after the capturing registers' (2.738 against 2.236 ns), which the path pays in full.

Own checks on the same layout (make signoff runs them after the sign-off): all pass. Clock at slow 2.279 to 2.786 ns,
skew 0.507 ns; at fast 0.978 to 1.311 ns, skew 0.333 ns; spares 1,460 cells in 146 groups, 1.76% of cell area,
farthest logic cell 136.9 um, worst group spread 33.4 um; decap in 94.0% of empty sites; floorplan and scan checks;
scan shift through 8 chains in 1,996 cycles; 9 outputs known for 600 cycles after reset. Layer densities: Activ
40.48%, GatPoly 24.32%, Metal1 42.15%, Metal2 39.02%, Metal3 40.53%, Metal4 51.63%, Metal5 56.21%, TopMetal1 51.60%,
TopMetal2 0.00%.

The run wrote its figures to runs/signoff.csv (--record); that file now holds release-1's figures.

The release bars (release-signoff-1)
------------------------------------

``signoff run --release`` ran beside the sign-off run above, on the same layout, before that run's record existed.
Verdict::

  SIGNOFF FAIL noddy_clu (not signed off): 27 passed; failed: drc, slack, record; not applicable: frozen, rebuilt,
  levels, faults

Under --release the TM2.c row fails, since nothing may be open; slack fails as above; and record fails on
``excepted_endpoints: 6332, recorded as 6310 (within 0.02)``, because the committed record was still signoff-8's,
of another layout. A release run must follow the sign-off run whose record it compares. The drc check noted that the
kit's extra rules were not run under --release for a design of over 10,000 cells (the plain run ran them).

Hand-off views and BIST on the same layout
------------------------------------------

- handoff-5: ``make handoff`` read back 14 of 14 views; the ``clk`` to ``m_axis_pt_tvalid`` arc of the slow model is
  5.048 against 5.000 ns of full path (+1.0%), the fast one 2.001 against 1.981 ns (+1.0%). ``make handoff-selftest``:
  16 of 16 damaged views caught.
- bist-final-4: ``make bist-final`` with the PDK's macro models passes on all 15 macros (test=mbist, three readouts),
  and the faults planted in u_bank6, u_flag1, u_flag2, u_mask and u_parent are flagged by their own macros alone
  (1,309 s, beside the sign-off runs).

No release
----------

The layout misses setup at slow, so it is not the release: there is no v1.0 tag.

fix-1: the setup rule tried on release-1's layout
-------------------------------------------------

The electrical stage of commit 62e74a9 (each gate over 0.25 ns on a failing setup path at slow resized one step, never
buffered) ran by hand with one round (``ELEC_ROUNDS`` 1, 4 flow and 4 router threads) in a build folder of its own,
on release-1's electrical database in place of the ECO stage's output. Its search listed ``wire19530`` and
``wire19529`` in func and bist, resized both to ``sg13g2_buf_8`` and routed 17 nets again, 0 violations and 0 antenna
nets (62 minutes). The next search listed nothing, and the flow's measurement read setup +0.061 ns at slow in func
and bist, hold +0.053 / +0.049 ns at fast, no slew or capacitance miss. The final database and filled GDS followed by
hand (``flow/finish.tcl``, ``flow/gds.py``, ``flow/fill.py``), and ``signoff run --only slack,electrical -D
results=...``, with its own --out, gave::

  PASS  electrical   28 of 28 items passed, 179 s
  PASS  slack        60 of 60 items passed, 180 s
  figures: period_ns=8.696 setup_slack_ns=0.061196 hold_slack_ns=0.05063

The other checks did not run on that layout. The stage as committed reruns from the ECO database with up to three
rounds, so the next release run's layout will differ from fix-1's: it is not yet known that it closes.
