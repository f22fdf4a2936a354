Detailed routing and antenna repair
===================================

The clean clone's ``make signoff`` went on from grt-8's database with ten router iterations and one antenna round
(commit 7713009), then with a stage of its own for the antenna repair (commit 0da0aa4). From the stage logs.

Detailed-route stage (66 minutes at 14 threads)
-----------------------------------------------

Violations after each iteration: 36,861, 15,010, 14,477, 1,064, 169, 132, 118, 109, 106, 102, 30. After the last::

   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing        6      0      0
   Short                4     19      1

``check_antennas`` then found 283 nets over the ratio. The stage's antenna round stopped at once::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_120_tie1_low
   [INFO DPL-0001] Placed 0 filler instances.
   FLOW antenna repair stopped: ODB-0373

It had put in 437 diodes, 73 of them not legalized, and the decap that the round takes out first did not go back,
so the finish stage stopped on the placement check (DPL-0033). The stage's own round is left as committed, since
changing it would rerun the hour of routing; it is to go (ANTENNA_ROUNDS = 0) when that stage next reruns.

Antenna stage (40 minutes)
--------------------------

``flow/route_antenna.tcl`` removes the 437 diodes, frees the 387 dont_touch nets (the spare groups' tie nets among
them) for the repair alone, repairs, puts decap and fill back and routes again::

   FLOW 5_3_antenna nets before repair 283, diodes inserted 602 (387 dont_touch nets freed for it)
   FLOW 5_3_antenna decap and fill cells: 133297
   violations by iteration: 7,132, 915, 809, 71, 40, 30, 30, 21, 21, 18, 16
   FLOW 5_3_antenna violations 16 antenna nets 12

The 16 left are shorts (1 on Metal2, 14 on Metal3, 1 on Metal4), each between a signal net and VDD or VSS, as in
run route-1; twelve nets remain over the antenna ratio. The sign-off's routing and antenna checks judge the final
database.
