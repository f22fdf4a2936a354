Noddy-CLU interface
===================

Noddy-CLU takes lidar points and configuration packets on one AXI4-Stream input and returns every point with a class
and a cluster label on a second stream. Cluster records and configuration read-back leave on a third stream. The core
clock ``clk`` runs at 115 MHz. The test clock ``tck`` runs at 25 MHz and is asynchronous to ``clk``.

Ports
-----

Every functional port is registered at the block edge.

========================  ====  =====  ===============================================================
Port                      Dir   Width  Function
========================  ====  =====  ===============================================================
``clk``                   in    1      core clock
``rst_n``                 in    1      asynchronous reset of the ``clk`` domain, active low
``s_axis_tdata``          in    64     point or configuration packet
``s_axis_tuser``          in    2      bit 0 first point of a frame, bit 1 last point of a frame
``s_axis_tlast``          in    1      last point of a column
``s_axis_tvalid``         in    1      input handshake
``s_axis_tready``         out   1      input handshake
``m_axis_pt_tdata``       out   64     labeled point
``m_axis_pt_tlast``       out   1      last point of a frame
``m_axis_pt_tvalid``      out   1      point handshake
``m_axis_pt_tready``      in    1      point handshake
``m_axis_rec_tdata``      out   32     record word
``m_axis_rec_tlast``      out   1      last word of a record
``m_axis_rec_tvalid``     out   1      record handshake
``m_axis_rec_tready``     in    1      record handshake
``tck``                   in    1      test clock
``tms``, ``tdi``          in    1      test access port
``tdo``                   out   1      test access port, changes on the falling edge of ``tck``
``trst_n``                in    1      asynchronous reset of the test access port alone, active low
``scan_mode``             in    1      scan test mode, 0 in functional use
``scan_en``               in    1      scan shift enable, 0 in functional use
``scan_in``               in    8      scan chain inputs
``scan_out``              out   8      scan chain outputs
========================  ====  =====  ===============================================================

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. Once a valid is raised it
stays high, with its data unchanged, until the transfer, except when the port is closed as described under Resets.

Input stream
------------

The input carries points in column order, 64 rings a column, ring 0 first. Configuration packets may stand anywhere
between points. Bit 63 tells the two apart.

Point word (bit 63 clear):

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
14:0     x           two's complement, 2 cm units
29:15    y           two's complement, 2 cm units
44:30    z           two's complement, 2 cm units
52:45    intensity   unsigned
53       return      1 when the slot holds a return, 0 for an empty slot
62:54    reserved    ignored
63       kind        0
=======  ==========  ==========================================================

``s_axis_tlast`` marks the last point of a column. ``s_axis_tuser[0]`` marks the first point of a frame and
``s_axis_tuser[1]`` the last point of a frame, which also ends its column.

Configuration packet (bit 63 set):

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
15:0     data        write data, ignored by a read
60:56    address     register address
61       reserved    ignored
62       read        1 read, 0 write
63       kind        1
=======  ==========  ==========================================================

``s_axis_tlast`` and ``s_axis_tuser`` are ignored on a configuration packet.

Registers
---------

A write changes the shadow set. A frame uses the copy of the shadow set taken when its first point is accepted, so a
write takes effect from the next frame that starts after it in the input stream. A read returns the shadow value.

=======  =======================  =====  ========= ================================================================================
Address  Register                 Bits   Reset      Meaning
=======  =======================  =====  ========= ================================================================================
0        ``core_threshold``       4:0    6          a point with at least this many neighbors is core
1        ``noise_threshold``      4:0    3          a low-intensity point with fewer neighbors is weather noise
2        ``intensity_threshold``  7:0    12         low intensity means at or below this value
3        ``radius_floor``         7:0    5          smallest search radius, 2 cm units; a write whose bits 7:0 are 0 is stored as 1
4        ``radius_slope``         7:0    24         radius per unit of horizontal range, in units of 1/4096
5        ``status``               3:0    0          sticky flags, write 1 to clear (below)
6        ``identity``             15:0   0xC1D0+L   read only; L is the number of distance lanes
=======  =======================  =====  ========= ================================================================================

Data bits above a register's width are ignored. Writes to other addresses and to ``identity`` are ignored. Reads of
other addresses return 0. The ``status`` flags are bit 0 label overflow, bit 1 short column, bit 2 long column and
bit 3 framing error. A flag is set in the cycle the event is detected and stays set until a write with a 1 in its
position or ``rst_n``. A write to ``status`` takes effect at once, not at the next frame. The short column, long
column and framing flags are set when the parser meets the event. The label overflow flag is set when the linker
allocates, which can be up to two frames after the input has passed that point, so a read of ``status`` is a function
of the input stream only where no frame that could overflow is still being linked. The end record carries each
frame's own flags without that uncertainty.

Labeled point stream
--------------------

Every slot of every column leaves as one labeled point, in the order in which the slots entered, including empty
slots and the filler slots of a short column. ``m_axis_pt_tlast`` is set on the last slot of a frame.

=======  ==========  ===============================================================
Bits     Field       Meaning
=======  ==========  ===============================================================
44:0     x, y, z     copied from the input point, 0 in a filler slot
47:45    class       0 no return, 1 weather noise, 2 isolated, 3 border, 4 core
56:48    label       0 none, 1 to 510 a cluster root, 511 the overflow label
57       filler      1 for a slot that the block inserted into a short column
63:58    ring        ring number, 0 to 63
=======  ==========  ===============================================================

