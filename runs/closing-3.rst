closing-3: the electrical ECO stage on closing-2's ECO database
===============================================================

``make final`` ran in the working checkout at commit 8434a4b with 8 flow threads and 14 router threads. Every stage
up to and including the ECO stage kept closing-2's database, since their inputs' content had not changed (the
stage hashes say ``inputs unchanged``); the electrical ECO stage ran for the first time in the chain, then the final
database and the filled GDS. The first start of the stage (at commit 301a224) was stopped in its first session,
before any change, to add the near-miss share described below.

What the stage does (flow/electrical.tcl, flow/electrical_session.tcl): it extracts the ECO stage's database at
three corners, lists in every mode the drivers whose load or slew is over 0.9 of its limit and the drivers on the
failing setup paths at slow whose slew exceeds 1 ns, sizes each up when a larger size of the same cell holds the
load with a quarter to spare, else buffers it at the driver, routes the touched nets with the ECO stage's route step
and measures every mode on a new extraction. The share of 0.9 comes from the hand run electrical-1, whose reroute
left three capacitance misses at 1.01 to 1.07 times the limit, none of them listed before it.

Excerpt of ``logs/electrical.log``::

  FLOW electrical: capacitance limits at 0.9 of the Liberty's on 49 masters, slew limit 2.2567 ns
  FLOW electrical func: 90 drivers with a slew or capacitance miss
  FLOW electrical shift: 86 drivers with a slew or capacitance miss
  FLOW electrical bist: 90 drivers with a slew or capacitance miss
  FLOW electrical applied: 90 drivers, 55 resized, 35 buffered, 0 left, 463 nets to route again
  FLOW 5_4_eco round e1 routed: violations 0 antenna nets 12
  FLOW 5_4_eco round e1 antenna round 1: violations 0 antenna nets 2
  FLOW 5_4_eco round e1 antenna round 2: violations 0 antenna nets 0

The stage's own measurement (``reports/5_5_electrical.summary``)::

  after func slow setup 0.114 (0 under margin) hold 0.211 (0) slew 1 cap 0
  after func fast setup 2.478 (0 under margin) hold 0.052 (0) slew 0 cap 0
  after shift slow setup 5.469 (0 under margin) hold 0.183 (0) slew 1 cap 0
  after bist slow setup 0.114 (0 under margin) hold 0.211 (0) slew 1 cap 0
  minutes 87

The stage took 87 minutes (the release run's detailed router shared the machine with it), finish 54 s and the GDS
with fill 166 s.

The sign-off run signoff-7 judged the layout (runs/signoff-7.rst): setup is met in every mode and corner (+0.114 ns
at slow in func and BIST, from -1.967 ns on closing-2), hold is met, and one slew and one capacitance miss are left
at slow in every mode, both on memory pins:

=====================================  ==========================================  ========================
Pin                                    Earlier figure                              signoff-7
=====================================  ==========================================  ========================
``u_bank8.u_macro/A_ADDR[4]`` slew     0.5947 ns on electrical-1's final layout    0.6227 ns, limit 0.5952
``u_bank5.u_macro/A_DOUT[18]`` load    under 57.6 fF, not listed by the search     64.54 fF, limit 64
=====================================  ==========================================  ========================

The design's slew limit, tightened to 0.9 for the stage's search, does not reach a memory input, whose own limit
(0.5952 ns) is lower and which OpenSTA takes from the Liberty alone, and the output net was moved over its limit by
the reroute of its neighbours. The stage now reads each memory input against 0.9 of its own limit (commit 1f09b29)
and makes a second round of changes after the reroute (commit b3d8e34). The flow's own count of capacitance misses
gave 0 here while its extraction gives the net 64.22 to 64.54 fF, since OpenSTA's check reads the delay calculator's
load; that count is marked as short in the stage.

``make own-checks`` on the final layout: every check passes. Clock insertion at slow 2.265 to 2.805 ns, skew 0.539 ns;
at fast 0.973 to 1.302 ns, skew 0.329 ns (limits 3.0 and 0.6 ns, so the issue's aim of 2.8 ns at slow is missed by
5 ps); spares 1,460 cells in 146 groups, 1.76% of cell area, farthest logic cell 136.9 um, worst spread 35.3 um;
decap in 94.0% of empty sites; floorplan and scan checks pass; scan shift through 8 chains in 1,996 cycles; the
four-state check finds the 9 output ports known in each of 600 cycles after reset. Layer densities
(scripts/density.py): Activ 40.48%, GatPoly 24.31%, Metal1 42.15%, Metal2 39.07%, Metal3 40.57%, Metal4 51.58%,
Metal5 56.13%, TopMetal1 51.60%, TopMetal2 0.00%.

The memory BIST with the PDK's own macro models in Icarus (``make bist-final``, run bist-final-2) passes on this
layout's netlist: every one of the 15 macros reads a clear fail flag through the test access port under test=mbist,
and under test=mbist_fault the faults planted in u_bank6, u_flag1, u_flag2, u_mask and u_parent are flagged by
their own macros and no other (893 s).

Hand-off views (handoff-3): ``make handoff`` read back 14 of 14 views of this layout, and the ``clk`` to
``m_axis_pt_tvalid`` arc of each corner's port model lies within 1.0% of the full path (slow 4.954 against 4.906 ns
rising); ``make handoff-selftest`` caught 16 of 16 damaged views.
