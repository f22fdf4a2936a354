Detailed routing, stopped
=========================

The clean clone's ``make signoff`` (run grt-8's database, commit 427eff7, 64 router iterations and three antenna
rounds configured) ran detailed routing at 14 threads after decap. It was stopped during the tenth iteration, since
the count had stopped falling. Violations after each iteration, from the router's log::

   iteration   violations   minutes
   0           36,861       14
   1           15,010       10
   2           14,477        8.3
   3            1,064        5.5
   4              169        2.5
   5              132        1.6
   6              118        2.0
   7              109        2.3
   8              106        3.4

After the eighth::

   Viol/Layer      Metal2 Metal3 Metal4
   Metal Spacing        6      0      0
   Short               19     80      1

The router's report after the fifth iteration lists 132 violations, 126 of them shorts between a signal net and VDD or
VSS (32 on Metal2, 99 on Metal3), spread over the core, for instance at (552.4, 275.8), (998.8, 1020.5) and
(1846.8, 763.4) um. The core grid joins each Metal1 rail straight to the 10 um TopMetal1 straps, so every rail has a
via stack as wide as the strap on Metal2 to Metal5 under each strap, every 3.78 um along it. The straps' centres
follow from the grid script (VDD at 230.448 um plus multiples of 76.816 um, VSS 14 um east of each): the first six
shorts of the report, at x 552.9, 552.4, 998.8, 1,091.4, 1,846.8 and 87.7 um, each lie under a strap of the net that
they short to. The other 120 were not placed one by one. At a few a iteration, the
remaining 55 iterations and three antenna rounds would have outlasted the session, so the first full pass stops at
ten iterations and one antenna round (commit 7713009) and leaves what is left to the sign-off's routing check
(run route-2).
