bist-final-1: memory BIST with the PDK's macro models on the final netlist
=========================================================================

``make bist-final`` ran in the clean clone of run closing-1 on its final netlist (``6_final.v``, flow of commit
e6223fc, scripts of commit 4fce92f), one process, while the sign-off run signoff-5 loaded the machine. It
runs the bench's ``test=mbist`` and ``test=mbist_fault`` in Icarus with the PDK's own Verilog models of the three
SRAM macros in place of the bench's models, and reads each macro's flag through the test access port:

::

  BIST_STAT at 158963.0 ns, done 1, fail flag of each macro: u_bank0 0, u_bank1 0, u_bank2 0, u_bank3 0, u_bank4 0,
    u_bank5 0, u_bank6 0, u_bank7 0, u_bank8 0, u_bank9 0, u_flag0 0, u_flag1 0, u_flag2 0, u_mask 0, u_parent 0
  BIST mbist          pass    827 s  3 readouts as due
  memory fault in noddy_clu_tb.dut.u_bank6.u_macro: port a word 45 bit 17 reads 0
  memory fault in noddy_clu_tb.dut.u_flag1.u_macro: port a word 165 bit 9 reads 1
  memory fault in noddy_clu_tb.dut.u_flag2.u_macro: port b word 20 bit 3 reads 0
  memory fault in noddy_clu_tb.dut.u_mask.u_macro: port a word 300 bit 30 reads 1
  memory fault in noddy_clu_tb.dut.u_parent.u_macro: port b word 511 bit 0 reads 0
  BIST_STAT at 93360.4 ns, done 1, fail flag of each macro: u_bank0 0, u_bank1 0, u_bank2 0, u_bank3 0, u_bank4 0,
    u_bank5 0, u_bank6 1, u_bank7 0, u_bank8 0, u_bank9 0, u_flag0 0, u_flag1 1, u_flag2 1, u_mask 1, u_parent 1
  BIST mbist_fault    pass    173 s  3 readouts as due
  BIST PASS on all 15 macros, and the faults planted in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their
    own macros (835 s)

All 15 macros pass with the PDK's models, and a fault planted in each of the three macro kinds (bank 6, a 64x64
single-port memory; flag memories 1 and 2, 256x16 two-port; the mask memory and the parent table, 512x32 two-port) is
reported by the flag of the macro that holds it, and by no other. The sign-off's gate-level runs of the same two
tests on the final netlist, with the project's own macro models, pass in signoff-5 (gatesim, 24 of 24 items).

Not checked here: the PDK models' timing checks and clock-to-output delays, which Icarus does not evaluate, so the
BIST's timing rests on static timing in the bist mode; only the default tck phase ran (``make bench`` adds four
more on the RTL); the PDK models have no fault input, so the planted faults are laid over their read data by the
project's port module.

The earlier runs on the scan-inserted netlist follow.

``scripts/bist_final.sh`` runs the bench's ``test=mbist`` and ``test=mbist_fault`` on a gate-level netlist in
Icarus, with the PDK's own Verilog models of the three SRAM macros in place of the bench's models. Each PDK model is
compiled unchanged under the prefix ``pdk_`` and wrapped under the macro's name by ``scripts/bist_final_macros.sv``,
so the netlist's instances bind to it. The final netlist was not written yet, so the script was run on a copy of the
closing run's scan-inserted database (``2_2_scan.odb``) and on its synthesized netlist (``1_synth.v``), with the
repository at commit e6223fc and the scripts uncommitted. Both runs of a check go side by side, one process each.

==================================  ===============================  ==========================  ===========
Netlist                             Command                          Result                      Wall time
==================================  ===============================  ==========================  ===========
``2_2_scan.odb``                    ``bist_final.sh`` (as received)  PASS, 2 of 2 runs           243 s
``2_2_scan.odb``                    ``make bist-final``              PASS, 15 of 15 flags clear  226 s
``2_2_scan.odb``                    ``make bist-final-selftest``     PASS, mbist fails on flags  208 s
``1_synth.v``                       ``bist_final.sh``                PASS                        235 s
``2_2_scan.odb``, final scripts     ``bist_final.sh``                PASS                        276 s
``2_2_scan.odb``, final scripts     ``bist_final.sh ... selftest``   PASS                        282 s
``2_2_scan.odb``, broken 1P model   ``bist_final.sh``                FAIL, banks flagged         239 s
==================================  ===============================  ==========================  ===========

Each run took 3 to 6 s to write and compile the netlist, about 220 to 270 s for ``test=mbist`` (three BIST runs and
four traffic cases at gate level) and about 40 s for ``test=mbist_fault``. The last two runs with the final scripts
were made while other work loaded the machine.

