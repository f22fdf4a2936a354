repeat-3: each stage in two environments, and the mirroring pass left out
==========================================================================

What ran
--------

``scripts/repeat_check.sh`` (``make repeat-check STAGE=...``) copies the checkout's tracked files into two scratch
clones, ``.../a/noddy-clu`` and ``.../b/a-second-clone-at-a-longer-path/noddy-clu``, gives each the stamps and
result files of every stage before the one checked, and runs that stage's own make target in each, one after the
other, at the flow's thread counts (8, the tree repair stage 1, the router 14), with make told not to remake the
stage before it. The second environment differs from the first in the clone's path (33 more characters), ``HOME``
(another folder), one more variable (``REPEAT_CHECK_PAD``, 100 characters) and one variable fewer (``TERM``, the
first of the script's list that this machine sets). Every file that the stage writes is compared by its sha256
(first 12 hex digits here; a SPEF's ``*DATE`` line, the writer's clock, left out), and any difference fails the
check.

The inputs were release-3's build folder (``make signoff`` of 7f053f3 from empty, release 1.1), so each stage was
checked on the database that the release chain gave it. Two checkouts ran the checks on 2026-12-24 between 07:15 and
07:45, two chains of checks at a time, each side on its stage's own thread count:

- the flow of release 1.1 (commit b7b926f, mirroring pass in detailed placement and in the tree repair stage);
- the flow with the mirroring pass left out and the GDS written without clock times (working tree that became
  commit fe2cb56; the stages it does not change have the same scripts as b7b926f).

Results
-------

=======================  =========  =======================================  ==========  ==========  =============
Stage                    Flow       Result files (digest)                    Side a (s)  Side b (s)  Verdict
=======================  =========  =======================================  ==========  ==========  =============
synth                    b7b926f    1_synth.v d68f55517516 and 3 more        42          44          equal
floorplan                b7b926f    2_1_floorplan.odb a440cbe81278           4           5           equal
scan                     b7b926f    2_2_scan.odb a90fdf249298                6           5           equal
grid                     b7b926f    2_3_grid.odb fda9458b3b04,               8           6           equal
                                    power_sources.toml
place-global             b7b926f    3_1_global.odb 8e656938caa1              276         295         equal
place                    b7b926f    3_2_detail.odb bc392a7fafa5              61          62          equal (19,673
                                                                                                     mirrored each)
clock                    b7b926f    4_0_clock.odb d41d43f0d897               104         103         equal
cts                      b7b926f    4_1_cts.odb: a 6ca9ad3f8de9,             79          70          **different**
                                    b 9bdd085e0982                                                   (23,099 and
                                                                                                     23,098
                                                                                                     mirrored)
route-global-first       b7b926f    5_0_grt.odb fbb6b90dfeae,                236         186         equal
                                    5_0_grt_first.odb 3ff6b926a110
route-global             b7b926f    5_1_grt.odb f6758f1dd4ba,                136         125         equal
                                    5_1_grt.guide 1370631449db
place                    fe2cb56    3_2_detail.odb 1290e842c6d7              52          46          equal
cts                      fe2cb56    4_1_cts.odb 9b8c8f123832                 80          85          equal
finish                   fe2cb56    6_final.odb ed9e96d6b77b, .def, .v,      48          55          equal
                                    _pg.v, .spef
gds                      fe2cb56    6_1_merged.gds 3eefe32b3ebf,             121         105         equal
                                    6_final.gds 2253b703536c
route-detail             not run
route-antenna            not run
eco                      not run
electrical               not run
=======================  =========  =======================================  ==========  ==========  =============

The check failed once, on the tree repair stage of release 1.1's
flow, as the probe of repeat-2 predicted: side a mirrored 23,099 cells and wrote release-3's own database
(``6ca9ad3f8de9``), side b mirrored 23,098 and wrote the release chain's earlier one (``9bdd085e0982``). The finish
stage, run on release-3's electrical database, gives release-3's ``6_final.odb`` to the byte (``ed9e96d6b77b``) in
both environments.

The GDS stage wrote the clock time into the library's and each cell's header (release-3's ``6_final.gds`` carries
05:36:34 on 2026-12-24), so two runs of the same layout never gave the same file. Since fe2cb56 both of its writers
leave the times out (KLayout's ``gds2_write_timestamps``), and the two sides' files are equal.

Not run here: the detailed-routing, antenna, ECO and electrical stages, which take 20 to 80 minutes a side on 14
router threads, and whose checks would have shared the machine with the release run release-4 (run A of release
1.2), which runs alone. They are compared stage by stage between run A and its repeat in the second environment
(run B), and checked by ``make repeat-check`` where those two differ.

The cause, and the fix
----------------------

The differing stage's only step whose result moved with the environment is the mirroring pass
(``optimize_mirroring``): repeat-1 found the databases equal up to it, and the counts above differ by one cell. The
pass in detailed placement is the same tool step; it gave equal results in this pair of environments, but nothing
ties its choices to the data alone either. Since fe2cb56 neither stage runs it. What it gained, on release-3's
databases, with the flow of fe2cb56 run from release-3's global placement (``3_1_global.odb``):

=============================  ====================  ====================  =========================
Point                          With the pass         Without               Change without
=============================  ====================  ====================  =========================
Detailed placement, HPWL       2,975,751.7 um        3,016,656.9 um        +1.37%
Detailed placement, setup      -0.435 ns (TNS -2.9)  -0.422 ns (TNS -3.3)  +0.013 ns
Detailed placement, hold       -0.273 ns             -0.271 ns             +0.002 ns
After the tree, HPWL           3,309,122.9 um        3,361,065.5 um        +1.57%
After the tree, setup          +0.114 ns             +0.071 ns             -0.043 ns
After the tree, hold           +0.044 ns             +0.050 ns             +0.006 ns
After the tree, cells          61,201                61,227                +26
Tree, slow insertion and skew  not measured          2.290 to 2.587 ns,    
                                                     skew 0.297 ns
=============================  ====================  ====================  =========================

The figures are the stages' own reports (placement parasitics, slow corner, functional mode), and the HPWL the
detailed placer's log. The tree stage's own timing before repair is no measure of the pass: with and without it the
stage took different choices in its design repair and clock-gate copies (695 and 691 copies) and read -0.776 ns
against -2.511 ns, on the same kind of path (a placement fanout tree of ``buf_1`` cells into a clock gate), before
the tree repair stage met both. The pass bought about 1.5% of wire length and 0.04 ns of setup after the tree; the
closure of the new layout is judged by run A's sign-off.

Running each stage under a fixed list of variables was not added: no stage but the two mirroring steps differed in
the checks above, and such a guard would also hide a step's dependence from this check.
