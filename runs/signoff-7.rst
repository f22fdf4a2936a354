signoff-7: whole sign-off run on the closing-3 layout
=====================================================

``signoff run signoff/noddy_clu.toml --record -j 6`` (signoff 1.6d) at commit 8434a4b's configuration, on the final
database, netlist and filled GDS of closing-3, started at 04:45 and ended at about 06:25 (drc the last, 5,949 s from
the start). The pending list it read was the committed one of signoff-6.

Verdict::

  SIGNOFF FAIL noddy_clu (not signed off): 26 passed; failed: slack; open: drc, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

The slack check failed on the pending list alone: setup is met in every mode and corner, and the tool reports the
two setup rows as stale (excerpt)::

  FAIL  slack        60 of 62 items passed, 849 s
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
          noddy_clu:slack:setup/func/slow_1p08V_125C: remove the row
        fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row
          noddy_clu:slack:setup/bist/slow_1p08V_125C: remove the row
  OPEN  electrical   22 of 28 items passed, 840 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank8.u_macro/A_ADDR[4] 0.6227 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank5.u_macro/A_DOUT[18] 64.54 fF (at most 64)
        (the same two pins in bist and shift)
  OPEN  drc          3 of 4 items passed, 5949 s
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1152.24, 773.01)
  PASS  ir           2 of 2 items passed
        drop/VSS 0.23225 % (at most 1.6); drop/VDD 0.34467 % (at most 1.6), 4.14 mV at clkbuf_0_clock_tap_1_1

The two setup rows are removed. The electrical row now gives these two pins: the memory input's slew was over
0.9 of the macro's own limit only after the reroute and the stage did not read that limit, and the memory output was
under 0.9 of its limit before the reroute (the flow's extraction gives it 64.22 to 64.54 fF after, the same as the
sign-off's). Both causes went into the electrical stage after this run (commits 1f09b29 and b3d8e34).

=================  =========================  =========================  ==================================
Figure             signoff-6 (closing-2)      signoff-7 (closing-3)      Limit
=================  =========================  =========================  ==================================
setup func, BIST   -1.967 / +1.770 / +2.507   +0.114 / +1.761 / +2.478   0 ns at slow / typical / fast
setup shift        +5.468 / +4.840 / +4.491   +5.470 / +4.841 / +4.492   0 ns
hold func, BIST    +0.216 / +0.119 / +0.052   +0.211 / +0.119 / +0.052   0 ns
hold shift         +0.182 / +0.110 / +0.052   +0.184 / +0.112 / +0.052   0 ns
slew misses        23 at slow                 1 at slow                  none
capacitance        32 / 9 / 2                 1 / 0 / 0                  none
power              49.41 mW                   49.41 mW                   (figure)
cell area          1,044,050 um2              1,044,870 um2              (figure)
=================  =========================  =========================  ==================================

Passed: lock, design, size, structure, placement, antenna, equiv, crossings, bench, grid, coverage, parasitics,
corners, macros, constrained, exceptions, clocks, sdc, lvs, routing, power, ir, gatesim (24 of 24), rtl, mutants,
goals. The rtl check notes that 95 of 27,027 compare points rest on 20,000 random cycles rather than a proof, and the
mutants check lists six survivors (runs/mutants-2.rst). The run wrote its figures to runs/signoff.csv (--record).
