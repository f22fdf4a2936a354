Scan shift and reset checks after the chain and naming fixes
============================================================

Run own-scripts-1 found two flow faults: ``scan_out`` unknown after reset in functional mode, because seven chains
ended on data flops without reset, and netlists from the clock stage on that Icarus could not read, because clock
buffers and spare tie cells shared their names with their nets. ``flow/stitch.tcl`` now ends each chain on a flop
whose reset pin is driven by the reset network, not a tie cell, ``flow/clock.tcl`` names a buffer with
``_buffer`` and ``flow/spares.tcl`` a tie cell's net with ``_low``, and ``flow/finish.tcl`` renames any net that still
shares an instance's name before the final views are written.

Both scripts were run on ``build/flow/results/3_2_detail.odb`` of place-6, rebuilt at commit 3704cbe (same
placement as place-6, with the spare tie nets renamed); no net there shares an instance's name.

=============  ==========================================================================================
Script         Result
=============  ==========================================================================================
xcheck         ``XCHECK PASS 9 output ports known in each of 600 cycles after reset``
scan-shift     ``SCAN PASS 8 chains, 1934 cycles``, lengths 935 934 935 935 935 934 935 935 (chains 0 to 7)
=============  ==========================================================================================

The final routed netlist has not been made yet, so neither script has run on it.
