repeat-4: detailed routing and the antenna stage in a second environment
==========================================================================

What ran
--------

``make repeat-check STAGE=... SOURCE=... AGAINST_SOURCE=1`` (``scripts/repeat_check.sh``, described in run
repeat-3) on 2026-12-24 and 25, with the inputs from the build folder of run skew-1's slot-tap chain (the flow of
commit 14757cf from release-4's detailed placement, in a clone at ``/work/var1``, in the session's own environment).
Side a is that chain's own result; side b ran the stage once more in the second environment: a clone at another path
(``.../b/a-second-clone-at-a-longer-path/noddy-clu``), another ``HOME``, ``REPEAT_CHECK_PAD`` of 100 characters
added and ``TERM`` left out, at the flow's thread counts (8, the router 14). Detailed routing's side a ran alone;
its side b and the antenna stage's side a ran side by side, and the antenna stage's side b beside a CI run for its
first 55 minutes, on a 15-core machine about 2.4 times slower than release-4's, so the times below are no stage's
idle time; thread counts, not load, decide the results.

Results
-------

=============  ================================  ==========  ==========  ========
Stage          Result file (digest)              Side a (s)  Side b (s)  Verdict
=============  ================================  ==========  ==========  ========
route-detail   5_2_route.odb 149d5bf99208        2,573       4,338       equal
route-antenna  5_3_antenna.odb e3f54213c6f3      4,931       3,347       equal
=============  ================================  ==========  ==========  ========

Both sides of the antenna stage repaired 275, 23 and 5 nets in its three rounds, with 622, 653 and 659 diodes in the
block, and left 1 net.

With run repeat-3, every stage from synthesis to the second global route, the detailed routing and the antenna
stage, the finish and the GDS have now given equal results in two environments on the same inputs. Not checked yet:
the ECO and electrical stages, whose routing steps are the router's, as in detailed routing; they are compared only by
run B of release 1.2 against run A.
