Noddy-CLU integration
=====================

``noddy_clu`` is delivered as one flat hard block on IHP SG13G2: a filled layout with the kit's cell and SRAM
layouts merged in, a LEF abstract, the final netlist, Liberty timing models, parasitics and constraints by mode. Its
function, ports and registers are given in the Noddy-CLU specification and the Noddy-CLU interface document. The
README states whether the block is signed off and gives the measured figures with their runs.

The block
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze. The core is 4,759 sites of 0.48 um by 403 rows of 3.78 um, which is
2,284.32 x 1,523.34 um. The die adds 21 sites (10.08 um) on the west and east and 3 rows (11.34 um) on the south and
north, so the block is 2,304.48 x 1,546.02 um (3,562,772 um2) with its origin at the southwest corner. Mid-height is
y = 773.01 um.

Layers
~~~~~~

==============  ======================================================================================================
Layer           Use in the block
==============  ======================================================================================================
Metal1          cell wiring and standard-cell rails of 0.44 um
Metal2, Metal3  signal routing and the signal pins (Metal2 on the north and south edges, Metal3 on the west edge)
Metal4          signal routing and the SRAM supply pins
Metal5          signal routing, horizontal supply straps of 2 um in VDD and VSS pairs every 45.36 um (12 rows), and
                2 um stripes on a 16 um pitch across every SRAM
TopMetal1       vertical supply straps of 10 um over the core height, VDD and VSS 4 um apart, a pair every 76.815 um.
                These straps are the supply pins
TopMetal2       floating filler only (the filler datatype), outside the strap pair's corridor and 3 um inside the
                outline. TopMetal2 is the chip's (customer's requirements, Floorplan)
==============  ======================================================================================================

Signals are routed on Metal2 to Metal5 only. Every metal from Metal1 to TopMetal1 also carries density fill in the
GDS, kept half a fill spacing inside the outline, so chip-level fill beside the block must keep the other half.

Every TopMetal2 shape of the block is floating filler: the kit's 5 x 10 um filler pattern at 3 um space (with 5 um
squares in what it leaves), on the filler datatype only, over the macros too, outside the strap pair's corridor
(Supply) and at least 3 um inside the outline, the filler's clearance to drawn TopMetal2, so that chip wiring at
minimum spacing outside the edge stays legal. It gives TopMetal2 a global density between the kit's 25% and 70% on the
block alone. The chip removes the filler wherever it routes TopMetal2 over the block, and redraws its own fill there
within the kit's bounds. No signed figure but the TopMetal2 density depends on the filler: it carries no net, and the
sign-off's extraction reads the database, not the fill.

Pins
~~~~

Every pin lies on the die edge. ``place_pins`` spreads each group inside the span below with at least 2 um between
pins, and the LEF gives each pin's exact shape. The east edge has no pins.

=====  ======  ==================================================================  ======================
Edge   Layer   Ports                                                               Span (um)
=====  ======  ==================================================================  ======================
west   Metal3  ``s_axis_*`` (69 pins)                                              y 819.39 to 1,526.02
south  Metal2  ``m_axis_pt_*`` and ``m_axis_rec_*`` (102 pins)                     x 880.49 to 1,593.48
north  Metal2  ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,        x 984.48 to 1,774.40
               ``scan_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]`` (23 pins)
north  Metal2  ``clk`` and ``rst_n``, at the northeast corner                      x 2,244.48 to 2,284.48
=====  ======  ==================================================================  ======================

The spans follow the floorplan. The input span runs from 53% of the die height to 20 um below the top, beside the
parser. The output span lies between the mask memory and the parent table on the south edge, 15 um clear of each. The
test span runs from 20 um east of the bank array to 100 um west of the flag memories, over the test access port. The
reserved input bits ``s_axis_tdata[54]``, ``[55]`` and ``[61]`` are stored with the input word but no logic uses
them.

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on the TopMetal1 straps only. The chip's TopMetal2 strap pair crosses the block from east
to west about mid-height, as two straps 10 um wide at two heights, VDD below and VSS above, 5 um apart (the kit's
wide-line spacing), and drops five taps per rail through TopVia2 onto the TopMetal1 straps of its own net, at these
points on each strap's centre line:

=========  ====================================================  ========================  =================================
Rail       Tap x (um)                                            Strap (um)                Position
=========  ====================================================  ========================  =================================
VDD        230.448, 691.344, 1,152.240, 1,613.136, 2,074.032     y 760.510 to 770.510,     W/10, 3W/10, 5W/10, 7W/10, 9W/10
                                                                 centre line 765.510
VSS        244.448, 705.344, 1,166.240, 1,627.136, 2,088.032     y 775.510 to 785.510,     14 um east of each VDD tap
                                                                 centre line 780.510
=========  ====================================================  ========================  =================================

The corridor is the band across the full width from y = 757.510 to 788.510 um: both straps, the 5 um between them
and the filler's 3 um clearance to drawn TopMetal2 on either side. The block draws nothing in it on TopMetal2, so
the strap pair lands without any edit of the block. A VDD TopMetal1 strap is centred on each VDD tap and a VSS strap
lies beside it under the VSS tap; the grid stage stops unless every tap lies on TopMetal1 of its own net and on none
of the other's. These ten points are the only feed points of the block's IR analysis, so the block's figure is
its drop below them. The block's limit is 2% per rail at 1.25 times
the dense-scene power, which is 1.6% at the dense-scene power itself. The chip's drop down to the taps adds to the block's drop, so the chip
must budget its own share of the chip-level limit above these points.

Keep-outs
~~~~~~~~~

The LEF obstructs Metal1 to TopMetal1 over the whole outline, less each pin shape grown by its layer's spacing. The
chip therefore routes nothing across the block below TopMetal2, and it reaches the signal pins from outside the edge
and the straps only from above. The LEF has no TopMetal2 obstruction, and the GDS holds only floating filler on
TopMetal2 (Layers), so the chip's strap pair lands in the corridor as it is, and other chip wiring may cross the block
on TopMetal2 anywhere once the chip has removed the filler under it.

