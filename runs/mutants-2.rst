Mutant survivors answered
=========================

``signoff run signoff/noddy_clu.toml --only mutants`` on the RTL of mutants-1 (unchanged since) with the testbench of
commit 829da16, repeated with the same result on commit 4b40976. The draw is the same as in mutants-1, so the eight
survivors there are the ones answered here. The check itself fails only on the pending row for mutants, under which
nothing fails any more.

==========  ===========  ===========  ======
Draw        mutants-1    Now          Bar
==========  ===========  ===========  ======
all         25 of 30     26 of 30     26
control     17 of 20     18 of 20     14
==========  ===========  ===========  ======

Two survivors now fail a run, three are equivalent by the arguments below, and three remain that no short run can
reach or that no fault of the memory models shows. The line numbers are the check's.

Caught
------

31, ``clu_mbist.sv:382``, ``reads_in_flight`` inverted. Done rises three cycles early, before the last read has
been compared. Its fail flags still cannot be seen, but every BIST run that goes to done is now timed to the
``tck`` edge from the edge on which the ports close (done on the 10,244th edge, see the testbench document). The
first poll captures on the last ``tck`` edge before done may be seen, and the mutant's done reaches it in all
three timed runs::

    error: BIST done reads 1 at the capture edge at 91753.1 ns, from 91793.1 ns it must read 1

95, ``clu_linker.sv:658``, ``!linked_core[earlier]`` stuck at 1. The mutated term is the one of slot 8 in the
one-hot choice of slot 12, used only for ``decode_border_present``. A border point whose first linked core neighbor
is slot 8 with the overflow label, and which also links to a labeled core point in slot 12, then sends a find to
label 511 instead of leaving with it. No case had a border point behind an overflow core point, because every
exhausted case ran at core threshold 0. The new case overflow has one (column 17, ring 62). Label 511's parent
word is never written, and from the ones that the memories start with the find ends on 511 again, so the
``exhaustion`` run passes. The ``mbist`` run repeats the case after BIST, where that word holds the March
background::

    error: point 1150: got f8006000000024b8 last 0, expected f9ff6000000024b8 last 0 (case overflow)

Equivalent
----------

20, ``clu_linker.sv:1291``, ``sweep_grant`` stuck at 1 in ``job_issued <= 1'b1``. A job is created in two kinds of
cycle only: in the slot state before the slot's sweep step is applied and with no job waiting (``create_current``),
and in the cycle that applies it (``create_next``, a job for ring 63 is never made ahead). Both need
``sweep_applied`` low or being set, so ``start`` is low, and the state is not ``STATE_FIND``, so ``extract_request``
is low. ``read_blocked`` is high only while a find's read is at the issue stage, and finds end before
``STATE_DECIDE``, whose entry needs both contexts free, the last hop read after a root being dropped at issue. So a
job with a present label is granted in the cycle that creates it, ``job_issued`` is loaded with 1 at every creation,
and ``job_valid && !job_issued``, its only reader, is always 0. The mutant sets ``job_issued`` in other cycles,
which nothing reads. Lines 1290 and 1291 are reached by no run, and neither is the else branch of ``merge_grant``
(line 1140), for the same reason.

24, ``clu_linker.sv:1071``, ``roots_valid`` loses its reset. ``roots_valid`` is read in ``STATE_MERGE_SCAN`` and
changed in ``STATE_DECIDE``, ``STATE_MERGE_ISSUE`` and by finds, all after a slot start. A start needs
``decode_valid``, which ``rst_n`` clears and only ``window_arrive`` sets, and ``window_arrive`` loads
``roots_valid`` with 0 (the last assignment in the block). Whatever it held at ``rst_n`` is therefore overwritten
before it is read.

106, ``clu_linker.sv:554``, ``frame_restart`` stuck at 0 in the logic of ``mask_pending_any``. ``frame_restart`` is
the end record's emission, after the closing sweep, which starts only once the frame's last slot is linked. By then
every slot of the frame has been written and its mask word read, so ``mask_pending`` is 0 and, by the RTL's own
assertion ``mask_pending_any == (mask_pending != 0)``, so is ``mask_pending_any``. No slot is accepted between the
frame's last slot and ``frame_restart`` (``count_ready_next`` needs one or the other), so ``count_write_done`` is
low, and ``mask_read`` needs ``mask_pending_any``. The branch that the mutant takes instead therefore keeps
``mask_pending_any`` at 0, the value that ``frame_restart`` loads.

The check's proof, from zeros, gave up on all three after about a minute, so they stay survivors in its count.

Not reached
-----------

28, ``clu_linker.sv:153``. The mutant netlist shows the stuck input to be ``carry_propagate[12]`` in the
distance-4 propagate of bit 16, so bits 9 to 16 of the sum seem to propagate when only bits 13 to 16 do. The sum
of ``accumulated`` and a merged count then goes wrong in bit 17 only when the two counts together set bits 13 to 16
and a carry out of bits 0 to 8 meets a bit among 9 to 12 that is clear in both. That needs at least
2^13 + 2^14 + 2^15 + 2^16 = 122,880 points in the merged clusters, about 1,920 full columns and 900,000 cycles.
The largest count that any merge of the current cases adds is 718.

32, ``clu_linker.sv:129``. The mutated match is the one of column bit 10, which Yosys reduces to
``column[11:10] == 2'b10``. Only columns 2,048 to 3,071 then take the wrong flag memory for their count write, so a
run needs a frame of at least 2,049 columns, 131,136 slots and about 960,000 cycles, more than the bench may take
in all (the wall case's 21,248 slots take about 3.5 s).

107, ``clu_mbist.sv:199``. ``pass_q`` toggles on the first operation of every word of a two-operation element, so
the two operations on a word use one port, a different one for even and odd positions, and the ports change again
with the direction of the element and with the pass. Every word is still written and read through both ports with
both values within each pass, so the read faults of the memory models, stuck cells and port-specific write faults
set the same fail flags. Only a fault that depends on which port made the previous access to a word separates the
two Marches, and the memory models have none.
