handoff-1: the integrator's views from the closing layout
=========================================================

``make handoff FLOW_THREADS=4`` and then ``make handoff-selftest FLOW_THREADS=2`` ran in the clean clone of run
closing-1 on its final database (flow of commit e6223fc), while the sign-off run signoff-5 went on beside them. The
views are written to ``build/flow/handoff`` and none is committed.

Each view was read back by its own tool, and each check then failed on a damaged copy of its view:

::

  lef          passed      0 s  CHECK lef build/flow/handoff/noddy_clu.lef: passed
  netlist_pg   passed      9 s  CHECK netlist_pg build/flow/handoff/noddy_clu_pg.v: passed
  spef_slow    passed     10 s  CHECK spef build/flow/handoff/noddy_clu_slow.spef: passed
  sdc_shift    passed     36 s  CHECK sdc build/flow/handoff/noddy_clu_shift.sdc: passed
  handoff checks: 13 of 13 passed

  netlist_pg   caught      8 s  the VDD connections removed: FAIL 186908 supply pins off VDD and VSS
  liberty_fast caught      0 s  the arcs of tdo removed: FAIL no arc from tck to the output tdo
  spef_typ     caught     11 s  the first 500 nets removed: FAIL _40621_/Y drives 1 loads and has no parasitics
  sdc_bist     caught     60 s  the case analysis on scan_mode removed: FAIL figures differ
  handoff selftest: every damaged view failed its check

Both passed 13 of 13, with the slow and fast SPEF scaled as the sign-off scales them (1.12 and 0.88 of the
capacitance). The self-test had last run on route-3's database, before that scaling.

Not checked here: whether the views suit a particular chip-level flow, which only an integration run can show.
TopMetal2 holds fill outside a 100 um band at mid-height, while the LEF shows TopMetal2 free (doc/integration.rst,
Open items). The Liberty models come from the functional mode only.