Views
-----

``make handoff`` writes the views from the final database that ``make gds`` leaves in ``build/flow/results``
(``6_final.odb``, ``6_final.v``, ``6_final_pg.v`` and the filled ``6_final.gds``), so ``make gds`` must have run
first. The views go to ``build/flow/handoff/``, which is never committed. The target then reads each view back with
its own tool and holds it to ``noddy_clu.manifest``, which the same session writes from the database: the die, every
pin with its edge, layer and shape, the supply straps, the unconnected ports and the instance and macro counts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Read-back check
   * - ``noddy_clu.gds``
     - the filled layout, with the kit's full SRAM and cell layouts
     - ``gds`` (KLayout): one top cell on the die outline, nothing outside it, wiring on Metal1 to TopMetal1, fill on
       every metal up to TopMetal1, on TopMetal2 filler only, none in the strap pair's corridor or within 3 um of the
       outline, no empty SRAM cell, a label on every pin
   * - ``noddy_clu.lef``
     - abstract of class ``BLOCK``: signal pins, ``VDD`` and ``VSS`` as TopMetal1 straps, obstructions as above
     - ``lef`` (OpenROAD): size, class, every pin's layer, shape and edge, supply pins on TopMetal1 only, every layer
       but TopMetal2 covered by obstructions and pins
   * - ``noddy_clu.v``
     - final netlist without supply pins
     - ``netlist`` (OpenROAD): links against the kit's views, instances, SRAMs and ports as in the layout, no supply
   * - ``noddy_clu_pg.v``
     - final netlist with ``VDD`` and ``VSS``
     - ``netlist_pg``: as above, and every supply pin on its net
   * - ``noddy_clu_slow_1p08V_125C.lib``, ``noddy_clu_typ_1p20V_25C.lib``, ``noddy_clu_fast_1p32V_m40C.lib``
     - timing model of the ports from the ``func`` mode, one per corner, each written in a session that holds that
       corner alone (with several corners loaded a fast model can take the slow clock-to-output)
     - ``liberty_slow``, ``_typ``, ``_fast`` (OpenSTA): reads without a warning, links with every port, an arc from its
       clock to every budgeted port but those that the ``func`` constraints hold constant through the netlist
       (``scan_out[5]`` on release-5, whose chain ends on a BIST select copy held at 0), and at its own corner the
       ``clk`` to ``m_axis_pt_tvalid`` arc within 2% of the full path
   * - ``noddy_clu_typ.spef``, ``noddy_clu_slow.spef``, ``noddy_clu_fast.spef``
     - parasitics of one extraction with the kit's rules, at slow and fast with ``C_UNIT`` 1.12 and 0.88 pF
     - ``spef_slow``, ``_typ``, ``_fast`` (OpenSTA): reads without a warning, every driver with a load annotated
   * - ``noddy_clu_func.sdc``, ``noddy_clu_bist.sdc``, ``noddy_clu_shift.sdc``, ``noddy_clu_capture.sdc``
     - the mode's constraints as OpenSTA writes them, each budget against its reference register pin, the mean clock
       arrival per corner as comments
     - ``sdc_func``, ``_bist``, ``_shift``, ``_capture`` (OpenSTA): sources nothing, reads without a warning, and gives the same
       figures to the digit as the flow's constraints
   * - ``noddy_clu.scandef``
     - the eight scan chains as a DEF ``SCANCHAINS`` section, traced from the final netlist: each chain from
       ``scan_in[N]`` to ``scan_out[N]``, its flops in shift order with the pin that enters (``SCD``) and the one that
       leaves (``Q`` or ``Q_N``); shift with ``scan_mode`` 1 and ``scan_en`` 1, one bit a rising edge of ``tck``
     - ``scandef`` (Python): eight chains between their own ports, every hop a wire of the hand-off netlist through
       buffers, delay cells or inverters only, every scan flop on exactly one chain

