Noddy-CLU specification
=======================

Noddy-CLU clusters the points of a 64-ring spinning lidar as they arrive. A counting pass tests each point against the
26 neighbors of a three-ring by nine-column window with a search radius that grows with horizontal range above a
floor, in the manner of the dynamic radius outlier removal filter in "ALFA-Pd: Hardware-assisted LiDAR Point Cloud
Denoising" (section 2.4 and chapter 4). Points with enough neighbors are core, and poorly connected points of low
intensity are weather noise, as in the dynamic intensity outlier removal filter of the same work. A linking pass four
columns behind the counting pass joins core points by union-find and attaches border points. Every point leaves with a
class and a cluster label, and cluster records leave on a second stream.

The block is one flat level, ``noddy_clu``, on IHP SG13G2 at 115 MHz (8.696 ns), with 15 SRAM macros. Ports, registers
and stream formats are given in the Noddy-CLU interface document. This document gives the function to the bit, the
units, the memories, the clocks and the floorplan.

Sizes
-----

The sensor gives 64 rings by 4,096 columns at 20 Hz, which is 5.24 M points/s or one point per 21.9 cycles. The block
must sustain one point per 11 cycles. The figure holds on the dense scene. Slots that merge or retire several labels
take longer: 13 roots merging at one slot give about 20 cycles a point, and singletons at ``core_threshold`` 0 about
11. Counting takes ceil(26/LANES) cycles a point, 5 with the planned 6 lanes and 7 with 4. The linker must average at
most 8 cycles a point on a dense scene, which leaves 3 cycles of margin.

The requirements estimate the block at 32,000 standard cells. With 4 lanes, the fewest that meet the throughput, the
synthesized netlist holds 38,854 logic cells at the first freeze (commit 5a47689) and 40,066 at the closure freeze
(commit fc28640), counted without the mapper's buffers and the tie cells. That is 21% and 25% over the estimate. The
radius arithmetic of the parser and the lanes came out larger than planned, and the closure freeze adds the BIST
command copies and their multiplexers' mapping. The sign-off's cell count is a ceiling that allows for synthesis
settings, and this estimate replaces the requirements' figure as the planned size.

Labels are 9 bits. Label 0 means no label, labels 1 to 510 name clusters, and label 511 is the overflow label. A frame
has up to 4,096 columns of 64 slots.

Function
--------

The function below is what the reference model computes. The hardware gives the same output words in the same order
for every input stream, whatever the valid gaps and back-pressure.

Slots and frames
~~~~~~~~~~~~~~~~

The parser turns the input into slots, 64 to a column, following the column and frame rules of the interface
document. A slot is empty when it holds no return, when it is a filler slot, or when it lies outside the frame. Rings
below 0 or above 63 and columns before the first or after the last column of the frame lie outside it, so the frame is
an open strip whose last and first columns are not joined. A frame uses the register values copied when its first
point was accepted.

Compact radius
~~~~~~~~~~~~~~

Each point's squared search radius is computed from its own x and y when it enters::

    floor   = max(radius_floor, 1)
    raw     = max(floor * floor, (radius_slope^2 * (x*x + y*y)) >> 24)

and stored in an 11-bit compact form, a 6-bit mantissa m (bits 10:5) and a 5-bit exponent e (bits 4:0), rounded up.
When raw exceeds 63 * 2^14, the code is m = 63, e = 14. Otherwise e is the smallest value for which
ceil(raw / 2^e) <= 63, and m = ceil(raw / 2^e). The decoded squared radius is D = m * 2^e. Codes with m = 0 are never
produced by a radius: m = 0, e = 0 marks a slot with no return, and m = 0, e = 1 marks a filler slot.

Counting
~~~~~~~~

The window of slot p at column c and ring r holds the 26 slots q at column c + dc and ring r + dr, for dc from -4 to
4 and dr from -1 to 1, without p itself. Window slots are numbered 0 to 25 with dc as the outer and dr as the inner
loop, both ascending, skipping p. Slots 0 to 12 lie earlier in the input order than p, and slots 13 to 25 later.

For a point p with a return and a slot q that is not empty, the differences dx, dy and dz are taken exactly. The pair
is far when any difference exceeds 1,023 in magnitude. Otherwise s = dx^2 + dy^2 + dz^2, and

* q is a neighbor of p when s <= D(p),
* p and q are linked when s <= max(D(p), D(q)).

