Own scripts on the final layout
===============================

``make own-checks`` in the clean clone on run route-2's final database, netlist and extracted parasitics (commit
0da0aa4 layout). The first attempt showed two faults of the scripts themselves, not of the layout: the clock report
could not open its log folder (made now by scripts/scripts.mk) and the floorplan check's loop over signal wires could
not run on a routed database (that item is the sign-off's routing check and left to it). Its scan-chain trace also
counted antenna diodes as chain loads and reported all eight chains broken, while the scan shift simulation passed;
a diode is no load now, and a hold delay cell passes the chain on like a buffer. The figures below come from the
rerun with those fixes.

=====================================  ==========================================  =======
Check                                  Figure                                      Result
=====================================  ==========================================  =======
Clock, slow corner (extracted)         1.912 to 2.452 ns, skew 0.540 ns, 7,629     pass
                                       pins, 20 of them memory clock pins
Clock, fast corner (extracted)         0.841 to 1.164 ns, skew 0.323 ns            pass
Utilization and outline                57.5% (51.5 to 62), core 2,284.3 x          pass
                                       1,523.3 um, die 2,304.5 x 1,546.0 um, 3:2
Spare cells                            1,440 cells in 129 groups, 1.69% of cell    fail
                                       area; 18 logic cells beyond 150 um of a
                                       group (at 2,248, 1,533 um, the clock
                                       corner); 2 groups with a cell over 50 um
                                       from their centre (worst 123.9 um)
Decap                                  at least 70% of empty sites                 pass
Scan shift, 8 chains, final netlist    1,936 cycles, every chain 934 to 936 long   pass
Four-state reset check, final netlist  9 output ports known in each of 600 cycles  pass
=====================================  ==========================================  =======

The clock report reads the same extraction as the sign-off, which gave five clock trunk nets only partial
parasitics (run signoff-1), so its latencies leave those nets' wires out and are optimistic by an amount not yet
known. The spare miss comes from cells that repair and the tree put in the north-east corner after the groups were
placed; the farthest distance prints as "unbounded", which the script's report should give as a number.
