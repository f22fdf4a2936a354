GDS, fill, spares and decap
===========================

No routed database existed yet, so the stream, fill and checks were run on a copy of the placed database
(``build/flow/results/3_2_detail.odb``, 50,704 instances) under ``build/gds``. In one openroad session (2 threads) the
copy took ``flow/spares.tcl``, ``detailed_placement``, ``flow/decap.tcl`` and was written as DEF. That DEF went
through ``flow/gds.py`` and ``flow/fill.py``, and the result through the kit's ``run_drc.py --density_only``. Signal
wiring was missing from all of it, so the metal figures below have less drawn metal than the routed block will.

Stream
------

``flow/gds.py`` reads the DEF with the platform's ``sg13g2.lyt`` and ``sg13g2.map``, giving the LEF files with
absolute paths, and takes every cell's layout from the kit's standard-cell and SRAM GDS. ORFS's ``def2stream.py``
was run on a 200-net routed sample with the ``.lyt``'s LEF paths relative to another folder, as they are when a DEF
is streamed from elsewhere. It wrote a GDS with every signal via missing::

   Warning: Invalid via name: Via1_YY (line=115716, cell=, file=routed_sample.def)      (939 such lines)
   Warning: Macro not found in LEF file: sg13g2_nand2_1 - creating dummy macro          (49 such lines)

Its 12 errors were all for empty placeholder cells of the SRAM views, which the platform's ``GDS_ALLOW_EMPTY``
pattern accepts, so the stock flow would have passed it. Without LEF the reader also places a flipped row one row
off: in a stream of the placed database without the standard-cell LEF, 33,362 of the 50,704 cells stood elsewhere
than in the good stream.

The script therefore fails on a via or master that no given LEF defines, on a via placed fewer times than the DEF
uses it, on a master whose GDS outline differs from its LEF size, on a master without layout, an unlabelled port
and an empty cell. With the tech LEF left out of the sample it stopped::

   gds: ERROR 4 vias used in the DEF are defined in no LEF and not in the DEF, such as ['Via1_XY', 'Via1_YY', 'Via2_YX', 'Via3_XY']

and with the 512x32 GDS left out, ``master RM_IHPSG13_2P_512x32_c2_bm_bist (2 instances) has no layout``. The
SRAM views contain 12 empty placeholder cells (``RM_IHPSG13_*_BITKIT_16x2_*``), which are removed from the stream.
Pin shapes are on datatype 2 and drawing on datatype 0 in this kit (datatype 20 is the mask layer), and every pin
shape was already covered by drawing, so none was added.

======================================  ===========  ========  ========
Stream                                  Instances    Time      Memory
======================================  ===========  ========  ========
placed database                         50,704       4.1 s     177 MB
with spares, decap and fillers          197,752      9.7 s     288 MB
======================================  ===========  ========  ========

Fill
----

The kit's ``filler.py`` fills only inside a seal ring, which a block has not, so ``flow/fill.py`` fills in tiles of
about 250 um with the pattern sizes and keep-out distances of the kit's rule file. Activ and GatPoly fill stay off
every cell outline, because the sign-off decks allow no device layer over a cell. With decap in the empty sites
those two layers pass without much fill. Metal1 to Metal4 fill stays off the SRAMs, whose own layouts use those
layers. TopMetal2 fill leaves a 100 um band at mid-height for the chip's strap pair (``FILL_TM2_BAND``).

The first version sized every keep-out layer of a tile and spent 1,313 s on Activ alone, because a tile over a bank
flattened the SRAM array. Reading only the shapes near what the outlines leave, and keeping a macro out by its
outline grown by the largest keep-out distance, brought the whole run to 184 s (one thread, 260 MB)::

   fill: Activ         4343 boxes,   1.1% of the die,  12.9 s
   fill: Metal1        3477 boxes,   0.9% of the die,  58.3 s
   fill: Metal2      109973 boxes,  30.3% of the die,  18.2 s
   fill: TopMetal2    31570 boxes,  44.1% of the die,   3.7 s

Densities from the kit's density deck (global, over the 2,304.48 x 1,546.02 um die). The middle column is the
filled figure less the fill that ``fill.py`` reported, not a separate deck run.