A far pair is neither. Because D never exceeds 63 * 2^14, which is less than 1,016^2, the far test changes no result
that the full sum would give, and it keeps the squares to 10-bit operands. The link relation is symmetric.

The count of p is its number of neighbors, 0 to 26. Classes are decided in this order:

1. A slot with no return is class 0 (no return), with no label.
2. A point whose count is at least ``core_threshold`` is core.
3. Otherwise a point whose intensity is at or below ``intensity_threshold`` and whose count is below
   ``noise_threshold`` is weather noise, with no label.
4. Otherwise a point that is linked to a core point is border.
5. The rest are isolated, with no label.

Linking
~~~~~~~

The linker keeps a label for every slot of the frame (0 at first), and for every label a parent, a point count, a last
column and a live flag. A live label whose parent is itself is a root. find(l) follows parents from l to its root.
The free list is a queue of labels. After ``rst_n`` it holds 1 to 510 in ascending order, and retired labels join its
tail in the order in which they retire.

Slots are linked in input order. For each slot (L, r) of the frame, the linker first takes a sweep step and then links
the slot. After the last slot of the frame it runs the closing sweep and sends the end record.

Sweep step. Let i = (64 * L + r) mod 512. If i lies in 1 to 510, label i is live, and (L - last(i)) mod 16 is 5 or
more, then label i retires: a root sends a close record with its count and closing column L, and any other label sends
a release record. The sweep visits each label once every 8 columns, so a live label is never more than 12 columns
idle when examined, and the last column needs only 4 bits.

Allocation takes the head of the free list and makes it a live root with count 0 and last column L. If the free list
is empty, allocation gives the overflow label and sets the label overflow flag.

A label counts as present when it lies in 1 to 510. The overflow label counts as absent. It never enters a find or a
union, has no parent entry, and is named by no record.

Core point p at (L, r):

1. Collect the present labels of the earlier window slots (0 to 12) that are linked to p and core, and p's own slot
   label if present (a border point may have set it).
2. Take the set of their roots. If it is empty, allocate a label for p. Otherwise let R be the smallest root. For
   every other root X, in ascending order, set parent(X) to R, add count(X) to count(R), set last(X) to L, and send a
   merge record (X into R).
3. If p has a present label R, add 1 to count(R) and set last(R) to L. Counts saturate at 2^18 - 1.
4. Write R (or the overflow label) as p's slot label, and send p with it.

Border point p at (L, r): let q be the first window slot, in slot order, that is linked to p and core.

* If q is earlier and its label is present, p joins find(label(q)).
* If q is earlier and carries the overflow label, p leaves with the overflow label.
* If q is later and its label is present, p joins find(label(q)).
* If q is later and its label is absent, a label is allocated and written as q's slot label, and p joins it (or
  leaves with the overflow label).

Joining root R adds 1 to count(R) and sets last(R) to L. p leaves with R.

Other points leave with label 0. Every slot leaves, in order, as described in the interface document.

Closing sweep. For i from 1 to 510 in ascending order, every live label retires as in the sweep step, with the last
column of the frame as closing column. Then the end record is sent with the frame's flags.

A record arises at the slot whose sweep step or linking made it. A sweep record is sent ahead of its slot's point,
because a label retired in the sweep step can be allocated again while the same slot is linked, and the tracker must
see the close or release record before the label's next point. Merge records follow their slot's point. Records of
the closing sweep and the end record arise after the last slot of the frame.

Labels and the tracker
~~~~~~~~~~~~~~~~~~~~~~

Each point carries the root of its cluster at link time. A tracker that applies the merge records in order maps every
label it has seen to the surviving root. A label is retired only when no slot in the window of the slot being linked
still carries it, and it returns to the free list only when its close or release record has been accepted on the
record stream, so a label is never reused before the tracker has been told. The hardware stalls the linker when the
free list is empty while retired labels still wait for their records, which keeps the labels a function of the input.

Units
-----

One module is one file, named ``clu_`` and the unit.

==============================  =============================================================================
Unit                            Job
==============================  =============================================================================
``clu_parser``                  input register, point and packet decode, column and frame rules, filler
                                slots, registers and their two frame copies, compact radius
``clu_line_buffer``             ten 64 x 64 banks, one column each; window reads and the 3 x 9 window
                                registers; point data for the formatter
``clu_lanes``, ``clu_lane``     LANES distance lanes, count, core and noise flags, link mask
``clu_linker``                  flag and mask memories, parent table, label window, union-find, border
                                attachment, sweep, free list
