repeat-2: a run from an empty folder, stage by stage, against the release chain
================================================================================

What ran
--------

- idle-1: ``make signoff`` of commit bd6b5cd in a clean clone with build/ linked to an empty folder, on an
  otherwise idle machine of this kind (15 cores), 21:10 to 00:28, 3 h 17 min. Its stage times, figures and the first
  12 hex digits of each result's sha256 were reported with the work order for release 1.1; this project's records
  hold them as reported, and its build folder was not available here.
- empty-3: ``make route-antenna`` in the working checkout with build/ linked to an empty folder, started at commit
  bd6b5cd, 8 flow threads, one thread for the tree repair stage, 14 router threads. While it ran, the release 1.1
  changes were committed (e9aa59a and after): they add ``flow/sdc/capture.sdc`` to every stage's inputs and change
  the grid stage's script, but none of the stages through the antenna stage reads the new mode's constraints, and
  the grid stage's result is the same to the byte with the new script (run by hand in a scratch folder). Short
  timing probes of 1 to 4 minutes ran beside it at the tree repair stage; nothing else ran.

Results
-------

The release chain's own build folder (release-2's) was not restored to this session, so the comparison is with the
digests reported for idle-1, which that report says are release-2's, and with the digest of the release chain's tree
repair database recorded in repeat-1 (``9bdd085e0982``). The figures reported for idle-1 (setup_slack_ns 0.061108,
hold_slack_ns 0.050868, wire_length_um 3.9698e+06, power_mw 49.44, synth_cells 50,722) are release-2's record in
``runs/signoff.csv``, to the digit.

==========================  ==============  ==============  ===============  =============  ===============
Result                      idle-1          empty-3         equal            idle-1 (s)     empty-3 (s)
==========================  ==============  ==============  ===============  =============  ===============
``1_synth.v``               d68f55517516    d68f55517516    yes              37             29
``2_1_floorplan.odb``       a440cbe81278    a440cbe81278    yes                             3
``2_2_scan.odb``            a90fdf249298    a90fdf249298    yes                             3
``2_3_grid.odb``            fda9458b3b04    fda9458b3b04    yes                             4
``3_1_global.odb``          8e656938caa1    8e656938caa1    yes              267            174
``3_2_detail.odb``          bc392a7fafa5    bc392a7fafa5    yes                             39
``4_0_clock.odb``           d41d43f0d897    d41d43f0d897    yes                             76
``4_1_cts.odb``             9bdd085e0982    9bdd085e0982    yes                             54
``5_0_grt_first.odb``       19c327ca6b24    19c327ca6b24    yes                             159
``5_0_grt.odb``             39d60d0e21d5    39d60d0e21d5    yes
``5_1_grt.odb``             b3834ed23f6d    b3834ed23f6d    yes                             123
``5_2_route.odb``           44f7d7812d41    44f7d7812d41    yes              1,318          1,139
``5_3_antenna.odb``         b7f957b3d2ee    b7f957b3d2ee    yes              1,475          1,223
``5_4_eco.odb``             41285a553644    not run                          2,890
``5_5_electrical.odb``      3c7ad3a2af6e    not run                          2,335
``6_final.odb``             3c7ad3a2af6e    not run
``6_final.v``               0d16824e69d2    not run
``6_final.gds``             0c861c2aeb63    not run
==========================  ==============  ==============  ===============  =============  ===============

Times are the stage logs' (``done in``); blank where none was reported. empty-3's stages repeat idle-1's results to
the byte through the antenna stage, and the tree repair stage gives the release chain's database (``9bdd085e0982``,
23,098 instances mirrored) from empty for the third time on one thread. Every digest of idle-1 after the antenna
stage is reported as release-2's; empty-3 did not run those stages, because the ECO and electrical stages of release
1.1 take the new ``capture`` mode and so differ from release 1.0's by design.

The release run of 1.1 and the environment
------------------------------------------

The release run release-3 (``make signoff`` in a clean clone of commit 7f053f3 from an empty folder) repeats every
digest above through the tree build (``4_0_clock.odb``), but its tree repair stage, on one thread as in empty-3,
mirrored 23,099 instances and wrote ``6ca9ad3f8de9``, the other of the two results that repeat-1 found, and every
later stage differs from empty-3's. Between empty-3 and release-3 the stage's command, inputs and thread count are the
same; what differs is the process environment, since flow/config.mk exports three more variables from commit e9aa59a
on (the strap pair's sizes).

Probe: the stage's own command, one thread, one run after another, on the release chain's ``4_0_clock.odb`` in a
scratch folder, with the flow's variables and one more variable of N characters. First by hand, with the variables
set by a shell script:

======================  ===========  =============  ==============
Extra variable          Runs         Mirrored       Result
======================  ===========  =============  ==============
none                    2            23,098         9bdd085e0982
10 characters           3            23,098         9bdd085e0982
40, 60 characters       1 each       23,098         9bdd085e0982
100 characters          3            23,099         6ca9ad3f8de9
1,000, 5,000            1 each       23,099         6ca9ad3f8de9
======================  ===========  =============  ==============

Then with the committed probe, ``make probe-environment LENGTHS="none 10 100 10 100 1000"``
(``scripts/probe_environment.sh``), where make sets a different base environment::

  run 0, extra variable none: Mirrored 23099 instances; result 6ca9ad3f8de9
  run 1, extra variable 10: Mirrored 23099 instances; result 6ca9ad3f8de9
  run 2, extra variable 100: Mirrored 23098 instances; result 9bdd085e0982
  run 3, extra variable 10: Mirrored 23099 instances; result 6ca9ad3f8de9
  run 4, extra variable 100: Mirrored 23098 instances; result 9bdd085e0982
  run 5, extra variable 1000: Mirrored 23098 instances; result 9bdd085e0982

For one environment the result repeats; another environment can flip it, in either direction. So the mirroring pass's choice depends on
the session's memory layout, which the environment shifts (repeat-1's "session state"), and one thread does not pin
it: the fix of commit f3dd07d made the result repeat only while the environment stayed the same. The release chain's
layout from the tree repair stage on is therefore release-3's own, and whether it closes is judged by its own
sign-off. Not done: making the stage independent of the environment (for example by leaving the mirroring pass out,
which changes the layout, or by running the stage under a fixed environment, which the checkout's path still
shifts).

Time from an empty folder
-------------------------

idle-1 took 3 h 17 min from an empty folder on an idle machine: the flow to the filled GDS 2 h 27 min, the
sign-off about 38 min and the own checks about 5 min. The release chain's stages took far longer, and the records
name other runs on the machine for most of them: its detailed route (3,732 s) and antenna stage (4,131 s) ran beside
closing-3 and the whole sign-off run signoff-7 (runs.csv, release-1's first row), against 1,318 s and 1,475 s idle;
release-2's sign-off run took 83 minutes with ``make bist-final`` and ``make handoff`` beside it, against about 38
idle; empty-2's detailed route took 2,067 s beside the mirroring probes of repeat-1. The ECO stage (91 minutes,
release-1) and the electrical stage (84 minutes, release-2) took about twice idle-1's 48 and 39 minutes; their
records do not say what else ran in those sessions at the time, so their load is not known. The estimate of about 7
hours in the README of release 1.0 added those times, so it held only for a shared machine; a run alone takes about
3 h 20 min, and empty-3's stages through the antenna stage took no longer than idle-1's.
