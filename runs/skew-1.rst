skew-1: why release-4's clock skew at slow grew after the tree, and the slot taps that remove the cause
=======================================================================================================

What ran
--------

On 2026-12-24, on a machine of the same kind as release-4's but slower (Xeon at 2.0 GHz; detailed routing took
3,284 s against release-4's 1,339 s, global placement 389 s against 216 s):

- Base: the flow of commit fe2cb56 (the working checkout at bf5e356, which changes no flow file), ``make electrical``
  from an empty build folder, stopped by hand during the antenna stage once detailed routing was done. Its
  databases through the tree repair stage equal release-4's (``3_1`` 8e656938caa1, ``3_2`` 1290e842c6d7, ``4_0``
  6c55b73fd875, ``4_1`` d619f9b0ff99), so they also repeat run A's first stages in another checkout, path and
  session. Later digests: ``5_0`` 9ac587a5e386, ``5_1`` a80a1ba67f5e, ``5_2`` 095201b2d69c (release-4's were not
  recorded, so these are not compared).
- Slot taps: the flow of commit 14757cf (``flow/clock.tcl`` changed, nothing else), in a second clone, from base's
  detailed placement (``3_2``, copied with its stamps) through detailed routing: ``4_0`` e084c9647410, ``4_1``
  9fc9fa2abc3a, ``5_0`` 2cc3a84c1a65, ``5_1`` 5d55fae2eac4, ``5_2`` 149d5bf99208.

Both detailed-routed databases were extracted with the kit's rules (``extract_parasitics``, as the finish stage does)
and measured with the own clock report (``scripts/clock_report.tcl``, ``CLOCK_SPEF`` set). Per-pin arrivals came from
``scripts/clock_arrivals.tcl`` (estimate at the tree repair stage against extraction after detailed routing),
compared with ``scripts/clock_compare.py``, and single paths from ``scripts/clock_path.tcl``.

Cause
-----

Base, slow corner, 7,895 clock pins (20 on macros):

=============================  ============  ==============  ===========================================
Figure                         estimate 4_1  extracted 5_2   note
=============================  ============  ==============  ===========================================
earliest                       2.290         2.260           a lane register in both
latest                         2.587         2.899           ``u_bank8.u_macro/A_CLK`` extracted
skew                           0.297         0.639           own check fails at detailed routing already
per-pin difference, mean / sd  \-            +0.048 / 0.062
per-pin difference, most       \-            +0.379          ``u_bank8.u_macro/A_CLK``
=============================  ============  ==============  ===========================================

Release-4's final layout had 0.681 ns, so the ECO and electrical stages added about 0.04 ns; most of the growth is
there after detailed routing. The pins that the estimate misses most are the macros' clock pins of banks 6, 7, 8 and
1 (+0.27 to +0.38 ns) and the BIST's registers in the bank channels (``u_bist_pair3``, ``u_mbist.bank_data_q[4xx]``,
``u_mbist.bank_data_q[96..103]``, +0.26 to +0.33 ns). Their paths (``scripts/clock_path.tcl``) share one pattern: a
tree net whose driver stands in one slot of the bank array and whose loads stand in another. The net
``clknet_3_0__leaf_clock_tap_1_3_regs``, driven at (695.6, 701.0) in the channel between banks 7 and 6, fed the clock
buffers of bank 6 (at y = 712.7, same channel) and bank 8 (at y = 470.8, the channel below bank 8): the estimate draws
the net straight over banks 7 and 8, the router takes it round the array's east end. From the input of that net's
driver to bank 8's buffer the arrival grew 0.169 ns in the estimate and 0.341 ns extracted, and from there to the
macro's pin 0.165 against 0.264 ns. Likewise
``clknet_2_1_0_clock_tap_1_1_regs``, driven at y = 1196.6 below bank 2, fed bank 1's buffer and a leaf buffer above
bank 1. Two causes in the tree stage let this happen: a tap every 300 um on the ribs beside the array served sinks
in two or three channels, so the tree builder's clusters spanned banks; and a macro's clock buffer was hung on the
net of its nearest register's leaf buffer, wherever that net's other loads lay.

The fix (commit 14757cf)
------------------------

Each sink inside the array's width goes on a tap of its own slot (a channel between facing banks, a gap between
back-to-back banks, or the strip below or above the array), on the rib at the array's nearer end, with a side of
fewer than 16 sinks joining the other end; other sinks keep the taps every 300 um. 12 slot taps were made (slots 0,
1, 3, 5, 7 and 9 at both ends; the gaps between back-to-back banks and the strip above bank 0 hold no sink), 25 to 89
sinks each. A macro's clock pin hangs on an ungated tree net of the slot that the pin faces, the input net of the
nearest such register's leaf buffer with room, else one level up: the ten banks landed one level up, on the net of
their tap tree's root buffer (every leaf buffer's input net in the slot was full or gated); the mask, flag and
parent memories on a leaf buffer's input net as before. The balancing was left as it was (0.2 ns window), and gave
1,096 stages against 933.

Slot taps, slow corner:

=============================  ============  =================================
Figure                         estimate 4_1  extracted 5_2
=============================  ============  =================================
earliest                       2.219         2.196 (``u_bank2.u_macro/A_CLK``)
latest                         2.568         2.583 (``u_bist_pair4.data_q``)
skew                           0.349         **0.387**
per-pin difference, mean / sd  \-            +0.037 / 0.037
per-pin difference, most       \-            +0.137
=============================  ============  =================================

At fast, extracted after detailed routing: 0.954 to 1.207 ns, skew 0.252 ns (base 0.974 to 1.376 ns, skew 0.402 ns).
The bank macros now sit at the early end (2.196 to 2.371 ns), since they hang on their tap tree's root net and the
balancing does not delay a pin inside its branch.

Other figures of the same stages, base against slot taps: after the tree repair stage setup +0.071 against
+0.016 ns and hold +0.050 against +0.050 ns (estimate); after the second global route's repair setup -0.560 against
-0.265 ns, hold +0.050 both, no overflow in either; detailed routing 0 violations in both, 274 against 275 antenna
nets; cells after detailed routing 61,573 against 61,564.

The antenna stage on the slot taps (``5_3`` e3f54213c6f3, 4,931 s beside another router run) left 1 antenna net
after its three rounds (release-4: 0), which the ECO stage's own antenna rounds take; extracted there, the skew is
0.402 ns at slow (2.199 to 2.601 ns) and 0.233 ns at fast (0.953 to 1.186 ns).

The ECO stage was started on this chain with under an hour of the session left, and its first round read, before
any repair, setup at slow -1.621 ns in the functional mode (2 failing endpoints), hold +0.053 / +0.032 / -0.019 ns
at slow, typical and fast, 40 slew and 47 capacitance misses at slow, and 1 antenna net (release-4's first round
read -1.785 ns at slow). The run was left unfinished when the session's work landed; no later figure of it is used.

Not run to the end: the ECO, electrical, finish and GDS stages on the slot taps, and the sign-off. The skew after the
ECO and electrical stages, and whether the flow still closes setup at slow (release-4 ended at +0.021 ns), are known
only from a full run (release 1.2's run A).