Lines from the final check run::

  BIST not checked: timing checks and clock-to-output delays of the PDK models, which Icarus does not evaluate
  BIST the PDK models have no fault input, so planted read faults are laid over their read data (bist_final_port)
  BIST compiled in 5 s
    BIST_STAT at 158963.0 ns, done 1, fail flag of each macro: u_bank0 0, u_bank1 0, u_bank2 0, u_bank3 0, u_bank4 0, u_bank5 0, u_bank6 0, u_bank7 0, u_bank8 0, u_bank9 0, u_flag0 0, u_flag1 0, u_flag2 0, u_mask 0, u_parent 0
    BIST_STAT at 547255.0 ns, done 1, fail flag of each macro: u_bank0 0, ... u_parent 0
    BIST_STAT at 694897.5 ns, done 1, fail flag of each macro: u_bank0 0, ... u_parent 0
  BIST mbist          pass    271 s  3 readouts as due
    memory fault in noddy_clu_tb.dut.u_bank6.u_macro: port a word 45 bit 17 reads 0
    memory fault in noddy_clu_tb.dut.u_flag1.u_macro: port a word 165 bit 9 reads 1
    memory fault in noddy_clu_tb.dut.u_flag2.u_macro: port b word 20 bit 3 reads 0
    memory fault in noddy_clu_tb.dut.u_mask.u_macro: port a word 300 bit 30 reads 1
    memory fault in noddy_clu_tb.dut.u_parent.u_macro: port b word 511 bit 0 reads 0
    BIST fail flags due 111100001000000
    BIST_STAT at 93360.4 ns, done 1, fail flag of each macro: u_bank0 0, u_bank1 0, u_bank2 0, u_bank3 0, u_bank4 0, u_bank5 0, u_bank6 1, u_bank7 0, u_bank8 0, u_bank9 0, u_flag0 0, u_flag1 1, u_flag2 1, u_mask 1, u_parent 1
    BIST_STAT at 260299.2 ns, done 1, fail flag of each macro: u_bank0 0, ... u_parent 0
    BIST_STAT at 427234.6 ns, done 1, fail flag of each macro: u_bank0 0, ... u_parent 0
  BIST mbist_fault    pass     42 s  3 readouts as due
  BIST PASS on all 15 macros, and the faults planted in u_bank6 u_flag1 u_flag2 u_mask u_parent flagged by their own macros (276 s)

and from the selftest::

    BIST_STAT at 158963.0 ns, done 1, fail flag of each macro: u_bank0 0, ... u_bank6 1, ... u_flag1 1, u_flag2 1, u_mask 1, u_parent 1
  BIST mbist_planted  fails   276 s  BENCH FAIL 3 errors on the planted flags only, as it must
  BIST PASS selftest: test=mbist failed on the flags of u_bank6 u_flag1 u_flag2 u_mask u_parent, as it must (282 s)

The flags are read through the test access port. A second top (``scripts/bist_final_status.sv``) prints every
16-bit BIST_STAT scan whose word differs from the one before, and the script names the 15 macros from it. The
planted faults cover the three macro kinds: bank 6 (64x64 single-port), flag memories 1 and 2 (256x16 two-port) and
the mask memory and parent table (512x32 two-port).

Cause and fix
-------------

The scripts as received already passed on the scan-inserted netlist. Their record printed each distinct flag word
only once, so two of the three readouts of each run were dropped, and it did not check that the readouts held the
flags due. The selftest accepted any failure of ``test=mbist``, including one from traffic or a stopped run, and
nothing in the output said what the PDK models leave unchecked in Icarus.

The script now prints every readout with done set and requires exactly the flags due: none in ``test=mbist``, the
planted set in the first readout of ``test=mbist_fault`` and none after the faults are switched off. The selftest
passes only when the bench fails with no error other than ``BIST fail flags 111100001000000 where 000000000000000 was due``
and every readout shows the planted set. The script also checks that its Icarus copy of the package
``clu_memory_watch`` declares every name of the bench's own package, and that the bench copy keeps its line count
besides the 16 rewritten lines. Each run ends with one ``BIST PASS`` or ``BIST FAIL`` line.

The bench's macro models now name the package by qualified names. The same form was tried in
``scripts/bist_final_port.sv`` and Icarus 13 rejected it (``syntax error``, ``Malformed statement``), because it
cannot call a package function by its qualified name as a statement. The port keeps the import in its header. The
sign-off's mutant step does not read ``scripts/``, so the reason for the bench's change does not apply there.

=====================================  ==============================  =================================
Item                                   Before                          After
=====================================  ==============================  =================================
Readouts named per run                 distinct words only             every readout with done set
Readouts checked by the script         no                              flags due, 15 macros
Selftest failure accepted              any                             planted flags only
What Icarus leaves out of the models   not said                        printed with every result
Package copy against the bench's       not checked                     names checked
=====================================  ==============================  =================================

To show that the BIST reads the PDK models' storage, a scratch copy of the kit with bit 0 of every write forced to 0
in the single-port core model was given as ``PDK_ROOT``. Every bank was flagged and the check failed::

  BIST mbist          FAIL    236 s  BENCH FAIL no transfer on any port for 20000 cycles
    readouts with done set: 000001111111111 000001111111111 000001111111111, due: 000000000000000 000000000000000 000000000000000
  BIST mbist_fault    FAIL     41 s  BENCH FAIL 3 errors
  BIST FAIL 2 of 2 runs on .../broken/netlist.v with the PDK's macro models, see .../broken (239 s)

Not checked
-----------

- The final netlist, which did not exist yet. The scan-inserted netlist has no clock tree, hold buffers or ECO
  cells, so the run on the final netlist is still open.
- Timing of the macros. Icarus evaluates neither the ``$setuphold`` and ``$width`` checks nor the 1.0 ns
  clock-to-output delay of the PDK models. Their delayed inputs become copies of the pins (verified on a single
  macro), so these runs check function only, with 100 ps on every register output to order the zero-delay edges.
  At-speed BIST timing rests on the bist mode of static timing analysis.
- Faults inside the PDK models, which have no fault input. The planted faults are read faults laid over each
  port's read data in ``scripts/bist_final_port.sv``.
- ``test=mbist`` at the four further ``tck`` phase offsets that ``make bench`` runs. Only the default phase ran here.
