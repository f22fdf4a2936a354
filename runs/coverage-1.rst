Coverage of the RTL by the bench
================================

``signoff run signoff/noddy_clu.toml --only coverage`` over the twelve bench runs, first with the testbench of commit
5185bbb and then with that of commit 829da16, repeated with the same figures on commit 4b40976. The RTL did not
change in between, and no ``[[coverage.exclude]]`` entry is used.

==============  ================  ================  ======
Figure          Before            After             Bar
==============  ================  ================  ======
lines           99.50% (1975)     99.75% (1980)     90%
branches        96.84% (706)      99.04% (722)      90%
==============  ================  ================  ======

Both figures already met the bar before. The additions were made for the mutant survivors and for rules of the
specification that no run had reached, and they cost about 2 s of the bench's time (about 20 s for all twelve runs).

What the additions check
------------------------

Case overflow, in the ``exhaustion`` run and again at the end of the ``mbist`` run. Dim hub points with three
bright points each run the 510 labels out at core threshold 1, so that border points exist while no label is free.
A border point whose first linked core neighbor holds label 511 must leave with label 511, although a later linked
core neighbor holds a label. This reaches the direct overflow branch of the border decision
(``clu_linker.sv:908``) for the first time. After BIST the parent words of labels 0 and 511 hold the March
background, which is what makes a wrong find to label 511 visible.

Paused scans in the ``mbist`` run. Instruction and data scans pause in Pause-IR and Pause-DR, resume the shift or go
on to update, and a capture goes straight to Exit1 and Update. All sixteen states and both arcs out of each are now
reached (``clu_tap.sv`` lines 55 to 66, fourteen branches).

Timed BIST done in the ``mbist`` and ``mbist_fault`` runs. Every poll must read done exactly as the timeline from
the edge that closes the ports gives it (done on the 10,244th edge, two ``tck`` stages), and the first poll
captures on the last ``tck`` edge before done may be seen.

Point back-pressure in the ``backpressure`` run. The dense case's points are taken in one cycle in ten, so a merge
record is ready before the formatter has taken its point, and the wait of ``merge_emit`` (``clu_linker.sv:1154``)
is reached.

Still not covered
-----------------

================================  ======================================================================================
Place                             Reason
================================  ======================================================================================
``clu_linker.sv:133``             the default item of the column-to-flag-memory division, which needs a remainder of 3
                                  from a division by 3
``clu_linker_window.sv:57``       the same item in the window's copy of that division
``clu_parser.sv:165``             the default item of the shadow register write, whose gated clock runs only for writes
                                  to addresses 0 to 4 and in reset
``clu_linker.sv:1290``, ``1140``  a sweep job that waits for its read, and a merge read that waits for the sweep. Every
                                  job is granted in the cycle that creates it (survivor 20 of the second mutant
                                  record), so neither happens
``clu_linker.sv:159``             the saturation of a count sum, which needs a cluster of 262,143 points, a whole frame
                                  of 4,096 full columns
``clu_reset_sync.sv:22``          ``scan_mode`` high, which the functional bench holds low
================================  ======================================================================================

Not run here: the gate-level runs of the sign-off (``gatesim``), which repeat every bench run on the netlists.
