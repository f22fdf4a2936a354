grt-13 and grt-14: the closure netlist at global route, M0 at the southwest corner or beside P0
===============================================================================================

Both runs start from an empty build folder at commit 6bb46d7 (the closure freeze fc28640, every flop kept in
synthesis, the sign-off's parasitics in the flow's estimates), in two clean clones side by side: grt-13 with the
floorplan as committed, 8 threads, and grt-14 with the mask memory M0 moved beside the parent table P0 at the east end
of the south band and the output pins under the bank array's east end, 4 threads (an uncommitted change of
flow/floorplan.tcl, flow/pins.tcl and the floorplan check's pin rule). The trial asked whether M0 nearer the lanes
that write it and the linker that reads it would help the mask read into the linker (-0.147 ns at grt-12).

========================================  ==================  ==================
Figure                                    grt-13 (M0 west)    grt-14 (M0 east)
========================================  ==================  ==================
detailed placement, setup / hold (ns)     -0.435 / -0.273     -0.076 / -0.300
after the tree and repair (ns)            +0.108 / +0.046     +0.057 / +0.048
clock branches after balancing (ns)       2.304 to 2.631      2.227 to 2.589
first global-route stage, setup (ns)      -1.458              -2.947
fresh route, setup / hold (ns)            -0.059 / -0.057     -0.587 / -0.326
after the second repair, setup (ns)       -0.017 (TNS -0.0)   -0.582 (TNS -3.5)
after the second repair, hold (ns)        +0.050              +0.012
overflow, both routes                     0                   0
cells, utilization                        61,531, 57.9%       61,740, 58.0%
========================================  ==================  ==================

grt-13's one remaining path is the mask read, ``u_mask.u_macro`` to ``u_linker.g_mask[0].word[14]``, at -0.017 ns;
the point word's paths, -2.706 ns in signoff-3, are met, and so are the BIST copies' nets in the functional mode.
grt-14 is worse everywhere that counts: its worst paths are the line buffer's own (``fetch_bank_q[0]`` to
``below_intensity_q[0]``, -0.582 ns) and bank 1's read into its pair's point word (-0.372 ns), since the parser,
moved into the band's west part under the array, crowds the line buffer's east side (runs/floorplan-grt-14.png). M0
stays at the southwest corner, and grt-13 goes on to detailed routing. Congestion pictures: runs/grt-13.png and
runs/grt-14.png (macros dark, gcells at 90% of capacity light, overflow red; there is none).

Placed setup reads worse here than in place-11 (+0.234 ns) because the flow's estimates now
carry the kit's cut resistance and 12% more capacitance at the slow corner; the worst placed path, the BIST start
synchronizer into the linker's list count (-0.435 ns), is repaired before the tree.