``clu_formatter``               labeled point words, record queue, read-back, port registers
``clu_mbist``, ``clu_tap``      March C- on all 15 macros at speed, test access port on ``tck``
``clu_mbist_copy``              the BIST select and command, one copy a bank pair and one beside each
                                other macro
wrappers                        ``clu_sram_sp64x64``, ``clu_sram_dp256x16``, ``clu_sram_dp512x32``,
                                ``clu_clock_gate``, ``clu_clock_mux``, ``clu_sync``, ``clu_reset_sync``
==============================  =============================================================================

Unit interfaces
~~~~~~~~~~~~~~~

Every interface between units is a valid and ready pair, in which a transfer happens on an edge with both high.

Parser to line buffer, one slot a transfer. The parser emits exactly 64 slots a column, filler slots included.

================  =====  ==============================================================================
Signal            Bits   Meaning
================  =====  ==============================================================================
slot_word         64     bits 44:0 x, y, z; 52:45 intensity; 63:53 compact radius code
slot_column_end   1      ring 63 of a column
slot_frame_end    1      ring 63 of the frame's last column
slot_frame_copy   1      which register copy the slot's frame uses
slot_frame_flags  3      on the frame's last slot: short column, long column, framing error
================  =====  ==============================================================================

Register copies to the lanes: ``core_threshold``, ``noise_threshold`` and ``intensity_threshold`` of copy 0 and copy
1. The lanes return a pulse when the last slot of a frame has been counted, which frees that frame's copy.

Lanes to linker, one counted slot a transfer, in slot order:

================  =====  ==============================================================================
Signal            Bits   Meaning
================  =====  ==============================================================================
column            12     column within the frame
ring              6      ring
frame_end         1      the frame's last slot
frame_flags       3      as above, valid with frame_end
returned          1      the slot holds a return
filler            1      the slot is a filler slot
core              1      core point
noise             1      weather noise
link              26     link bit of each window slot, bit k for slot k
================  =====  ==============================================================================

The linker holds the first slot of a frame until it has finished the previous frame, closing sweep included. The
counting of a frame therefore starts after the linking of the frame before it, and the flag and mask memories never
hold two frames that are both still read.

Linker to formatter, one labeled slot a transfer: class (3), label (9), filler (1), ring (6) and frame end (1).
Records: one word a transfer with its last-word flag and a flag for close and release records. The linker transfers
a sweep record before the labeled slot of its sweep step, and a merge record after the labeled slot that made it, and
the formatter lets a record word leave only once as many points have been accepted as labeled slots came before it.
In the other direction, a labeled slot is read from the line buffer, and so leaves, only once every record word
transferred before it has been accepted on ``m_axis_rec``. A slot whose sweep step retired a label also waits in the
linker until the record has been accepted, so either side alone keeps the order. The formatter reads
x, y and z of the slot from the oldest column of the line buffer and frees that column after ring 63, with no read in
the cycle of the free pulse. A read is taken in a cycle where the request and its ready are both high, and the line
buffer returns x, y and z exactly two cycles later, from a register beside each bank pair, because a bank read and
the ten-way select do not fit one cycle. A pair's register loads zero when the read is for another pair, so the word
is the OR of the five registers, formed east of the bank array. The formatter returns a pulse each time the last word of a close or release record has been
accepted, and the linker then appends the label at the tail of the free list.

Parser to formatter: read-back records, one word each. Linker to parser: a pulse that sets the label overflow flag.

Memories
--------

==============  ================================  ===============  ===================================================
Instance        Macro                             Size (um)        Use
==============  ================================  ===============  ===================================================
u_bank0 to 9    RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   one column each: nine window columns and one filling
u_flag0 to 2    RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 x 136.97  twelve columns of slot flags, four per macro
u_mask          RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  eight columns of counting results
u_parent        RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  parent table
==============  ================================  ===============  ===================================================

Macro area is 978,753 um2. Each macro has a one-cycle access, and its ``*_BIST_*`` pins are tied inactive and its
``*_DLY`` pins high, as its datasheet requires. The BIST multiplexer sits in the wrapper, on the functional pins.
Its select and the BIST command come from a copy register beside the macro (``clu_mbist_copy``), one for each bank pair
and one for each other macro, a cycle behind the controller. Each net from the controller then feeds ten registers,
and the wide nets, such as the background bit on every data pin, stay beside their macro.

