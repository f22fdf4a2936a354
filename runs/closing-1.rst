closing-1: the closing run from an empty build folder
=====================================================

A clean clone of the repository at commit 14af4cc (the closure freeze fc28640 with the ECO stage) ran `make final`
with an empty build folder, 8 flow threads and 14 router threads. The machine of the earlier closure runs had been
replaced, so nothing of grt-13, route-antenna or signoff-4 survived and every stage was rebuilt from committed files.
Every figure up to antenna repair equals grt-13's, which ran the same inputs on the other machine, so the flow
repeats exactly.

=============================  ==========  ================================================================
Stage                          Time (s)    Result
=============================  ==========  ================================================================
synthesis                      31          47,629 cells before scan
floorplan, scan, grid          13          utilization 52.5% after scan, 8 chains of 965 or 966 flops
global placement               212         -0.322 ns, hold -0.284 ns; 55 BIST copy registers fenced by name
detailed placement             39          -0.435 ns, TNS -2.9 ns
clock tree                     97          826 branches balanced to 2.304 to 2.631 ns, 80 trunk nets
tree repair                    54          +0.108 ns, hold +0.046 ns
first global route             242         -1.458 ns, overflow 0
fresh global route, repair     149         -0.059 ns, then -0.017 ns, hold +0.050 ns, overflow 0
detailed route                 1,057       0 violations, 259 antenna nets
antenna rounds                 1,123       259, 17, 2 and then 1 net; 554 diodes; 0 violations
=============================  ==========  ================================================================

The net left over the ratio after the antenna rounds is the one in ``5_3_antenna.antenna``.

ECO stage, first attempt
------------------------

The first ECO round read the extracted parasitics of the antenna stage's database and timed every mode:

::

  FLOW 5_4_eco round 1 timed func slow setup -1.930 6 hold 0.003 1 slew 48 cap 53
  FLOW 5_4_eco round 1 timed func fast setup 2.477 0 hold -0.001 26 slew 0 cap 9
  FLOW 5_4_eco round 1 timed shift fast setup 4.500 0 hold -0.049 70 slew 0 cap 5
  FLOW 5_4_eco round 1 timed bist slow setup -1.694 3 hold 0.200 0 slew 22 cap 48

Repair added 92 cells in the functional mode and 39 in shift mode, with estimated slack of -0.004 ns (func, slow)
and +0.004 ns (BIST, slow) and hold met at every corner. The reroute of the 836 touched nets, the 80 clock trunk nets
among them, ended with no router violation but 25 antenna nets, against 1 at the stage's input. The second round
measured the rerouted database at -0.222 ns on 11 endpoints (func, slow), the worst
``u_parser.port_count_q[1]`` into the enables of the clock-gate copies ``u_parser.u_entry_gate.u_gate_copy2`` to
``copy6``, and its repair then stopped with RSZ-0074 (no global route to a pin of net ``_37566_``), since the nets
routed anew in the first round carry no global-route guides of their own in the stored database.

Two causes, two changes (commit e6223fc): the ECO's route step now repairs antennas after each reroute, as the
antenna stage does (diodes with the dont_touch nets freed for the repair alone, decap and fill back, trunk nets
rerouted whole, up to three rounds), and the stage runs one round of repair and a second round that only measures.
Hold and setup left after that round are written down by the stage and judged by the sign-off run.

ECO stage, second attempt
-------------------------

With those changes (commit e6223fc) the stage ran from the same antenna-stage database in 2,009 s. The first round
repaired the same cells, and the reroute's 25 antenna nets went to 5 after one antenna round and to none after the
next, with no router violation. The second round measured:

::

  round 2 antenna nets 0
  round 2 func slow setup -0.207 (13 under margin) hold 0.199 (0) slew 8 cap 24
  round 2 func fast setup 2.483 (0 under margin) hold 0.052 (0) slew 0 cap 4
  round 2 shift fast setup 4.500 (0 under margin) hold 0.023 (22) slew 0 cap 4
  round 2 bist slow setup -0.207 (12 under margin) hold 0.199 (0) slew 8 cap 24

Hold is met in every mode at every corner on the stage's extraction (22 shift endpoints lie under the 0.05 ns
margin but above zero). Setup at the slow corner misses by 0.207 ns on 13 endpoints in the functional mode and 12 in
the BIST mode, and 8 slew and 24 capacitance misses stay at the slow corner. The finish and GDS stages then ran (95 s
for the GDS with fill).

