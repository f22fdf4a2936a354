repair-1: three faults of the frozen RTL, and their tests
=========================================================

Three cases, each on input that the interface and specification allow, failed on the closure freeze's RTL (design
review, findings 41 to 43). Each got a run of the project's testbench, written before the RTL was changed and run
on the RTL of 96c3dc5, and then the RTL was mended (commit 116e186). The bench is built at LANES 4, the design's
value; a copy built at LANES 9 outside the repository failed the same three runs in the same way.

=========================  ==================================================  =============================
Run                        On the RTL of 96c3dc5                               On the RTL of 116e186
=========================  ==================================================  =============================
``bist_reset_status``      BENCH FAIL 8 errors: BIST_STAT reads 0001 with      pass, 3.1 s
                           ``rst_n`` asserted 4 to 74 ns after Select-DR-Scan
``bist_busy``              ``clu_linker.sv:1503`` assertion failed at the      pass, 6.5 s
                           8th of 42 starts (2,282 cycles after the first
                           input transfer)
``frame_4096``             ``clu_linker.sv:1512`` assertion failed after the   pass, 32.2 s
                           frame's last slot; with the stop ignored, the
                           points and records equal the model's
the 16 earlier runs        pass                                                pass, cycle counts unchanged
=========================  ==================================================  =============================

Causes and fixes:

- ``rst_n`` cleared the BIST fail flags and done at once in ``clk``, while the test access port's synchronized done
  stayed high for two more ``tck`` edges, so a capture in that window paired done with cleared flags. The flags now
  have no reset, and only a start clears them. A start needs the level seen low, which clears done and then its
  synchronized copy, ahead of the four ``tck`` cycles that the next start level takes to rise. The sign-off
  configuration's reason for the flags' crossing says so.
- The linker's mask read position, 18 bits, wraps to 0 after slot 262,143, while the written count, 19 bits, reaches
  262,144. One bookkeeping assertion compared them at 19 bits. It now compares them at 18 bits. The other slot
  counts and positions of the linker and its window compare at 19 bits.
- The BIST's port hold reaches the parser and the formatter, so the linker goes on with the slots that it holds and
  reads test patterns from the macros. Its assertions, and those of its parent table and window, now stand down from
  a BIST start until ``rst_n``. No other unit has assertions. The block's function is unchanged, as the interface
  already closes the ports until ``rst_n``.

Only the first fix changes the netlist (15 flops lose their reset), so the layout was made again from synthesis
(run release-5). The linker's unit bench ties the new ``port_hold`` input low and passes (18 of 18), as does the test
access port's (53 of 53).

Left open by the tests themselves: ``bist_busy`` meets a find in flight only at some start cycles (14 of 42 starts
failed at LANES 4, 9 of 42 at LANES 9), so a change that only shifts the linker's pipeline could hide a like fault;
``frame_4096`` is one uniform scene (every slot core), and an RTL copy that wrote counts to the wrong flag memory in
columns 2,048 to 3,071 still passed it; the scan cut by ``trst_n`` in ``bist_reset_status`` is not judged, only the
scans after it. The three runs are in ``make bench`` alone, since the sign-off's bench list holds its maximum of
twelve runs.
