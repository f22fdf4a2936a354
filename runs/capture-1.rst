capture-1: the capture mode measured before any repair in it
============================================================

What ran
--------

The work order for release 1.1 asked for ``capture`` to be measured first on release 1.0's final database. That
database was lost with the release chain's build folder, which was not restored to this session, so the measurement
was made on the antenna stage's database of empty-3 (runs/repeat-2.rst), which is the release chain's to the byte
(``5_3_antenna.odb``, b7f957b3d2ee) and is the ECO stage's input: the last database before any stage that repairs in
``capture``. Release 1.0's ECO and electrical stages would have changed it further in the other modes only.

By hand, in a scratch folder, with the ECO stage's own session script (``flow/eco_session.tcl``, commit 7f053f3):
extraction at three corners, then the ``mode`` step in ``capture`` and in ``func`` without repair, then the
``mode`` step in ``capture`` with repair (estimate only, not routed), and the electrical stage's driver search in
``capture`` (``flow/electrical_session.tcl``, step ``find``). Then one OpenSTA session of the hold path from the
test access port's start register into the BIST start synchronizer at each corner.

Results
-------

Before repair (``FLOW 5_4_eco round 1 timed``), worst slack in ns and endpoints under the flow's margins (setup 0,
hold 0.05)::

  capture slow setup 5.489 0 hold 0.071 0 slew 50 cap 60
  capture typ  setup 4.857 0 hold 0.034 1 slew 3 cap 22
  capture fast setup 4.503 0 hold -0.012 34 slew 0 cap 6
  func    slow setup -2.307 8 hold 0.142 0 slew 50 cap 58
  func    typ  setup 1.790 0 hold 0.087 0 slew 3 cap 21
  func    fast setup 2.517 0 hold 0.002 23 slew 0 cap 6

What fails in ``capture`` that no other mode times: hold at fast on the BIST select registers' copies into their
macros' pins (worst ``u_bist_parent.select_q`` to ``u_parent.u_macro/B_DIN[27]``, -0.012 ns, and
``u_bist_pair0.select_q`` into ``u_bank1``), 34 endpoints under the 0.05 ns margin at fast and one at typical. The
BIST selects are case-analysis constants in ``func`` and ``bist``, and ``scan_en`` holds the flops on their scan
input in ``shift``, so these capture-edge paths were never timed. Setup has over 4.5 ns at every corner, so
``scan_en`` reaches every scan-enable and clock-gate test-enable pin in time (worst paths from ``scan_en`` to the
window columns' clock-gate copies with 13.9 ns to spare at slow). The slew and capacitance misses are the ones that
``func`` shows on the same database (the ECO and electrical stages repair them in every mode); the electrical
search listed 156 drivers in ``capture``, none of them on the ``scan_en`` net.

The path from the test access port into the core is met already: ``u_tap.start_q`` to
``u_mbist.u_start_sync.sync_stage1_q`` has +0.372 ns of hold at slow, +0.206 at typical and +0.115 at fast, through
the four ``sg13g2_dlygate4sd3_1`` cells (about 2.26 ns at slow) that the tree repair stage puts on it
(``flow/cts.tcl``) for the same path in ``shift``, where the two groups of registers are on ``tck`` too (run
signoff-1 found it 1.309 ns short at slow there).

The repair step in ``capture`` (hold, slew and capacitance) added 124 cells and left hold at +0.160, +0.099 and
+0.050 ns (slow, typical, fast) on its estimate, with no endpoint under the margin. ``report_checks -from`` on the
test access port's cells did not end within 30 minutes and was stopped: an input selects the clock ahead of the
budgets' reference pin, a known trap of the timer; ``-to`` the synchronizer's pins served.