=========================================  ==================  ==================
Figure (flow's extraction, slow corner)    before the ECO      after one round
=========================================  ==================  ==================
setup, functional mode                     -1.930 ns on 6      -0.207 ns on 13
setup, BIST mode                           -1.694 ns on 3      -0.207 ns on 12
hold, fast corner, func / shift            -0.001 / -0.049 ns  +0.052 / +0.023 ns
antenna nets                               1                   0
router violations                          0                   0
=========================================  ==================  ==================

Own checks on the final layout
------------------------------

``make own-checks`` on the final database (commit e6223fc for the flow; ``scripts/clock_report.tcl`` as changed
after this run, since the one-corner session stopped in design_settings with STA-0107):

::

  slow  min latency 2.266 ns  u_mbist.bank_data_q[22]/CLK   max latency 2.851 ns  u_bank5.u_macro/A_CLK   skew 0.585 ns
  fast  min latency 0.972 ns  u_mbist.bank_data_q[22]/CLK   max latency 1.335 ns  u_bank5.u_macro/A_CLK   skew 0.363 ns
  FAIL every group within 50 um of its centre (worst 86.2 um, 1 groups over)
  ok   every logic cell within 150 um of a group (0 beyond)
  passed decap checks
  passed floorplan and scan checks
  SCAN PASS 8 chains, 1996 cycles
  XCHECK PASS 9 output ports known in each of 600 cycles after reset

Insertion delay and skew pass the limits (3.0 ns, 0.6 ns) at both corners, but not the closure's own aim of 0.5 ns
of skew and 2.8 ns of insertion at the slow corner. Every logic cell now lies within 150 um of a spare group, and the
clock-corner miss of own-scripts-4 is gone; one group is spread 86.2 um from its centre, against 50 um, which the
check fails and which is not yet traced.

Sign-off run signoff-5, first part
----------------------------------

`signoff run signoff/noddy_clu.toml --record -j 8` started on the final layout at 17:00. The checks that had ended
when this record was written (17:14):

::

  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  bench        16 of 16 items passed
  FAIL  structure    6 of 7 items passed
  FAIL  antenna      1 of 2 items passed
  PASS  placement    3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    9 of 9 items passed
  PASS  grid         7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   16 of 28 items passed
  PASS  corners      15 of 15 items passed
  FAIL  slack        58 of 63 items passed
  PASS  coverage     3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  FAIL  clocks       15 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          30 of 30 items passed
  PASS  power        4 of 4 items passed
  PASS  macros       15 of 15 items passed

Worst slack read from the check's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======================  ======================  ======================
Mode   slow setup / hold (ns)  typ setup / hold (ns)   fast setup / hold (ns)
=====  ======================  ======================  ======================
func   -0.207 / +0.790         +3.948 / +0.484         +5.751 / +0.318
bist   -0.207 / +0.790         +3.948 / +0.484         +5.751 / +0.318
shift  +32.122 / +0.173        +35.354 / +0.102        +37.214 / +0.023
=====  ======================  ======================  ======================

The five failing setup paths at the slow corner are those the ECO's second round measured:
``u_parser.port_count_q[1]`` into the enables of three copies of the parser's entry clock gate (-0.207, -0.187 and
-0.184 ns), ``u_line_buffer.fetch_bank_q[0]`` to ``below_intensity_q[1]`` (-0.148 ns) and
``u_line_buffer.row_pending_q`` into bank 0 (-0.106 ns). Against signoff-3 (-2.706 ns functional, -50.8 ns BIST,
-0.124 ns hold) both structural misses and the hold miss are gone. The items of the structure, antenna, clocks and
electrical checks that fail are read from the run's report once it ends.



Sign-off run signoff-5, end, and the runs after it
--------------------------------------------------

The run ended at 17:41 with ``SIGNOFF FAIL noddy_clu (not signed off): 21 passed; failed: rtl, structure, antenna,
slack, clocks; open: drc, electrical``. LVS (12 of 12), routing (6 of 6), gatesim (24 of 24), ir (2 of 2), mutants,
goals (3 of 3, die area and throughput among them) and power passed. rtl, antenna and clocks failed only on stale
pending rows (``nothing fails under the pending row``), as did the hold and shift-setup rows of slack. structure
failed on the unread-input allowance of three reserved input bits, which the parser's port entries store and which
are kept now that synthesis keeps every flop. drc failed on 3.1 Offgrid only, 16,055 fill shapes on Metal1 to Metal4
whose clipped edges lay on the 1 nm grid, with density passing on every layer.

After the pending rows were rewritten, the allowance removed and the fill rounded to 5 nm (commits 7766a4b and
fd52cfd), ``signoff run --only structure,rtl,antenna`` gave 6 of 6, 7 of 7 and 1 of 1 (the rtl check now passes on
the final netlist), and ``--only drc`` on the new GDS (run drc-6) gave 3 of 4 items, the fourth being the drc
pending row, which nothing fails under and which is now removed. These are runs of parts, not a whole run: a whole
``make signoff`` on the committed state has not been made.

What fails on the closing layout: setup at the slow corner, -0.207 ns in the functional and BIST modes; slew on 8
pins and capacitance on 24 outputs; the spare group spread. Each is a row in ``signoff/pending``.