``make handoff-check`` repeats the checks, or only those named in ``CHECKS`` (for example ``CHECKS="lef gds"``), and
writes their logs to ``checks/``. ``make handoff-selftest`` damages a copy of each view (cut short, arcs, nets,
connections or constraint lines removed, a TopMetal2 filler square in the strap pair's corridor, another at the
outline's corner and a drawn TopMetal2 square, the slow model under the fast name, two flops of a chain swapped) and passes only if every damaged copy fails its check.

The Liberty models come from the ``func`` mode alone, so the ``bist``, ``shift`` and ``capture`` modes must be timed at chip
level on the netlist with the SPEF and the hand-off SDC. The fast model uses the cells at -40 C and the SRAMs at
-55 C, the kit's only fast SRAM corner. The slow and fast SPEF scale capacitance only, as the sign-off scales its own
extraction, and keep the typical resistance. The flow's own SDC files source a helper of the sign-off command, so the
hand-off SDC files, which stand alone, are the ones to use outside the repository.

Clocks and modes
----------------

==========  =======================  ===========  =====================================================================
Clock       Pin                      Period       Reaches
==========  =======================  ===========  =====================================================================
``clk``     north, northeast corner  8.696 ns     everything but the test access port, through ``clu_clock_mux``
``tck``     north                    40 ns        the test access port, and in scan shift and capture the whole core
==========  =======================  ===========  =====================================================================

The two clocks are asynchronous. Every crossing goes through a two-stage synchronizer or a capture qualified by
one, and is bounded to one ``clk`` period.

===========  =====================================================================  ================================
Mode         Case analysis                                                          Timed at
===========  =====================================================================  ================================
``func``     ``scan_mode`` 0, ``scan_en`` 0, BIST select registers 0                ``clk`` 8.696 ns, ``tck`` 40 ns
``bist``     ``scan_mode`` 0, ``scan_en`` 0, BIST select registers 1                ``clk`` 8.696 ns, ``tck`` 40 ns
``shift``    ``scan_mode`` 1, ``scan_en`` 1                                         every register on ``tck`` at 40 ns
``capture``  ``scan_mode`` 1, ``scan_en`` free, timed as an input                   every register on ``tck`` at 40 ns
===========  =====================================================================  ================================

The BIST select is held on the output pins of ``u_mbist.bist_sel_q`` and of every command copy's ``select_q``, so a
chip-level ``bist`` mode must keep that case analysis from ``noddy_clu_bist.sdc``. Every mode uses a setup
uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and a derate of 0.95 and 1.05 on cell and net delays.

Port budgets
~~~~~~~~~~~~

A budget is the part of the clock period that lies outside the block, counted from the mean arrival of the clock at
the block's registers. An input arrives at its pin at most its budget after that edge, and an
output is at its pin its budget ahead of the next edge, which leaves the budget to the chip's wire and register. Every
minimum is 0 ns, so the block keeps its own hold margin at the pins. In ``func`` and ``bist`` the budgets are:

=======================================================================  =========  =======  ===================
Ports                                                                    Direction  Clock    Max (ns)
=======================================================================  =========  =======  ===================
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``  in         ``clk``  3.5
``s_axis_tready``                                                        out        ``clk``  3.5
``m_axis_pt_tdata``, ``m_axis_pt_tlast``, ``m_axis_pt_tvalid``           out        ``clk``  4.8
``m_axis_pt_tready``                                                     in         ``clk``  4.8
``m_axis_rec_tdata``, ``m_axis_rec_tlast``, ``m_axis_rec_tvalid``        out        ``clk``  4.3
``m_axis_rec_tready``                                                    in         ``clk``  4.3
``tms``, ``tdi``, ``scan_en``, ``scan_mode``                             in         ``tck``  16.0
``tdo``                                                                  out        ``tck``  16.0
``scan_in[7:0]``, ``scan_out[7:0]``                                      in, out    ``clk``  3.48
``rst_n``                                                                in         none     8.696, a path bound
``trst_n``                                                               in         none     40.0, a path bound
=======================================================================  =========  =======  ===================

In ``shift`` and ``capture`` every input and output has 16.0 ns against ``tck``, ``scan_en`` among them in
``capture``, and ``rst_n`` and ``trst_n`` are bounded to 40 ns. In both modes the core registers take ``tck`` behind
the root multiplexer at the end of the core tree, and the test access port's registers straight from the pin, so the
two groups are clocked about 2 ns (slow) and 1 ns (fast) apart; the sign-off lists the test access port's registers
as clocked apart for port timing. The paths between the two groups are on one clock in ``capture`` and are timed
without an exception.
The constraints assume an ``sg13g2_buf_4`` driving every input, 10 fF on every pin and 20 fF on the stream outputs.
A stronger load or weaker driver at chip level must be timed with the models.

What the chip provides
~~~~~~~~~~~~~~~~~~~~~~

* ``clk`` at 115 MHz at the northeast pin. The block's limits are 3.0 ns of insertion delay and 0.6 ns of skew, and
  the hand-off SDC states the mean arrival at each corner for balancing with the front end and tracker. On the
  layout of run release-5 the registers' clock arrives 2.349 to 2.864 ns after the pin at slow (skew 0.515 ns)
  and 1.042 to 1.363 ns at fast (skew 0.321 ns).
* ``tck`` at 25 MHz, asynchronous to ``clk``. ``tdo`` changes on the falling edge of ``tck``.
* ``rst_n``, asserted asynchronously. The reset is released two ``clk`` edges after ``rst_n`` rises, and
  ``s_axis_tready`` is high at most four cycles later.
* ``trst_n`` for the test access port. It may be held low in mission use.
* ``scan_mode`` and ``scan_en`` at 0 in mission use. The root multiplexer is a plain ``sg13g2_mux2_2``, so
  ``scan_mode`` must change only while ``rst_n`` is asserted or both clocks are stopped, to avoid a clock glitch.

Test
----

Scan
~~~~

The core has 8 scan chains of nearly equal length, chain i from ``scan_in[i]`` to ``scan_out[i]``, each port through
its own ``sg13g2_buf_4``. Flops are ``sg13g2_sdfrbp`` cells with their scan enable on ``scan_en``, and the clock
gates (``sg13g2_slgcp_1``) take ``scan_en`` as test enable. With ``scan_mode`` at 1 the root multiplexer puts every
core register on ``tck`` and the reset synchronizer passes ``rst_n`` straight to the registers, so ``rst_n`` must be
held high while shifting and capturing. The test access port registers and the reset synchronizer are not on a chain,
and the SRAMs are covered by the BIST. Each chain ends on a flop with a working reset, so ``scan_out`` is known after
``rst_n`` in mission use. A scan test shifts in the ``shift`` mode (``scan_mode`` 1, ``scan_en`` 1) and captures
in the ``capture`` mode (``scan_mode`` 1, ``scan_en`` free), both at 25 MHz on ``tck``: ``scan_en`` falls after the
last shift edge, one or more capture edges follow, and ``scan_en`` rises before the next shift edge, each change at
most 16.0 ns (40% of the period) after the mean arrival of ``tck`` at the registers. The ``capture`` mode times
that change to every scan-enable and clock-gate test-enable pin, and the capture edge's paths. ``make scan-shift`` simulates a shift through every chain of the final
netlist. The hand-off view ``noddy_clu.scandef`` gives each chain's flops in shift order (closing-2: seven chains of
966 flops and one of 965, 7,727 in all, 1,996 cycles to flush all eight in the simulated shift).

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- at speed on all 15 SRAMs and is driven through the test access port (4-bit instruction
register, ``IDCODE`` 0x0C10D001 after reset).