============  ==============  ========================  ===========  ============
Layer         Placed, no      Spares, decap, fillers    Filled       Limits
              fill cells
============  ==============  ========================  ===========  ============
Activ         22.40%          39.2%                     40.30%       35 to 55%
GatPoly       8.97%           25.5%                     25.49%       15% or more
Metal1        25.83%          39.7%                     40.56%       35 to 60%
Metal2        10.98%          10.9%                     41.24%       35 to 60%
Metal3        11.96%          12.0%                     42.30%       35 to 60%
Metal4        13.32%          13.3%                     43.60%       35 to 60%
Metal5        13.42%          13.4%                     44.64%       35 to 60%
TopMetal1     24.81%          24.8%                     51.60%       25 to 70%
TopMetal2     0.00%           0.0%                      44.10%       25 to 70%
============  ==============  ========================  ===========  ============

The unfilled placed database failed 15 density rules (AFil.g, AFil.g2, GFil.g, M1.j to M5.j, M1Fil.h to M5Fil.h,
TM1.c, TM2.c). The filled one passed every global and 800 um window rule::

   KLayout DRC Check Passed: No DRC violations detected in the layout.

The density deck took 12 min 46 s (1.1 GB) unfilled and 10 min 43 s (1.2 GB) filled, on 2 threads.

The full deck with the extra rules was run on two windows of the filled GDS cut out with ``Layout.clip``: 260 x 280 um
at the west edge over B8 and B9 and their channel (416 s), and 250 x 260 um at the south edge over the corner of
P0 (510 s). Markers within 5 um of a cut edge come from the cut shapes and were set aside, 1,059 and 973 of them.
The south window had no other marker. The west window had 212 ``metal1_pin_Offgrid`` markers, all inside B8 and
B9: the kit's own 64x64 GDS has 256 Metal1 pin shapes off the 5 nm grid (in ``RM_IHPSG13_1P_BLDRV``). No marker
away from the cut edges was on fill.

Spares and decap
----------------

``flow/spares.tcl`` took 5.8 s. It placed 128 groups, 107 from the 130 um checkerboard and 21 for cells beyond its
reach, with 1,457 cells and 17,309 um2. Legalizing moved no cell more than 37.4 um. Its first form tied the spare
flops' clock pins, and ``check_setup`` then failed the flow::

   Warning: There are 128 unclocked register/latch pins.

The flops are now clocked from ``core_clk``, found as the net on the most register clock pins. The check on the
legalized copy::

   spares: 1457 cells in 128 groups, 17309 um2, 1.96% of 885295 um2 of cells
   reach: 51073 logic cells, farthest 134.5 um from a group at (1572.0, 969.6)
   passed spare-cell checks

``flow/decap.tcl`` took 8.7 s. ``filler_placement`` with the decap masters alone stopped on the first gap that
they could not fill exactly (``DPL-0002 Could not fill gap of 349 sites``), so the one- and two-site fillers are in
its list too. A second ``filler_placement`` in the same session placed 135,415 cells over the first ones, because
the placer's grid is not refreshed; in a new session it placed none. The check::

   sites: 1320050 available, 487927 under cells, 832123 empty (791123 decap, 40994 filler, 6 with no cell)
   decap: 95.1% of empty sites

The 6 sites with no cell are the remainders of macro and blockage edges that lie off the site grid.

Both checks were seen to fail. ``check_decap.tcl`` on the copy before decap gave 0.0% and exit 1.
``check_spares.tcl`` on the placed database without spares failed presence, area and reach (50,689 cells beyond
150 um). On a copy with one input opened, one output tied to another spare's input net, one member moved 200 um and
groups 0 to 9 removed, it failed all four of those checks (2,069 cells beyond 150 um) and exited 1.

Not run
-------

Nothing here has routed signal wiring, so the routed block's metal densities, the router's checks with decap and
spares in place, and DRC on fill beside signal wires are still to be seen. The full DRC of the whole filled die,
LVS and the sign-off command's own density check were not run. Spare area was judged against today's cell area,
and the tree and repairs will lower the 1.96%.
