repeat-1: why the runs do not repeat at the tree repair stage
=============================================================

What ran
--------

- empty-1: ``make route-detail`` in a clean clone of the v1.0 commit with build/ linked to an empty folder, 8 flow
  threads, stopped by hand at the first global route once the tree repair stage had ended. Every result from
  synthesis to detailed placement and the tree build (``1_synth.v`` to ``4_0_clock.odb``) equals release-2's chain
  to the byte (sha256). The tree repair stage's database (``4_1_cts.odb``) differs: its log differs from the
  release chain's only in the mirroring pass, 23,099 instances mirrored against 23,098, and the wire length after it.
- ``scripts/probe_mirroring.sh`` (committed with this record) on the release chain's ``4_0_clock.odb``, with stage
  runs at 8, 8 and 1 threads side by side, then the mirroring pass alone three times in fresh one-thread sessions::

    stage run 0, 8 threads: Mirrored 23099 instances; before setup d41d43f0d897, before hold 082c7c54cd12,
      before placement 0cd68564ca26, before mirroring 0b3d2e3b90ad, result 6ca9ad3f8de9
    stage run 1, 8 threads: Mirrored 23098 instances; before setup d41d43f0d897, before hold 082c7c54cd12,
      before placement 0cd68564ca26, before mirroring 0b3d2e3b90ad, result 9bdd085e0982
    stage run 2, 1 threads: Mirrored 23098 instances; before setup d41d43f0d897, before hold 082c7c54cd12,
      before placement 0cd68564ca26, before mirroring 0b3d2e3b90ad, result 9bdd085e0982
    mirroring alone 0, fresh session, 1 thread: Mirrored 23099 instances; result 43ec53d9aecc
    mirroring alone 1, fresh session, 1 thread: Mirrored 23099 instances; result 43ec53d9aecc
    mirroring alone 2, fresh session, 1 thread: Mirrored 23099 instances; result 43ec53d9aecc

- The same probes by hand before the script, in scratch folders: the whole stage at 8 threads five more times
  (23,099 four times, 23,098 once), two of them with the thread count set to 1 around the mirroring pass alone
  (23,099 both); the whole stage at 1 thread three more times (23,098 each, the release chain's database to the byte);
  the mirroring pass alone in fresh sessions five more times, at 1 and 8 threads (23,099 each, one database).
- The detailed placement stage, whose session also ends in a mirroring pass, run by hand at 1 thread on the release
  chain's global placement: 19,673 mirrored and the release chain's ``3_2_detail.odb`` to the byte, as every run at
  8 threads so far.

Cause
-----

The database before the mirroring pass is the same to the byte in every run, so the setup and hold repair and the
detailed placement of the tree repair stage repeat exactly. The mirroring pass (``optimize_mirroring``) then gives
one of two results from that same database: in the stage's session at 8 threads mostly 23,099 and sometimes 23,098,
at 1 thread 23,098 in four of four runs, and in a fresh session 23,099 in eight of eight runs. Its result therefore
depends on the state that the session built before it, not only on the database and not on the thread count of the
pass itself. Which state that is, inside the tool, was not traced.

The release chain's tree repair stage gave the rarer result at 8 threads, so a run from an empty folder at 8 threads
is likely to give another tree repair database, and every later stage differs from it; whether such a layout closes
setup (+0.061 ns at slow on release-2's) is not known.

The fix, after v1.0
-------------------

The commit after this record runs the tree repair stage on one thread (``CTS_THREADS`` 1 in flow/config.mk; the
rest of the flow keeps 8). It changes the stage's inputs, so the v1.0 tag, whose flow runs that stage on 8 threads,
does not have it.

empty-2: in the clone of empty-1 with that change, ``make cts`` and then ``make route-global``: the tree repair
stage mirrored 23,098 instances (116 s) and its database, both global routes' databases, the route guide and the
repaired global route's database (``5_1_grt.odb``) are the release chain's to the byte; the global route's log
figures are the same (fresh route -0.529 ns, repaired -0.521 ns, hold +0.050 ns, overflow 0). So, from an empty
folder, the flow with the change repeats the release chain through the global route.

Then ``make route-detail`` in the same folder (14 router threads, 2,067 s): the detailed route's database
(``5_2_route.odb``) is the release chain's to the byte, with the same figures (0 violations, 264 antenna nets before
the antenna stage) and the same violation count at every step of the router's log. The antenna stage, the ECO and
electrical stages, the final database, the GDS and the sign-off were not run from that folder in this session, so
their repeatability is not shown.
