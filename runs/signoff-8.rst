signoff-8: whole sign-off run on the layout of run electrical-2
===============================================================

``signoff run signoff/noddy_clu.toml -D results=... --out ... --record -j 8`` (signoff 1.6d) at commit e4ea7a2's
configuration, on the final database, netlist and filled GDS that electrical-2 made by hand in a build folder of its
own (runs/electrical-2.rst), started at about 07:15. The pending list it read holds the TopMetal2 density row alone.

Verdict::

  SIGNOFF OPEN noddy_clu (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults,
  record

Excerpt::

  PASS  electrical   28 of 28 items passed
  PASS  slack        60 of 60 items passed
  PASS  lvs          12 of 12 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
        drop/VSS 0.23217 % (at most 1.6); drop/VDD 0.34625 % (at most 1.6), 4.15 mV at clkbuf_0_clock_tap_1_1
  OPEN  drc          3 of 4 items passed, 4110 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1152.24, 773.01)

The one open item is the TopMetal2 density row of the pending list, a limit that misstates the customer's
requirements (Floorplan: TopMetal2 is the chip's). Every other check passed: lock, design, size, bench, structure,
antenna, crossings, coverage, equiv, placement, grid, parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc, macros, gatesim (24 of 24), power, lvs, routing, ir, rtl, mutants and goals. The run wrote its
figures to runs/signoff.csv (--record). It ended at about 08:20.

This layout was made by hand from committed scripts (runs/electrical-2.rst), not by ``make``; the release run is to
rebuild the same chain from an empty build folder.

=================  =========================  =========================  =========================
Figure             signoff-6 (closing-2)      signoff-7 (closing-3)      signoff-8 (electrical-2)
=================  =========================  =========================  =========================
setup func, BIST   -1.967 / +1.770 / +2.507   +0.114 / +1.761 / +2.478   +0.116 / +1.772 / +2.497
setup shift        +5.468 / +4.840 / +4.491   +5.470 / +4.841 / +4.492   +5.470 / +4.842 / +4.492
hold func, BIST    +0.216 / +0.119 / +0.052   +0.211 / +0.119 / +0.052   +0.217 / +0.119 / +0.052
hold shift         +0.182 / +0.110 / +0.052   +0.184 / +0.112 / +0.052   +0.184 / +0.112 / +0.052
slew misses        23 at slow                 1 at slow                  none
capacitance        32 / 9 / 2                 1 / 0 / 0                  none
IR drop VDD        passed, figure not kept    0.345%                     0.346%, 4.15 mV
=================  =========================  =========================  =========================

Timing in ns at slow / typical / fast, from each run's ``timing/MODE/CORNER/sta.tsv``.
