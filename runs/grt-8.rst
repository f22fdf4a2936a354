Global route on the mouth floorplan
===================================

.. image:: grt-8.png

Run grt-8 is the ``make signoff`` run of a clean clone, its build folder empty at the start. It began at commit
42bc94f and stopped in global route; the clone was then pulled to e9c4099 and to 427eff7, and each time ``make
signoff`` went on from the first stage whose inputs had changed (global route), reusing the clone's own earlier
stages, whose inputs were unchanged. The picture is the congestion of the first global route (gcells at 90% of
capacity or more light, overflowing ones red).

Floorplan change
----------------

The last 48 um of each bank channel, its east mouth, has no rows, and the channel fences end before it (commit
42bc94f), so no cell and no repair buffer sits where every net out of the channel turns east. Runs grt-6 and grt-7
had overflowed Metal3 and Metal5 there by a track in most gcells. Placement and the tree (runs place-7, cts-3)::

   FLOW 3_2_detail cells 53894 cell_area 896110 utilization 53.9 wns 0.024 tns 0.0 hold -0.362
   FLOW 4_1_cts cells 58762 cell_area 999537 utilization 56.9 wns 0.011 tns 0.0 hold 0.046

Chain 7's stripe had no flop with a working reset, so the stitch now borrows the one nearest its scan_out pin
(``u_mbist.fail_q[0]``, 870 um away) from a stripe with two or more.

First route and the incremental failure (grt-8a)
------------------------------------------------

::

   FLOW 5_1_grt wns -7.260 tns -357.4 hold -0.532 overflow 10

Nine of the ten gcells are still at the mouths, now with through-routes only. The first repair's incremental route
then stopped with ``GRT-0229 Vertical edge usage exceeds the maximum allowed. (116, 39) usage=65535``, an unsigned
underflow, first at commit 42bc94f and again at e9c4099 after the fresh route had been moved to a session of its own.
Two scratch sessions on the saved first route (grt-8b) each changed one thing: with setup repair's buffer removal
skipped, the incremental route completed with 11 gcells of overflow and -1.757 ns; with the clock trunk's
double-width rule taken off instead, it completed with 71 gcells, -3.517 ns and hold -2.112 ns. The flow now skips
buffer removal in both repairs (commit 427eff7).

Result
------

::

   FLOW 5_1_grt fresh route wns -2.376 tns -29.8 hold -0.258
   FLOW 5_1_grt repaired wns -1.464 tns -4.2 hold 0.033 overflow 20
   FLOW 5_1_grt cells 59840 cell_area 1021168 utilization 57.5

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          547924        265619           48.48%             1 /  0 / 17
   Metal5          495691        122055           24.62%             1 /  0 /  7
   Total          1791098        628283           35.08%             2 /  0 / 24

Twenty gcells are left, against 89 (grt-7) and 99 (grt-7b) on the old floorplan. The two worst paths end on bank 0's
memory enable (``u_bank0.u_macro/A_MEN``, -1.464 and -1.147 ns): from ``u_formatter.record_words_sent_q[2]`` an
``o21ai_1`` drives 0.165 pF at 2.466 ns slew and the last ``nand3_1`` reaches the pin at 2.405 ns, which sets the
memory's setup time to 2.416 ns. Every other path is at -0.177 ns or better. Timing is not near closure on these two
paths, but the stage is the first full pass's, which goes on to detailed routing, the GDS and the whole sign-off run
however dirty; the two paths are the first item for the closure pass.