=============  ====  ==========================================================================
Instruction    Code  Data register
=============  ====  ==========================================================================
``IDCODE``     0001  32 bits, selected after reset
``BIST_CTRL``  0010  1 bit, the BIST start level, which Capture-DR loads
``BIST_STAT``  0011  16 bits, bit 0 done, bits 15:1 the fail flag of each SRAM
``BYPASS``     1111  1 bit, also selected by every other code
=============  ====  ==========================================================================

A run goes as follows:

1. Release ``rst_n`` and ``trst_n``, and hold ``scan_mode`` and ``scan_en`` at 0.
2. Write 1 to ``BIST_CTRL``. The start level crosses to ``clk``, and a run starts on its rising edge only if the level
   has been low since the last ``rst_n``. A level that rises within four ``clk`` cycles after ``rst_n`` rises may
   start no run.
3. The stream ports close on the ``clk`` edge E that takes the start. The 10,240 memory operations fall on edges
   E + 3 to E + 10,242, and done rises on edge E + 10,245, about 89.1 us after E.
4. Poll ``BIST_STAT`` until bit 0 is 1, then read the fail flags. They read 0 while done is low. Bits 1 to 10 are
   banks 0 to 9, bits 11 to 13 flag memories 0 to 2, bit 14 the mask memory and bit 15 the parent table.
5. Write 0 to ``BIST_CTRL``, poll until done reads 0, and assert ``rst_n``.

From edge E until the next ``rst_n``, ``s_axis_tready`` and both output valids stay low, because the SRAMs then hold
test patterns. This also holds after a run is stopped by clearing the start level, and after an abort by ``trst_n``,
which leaves the SRAM contents undefined. Step 5 is needed after every run.

Tapeout checklist
-----------------

The table is generated by ``scripts/checklist.py`` from the whole sign-off run's report and the own checks' logs on
the same layout; the ``drc`` rows cover density on every layer, and the density rows give each layer's figure from
``scripts/density.py``. The README states whether the block is signed off and lists what stays open.

The table comes from run release-5 (runs/release-5.rst), the layout of the RTL of commit 116e186: ``make
signoff`` from an empty build folder at commit 92260b9. Its whole sign-off run ended in SIGNOFF PASS with 29 checks
passed, every mode (``func``, ``bist``, ``shift`` and ``capture``) at every corner among them, and TopMetal2 at
46.32% of the die from the block's filler alone, inside the kit's 25% to 70%. Every own check and the memory BIST
with the PDK's models (bist-final-7) pass on the same layout. The release bars (``signoff run --release``) were not
run on it. The hand-off views of release-5 read back 15 of 15 and their selftest catches 21 of 21 damaged views
(handoff-9). In the functional Liberty models ``scan_out[5]`` has no arc: the functional constraints hold it at 0,
as scan chain 5 ends on a BIST select copy. The kit's SRAM layouts are taken by the drc check as black boxes and are
not checked inside.

.. checklist begin

.. checklist: generated by scripts/checklist.py from the sign-off report and own-check logs of run release-5; do not edit by hand

