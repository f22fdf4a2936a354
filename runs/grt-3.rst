Global route with the tree, fences in the second placement only
===============================================================

.. image:: grt-3.png

Run grt-2 had fenced the channels in both global placements. With the channels widened to 96 um the first placement
stopped on divergence (GPL-0307) even at a step bound of 1.03, so this run fenced them only in the second,
timing-driven placement, with the spare groups, the buffered scan enable and the chains ending on reset flops. It
placed at +0.287 ns, and the clock tree and repair left +0.194 ns and hold +0.036 ns. The global-route stage then
failed::

   Metal2          369446        181670           49.17%             2 / 12 / 1549
   Metal3          547904        294068           53.67%            11 /  2 / 1692
   Metal4          374400         90078           24.06%             1 / 11 / 3172
   Metal5          495555        132054           26.65%             7 /  1 / 726
   overflow bank array               6986
   overflow bank pair at y 1104       507
   FLOW 5_1_grt wns -16.035 tns -1154.2 hold -0.595 overflow 7118

Cause
-----

Counted in the placement, the channels again held 268 to 728 cells that belong to none of their banks (114 to 214 in
grt-2): cells that the first placement had put in a channel were not all pushed out by the fence in the second, since
the placer stops at 10% overflow. Two side runs on the same databases, from a scratch script, separate the causes:

==========================================  ==================
Side run                                    Overflow
==========================================  ==================
this placement, no clock tree               4,891
this tree, clock nets on Metal2 to Metal5   5,609
this tree, clock nets on Metal4 and Metal5  7,118 (the stage)
==========================================  ==================

So the placement is most of it, and keeping the clock off Metal2 and Metal3 adds about 1,500. Only 41 of the 4,575
clock nets join two bank rows, so the tree itself does not cross the banks. The timing figure comes from detours
round the array, such as a ``nand2_1`` driving 0.62 pF.

Fix
---

The first placement now runs with hard blockages over the channels, so no cell starts inside one, and the second
with the fences. With fences over the full 96 um channels the second placement diverged in turn; they were a third
full, against 40% at 80 um, where grt-2 converged. The fences are therefore the middle 80 um of each 96 um channel,
which also leaves an 8 um strip beside each bank's pins for the hold cells that come with the tree.