A bank word is the parser's slot word. A flag word holds the slot label in bits 8:0 and the core flag in bit 9. Column
c of the frame uses flag memory (c mod 12) / 4 at address 64 * (c mod 4) + ring. A mask word holds the link mask in
bits 25:0, then core, noise, returned and filler in bits 26 to 29, at address 64 * (c mod 8) + ring.

A parent table word holds the parent (bits 8:0, a root is its own parent, and a free label holds the next label of the
free list), the free flag (bit 9), the last column modulo 16 (bits 13:10) and the point count (bits 31:14, saturating).
The parent field sits on the middle data bits, whose pins lie beside the address pins. Two ports of one macro never
meet on one address in one cycle. A find compares the address it read against every parent-table write issued from
its read edge to its compare cycle, and takes the written data on a match.

The linker links one slot at a time. Both ports of the parent table are driven from registers: port B writes, and
port A reads from a request register, except that a find's next hop takes its address straight from the register
that captured the parent word, in the compare cycle. That read is thrown away when the word turns out to be a root.
Within a slot, the distinct present labels of the window are taken in slot order, and up to two finds run
interleaved, each hop taking two cycles. No parent-table write is decided while a find runs, so the write bypass,
which every read passes, never changes a find's data in this schedule. The smallest root is kept as roots arrive, and the other roots are merged in ascending order. The
sweep read for the next slot of a column is issued while the current slot is linked, which is safe because every
label the current slot touches has been idle for at most four columns. The free list is linked through the parent
field. A retired label joins its tail at once, a counter holds how many entries from the head have had their records
accepted, and allocation takes the head only while that counter is above zero.

Throughput and latency
----------------------

Each point needs nine bank reads, one bank write, one bank read for the formatter, one mask write and read, and about
nine flag reads and writes spread over the six flag-memory ports. A parent hop takes two cycles, a macro read and then
a compare and next-address select.

The linker takes slot (L, r) only after counting has written the flags of (L + 4, r + 1) and of every later slot its
label window loads, or of the frame's last slot if that comes first. The least lag is four columns plus two slots plus
the lane and flag-write latency. The most is five columns, because the tenth bank is then still held for the
formatter and the input waits.

The testbench reports ``FIGURE cycles_per_kpoint`` from its dense-scene run with the input always valid and both
outputs always ready, as 1,000 times the cycles from the first input transfer to the last point transfer, divided by
the number of slots. The specification's limit is 11,000.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized at 52% starting utilization from the synthesized netlist. The
standard-cell area counts every flop at the size of its scan twin and one tie cell for each tied pin, since the
mapper's buffers are removed and repaired back later. The current synthesis (LANES 4) gives 829,435 um2 of standard
cells and 978,753 um2 of macros, so the core is (829,435 + 978,753) / 0.52 = 3.48 mm2, rounded up to whole sites and
rows as 2,284.32 x 1,523.34 um, and the die adds 10.08 um and 11.34 um a side, 2,304.48 x 1,546.02 um.

The RTL was frozen at commit 5a47689, and the outline with it: the die is 2,304.48 x 1,546.02 um (3.563 mm2) and the
core 2,284.32 x 1,523.34 um (3.480 mm2), from the 52% starting utilization of that commit's synthesis above. After the
freeze an RTL change needs a reason from a report, a review or a failing test. Closure moved the freeze to commit
fc28640 for two structural misses of the first layout to go through sign-off (run signoff-3): the point word's select
chained from bank channel to bank channel (functional setup -2.706 ns), and the BIST select and command shared by all
15 macros (BIST setup -50.8 ns on nets of up to 205 pins). The changes, the point word zeroed in its pair's channel and
the BIST command copies, were reviewed before they were written (design review, findings 24 to 33). Commit 116e186
changes the frozen RTL for three failing bench runs (design review, findings 41 to 43): the BIST fail flags lose
their reset, and the linker's assertions compare at one width and stand down while the BIST owns the macros. Only
the first change reaches the netlist. The outline stays as frozen, and the flow takes it as a fixed size of 4,759
sites by 403 rows.

The macros are placed from the data flow. Points enter on the west edge, cross the bank array to the window and
lanes, reach the linker and flag memories in the east, and leave on the south edge.

