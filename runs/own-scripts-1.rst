Scan shift and reset checks
===========================

Two scripts of the project check what sign-off does not. ``make scan-shift NETLIST=...`` traces the 8 chains of a
gate-level netlist (or of a database, which it writes out first) from each ``scan_out`` back to its ``scan_in``
through buffers, inverters and delay cells, then shifts a pseudo-random pattern of twice the longest chain plus 64
bits through all chains at 25 MHz in shift mode and compares ``scan_out`` bit for bit against the pattern delayed by
the traced length. It also finds the one delay that reproduces the pattern and requires it to equal the traced
length. ``make xcheck`` resets both domains with all inputs idle and requires every output port to be 0 or 1 in each
of the 600 ``clk`` cycles after release, on the RTL or, with ``NETLIST``, on a netlist.

Netlists
--------

The placed netlist was written by ``write_verilog`` from ``build/flow/results/3_2_detail.odb`` of the flow at
5185bbb (the chains stitched by ``flow/stitch.tcl``). The clock-tree netlist came from the global-route database of
run grt-1. No final routed netlist existed yet, so ``6_final.v`` was not checked.

Simulator
---------

Verilator was tried first, as the bench uses it. It took 10 minutes to build the placed netlist and every chain
failed with ``scan_out`` at 0. In a three-flop test the kit's ``sg13g2_sdfrbpq_1`` never changed its output under
Verilator 5.046, so its sequential primitive is not simulated. Verilator is also two-state and can't show an X.

Icarus 13 reads the kit's cell models, but with zero-delay cells a register's Q can change before a register
further down the clock tree sees the same edge, which then takes the new bit. The placed netlist, which has no tree
yet, passed either way. On grt-1's netlist with the kit's models as they are::

   SCAN FAIL chain 0: traced length 935, measured 929, 509 of 999 bits wrong, 0 unknown
   SCAN FAIL chain 1: traced length 934, measured 924, 541 of 1000 bits wrong, 0 unknown
   SCAN FAIL chain 2: traced length 935, measured 896, 486 of 999 bits wrong, 0 unknown
   SCAN FAIL chain 3: traced length 935, measured 932, 498 of 999 bits wrong, 0 unknown

Both scripts therefore simulate a copy of the kit's cell models, made in the build folder, in which every
register and latch output buffer has a delay of 100 ps. Icarus can't read the bench's SRAM models (``inside``
expressions), so the kit's functional models are used. Their outputs stay unknown until the first read.

Results
-------

=========================  =====================  ==========================================================
Input                      Script                 Result
=========================  =====================  ==========================================================
RTL                        xcheck                 pass, 9 ports known in 600 cycles
placed netlist             scan-shift             pass, lengths 935 934 935 935 935 934 935 935, 7,478 flops
placed netlist             xcheck                 fail, ``scan_out`` unknown in 600 of 600 cycles (8'bxxx0xxxx)
grt-1 netlist              scan-shift, xcheck     fail, Icarus stops on 834 names declared twice
grt-1, instances renamed   scan-shift             pass, same lengths
grt-1, instances renamed   xcheck                 fail, ``scan_out`` as on the placed netlist
=========================  =====================  ==========================================================

A shift of 1,934 cycles takes about 2.5 minutes, and the reset check 1 second on the RTL and 15 seconds on a
netlist.

Open faults
-----------

In functional mode ``scan_out`` is the Q of each chain's last flop. Seven of the eight are data registers without
reset (``RESET_B`` on a tie cell), such as ``u_mbist.flag_b_data_q[15]`` and ``u_lanes.centre_q[43]``, so the port
is unknown after reset. The RTL ties ``scan_out`` to 0, so only the netlist shows it. Gating each ``scan_out`` with
``scan_mode`` in the stitching, or ending each chain on a flop with a reset, would clear it. This stays a miss of
the reset check.

From the clock stage on, the written netlist declares 834 instances under the names of nets (``clock_delay_N``,
``clock_tap_*``, ``clock_macro_*``), because ``flow/clock.tcl`` gives a buffer and its output net one name. Icarus
rejects that::

   build/simscripts/grt1.v:168086: error: 'clock_delay_106' has already been declared in this scope.

The grt-1 runs above used a copy with ``_cell`` appended to those instance names, made only to try the scripts. Both
scripts fail on the netlist as written until the flow names them apart.

Bad inputs
----------

``tests/unit/simscripts/bad_inputs.sh``, given the placed netlist, damages copies of it and of the RTL and requires
each script to fail with its own line. All four failed as required:

================================================  ==============================================================
Damage                                            Failure
================================================  ==============================================================
``port_hold_q`` in ``clu_mbist`` without reset    XCHECK FAIL s_axis_tready unknown in 598 of 600 cycles, first
                                                  at cycle 2
chain 3's first scan input on chain 4's buffer    SCAN FAIL chain 3: reaches input port scan_in[4]
chain 5's last flop with ``SCE`` tied low         SCAN FAIL chain 5: traced length 934, measured none, 541 of
                                                  1000 bits wrong, 72 unknown
chain 2 given as one flop shorter than traced     SCAN FAIL chain 2: traced length 934, measured 935
================================================  ==============================================================

A copy of the formatter's skid buffer without the reset of ``main_valid_q`` also failed, on
``m_axis_pt_tvalid`` from cycle 0 and on ``m_axis_pt_tdata`` from cycle 4. A missing netlist fails both scripts.

Not checked
-----------

The reset check drives no traffic and reads the ports once a ``clk`` cycle, a quarter period before the edge, so a
short unknown between samples is not seen. The tracer does not look at scan enables, which the shift catches. Shift
mode is run with the cells' zero delays and the 100 ps register delay, not with timing from the layout.
