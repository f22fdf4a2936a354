Global route with channel fences
================================

.. image:: grt-2.png

Run grt-1 failed with 7,314 of overflow, nearly all of it over the bank array. The banks close Metal1 to Metal4, so a
net between two bank channels, or between a channel and logic north or south of the array, must run round an end of
the 784 um array. The placer did not know that, and had filled the channels to about 58% with window, parser and BIST
logic (1,221 anonymous cells in the lowest channel alone). In that placement 520 nets had pins in two or more channels.
The router then crossed the banks on Metal2 and Metal4, where they have no capacity, which is why the vertical layers
carried most of the overflow.

Fix
---

Each bank channel is now an exclusive fence during global placement (``flow/channels.tcl``). It holds the cells on
the bank pair's own nets (wrapper multiplexers, tie cells, the read and point-data registers' inputs), the registers
that capture a bank's output, and logic wholly between a bank and those cells. A cell that also reaches logic outside,
such as the window's rotation, stays out. About 1,030 cells and 25,000 um2 go in each channel (40% of it). The fences
are removed after global placement, so that repair and hold cells can still sit beside the bank pins.

Two tool faults came up on the way. The global placer counts every placement blockage against each fence, so the
hard blockages in the back-to-back gaps made each 62,000 um2 channel look 350% full (GPL-0301); the gaps now have
their rows cut out instead. With fences the placer also stopped on divergence (GPL-0307) at its default step bound,
and passed with ``-max_phi_coef 1.03`` as it suggests. A try with the timing-driven placement left out diverged too,
and one with looser membership (cells with half their nets in a channel) pulled the rotation multiplexers into the
channels and stopped repair with RSZ-2008 on their 1,074-pin select net.

Result
------

Both runs below were routed globally on the detailed placement without a clock tree, with the clock and other nets of
over 200 pins left out, 0.3 adjustment on every layer and 20 rounds (run by hand from a scratch script, not a flow
stage). Only the placement differs.

=========================  ========  ========  ========  ========  =======  ============
Placement                  Metal2    Metal3    Metal4    Metal5    Total    Placed WNS
=========================  ========  ========  ========  ========  =======  ============
free (place-3 RTL)         2,054     947       2,148     217       5,366    +0.243 ns
fenced channels            8         59        3         24        94       -0.035 ns
=========================  ========  ========  ========  ========  =======  ============

The 94 that remain sit at the west and east mouths of the middle channels, on Metal3, and under the pins of F2. The
channels were 80 um. The next floorplan makes them 96 um, which the north strip above the array had room for, so
that each mouth gets 20% more horizontal tracks. That floorplan is run with the clock tree as the flow's own stages.