==================  =================================================================================================
Zone                Contents
==================  =================================================================================================
Parser              west edge beside the input pins
Bank array          B0 to B9 as five facing pairs west of centre, upper bank R0 with pins down, lower bank MX with
                    pins up, a 96 um channel between them for the read registers, the point-data registers,
                    write fan-out, wrapper multiplexers and hold buffers, pairs back to back across 15 um gaps
                    that hold no rows
Window and lanes    centre, beside the channel exits, with the test access port and BIST at its north edge
Flags and linker    F0 to F2 stacked at the east edge, F0 R0 and F1 MX facing across a 120 um channel, F2 R0 above
                    the linker logic, and a strip west of the stack for the vertical clock trunk
Clock corner        northeast, free of macros, for the clock mux, root buffers and reset synchronizer
South band          M0 at the southwest corner and P0 at the southeast, MX with pins up, the formatter and the output
                    pins between them
==================  =================================================================================================

Macros keep R0 or MX, because their pins sit on one long edge in Metal2, and every pin edge faces logic across a
channel of at least 40 um. The banks close Metal1 to Metal4, so a net between two bank channels must run round an end
of the array. Each bank channel is therefore fenced during global placement to the cells of its own pair: those on
the banks' nets, the registers that capture a bank's output, the pair's BIST command copy, and logic wholly between
the two. A cell with inputs from two pairs, such as the OR of the point words, is never a member. The fences are lifted
before repair, so that repair and hold cells can still be placed beside the bank pins. Inputs are on the west edge, outputs on the south edge between M0 and P0, and test pins on
the north edge, with ``clk`` and ``rst_n`` at the northeast corner. Signals use Metal1 to Metal5. The grid has
standard-cell rails on Metal1, horizontal Metal5 straps, vertical TopMetal1 straps and Metal5 stripes across each
macro's Metal4 supply pins. The chip's TopMetal2 strap pair crosses east to west about mid-height as two straps of
10 um, VDD below and VSS above, 5 um apart, and drops five taps a rail onto the TopMetal1 straps of its own net: VDD at
x = W/10, 3W/10, 5W/10, 7W/10 and 9W/10 on the VDD strap's centre line (y = 765.510 um), VSS 14 um east of each on
the VSS strap's centre line (y = 780.510 um). These ten points are the only feed points of the IR analysis. The limit
is 2% at 1.25 times the dense-scene power, so 1.6% at that power itself. TopMetal2 is the chip's: the block draws
nothing on it but floating filler, outside a corridor that holds the strap pair (Power grid).

Clocks, resets and modes
------------------------

================  ===========  ===========  ===================================================================
Clock             Pin          Period       Reaches
================  ===========  ===========  ===================================================================
``clk``           north edge   8.696 ns     everything but the test access port, through ``clu_clock_mux``
``tck``           north edge   40 ns        the test access port, and in scan shift and capture the whole core
================  ===========  ===========  ===================================================================

================  ====================================================  ========================================
Mode              Case analysis                                         Timed at
================  ====================================================  ========================================
``func``          ``scan_mode`` 0, ``scan_en`` 0, BIST selects 0        ``clk`` 8.696 ns, ``tck`` 40 ns
``bist``          ``scan_mode`` 0, ``scan_en`` 0, BIST selects 1        ``clk`` 8.696 ns, ``tck`` 40 ns
``shift``         ``scan_mode`` 1, ``scan_en`` 1                        every register on ``tck`` at 40 ns
``capture``       ``scan_mode`` 1, ``scan_en`` free, an input            every register on ``tck`` at 40 ns
================  ====================================================  ========================================

In ``capture`` ``scan_en`` is timed as an input at 40% of the ``tck`` period, like every other port in the two scan
modes, so its fall after the last shift edge and its rise before the next are timed to every scan-enable and
clock-gate test-enable pin, and the net gets electrical repair. The core registers take ``tck`` behind the root
multiplexer at the end of the core tree (about 2 ns at slow, 1 ns at fast), while the test access port's registers
take it straight from the pin. The paths between the two groups are on one clock in this mode and are timed like any
other path, with no exception: the BIST start level into its synchronizer's first stage needs about 2.05 ns of data
delay at slow and 1.05 ns at fast to meet hold, which the ECO stage adds. The sign-off lists the test access port's
registers as clocked apart for port timing in both scan modes.

``rst_n`` resets the ``clk`` domain, asserted asynchronously and released through ``clu_reset_sync``. In
``scan_mode`` the synchronizer passes ``rst_n`` straight through and its two flops stay off the scan chains, so
shifting never resets the chains. ``trst_n`` resets the test access port alone.