Only core and border points carry a label. The label is the root of the point's cluster when the point was linked.

Record stream
-------------

A record is one or two words. ``m_axis_rec_tlast`` is set on its last word, and the words of a record are never
separated by another record. Bits 31:29 of every word give the kind. Unused bits are 0.

==========  =====  ==========================================================================
Kind        Code   Words
==========  =====  ==========================================================================
merge       1      bits 26:18 merged root, bits 8:0 surviving root
release     2      bits 8:0 released label
close       3      word 0: bits 28:20 root, bits 17:0 point count (saturating);
                   word 1: bits 11:0 closing column
end         4      bit 28 label overflow, bit 27 short column, bit 26 long column, bit 25 framing
                   error, each within this frame; bits 23:12 frame number; bits 11:0 last column
read-back   5      bits 28:24 register address, bits 15:0 register value
==========  =====  ==========================================================================

Frame numbers count frames since ``rst_n``, from 0, modulo 4,096. Column numbers count columns within a frame, from 0,
modulo 4,096.

Ordering
--------

Points leave in slot order. The linker emits records in the order of its steps (see the specification, section
Linking). A record of the sweep step at slot k leaves after the labeled point of slot k - 1 has been accepted and
before the point of slot k, which may carry the label that the record retires. A merge record that arises while slot
k is linked leaves only after the point of slot k has been accepted and before the point of slot k + 1. The records
of the end of a frame leave after its last point. Read-back records keep the order of their read packets among
themselves. Their place among the linker's records is free, but a read-back never splits a two-word record.

A full record queue stalls the linker and, behind it, the input. The content of both output streams is a function of
the input stream alone. Valid gaps on the input and back-pressure on either output change only when words move.

Where requests meet on one resource, the outcome is as follows.

=====================================================  ====================================================
Case                                                   Outcome
=====================================================  ====================================================
two ports of one macro on one address in one cycle     never issued by the design
linker reads a parent entry written in flight          the read takes the written data (bypass)
configuration write during a frame                     shadow set only, takes effect at the next frame
status write and a flag event in one cycle             the event wins, the flag stays set
read-back and linker records on the record stream      order free at record boundaries
first point of a frame while both copy registers hold  the point waits until the older frame has been
frames in flight                                       counted
=====================================================  ====================================================

Malformed input
---------------

A column ends at a point with ``s_axis_tlast`` or ``s_axis_tuser[1]``, or at its 64th point. If it ends before its 64th
point, the block fills the remaining rings with filler slots and sets the short column flag. If the 64th point carries
neither marker, the column ends there, the following points are discarded up to and including the next point with
either marker, and the long column flag is set. A discarded point with ``s_axis_tuser[1]`` still ends the frame. The
framing error flag is set when the first point of a frame lacks ``s_axis_tuser[0]``, or when a point that does not
begin a frame carries it. Framing errors change nothing else.

Resets
------

``rst_n`` alone resets the whole ``clk`` domain: registers to their reset values, the free list, frame numbers, every
queue and the sticky flags. It keeps the BIST fail flags, which only the next run clears, and does not change the
test access port. While the ``clk`` domain is in reset, ``s_axis_tready``, ``m_axis_pt_tvalid`` and
``m_axis_rec_tvalid`` are low. Points in flight are lost. The reset is released two ``clk`` edges after ``rst_n``
rises, and ``s_axis_tready`` is high at most four cycles after that. An idle block holds ``s_axis_tready`` high. A
point presented from the first cycle after ``rst_n`` rises is accepted once ``s_axis_tready`` is high and starts a
new frame.

``trst_n`` alone resets the test access port: the instruction register to ``IDCODE`` and the BIST start level to 0.
It does not change the ``clk`` domain, except that a BIST run in progress is aborted. The test access port ignores
``tms`` while ``trst_n`` is low, and captures in its first ``tck`` cycle after ``trst_n`` rises. Test-Logic-Reset
entered through ``tms`` does the same, so it also stops a run.

Memory BIST
-----------

The test access port starts the memory BIST (see the specification, section Test). From the cycle in which the BIST
takes the macros until the next ``rst_n``, the stream ports are closed: ``s_axis_tready`` and both output valids are
low. This holds after the run ends and after an abort by ``trst_n``, because the macros then hold test patterns. The
sequence after any run is: clear the start bit, wait for done low, assert ``rst_n``.

Test access port
----------------

=============  ====  ==========================================================================
Instruction    Code  Data register
=============  ====  ==========================================================================
``IDCODE``     0001  32 bits, 0x0C10D001, selected after reset
``BIST_CTRL``  0010  1 bit, the BIST start level, which Capture-DR loads
``BIST_STAT``  0011  16 bits, bit 0 done, bits 15:1 fail flag of each macro
``BYPASS``     1111  1 bit
=============  ====  ==========================================================================

Other codes select ``BYPASS``. The instruction register captures 0001. A run is March C- over 512 addresses, twice,
so 10,240 memory operations. The stream ports close on the ``clk`` edge E on which the controller takes the start,
its commands reach the copies beside the macros one edge later, and the operations fall on edges E + 3 to E + 10,242.
Done rises on edge E + 10,245, once the last read has been registered and compared. The fail flags are captured only
while the synchronized done is high, and read 0 otherwise. Their order is bank 0 to bank 9, flag memory 0 to 2, mask
memory, parent table.