.. list-table::
   :header-rows: 1
   :widths: 30 8 52 10

   * - Item
     - Result
     - Measured, with the limit as the check states it
     - Run
   * - antenna: nets
     - pass
     - 0 nets break an antenna rule
     - release-5
   * - routing: inside
     - pass
     - 0 signal nets have a wire or pin wholly outside the die
     - release-5
   * - routing: opens
     - pass
     - 0 of 61825 signal nets open
     - release-5
   * - routing: rules
     - pass
     - 0 violations
     - release-5
   * - routing: shorts
     - pass
     - 0 shorts
     - release-5
   * - routing: top_layer
     - pass
     - 0 nets above Metal5
     - release-5
   * - routing: top_supply_layer
     - pass
     - 0 nets above TopMetal1
     - release-5
   * - lvs: gds/wires
     - pass
     - 0 shapes of the database are missing from the GDS
     - release-5
   * - lvs: gds/cells
     - pass
     - 0 cells differ between the GDS and the database
     - release-5
   * - lvs: gds/macros
     - pass
     - 0 macros differ from their own GDS files
     - release-5
   * - lvs: macro/RM_IHPSG13_1P_64x64_c2_bm_bist
     - pass
     - 0 faults at the macro's edge
     - release-5
   * - lvs: macro/RM_IHPSG13_2P_256x16_c2_bm_bist
     - pass
     - 0 faults at the macro's edge
     - release-5
   * - lvs: macro/RM_IHPSG13_2P_512x32_c2_bm_bist
     - pass
     - 0 faults at the macro's edge
     - release-5
   * - lvs: opens
     - pass
     - 0 opens
     - release-5
   * - lvs: shorts
     - pass
     - 0 shorts
     - release-5
   * - lvs: cell_pins
     - pass
     - 0 LEF pins have no label in their cell's layout
     - release-5
   * - lvs: ports
     - pass
     - 0 port faults
     - release-5
   * - lvs: devices
     - pass
     - 0 devices or device layers are drawn outside the netlist's cells
     - release-5
   * - lvs: top/noddy_clu
     - pass
     - compared 194563 instances, 63400 nets and 198 ports
     - release-5
   * - ir: drop/VSS
     - pass
     - 0.22892 % (at most 1.6), 2.75 mV at input7545 (12.364, 540.163)
     - release-5
   * - ir: drop/VDD
     - pass
     - 0.252 % (at most 1.6), 3.02 mV at clkbuf_1_1__f_u_line_buffer.g_window[5].column_clk_copy2 (33.077, 929.427)
     - release-5
   * - power: annotated
     - pass
     - 100 % (at least 95), of 197661 pins
     - release-5
   * - power: total
     - pass
     - 50 mW on the run test=workload, mode func, corner typ_1p20V_25C
     - release-5
   * - power: period/clk
     - pass
     - the workload test=workload runs clk at 8.696 ns, and the mode func signs it off at 8.696 ns
     - release-5
   * - power: period/tck
     - pass
     - the workload test=workload runs tck at 40 ns, and the mode func signs it off at 40 ns
     - release-5
   * - slack: recovery/func/slow_1p08V_125C
     - pass
     - 2.4859 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/func/slow_1p08V_125C
     - pass
     - 0.047997 ns (at least 0), u_mask.u_macro/B_DOUT[15] to u_linker.g_mask[0].word[15]/D
     - release-5
   * - slack: output_setup/func/slow_1p08V_125C
     - pass
     - 1.3003 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/func/slow_1p08V_125C
     - pass
     - 1.3488 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/func/slow_1p08V_125C
     - pass
     - 0.21395 ns (at least 0), u_parser.slot_word[26]/Q to u_line_buffer.write_word_q[26]/SCD
     - release-5
   * - slack: output_hold/func/slow_1p08V_125C
     - pass
     - 0.27753 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/func/slow_1p08V_125C
     - pass
     - 3.8572 ns (at least 0), spare_103_9/CLK
     - release-5
   * - slack: recovery/func/typ_1p20V_25C
     - pass
     - 4.8781 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/func/typ_1p20V_25C
     - pass
     - 1.6259 ns (at least 0), m_axis_pt_tready to u_formatter.u_point_port.u_spare_gate.u_gate_copy6/GATE
     - release-5
   * - slack: output_setup/func/typ_1p20V_25C
     - pass
     - 2.2248 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/func/typ_1p20V_25C
     - pass
     - 0.74086 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/func/typ_1p20V_25C
     - pass
     - 0.12106 ns (at least 0), u_parser.slot_word[26]/Q to u_line_buffer.write_word_q[26]/D
     - release-5
   * - slack: output_hold/func/typ_1p20V_25C
     - pass
     - 0.14742 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/func/typ_1p20V_25C
     - pass
     - 3.9968 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/func/fast_1p32V_m40C
     - pass
     - 6.2533 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/func/fast_1p32V_m40C
     - pass
     - 2.4022 ns (at least 0), m_axis_pt_tready to u_formatter.u_point_port.u_spare_gate.u_gate_copy6/GATE
     - release-5
   * - slack: output_setup/func/fast_1p32V_m40C
     - pass
     - 2.7396 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/func/fast_1p32V_m40C
     - pass
     - 0.40661 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/func/fast_1p32V_m40C
     - pass
     - 0.055278 ns (at least 0), u_linker.u_parent.write_address_q[2]/Q to u_parent.u_macro/B_ADDR[2]
     - release-5
   * - slack: output_hold/func/fast_1p32V_m40C
     - pass
     - 0.071711 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/func/fast_1p32V_m40C
     - pass
     - 4.1138 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/bist/slow_1p08V_125C
     - pass
     - 2.4859 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/bist/slow_1p08V_125C
     - pass
     - 0.047997 ns (at least 0), u_mask.u_macro/B_DOUT[15] to u_linker.g_mask[0].word[15]/D
     - release-5
   * - slack: output_setup/bist/slow_1p08V_125C
     - pass
     - 1.3003 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/bist/slow_1p08V_125C
     - pass
     - 1.3488 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/bist/slow_1p08V_125C
     - pass
     - 0.21395 ns (at least 0), u_parser.slot_word[26]/Q to u_line_buffer.write_word_q[26]/SCD
     - release-5
   * - slack: output_hold/bist/slow_1p08V_125C
     - pass
     - 0.27753 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/bist/slow_1p08V_125C
     - pass
     - 3.8572 ns (at least 0), spare_103_9/CLK
     - release-5
   * - slack: recovery/bist/typ_1p20V_25C
     - pass
     - 4.8781 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/bist/typ_1p20V_25C
     - pass
     - 1.6259 ns (at least 0), m_axis_pt_tready to u_formatter.u_point_port.u_spare_gate.u_gate_copy6/GATE
     - release-5
   * - slack: output_setup/bist/typ_1p20V_25C
     - pass
     - 2.2248 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/bist/typ_1p20V_25C
     - pass
     - 0.74086 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/bist/typ_1p20V_25C
     - pass
     - 0.12106 ns (at least 0), u_parser.slot_word[26]/Q to u_line_buffer.write_word_q[26]/D
     - release-5
   * - slack: output_hold/bist/typ_1p20V_25C
     - pass
     - 0.14742 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/bist/typ_1p20V_25C
     - pass
     - 3.9968 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/bist/fast_1p32V_m40C
     - pass
     - 6.2533 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/bist/fast_1p32V_m40C
     - pass
     - 2.4022 ns (at least 0), m_axis_pt_tready to u_formatter.u_point_port.u_spare_gate.u_gate_copy6/GATE
     - release-5
   * - slack: output_setup/bist/fast_1p32V_m40C
     - pass
     - 2.7396 ns (at least 0), u_mbist.u_start_sync.sync_stage2_q/Q to m_axis_pt_tvalid
     - release-5
   * - slack: removal/bist/fast_1p32V_m40C
     - pass
     - 0.40661 ns (at least 0), u_reset_sync.reset_sync_q2/Q to u_linker.u_window.load_column_mod12[3]/RESET_B
     - release-5
   * - slack: hold/bist/fast_1p32V_m40C
     - pass
     - 0.052059 ns (at least 0), u_bist_pair2.address_q[1]/Q to u_bank5.u_macro/A_ADDR[1]
     - release-5
   * - slack: output_hold/bist/fast_1p32V_m40C
     - pass
     - 0.071711 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/bist/fast_1p32V_m40C
     - pass
     - 4.1138 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/shift/slow_1p08V_125C
     - pass
     - 34.368 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/shift/slow_1p08V_125C
     - pass
     - 17.363 ns (at least 0), u_tap.state_q[0]/Q to u_tap.tdo_q/D
     - release-5
   * - slack: output_setup/shift/slow_1p08V_125C
     - pass
     - 5.484 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/shift/slow_1p08V_125C
     - pass
     - 0.19745 ns (at least 0), scan_in[4] to u_lanes.g_lane[3].u_lane.other_q[20]/SCD
     - release-5
   * - slack: output_hold/shift/slow_1p08V_125C
     - pass
     - 0.29002 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/shift/slow_1p08V_125C
     - pass
     - 19.535 ns (at least 0), spare_103_9/CLK
     - release-5
   * - slack: recovery/shift/typ_1p20V_25C
     - pass
     - 36.628 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/shift/typ_1p20V_25C
     - pass
     - 18.323 ns (at least 0), u_tap.state_q[0]/Q to u_tap.tdo_q/D
     - release-5
   * - slack: output_setup/shift/typ_1p20V_25C
     - pass
     - 4.8599 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/shift/typ_1p20V_25C
     - pass
     - 0.1157 ns (at least 0), scan_in[4] to u_lanes.g_lane[3].u_lane.other_q[20]/SCD
     - release-5
   * - slack: output_hold/shift/typ_1p20V_25C
     - pass
     - 0.15526 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/shift/typ_1p20V_25C
     - pass
     - 19.663 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/shift/fast_1p32V_m40C
     - pass
     - 37.941 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/shift/fast_1p32V_m40C
     - pass
     - 18.86 ns (at least 0), u_tap.state_q[0]/Q to u_tap.tdo_q/D
     - release-5
   * - slack: output_setup/shift/fast_1p32V_m40C
     - pass
     - 4.5152 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/shift/fast_1p32V_m40C
     - pass
     - 0.044325 ns (at least 0), m_axis_rec_tready to u_formatter.retire_accepted_q/D
     - release-5
   * - slack: output_hold/shift/fast_1p32V_m40C
     - pass
     - 0.077158 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/shift/fast_1p32V_m40C
     - pass
     - 19.774 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/capture/slow_1p08V_125C
     - pass
     - 34.368 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/capture/slow_1p08V_125C
     - pass
     - 14.962 ns (at least 0), scan_en to u_line_buffer.g_window[4].u_column_gate.u_gate_copy1/SCE
     - release-5
   * - slack: output_setup/capture/slow_1p08V_125C
     - pass
     - 5.484 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/capture/slow_1p08V_125C
     - pass
     - 0.19745 ns (at least 0), scan_in[4] to u_lanes.g_lane[3].u_lane.other_q[20]/SCD
     - release-5
   * - slack: output_hold/capture/slow_1p08V_125C
     - pass
     - 0.28998 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/capture/slow_1p08V_125C
     - pass
     - 19.535 ns (at least 0), spare_103_9/CLK
     - release-5
   * - slack: recovery/capture/typ_1p20V_25C
     - pass
     - 36.628 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/capture/typ_1p20V_25C
     - pass
     - 18.323 ns (at least 0), u_tap.state_q[0]/Q to u_tap.tdo_q/D
     - release-5
   * - slack: output_setup/capture/typ_1p20V_25C
     - pass
     - 4.8599 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/capture/typ_1p20V_25C
     - pass
     - 0.1157 ns (at least 0), scan_in[4] to u_lanes.g_lane[3].u_lane.other_q[20]/SCD
     - release-5
   * - slack: output_hold/capture/typ_1p20V_25C
     - pass
     - 0.15526 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/capture/typ_1p20V_25C
     - pass
     - 19.663 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - slack: recovery/capture/fast_1p32V_m40C
     - pass
     - 37.941 ns (at least 0), rst_n to u_line_buffer.g_point[2].word_q[24]/RESET_B
     - release-5
   * - slack: setup/capture/fast_1p32V_m40C
     - pass
     - 18.86 ns (at least 0), u_tap.state_q[0]/Q to u_tap.tdo_q/D
     - release-5
   * - slack: output_setup/capture/fast_1p32V_m40C
     - pass
     - 4.5152 ns (at least 0), u_tap.tdo_q/Q to tdo
     - release-5
   * - slack: hold/capture/fast_1p32V_m40C
     - pass
     - 0.044325 ns (at least 0), m_axis_rec_tready to u_formatter.retire_accepted_q/D
     - release-5
   * - slack: output_hold/capture/fast_1p32V_m40C
     - pass
     - 0.07715 ns (at least 0), u_formatter.u_record_port.main_data_q[0]/Q to m_axis_rec_tdata[0]
     - release-5
   * - slack: pulse_width/capture/fast_1p32V_m40C
     - pass
     - 19.774 ns (at least 0), u_mbist.flag_a_data_q[24]/CLK
     - release-5
   * - clocks: tree/func
     - pass
     - 7940 clock pins
     - release-5
   * - clocks: port_skew/func/slow_1p08V_125C/clk
     - pass
     - 0.22321 ns (at most 0.5), u_line_buffer.g_window[6].row_q[1][20]/CLK at 2.301, mean 2.524; 0 of 266 port registers over
     - release-5
   * - clocks: slew/func/typ_1p20V_25C
     - pass
     - 120.37 ps (at most 150), u_mbist.flag_a_data_q[24]/CLK; 0 of 7920 pins over
     - release-5
   * - clocks: port_skew/func/typ_1p20V_25C/clk
     - pass
     - 0.15026 ns (at most 0.5), u_line_buffer.g_window[6].row_q[1][20]/CLK at 1.447, mean 1.598; 0 of 266 port registers over
     - release-5
   * - clocks: port_skew/func/fast_1p32V_m40C/clk
     - pass
     - 0.10443 ns (at most 0.5), u_lanes.g_lane[3].u_lane.complement_q[1][1]/CLK at 0.9793, mean 1.084; 0 of 266 port registers over
     - release-5
   * - clocks: tree/bist
     - pass
     - 7940 clock pins
     - release-5
   * - clocks: port_skew/bist/slow_1p08V_125C/clk
     - pass
     - 0.22321 ns (at most 0.5), u_line_buffer.g_window[6].row_q[1][20]/CLK at 2.301, mean 2.524; 0 of 266 port registers over
     - release-5
   * - clocks: slew/bist/typ_1p20V_25C
     - pass
     - 120.37 ps (at most 150), u_mbist.flag_a_data_q[24]/CLK; 0 of 7920 pins over
     - release-5
   * - clocks: port_skew/bist/typ_1p20V_25C/clk
     - pass
     - 0.15026 ns (at most 0.5), u_line_buffer.g_window[6].row_q[1][20]/CLK at 1.447, mean 1.598; 0 of 266 port registers over
     - release-5
   * - clocks: port_skew/bist/fast_1p32V_m40C/clk
     - pass
     - 0.10443 ns (at most 0.5), u_lanes.g_lane[3].u_lane.complement_q[1][1]/CLK at 0.9793, mean 1.084; 0 of 266 port registers over
     - release-5
   * - clocks: tree/shift
     - pass
     - 7940 clock pins
     - release-5
   * - clocks: port_skew/shift/slow_1p08V_125C/tck
     - pass
     - 0.22885 ns (at most 1.2), u_bist_flag1.address_q[1]/CLK at 3.258, mean 3.029; 0 of 267 port registers over
     - release-5
   * - clocks: slew/shift/typ_1p20V_25C
     - pass
     - 120.37 ps (at most 150), u_mbist.flag_a_data_q[24]/CLK; 0 of 7920 pins over
     - release-5
   * - clocks: port_skew/shift/typ_1p20V_25C/tck
     - pass
     - 0.14508 ns (at most 1.2), u_bist_flag1.address_q[1]/CLK at 2.045, mean 1.9; 0 of 267 port registers over
     - release-5
   * - clocks: port_skew/shift/fast_1p32V_m40C/tck
     - pass
     - 0.10124 ns (at most 1.2), u_bist_flag1.address_q[1]/CLK at 1.38, mean 1.279; 0 of 267 port registers over
     - release-5
   * - clocks: tree/capture
     - pass
     - 7940 clock pins
     - release-5
   * - clocks: port_skew/capture/slow_1p08V_125C/tck
     - pass
     - 0.31787 ns (at most 1.2), u_line_buffer.write_word_q[37]/CLK at 3.347, mean 3.029; 0 of 7727 port registers over
     - release-5
   * - clocks: slew/capture/typ_1p20V_25C
     - pass
     - 120.37 ps (at most 150), u_mbist.flag_a_data_q[24]/CLK; 0 of 7920 pins over
     - release-5
   * - clocks: port_skew/capture/typ_1p20V_25C/tck
     - pass
     - 0.22528 ns (at most 1.2), u_line_buffer.write_word_q[37]/CLK at 2.125, mean 1.9; 0 of 7727 port registers over
     - release-5
   * - clocks: port_skew/capture/fast_1p32V_m40C/tck
     - pass
     - 0.16706 ns (at most 1.2), u_line_buffer.write_word_q[37]/CLK at 1.446, mean 1.279; 0 of 7727 port registers over
     - release-5
   * - electrical: slew/func/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[1] 0.5195 ns (at most 0.5952)
     - release-5
   * - electrical: capacitance/func/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 58.42 fF (at most 64)
     - release-5
   * - electrical: fanout/func/slow_1p08V_125C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/func/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.3488 ns (at most 0.476)
     - release-5
   * - electrical: capacitance/func/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 53.54 fF (at most 64)
     - release-5
   * - electrical: fanout/func/typ_1p20V_25C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/func/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.2547 ns (at most 0.38)
     - release-5
   * - electrical: capacitance/func/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 48.74 fF (at most 64)
     - release-5
   * - electrical: fanout/func/fast_1p32V_m40C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/bist/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[1] 0.5195 ns (at most 0.5952)
     - release-5
   * - electrical: capacitance/bist/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 58.42 fF (at most 64)
     - release-5
   * - electrical: fanout/bist/slow_1p08V_125C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/bist/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.3488 ns (at most 0.476)
     - release-5
   * - electrical: capacitance/bist/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 53.54 fF (at most 64)
     - release-5
   * - electrical: fanout/bist/typ_1p20V_25C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/bist/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.2547 ns (at most 0.38)
     - release-5
   * - electrical: capacitance/bist/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 48.74 fF (at most 64)
     - release-5
   * - electrical: fanout/bist/fast_1p32V_m40C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/shift/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[1] 0.5195 ns (at most 0.5952)
     - release-5
   * - electrical: capacitance/shift/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 58.42 fF (at most 64)
     - release-5
   * - electrical: fanout/shift/slow_1p08V_125C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/shift/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.3488 ns (at most 0.476)
     - release-5
   * - electrical: capacitance/shift/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 53.54 fF (at most 64)
     - release-5
   * - electrical: fanout/shift/typ_1p20V_25C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/shift/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.2547 ns (at most 0.38)
     - release-5
   * - electrical: capacitance/shift/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 48.74 fF (at most 64)
     - release-5
   * - electrical: fanout/shift/fast_1p32V_m40C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/capture/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[1] 0.5195 ns (at most 0.5952)
     - release-5
   * - electrical: capacitance/capture/slow_1p08V_125C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 58.42 fF (at most 64)
     - release-5
   * - electrical: fanout/capture/slow_1p08V_125C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/capture/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.3488 ns (at most 0.476)
     - release-5
   * - electrical: capacitance/capture/typ_1p20V_25C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 53.54 fF (at most 64)
     - release-5
   * - electrical: fanout/capture/typ_1p20V_25C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: slew/capture/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_flag0.u_macro/B_ADDR[6] 0.2547 ns (at most 0.38)
     - release-5
   * - electrical: capacitance/capture/fast_1p32V_m40C
     - pass
     - 0 pins over; worst u_bank4.u_macro/A_DOUT[37] 48.74 fF (at most 64)
     - release-5
   * - electrical: fanout/capture/fast_1p32V_m40C
     - pass
     - 0 pins over; worst clock_north_2_buffer/X 6 (at most 8), clock_north_3_buffer/X 5 (at most 8)
     - release-5
   * - electrical: port_buffers
     - pass
     - 0 ports meet logic with no buffer or pad between
     - release-5
   * - sdc: read/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: no_help/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: derate/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: period/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: uncertainty/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: input_delay/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: output_delay/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: driver/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: load/func
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: read/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: no_help/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: derate/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: period/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: uncertainty/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: input_delay/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: output_delay/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: driver/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: load/bist
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: read/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: no_help/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: derate/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: period/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: uncertainty/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: input_delay/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: output_delay/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: driver/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: load/shift
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: read/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: no_help/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: derate/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: period/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: uncertainty/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: input_delay/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: output_delay/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: driver/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: load/capture
     - pass
     - holds at 3 corners
     - release-5
   * - sdc: target/clk
     - pass
     - 8.696 ns (at most 8.696), the shortest period of any mode, against the design's target_ns
     - release-5
   * - sdc: target/tck
     - pass
     - 40 ns (at most 40), the shortest period of any mode, against the design's target_ns
     - release-5
   * - sdc: unmatched
     - pass
     - 0 tighter limits bind nothing (optional = true where only some variants have it)
     - release-5
   * - placement: placed
     - pass
     - 0 instances are not placed
     - release-5
   * - placement: inside
     - pass
     - 0 cells lie outside the die
     - release-5
   * - placement: legal
     - pass
     - check_placement: clean
     - release-5
   * - goals: bench_cycles_per_kpoint
     - pass
     - 7477 (at most 11000)
     - release-5
   * - goals: die_area_um2/min
     - pass
     - 3.5628e+06 (at least 3.562e+06)
     - release-5
   * - goals: die_area_um2/max
     - pass
     - 3.5628e+06 (at most 3.5635e+06)
     - release-5
   * - drc: kit deck, every rule (density rules among them)
     - pass
     - 3 of 3 items passed
     - release-5
   * - own: clock insertion and skew, slow (limits 3.0 ns and 0.6 ns)
     - pass
     - min latency 2.349 ns u_line_buffer.g_window[1].row_q[2][19]/CLK; max latency 2.864 ns u_line_buffer.write_word_q[37]/CLK; skew 0.515 ns
     - release-5
   * - own: clock insertion and skew, fast (limits 3.0 ns and 0.6 ns)
     - pass
     - min latency 1.042 ns u_lanes.centre_q[32]/CLK; max latency 1.363 ns u_line_buffer.write_word_q[37]/CLK; skew 0.321 ns
     - release-5
   * - density (global, fill included): Activ
     - figure
     - 40.49% of the die; kit 35% (AFil_g) to 55% (AFil_g1); judged by drc
     - release-5
   * - density (global, fill included): GatPoly
     - figure
     - 24.27% of the die; kit 15% (GFil_g) or more; judged by drc
     - release-5
   * - density (global, fill included): Metal1
     - figure
     - 42.15% of the die; kit 35% (M1_j) to 60% (M1_k); judged by drc
     - release-5
   * - density (global, fill included): Metal2
     - figure
     - 38.87% of the die; kit 35% (Mn_j) to 60% (Mn_k); judged by drc
     - release-5
   * - density (global, fill included): Metal3
     - figure
     - 40.52% of the die; kit 35% (Mn_j) to 60% (Mn_k); judged by drc
     - release-5
   * - density (global, fill included): Metal4
     - figure
     - 51.60% of the die; kit 35% (Mn_j) to 60% (Mn_k); judged by drc
     - release-5
   * - density (global, fill included): Metal5
     - figure
     - 56.45% of the die; kit 35% (Mn_j) to 60% (Mn_k); judged by drc
     - release-5
   * - density (global, fill included): TopMetal1
     - figure
     - 51.60% of the die; kit 25% (TM1_c) to 70% (TM1_d); judged by drc
     - release-5
   * - density (global, fill included): TopMetal2
     - figure
     - 46.32% of the die; kit 25% (TM2_c) to 70% (TM2_d); judged by drc
     - release-5
   * - own: spare cells
     - pass
     - spares: 1430 cells in 143 groups, 17903 um2, 1.71% of 1048805 um2 of cells; ok every group within 50 um of its centre (worst 35.8 um, 0 groups over); reach: 60875 logic cells, farthest 136.4 um from a group at (585.4, 470.6)
     - release-5
   * - own: decap
     - pass
     - sites: 1307924 available, 579794 under cells, 728130 empty (684222 decap, 43908 filler, 0 with no cell); decap: 94.0% of empty sites
     - release-5
   * - own: scan shift
     - pass
     - SCAN PASS 8 chains, 1996 cycles
     - release-5

.. checklist end

Open items
----------

No check of the sign-off fails on release-3's layout, and the pending list is empty. The weaknesses that no check
fails are listed in the README: the setup margin at slow (+0.122 ns), the equivalence proof that rests on random
cycles for 95 of 27,027 compare points, the tree repair stage's result that depends on the process environment,
the testbench probes and mutant survivors, the size against the requirements' estimate, and the kit's SRAMs taken
as black boxes by the drc check.
