signoff-6: whole sign-off run on the closing-2 layout
=====================================================

``signoff run signoff/noddy_clu.toml --record -j 8`` (signoff 1.6d) at commit 28b97bd's configuration, on the final
database, netlist and filled GDS of closing-2, started at 00:37 and ended at about 01:58 (drc with the extra rules
was the last, 4,742 s). The pending list it read was the one committed before the run (signoff-5's texts); every
failing item was on it.

Verdict::

  SIGNOFF OPEN noddy_clu (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

Open items, as the run printed them (excerpt):

::

  OPEN  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -1.967 ns (at least 0), u_line_buffer.fetch_bank_q[0]/Q to
        u_line_buffer.below_intensity_q[4]/D; 3 of 17245 endpoints miss, by 2.205 ns in all
        fail setup/bist/slow_1p08V_125C: -1.967 ns, the same path; 3 of 17355 endpoints miss
  OPEN  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 23 pins over; worst _80161_/A2 2.921 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 32 pins over; worst place18455/X 397.3 fF (at most 300)
        fail capacitance/func/typ_1p20V_25C: 9 pins over; worst place18455/X 357.9 fF (at most 300)
  OPEN  drc          3 of 4 items passed
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Passed: lock, design, size, bench, structure, placement, antenna, crossings, coverage, equiv, parasitics, corners,
grid, constrained, clocks, exceptions, sdc, power, routing, gatesim, ir, lvs, mutants, rtl, macros, goals. Timing per
mode and corner (from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``): setup func and BIST -1.967, +1.770, +2.507
ns and shift +5.468, +4.840, +4.491 ns at slow, typical and fast; hold func and BIST +0.216, +0.119, +0.052 ns and
shift +0.182, +0.110, +0.052 ns. The run wrote its figures to runs/signoff.csv (--record). The checklist table of
doc/integration.rst is generated from its report.json with scripts/checklist.py.