The BIST start level crosses from ``tck`` to ``clk`` through ``clu_sync``. A run starts on a rising edge of the
synchronized level, armed only once the level has been seen low since the last ``rst_n``, so a start level left high
across ``rst_n`` never starts a second run. A level that rises within four ``clk`` cycles after ``rst_n`` rises may
start no run. A falling level stops the run. The done level crosses back through ``clu_sync``, and the fail flags are
captured only while the synchronized done is high, so they cross as qualified data. The flags change only during a
run. ``rst_n``, ``trst_n`` and a falling level clear done and keep the flags, so a capture that shows done also shows
its run's flags. No multicycle path is used.

Implementation
--------------

Clock tree
~~~~~~~~~~

``clk`` reaches ``clu_clock_mux`` alone, and the mux and the root buffer sit beside the pin in the northeast corner.
The trunk runs west from the root midway between the bank array and the north edge, with a repeater wherever a step
would pass 1,000 um. Four ribs run south from it: one in the strip west of the flag memories, one beside the parser,
one at the east end of the bank channels and one through the lanes. Taps hang on each rib at most 300 um apart, and
each tap gets a local tree of clusters of at most 8 sinks within 60 um. The bank array's width is cut into slots
by its bank rows (each channel between facing banks, each gap between back-to-back banks, and the strips below and
above the array), and every sink inside that width hangs on a tap of its own slot, on the rib at the array's nearer
end, so that no tree net crosses a bank: the placement estimate draws such a net straight over the bank while the
router takes it round the array's end, and on release-4's layout those nets made the skew at slow 0.639 ns after
detailed routing against 0.297 ns estimated (run skew-1). Every clock gate is copied for each group of at most 16 of
its registers within 120 um, so that a gated branch ends near its ungated neighbours (whole, the window columns'
gates ended their trees 1.5 ns late). A macro's clock pin hangs, through a buffer of its own, on an ungated tree net
of the slot that the pin faces, the input net of its nearest register's leaf buffer or a level above where that net
is full; no tree net drives more than 8 loads. The tree is sized and balanced with Metal4 and Metal5 wire resistance,
and clock nets are routed on Metal2 to Metal5 like the signals (kept on Metal4 and Metal5 they overflowed the bank
channels' mouths, run grt-4), the trunk at double width and spacing.

Branches are balanced with stages of ``sg13g2_buf_2`` until every branch ends within 0.2 ns of the latest. A window
of 0.35 ns became a skew of 0.598 ns on the extracted layout of run signoff-3, so extraction adds about 0.25 ns, and
the 0.2 ns window kept the skew near 0.5 ns against the limit of 0.6 ns until release-4 (0.681 ns on its final
layout, run skew-1). With the slot taps, the extraction after detailed routing reads 2.196 to 2.583 ns (skew
0.387 ns) at the slow corner and 0.954 to 1.207 ns (skew 0.252 ns) at the fast corner, against the limit of 3.0 ns
(run skew-1; no final layout of this tree has been measured yet).

Power grid
~~~~~~~~~~

=================  ===========================================================================================
Layer              Shapes
=================  ===========================================================================================
Metal1             rails on every row, 0.44 um
Metal5             straps 2 um wide, a pair every 12 rows (45.36 um), midway between two rails
TopMetal1          strap pairs 10 um wide, 4 um apart, at a pitch of W/30 (76.815 um)
Metal5 on macros   stripes 2 um wide at a pitch of 16 um across each macro's Metal4 supply pins
=================  ===========================================================================================

The chip's VDD taps fall at x = W/10 + kW/5, so a pitch of W/30 divides their spacing six times and the offset puts
a VDD strap on each VDD tap, with its VSS strap beside it under the VSS tap 14 um east. The chip's TopMetal2 straps
(10 um, VDD below VSS, 5 um apart) run at two heights about mid-height, and each rail's taps lie on its own strap's
centre line; the grid stage stops unless every feed point lies on TopMetal1 of its own net and on none of the
other's, and ``make taps-selftest`` sees that check fail on points moved onto the other net. Each rail meets a TopMetal1 strap through a stack four cuts
wide, because stacks as wide as the strap closed Metal2 to Metal5 and left 126 shorts after routing (run route-1).
The IR limit of 2% at 1.25 times the dense-scene power is 1.6% at that power itself, and the ten taps are the only
feed points of the analysis.

Closure
~~~~~~~

The flow runs as a chain of stages, each a database: synthesis, floorplan, scan replacement, power grid, global
placement with the bank channels fenced, detailed placement, clock tree, repair after the tree, two global routes
each followed by repair, decap in the rows' gaps, detailed routing, three rounds of antenna repair, the ECO stage,
the electrical stage, the final database and the filled GDS. Decap goes in before detailed routing, because the
kit's decap cells placed after it break M1.b. The tree repair stage runs on one thread and the other stages on 8,
the detailed router on 14.

No stage runs the tool's mirroring pass. In the tree repair stage it gave one of two results from the same database
as the process environment changed (23,098 or 23,099 cells mirrored; runs repeat-2 and repeat-3), so a rebuild
elsewhere could give another layout; detailed placement ran the same step. On release 1.1's databases the pass saved
1.37% of wire length at detailed placement and 1.57% after the tree, and 0.043 ns of setup after the tree (+0.114
against +0.071 ns at slow on placement parasitics); at detailed placement setup read 0.013 ns better without it (run
repeat-3). ``make repeat-check STAGE=...`` runs a stage in two environments (clone path, ``HOME``, one variable more
and one fewer) on the same inputs and fails on any difference in its results; CI runs it on the two placement
stages, and every stage but the ECO and electrical stages has given equal results in both (runs repeat-3 and
repeat-4). The GDS is written without clock times, so that one layout gives one file.

The ECO stage extracts the routed layout at three corners and repairs hold, setup and slew in every mode, places the
new cells legally, routes their nets again and extracts once more, for two rounds. The touched nets are routed
globally by an incremental global route. Where FastRoute stops there on GRT-0183 (a heap underflow in its 3D maze
router, a fault of the tool, met on a shift-mode fanout net in run release-5), the database written just before goes
to a new session, whose global route takes the unrouted nets alone, since the others keep their detailed wiring. The
electrical stage does the same. The ECO stage's repair judges each net on a wire estimate, which after detailed
routing lies 2.2 to 6.7 times under the extraction on the nets of the smallest gates (run closing-2). The electrical
stage therefore sizes or buffers each driver by its extracted figures: every driver whose load or slew is over 0.9 of
its limit, every memory input over 0.9 of its slew limit, and every driver on a failing setup path at the slow corner
whose slew exceeds 1 ns. The share of 0.9 covers the few percent by which the reroute moves a load. A size is taken
only when its limit holds the load with a quarter to spare, else a buffer goes at the driver. Every other gate on a
failing setup path at slow whose delay exceeds 0.25 ns, a flop's or a memory's output aside, is resized one step up
and never buffered (run release-1 left the mask memory's read into the linker at -0.047 ns through buffers of 0.28 ns
on routed wire, each well under its slew limit). The stage repeats, for at most three rounds of changes, while its
search lists a driver. In the release run release-3 it changed 96 drivers, then 15, then 1, then found none, and took
setup at slow from -1.742 ns after the ECO stage to +0.122 ns, which is the block's whole setup margin at slow (1.4%
of the period).

Fill covers Metal1 to TopMetal2. On TopMetal2, which is the chip's, the block draws floating filler alone: the kit's
5 x 10 um filler pattern at 3 um space on the filler datatype, over the macros too, at least 3 um inside the outline
and nowhere in the corridor from y = 757.510 to 788.510 um, which holds the chip's two straps, the 5 um between them
and the filler's 3 um clearance to drawn TopMetal2 on either side. The abstract has no TopMetal2 obstruction, and the
chip removes the filler where it routes TopMetal2 over the block. The ECO and electrical stages judge all four modes.

Test
----

The memory BIST runs March C- at speed on all 15 macros through the command copies and the wrappers' multiplexers,
whose paths the ``bist`` mode times. The copies delay the macro select and every command by one cycle, so the select
still leads the first BIST access by a cycle and the stream ports close at least two cycles ahead of it. Full scan uses 8 chains shifted at 25 MHz from ``tck`` in the ``shift`` mode and captured in the
``capture`` mode, both timed by the sign-off. Flops are swapped for ``sg13g2_sdfrbp`` cells
after synthesis and stitched by placement. The test access port registers and the reset synchronizer are not on a
chain, and no chain ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` behind
``clu_clock_gate``, with their test enable on ``scan_en``.
