Global route with repair
========================

.. image:: grt-6.png

The flow of commit 3704cbe (channels blocked in the first placement and fenced in the middle 80 um of each 96 um
channel in the second, clock nets on Metal2 to Metal5) placed at -0.482 ns, built the tree with +0.025 ns and hold
+0.049 ns after repair, and routed globally with 14 gcells of overflow, at the east mouths of two channels. Repair on
the global routes then ran, and the incremental route after it. The picture is drawn from the repaired database::

   FLOW 5_1_grt wns -7.812 tns -353.1 hold -0.545 overflow 14
   FLOW 5_1_grt repaired wns -9.749 tns -21.6 hold -0.231 overflow 52

Repair itself took setup from -7.812 to -0.321 ns on the first routes (run grt-5), mostly by buffering long wires.
The stage as committed then stopped on the 52 gcells left after the incremental route; the committed flow has since
been changed to carry such an overflow on to the detailed router and to print it.

Cause
-----

The 52 sit at the east mouths of all five channels (x 914 to 958 um) and along one bank's pin edge. Counted in the
repaired database, 106 to 232 signal nets leave each channel eastward and 70 to 138 join two channels, against
about 320 horizontal tracks across a 96 um mouth on Metal3 and Metal5 before the 0.3 adjustment. Of the nets that
join channels, the largest groups in one channel are the point-data pair registers (41) and the buffers added by
repair (44). The formatter's point-data multiplexer was placed as a chain through the channels' west mouths
(``_68393_`` at 224, 1149 um, ``_68394_`` at 222, 707 um, ``_68396_`` at 230, 382 um), so its two worst paths run
from a pair register through those cells, and the incremental route detoured them: an ``o21ai_1`` drives 0.68 pF
and the path ends at -9.749 ns. Every other path is at -0.654 ns or better.

What follows
------------

Detailed routing was not started, since the overflow and the two detoured paths are not near closure. The next
floorplan pass must give the channel mouths fewer nets or more tracks: the point-data multiplexer belongs outside
the array, near the formatter, and the repair buffers on channel nets can be kept off the mouths.

A fresh route after repair
--------------------------

Run grt-7 (commit 0cd064f) routed the repaired netlist again from scratch after the incremental route. It was worse on
overflow and better on the worst path::

   FLOW 5_1_grt repaired wns -4.825 tns -50.8 hold -0.058 overflow 89

Of the 89 gcells, 64 are again at the east mouths (x 900 to 1,000 um). Neither route is near closure, which points at
the mouths' load rather than the router.

A second repair on the fresh route
----------------------------------

A scratch session (not a flow stage) read grt-7's database, routed it again from scratch, and ran a second repair on
those routes (``repair_design``, setup and hold repair, detailed placement, incremental route)::

   A0 wns -4.825 tns -50.8 hold -0.058
   A1 wns -0.629 tns -1.9 hold 0.050

Counted on the saved grid afterwards, 99 gcells overflow, 74 of them at x 900 to 1,000 um, the channels' east mouths.
The second repair went into the committed global-route stage (commit 1a3abc6), and the mouths' last 48 um lost their
rows (commit 42bc94f), run grt-8.
