release-4: run A of release 1.2, make signoff from an empty folder with the mirroring pass left out
===================================================================================================

What ran
--------

``make signoff`` in a clean clone of commit fe2cb56 (the flow without the mirroring pass, GDS without clock times)
with build/ linked to an empty folder, 8 flow threads, one thread for the tree repair stage, 14 router threads, from
07:44 to 11:31 on 2026-12-24, alone on the machine (nothing else ran beside it).

Stage times (``done in``): synthesis 28 s, floorplan 2 s, scan 3 s, grid 4 s, global placement 216 s, detailed
placement 44 s, tree build 98 s, tree repair 61 s, first global route 145 s, second global route 135 s, detailed
route 1,339 s, antenna stage 1,455 s, ECO stage 3,417 s, electrical stage 3,699 s, final database 34 s, GDS 93 s.

Layout
------

Every result through global placement equals release-3's; detailed placement (``1290e842c6d7``), the tree build
(``6c55b73fd875``) and the tree repair stage (``d619f9b0ff99``) equal the databases that the same flow gave in the
working checkout at another path and in another environment (run repeat-3). After the tree: setup +0.071 ns, hold
+0.050 ns (estimate). Detailed route 0 violations, 274 antenna nets, 0 after the antenna stage's three rounds.

ECO stage, slow corner, functional mode: -1.785, -2.259, -2.322 ns after its two rounds and the measuring round
(release-3: -1.742 ns). The worst path is the same kind as release-3's, ``u_line_buffer.fetch_bank_q[0]`` to
``u_line_buffer.below_intensity_q[4]`` through one-size gates (``a22oi_1``, ``nand3_1``, ``a221oi_1``,
``nand4_1``) with 1.6 to 2.6 ns slews under 0.13 to 0.17 pF of routed wire. Electrical stage: 110, 22, 2 and then 0
drivers in the functional mode; after it, setup +0.021 ns at slow, +1.548 typical, +2.342 fast (func and BIST);
shift and capture +5.478 / +4.847 / +4.501; hold +0.215 / +0.127 / +0.053 (func), +0.202 / +0.123 / +0.052 (shift,
capture); no slew or capacitance miss; routed clean.

Sign-off run
------------

``signoff run signoff/noddy_clu.toml -j 8 --record``::

  SIGNOFF PASS noddy_clu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: cell_area_um2=1.0458e+06 wire_length_um=3.9723e+06 power_mw=49.28 setup_slack_ns=0.020992
  hold_slack_ns=0.051984 timed_endpoints=90569 excepted_endpoints=12356

Every check passed, slack 78 of 78, electrical 37 of 37, drc 3 of 3 (2,526 s), lvs, ir, routing and the rest.

Own checks on the same layout: **the clock report at slow fails**, skew 0.681 ns against the specification's 0.6 ns
(release-3: 0.548 ns); the clock report at fast, spares, decap, floorplan and scan checks, scan shift (8 chains,
1,996 cycles) and the four-state reset check pass. Layer densities: Activ 40.47%, GatPoly 24.31%, Metal1 42.14%,
Metal2 39.01%, Metal3 40.60%, Metal4 51.73%, Metal5 56.17%, TopMetal1 51.60%, TopMetal2 46.32%. So ``make signoff``
ended with exit status 2, and run A does not sign release 1.2 off.

Margins against release-3
-------------------------

Setup at slow +0.021 ns against +0.122 ns; hold at fast +0.052 against +0.049 ns; wire length 3.9723e+06 against
3.9682e+06 um (+0.1%); power 49.28 against 49.41 mW. The skew at slow grew from 0.548 to 0.681 ns. At the tree
repair stage the estimate read 0.297 ns of skew at slow (run repeat-3), so the growth comes after the tree: the ECO
and electrical stages' buffers and resizes and the extracted clock wires. The own check's log (``build/own/clock_slow.log`` in
the clone) gives the ends: earliest 2.249 ns at ``u_lanes.g_lane[3].u_lane.complement_q[0][2]/CLK``, latest 2.931 ns
at ``u_bank8.u_macro/A_CLK``, the only pin above 2.9 ns; 35 pins lie at 2.8 to 2.9 ns, among them the macro clocks of
``u_bank6`` (2.816) and ``u_bank7`` (2.820) and the BIST's bank data registers (``u_mbist.bank_data_q``, 2.86 ns).
Without ``u_bank8``'s pin the spread would be about 0.62 ns, still over the limit; at fast the same pin is latest
(1.401 ns) and the skew 0.428 ns passes. Why the tree's branch to banks 6 to 8 ends later in this layout than in
release-3's (where the latest pin was a ``u_mbist.bank_data_q`` register at 2.812 ns) was not traced in this
session.

Not run: run B (the repeat in the second environment), ``signoff run --release``, ``make handoff``,
``make handoff-selftest`` and ``make bist-final`` on this layout; the figures above were not written to
runs/signoff.csv, whose committed record stays release-3's.
