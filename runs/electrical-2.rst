electrical-2: the electrical stage in two rounds, by hand on closing-2's ECO database
====================================================================================

The electrical ECO stage of commit b3d8e34 (near share 0.9, memory inputs read against their own slew limit, at most
two rounds of changes) ran by hand in a build folder of its own that holds closing-2's ECO database, byte for byte the
one that closing-3 started from (``tclsh flow/electrical.tcl`` with the flow's settings: 8 threads, 14 router
threads, ``ELEC_NEAR`` 0.9, ``ELEC_ROUNDS`` 2). The final database and the filled GDS followed by hand
(``flow/finish.tcl``, ``flow/gds.py``, ``flow/fill.py``) from a worktree of the same commit. It ran by hand because
the working build folder held closing-3 while signoff-7 read it; the stage hashes of a folder take its path, so
``make`` would have rebuilt every stage there.

Summary (``reports/5_5_electrical.summary``)::

  round 1 func: 98 drivers over 0.9 of a limit, or slow on a failing setup path
  round 1 routed: violations 0 antenna nets 0
  round 2 func: 10 drivers over 0.9 of a limit, or slow on a failing setup path
  round 2 routed: violations 0 antenna nets 0
  round 3 func: 0 drivers over 0.9 of a limit, or slow on a failing setup path
  after func slow setup 0.116 (0 under margin) hold 0.217 (0) slew 0 cap 0
  after func fast setup 2.497 (0 under margin) hold 0.052 (0) slew 0 cap 0
  after shift slow setup 5.469 (0 under margin) hold 0.183 (0) slew 0 cap 0
  after bist slow setup 0.116 (0 under margin) hold 0.217 (0) slew 0 cap 0
  minutes 115

(shift and bist list the same counts as func in each round but the first, where shift lists 94.) Round 1 resized 57
drivers and buffered 41, ten memory inputs among those over 0.9 of their slew limit, and its reroute left 14 antenna
nets, then 1 and 0 after two antenna rounds. Round 2 took the 10 drivers that the reroute had moved over the share
(five of bank 4's outputs among them) with 4 resized and 6 buffered and 24 nets routed again. The third extraction
lists no driver in any mode.

The stage took 115 minutes, with signoff-7, the hand-off views and the memory BIST run beside it, against 87 for
closing-3's single round.

On the same layout (worktree of commit b3d8e34, build folder of this run): ``make own-checks`` passes every check
(clock insertion at slow 2.271 to 2.804 ns, skew 0.533 ns; at fast 0.976 to 1.301 ns, skew 0.325 ns; spares 1.76%,
farthest logic cell 136.9 um, worst spread 35.3 um; decap in 94.0% of empty sites; floorplan and scan checks; scan
shift through 8 chains; four-state check), with layer densities from Activ 40.48% to TopMetal1 51.60% and TopMetal2
0.00%. ``make handoff`` read back 14 of 14 views (handoff-4), with the port model's arc within 1.0% of the full path
at each corner, and ``make handoff-selftest`` caught 16 of 16 damaged views. ``make bist-final`` (bist-final-3)
passes on all 15 macros with the PDK's models, and the planted faults are flagged by their own macros (859 s).
