Noddy-CLU design review
=======================

The plan was reviewed before any design work by reviewers who had taken no part in it and who were given only the
requirements and the plan. Each finding below comes with the case that fails, and the plan was changed as stated. A
second reading of the plan against the requirements gave findings 18 to 22. Later changes of the architecture get the
same review, and their findings join the table. Findings 24 to 33 come from the review of the closure changes (the
BIST command copies and the point word zeroed in its pair's channel), given the changed plan, the requirements and
the RTL before the change was written. That review also worked through the start, both aborts, ``rst_n`` during a
run, done and fail, the functional state after a run, X after reset and the point word's data and timing, and found
them sound, by working the cycles through rather than by a run. Findings 34 to 38 come from the review of the release
1.1 decisions (the chip's strap pair and its taps, TopMetal2 fill outside the strap pair's corridor, and the capture
mode), given the requirements and the plan. Finding 39 comes from release 1.1's own run records (runs repeat-2 and
repeat-3), and finding 40 from release-4's own clock report (run skew-1), not from a review. Findings 41 to 43 are
failing cases on the frozen RTL, each shown on input that the documents allow.

The last column names the testbench run (``+test=NAME``), the flow run or the sign-off check that covers the finding.
Runs that belong to a later stage of the project are marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Border points (10, k) and (11, k) both link to the core point (10, k + 1) ahead of them. The first writes a new
       label into the core point's slot and the second overwrites it, so (10, k) is left alone in a one-point cluster.
       This happens on the leading edge of most objects.
     - High
     - A border point adopts a label that is already in the slot ahead. Only an empty slot gets a new label, and it
       is written to the flag memory and the linker's window copy in the same cycle.
     - ``scenes`` (border points on adjacent rings ahead of one core point), against the model
   * - 2
     - A pole merges into a wall, the pole's label is freed without a record and reissued to a pedestrian, and the
       tracker then puts the pedestrian into the wall. With the record stream stalled, a close record can also arrive
       after the points of the label's next owner.
     - High
     - Every retired label is announced by a close or release record. A record leaves only after the point stream has
       accepted the slot at which it arose, and the label rejoins the free list only when its record is accepted.
     - ``scenes`` and ``backpressure``, with the tracker view of labels after applying merge records
   * - 3
     - Finds of consecutive points interleave on one root. The second reads the root's count before the first writes
       it, so a point is lost from the count, and a merge written in between can be undone.
     - High
     - A find compares its address with every parent-table write issued between its read and its compare, and takes
       the written data on a match.
     - ``workload`` close counts against the model; linker unit bench with consecutive merging points
   * - 4
     - The parent-table word left 9 bits for the count, so every large object closed with a count of 511.
     - High
     - The word is parent (9), free (1), last column modulo 16 (4) and count (18, saturating). The sweep visits every
       label each 8 columns, so 4 bits of last column are enough.
     - ``wall`` (a cluster of over 4,096 points)
   * - 5
     - With a lag of exactly four columns, the linker at (C - 4, 0) reads the flags of (C, 1) before counting has
       written them and uses a stale column's flags.
     - High
     - The linker takes (L, r) only after counting has written (L + 4, r + 1) and every later slot its window loads.
     - ``sparse`` at the sensor's average rate and at full rate; interlock assertion in the linker
   * - 6
     - A low-intensity droplet next to a car is weather noise by the intensity filter and border by the attachment
       rule, and the plan did not say which wins.
     - High
     - Classes are decided in the order core, weather noise, border, isolated.
     - ``scenes`` (droplets beside a car in light rain)
   * - 7
     - Empty slots of open sky arrive as points at the origin, so they form one core cluster of tens of thousands of
       points.
     - High
     - Input bit 53 marks a return. An empty slot gets a radius code that no radius produces, is neither counted nor
       linked, and leaves as class no return without a label.
     - ``scenes`` (open road with empty upper rings)
   * - 8
     - A configuration packet in mid-frame takes effect in the parser at once and in the lanes columns later, at a
       point set by valid gaps and back-pressure, so classes depend on timing.
     - High
     - Packets write a shadow set, copied when a frame's first point is accepted. Every unit uses that copy for the
       whole frame. See also finding 18.
     - ``config``, run with two valid-gap and back-pressure patterns
   * - 9
     - After a BIST run, ``rst_n`` is pulsed, but the start level is still high, so BIST runs again over the first
       frame.
     - High
     - BIST starts on a rising edge of the synchronized start level, armed only after the level has been seen low
       since ``rst_n``.
     - ``mbist``
   * - 10
     - In scan shift the reset synchronizer's flops drive the reset of every core flop, so shifting a 0 through them
       clears the chains.
     - High
     - In ``scan_mode`` the synchronizer passes ``rst_n`` through and its flops stay off the chains. The reset
       crossing entry covers ``func`` and ``bist``, and ``shift`` has its own.
     - scan shift simulation through every chain on the final netlist (not yet run); sign-off crossings in every mode
   * - 11
     - During label exhaustion, core points beside two unrelated clusters both carry the overflow label, whose parent
       entry then joins the clusters.
     - Medium
     - The overflow label has no parent entry, never enters a find or a union, and is named by no record.
     - ``exhaustion``
   * - 12
     - The macros' input hold at the slow corner is 0.7 to 1.1 ns, about 1,000 delay cells that no budget held. An
       early clock on the 512-word macros would break the 0.6 ns skew window and is not needed for setup.
     - Medium
     - No early clock. Delay cells are budgeted and placed in the channels. A macro advance of up to 0.25 ns may stand
       only where the skew window still holds.
     - hold after the clock tree at the slow and fast corners, and the project's skew script (not yet run)
   * - 13
     - The channel between F0 and F1 opens only to the west, through 40 um, for about 255 nets, more than its tracks.
     - High
     - The channel is 120 um.
     - first floorplan and global route, overflow in that channel
   * - 14
     - The bank channels were 45 um for about 160 nets each, and 40 um channels between stacked SRAMs have failed
       global route on this kit. The bank zone had no height for wider channels.
     - High
     - Bank channels are 80 um. The south band shrinks to 300 um with M0 and P0 at the south edge.
     - first floorplan and global route, overflow per channel and density per zone
   * - 15
     - F0 covered the northeast corner where the clock mux and root buffer sit, and the trunk's southward leg was on
       the horizontal Metal5.
     - Medium
     - A macro-free clock corner above the flag stack, and the vertical trunk on Metal4 in a strip west of the stack.
     - clock tree run, insertion delay and skew from the project's script (not yet run)
   * - 16
     - In scan shift the test access port registers get ``tck`` at about 0.3 ns and the scan ports' registers at the
       end of the core tree at about 3 ns, which breaks the rule on port register arrival.
     - Medium
     - The test access port registers are listed as clocked apart in ``shift``, with the reason.
     - sign-off clocks check in ``shift`` (not yet run)
   * - 17
     - If the test access port captured the fail flags on Capture-DR alone, they would cross unqualified.
     - Low
     - The capture is enabled by the synchronized done.
     - sign-off crossings; ``mbist``
   * - 18
     - The shadow set holds core threshold 5 when frame N + 1 starts. In column 2 a packet writes 9. The lanes switch
       sets at their first column of the new frame, which they reach only after the packet, so they load 9 while the
       parser used the old slope.
     - High
     - The shadow set is copied when a frame's first point is accepted, into one of two copy registers, and the lanes
       read the copy of the frame they count. A new frame's first point waits while both copies are in use.
     - ``config``
   * - 19
     - Frame N ends with hundreds of live roots while ``m_axis_rec_tready`` is low. If the linker started frame N + 1 and
       reissued a label before the closing walk reached it, the walk would close it in the wrong frame.
     - High
     - The linker takes no slot of the next frame before its closing sweep has issued every record, and a full record
       queue stalls the linker. Labels retired by the sweep are marked free in the table at once and rejoin the free
       list only when their records are accepted. The rule that records never stall points is withdrawn.
     - ``backpressure``
   * - 20
     - With the record stream stalled, a comb-shaped object whose teeth join makes many merge records, which have no
       place to wait, so the linker must either drop them or stall.
     - High
     - A full record queue stalls the linker and, behind it, the input. The interface document states the stall.
     - ``backpressure``
   * - 21
     - With differences clipped to the largest radius before squaring, a point 100 m nearer the sensor but on the same
       bearing can fall inside a far point's rounded-up radius and be counted and linked.
     - High
     - A pair is far when any difference exceeds 1,023 units, and a far pair is neither neighbor nor linked. The
       largest decoded squared radius is below 1,016 squared, so the test is exact.
     - model unit tests (far pair); ``scenes``
   * - 22
     - After BIST the stream ports reopen before ``rst_n``, so points are accepted and then lost at the reset, or, after
       a ``trst_n`` abort, run on test patterns in the parent table.
     - High
     - A flag set when BIST takes the macros and cleared only by ``rst_n`` keeps the input ready and both output
       valids low.
     - ``mbist``
   * - 23
     - The placer filled the bank channels with window, parser and BIST logic, so that about 520 nets joined two
       channels. The banks close Metal1 to Metal4, and the router crossed them, which left 7,314 of overflow at global
       route.
     - High
     - Each bank channel is fenced during global placement to its own pair's cells, and the channels are 96 um. The
       back-to-back gaps hold no rows.
     - global route, overflow per channel (runs grt-1 and grt-2)
   * - 24
     - The ten BIST command copies share every input, so after the flatten the synthesis merges them back into one
       register, which again drives all 205 pins, and the select query still matches that one register.
     - High
     - The synthesis script keeps the copies' flops apart. The flow stops unless it finds the controller's select and
       ten copies, and 55 copy registers for the bank pairs.
     - synthesis of fc28640 (ten copy selects in the netlist); the select and copy counts in every flow run
   * - 25
     - A copy sits beside its macro, so its paths to the macro pins are far shorter than the macros' 0.7 to 1.1 ns
       input hold at the slow corner, and the flow repaired hold in the functional mode only.
     - High
     - Hold is repaired in the BIST mode as well, after the tree and on the global routes.
     - sign-off slack hold/bist at every corner (closing run, not yet run)
   * - 26
     - A copy's select drives both banks' multiplexers, about 146 pins, and is a constant under either mode's case
       analysis, so electrical repair would leave it unbuffered as before.
     - High
     - Electrical repair runs a second pass with every BIST select free.
     - sign-off electrical in every mode, slack setup/shift (closing run, not yet run)
   * - 27
     - In scan shift the select copies carry shift data, so a case value on them in the shift mode would hide their
       chain hops and the shift paths to the macro pins.
     - Medium
     - The shift mode holds no BIST select.
     - sign-off slack shift; scan shift through every chain (closing run, not yet run)
   * - 28
     - The fence rule as first stated, no member with inputs from a pair and from outside, would take the wrapper
       multiplexers, the point word's input multiplexer and the copies out of their channels.
     - Medium
     - The rule has three parts: cells on a bank's nets and the pair's copy are members, any other cell only when
       every net stays within one pair, and a cell with inputs from two pairs never.
     - place stage's channel report (55 copy registers taken, no cell with inputs from two pairs)
   * - 29
     - ``mbist`` did not pin the done timing: done one, two or five cycles late, one cycle early, and the ports
       closed without the start term all passed, since one timed poll only catches a shift across a ``tck`` edge.
     - Medium
     - The done count is derived from the command copies' cycle (E + 10,245 from the edge that closes the ports), one
       timed poll lands on the last edge where done must read 0 and another on the first where it must read 1, and
       ``mbist`` also runs at four ``tck`` phase offsets so that a one-cycle shift crosses a ``tck`` edge. The
       sign-off's bench list holds 12 runs, so only the offset 0 is in it; the other four run in ``make bench``.
     - ``mbist`` at offsets 0, 8, 16, 24 and 32 ns (done one cycle early is caught at 32 ns only, two early at 24
       and 32 ns, one late at 0 ns)
   * - 30
     - Nothing showed that the stream ports close before the first BIST access, since BIST only started from idle.
     - Medium
     - The memory models record every access while the bench watches a BIST start, and the bench requires the input
       ready and both output valids low from the edge before the first access. A BIST start in mid-traffic is added.
     - ``mbist`` (ports closed two cycles late is caught in all five runs and ``mbist_fault``)
   * - 31
     - A register stage east of the array, the fallback for the point word's timing, would lose the third of three
       reads in flight with the point port stalled, because the formatter counts only two.
     - Medium
     - The fallback is not taken: the point word keeps its two-cycle latency, and the formatter is unchanged.
     - ``backpressure``; functional setup on the extracted layout, +0.061 ns at slow in the release run release-2
   * - 32
     - Moving M0 beside P0 leaves no room for the output pins between them and moves the clock sinks farthest from
       the clock pin while the skew sits at 0.598 of 0.6 ns.
     - Low
     - The output pins go west of M0 in that trial, and the trial is judged at the clock tree as well as at global
       route.
     - runs grt-13 and grt-14: beside P0, setup after repair -0.582 ns against -0.017 ns at the southwest corner, so M0 stays there
   * - 33
     - The new check stage needs a reset like the others, or X reaches the fail flags after reset. Aborts by writing
       the start level low and ``rst_n`` during a run were not in the bench.
     - Low
     - The check stage resets asynchronously. ``mbist`` aborts a run by writing the start level low and by ``rst_n``,
       each followed by a point in the first cycle after ``rst_n`` against the model, and ``mbist_fault`` requires
       every fail flag to read 0 on a run after an aborted one.
     - four-state reset check on the final netlist (closing run, not yet run); ``mbist``, ``mbist_fault``
   * - 34
     - The plan put each rail's taps at W/10 to 9W/10; at x = 230.448 um the TopMetal1 strap is VDD (225.448 to
       235.448 um), so a VSS tap there would short VSS to VDD at chip level, and release 1.0 also put both rails'
       feed points at the VDD strap's height.
     - Medium
     - VSS taps 14 um east of each VDD tap, on the VSS strap's centre line at its own height (VDD strap's line at
       765.510 um, VSS at 780.510 um); the grid stage stops unless every feed point lies on TopMetal1 of its own net
       and on none of the other's.
     - ``make taps-selftest`` (the plan's points pass; a VSS point moved onto the VDD strap and a VDD point moved onto
       the VSS strap each fail), in CI; the floorplan check compares the sign-off's points with the grid stage's;
       sign-off ``ir`` at the new points in release-3
   * - 35
     - ``scan_en`` is a case-analysis constant in every mode, so its fall after the last shift edge to some 4,800
       scan-enable and clock-gate test-enable pins within about 24 ns, and its rise before the next shift edge, are
       never timed, and the net never gets electrical repair.
     - Medium
     - In the new ``capture`` mode ``scan_en`` is free and timed as an input at 40% of the ``tck`` period; the ECO
       and electrical stages take the mode with the others.
     - sign-off ``slack`` and ``electrical`` in ``capture`` at every corner, release-3
   * - 36
     - In capture the test access port's registers take ``tck`` at the pin and the core registers about 2 ns (slow)
       and 1 ns (fast) later, so a TAP output into the core, such as the BIST start level into its synchronizer,
       needs 1.05 ns of data delay at fast and 2.05 ns at slow for hold; the plan had every register behind the root
       mux.
     - Medium
     - The plan states the TAP's branch from the pin; the ECO stage repairs hold in ``capture``; the TAP registers
       stay listed as clocked apart for port timing, in ``capture`` as in ``shift``. No exception is added among
       these paths.
     - sign-off hold in ``capture`` at every corner and the ECO stage's summary, release-3
   * - 37
     - A TopMetal2 obstruction outside the corridor, about 96% of the outline, would stop the chip from routing a
       TopMetal2 net across the block anywhere else, though the requirements give the layer to the chip.
     - Medium
     - The abstract has no TopMetal2 obstruction; every TopMetal2 shape of the block is filler on the filler
       datatype, which the chip removes where it routes and redraws within the kit's bounds; no signed figure but
       the TopMetal2 density depends on it.
     - hand-off LEF read-back (no TopMetal2 obstruction); hand-off GDS check, which fails a TopMetal2 shape that is
       not filler or lies in the corridor (``make handoff-selftest`` plants a drawn square and a filler square in
       the corridor)
   * - 38
     - Fill drawn to the outline would sit 2 um from a chip TopMetal2 wire at minimum spacing outside the edge, inside
       the filler's 3 um clearance to drawn TopMetal2.
     - Low
     - TopMetal2 fill at least 3 um inside the outline, stated in the integration notes.
     - hand-off GDS check of the inset (``make handoff-selftest`` plants a filler square at the outline's corner)
   * - 39
     - Found on release 1.1's own records: the tree repair stage's mirroring pass gives one of two results from the
       same database as the process environment changes (23,098 or 23,099 cells mirrored), so a rebuild of the
       release in another environment (another clone path, ``HOME`` or one exported variable) gives another layout
       from that stage on, which is not known to close, and a later metal-only change could not start from base
       layers equal to the released ones. The GDS also carried the clock time in its headers, so no two runs gave
       the same file.
     - Medium
     - The mirroring pass is left out of detailed placement and the tree repair stage (it saved about 1.5% of wire
       length and 0.04 ns of setup after the tree); the GDS is written without clock times. ``make repeat-check``
       runs a stage in two environments on the same inputs and fails on any difference; it failed on release 1.1's
       tree repair stage.
     - run repeat-3 (each stage through routing's global stages, finish and GDS, in two environments); CI's repeat
       of the placement stages in a second environment; runs A and B of release 1.2 (``make signoff`` from empty in
       two environments, compared stage by stage)
   * - 40
     - Found on release-4's own clock report: the skew at slow was 0.681 ns against the specification's 0.6 ns, though
       the tree stage's estimate read 0.297 ns. Tree nets whose driver stood in one slot of the bank array and whose
       loads stood in another (a tap's tree spanning several channels, a macro's clock buffer hung on a net of
       another channel) were estimated straight over the banks and routed round the array's end; bank 8's clock pin
       ended 0.379 ns later than estimated.
     - Medium
     - Every sink inside the array's width hangs on a tap of its own slot at the array's nearer end, and each macro's
       clock pin on a tree net of the slot it faces. On the same placement the extracted skew at slow after detailed
       routing fell from 0.639 to 0.387 ns (commit 14757cf).
     - run skew-1 (through detailed routing); the own clock report on run release-5's final layout: skew 0.515 ns
       at slow, 0.321 ns at fast, the bank macros' clock pins at 2.365 to 2.569 ns (one gate copy across bank 9
       stays late, README)
   * - 41
     - After a failing BIST run, ``rst_n`` alone asserted between the ``tck`` edge into Select-DR-Scan and the
       Capture-DR edge of a ``BIST_STAT`` scan gives 0x0001, done with no fail flag. ``rst_n`` cleared the flags and
       done at once in ``clk``, while the test access port's synchronized done stayed high two more ``tck`` edges.
     - High
     - The fail flags have no reset. Only a start clears them, and a start needs the level seen low, which clears
       done and its synchronized copy first. ``rst_n``, ``trst_n`` and a falling level clear done and keep the
       flags, so a capture that shows done shows its run's flags (commit 116e186).
     - ``bist_reset_status`` (``rst_n`` and ``trst_n`` at several offsets in the capture window, and a falling
       level, each capture either the run's full status or 0); crossings
   * - 42
     - A frame of exactly 4,096 columns stops on the linker's bookkeeping assertion after its last slot. The mask read
       position is 18 bits and wraps to 0 after slot 262,143, while the written count is 19 bits and reaches
       262,144; the assertion compared them at 19 bits. The points and records were right.
     - Medium
     - The assertion compares the read position and the written count at 18 bits. The linker's and its window's
       other slot counts and positions compare at 19 bits, which hold 262,144 (commit 116e186).
     - ``frame_4096`` (one frame of 4,096 columns at full rate, points, close and end records against the model)
   * - 43
     - A BIST start while the linker holds slots stops on the linker's assertion that a find never reads a free
       parent entry. The port hold reaches the parser and the formatter only, so the linker goes on linking and
       reads the BIST's data through the macros' multiplexers.
     - Medium
     - The linker's assertions, and those of its parent table and window, stand down from a BIST start until
       ``rst_n``, while the macros hold test patterns and the linker's state follows them. No other unit has
       assertions (commit 116e186).
     - ``bist_busy`` (BIST starts 2,000 to 8,000 cycles into a dense scene with assertions on, then the documented
       sequence and a frame against the model)
