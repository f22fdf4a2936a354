rtl-1: the rtl check along the flow
===================================

The sign-off's rtl check failed on the layout of signoff-3 (2,152 of 7,559 registers' next states and 20 of 3,944
memory inputs differ, 41 RTL registers and 6 netlist registers without a partner) while equiv proved the final netlist
equal to the synthesized one. The clock stage's gate copies were the suspected cause. To find where the check first
fails, it was run on each stage's database of that layout (copies of the clean clone's results, commit 79d828a), each
run with its own ``--out``, through a ``[vars]`` entry for the database in a scratch copy of the configuration::

    signoff run signoff/noddy_clu.toml --only rtl -j 4 -D odb=build/flow/results/<DB> --out build/rtlruns/<NAME>

==========================================  =======================  ===================  ===========  =====
Netlist                                     Registers differ         Without a partner    Memory       Time
                                                                     (RTL / netlist)      inputs
==========================================  =======================  ===================  ===========  =====
synthesized (1_synth.v read into a db)      2,152 of 7,559           41 / 6               20 of 3,944  269 s
after scan and grid (2_3_grid)              2,152                    41 / 6               20           265 s
detailed placement (3_2_detail)             2,152                    41 / 6               20           268 s
clock stage (4_0_clock)                     2,152                    41 / 6               20           261 s
after the tree's repair (4_1_cts)           could not read the netlist (see below)        ..           15 s
the same, its nets renamed                  2,152                    41 / 6               20           293 s
final (6_final)                             2,152                    41 / 6               20           280 s
synthesized with every flop kept            0 (94 undecided)         none                 0            383 s
==========================================  =======================  ===================  ===========  =====

The unproved points are the same file, byte for byte, from the synthesized netlist to the tree's database, so the
clock stage (825 clock gates against 107, with 718 copies) changes nothing, and the clocks item proves every register's
clock and edge on each run. The failure starts in synthesis. Yosys merges equal flops (same data, enable, clock and
reset value), 106 of them, such as the line buffer's ``fetch_bank_q[1..7]`` into ``next_bank_q[2..8]``, and the check
does not pair an RTL register with the flop it was merged into. The 95 registers that differ outright all read such a
flop, and the check counts the other 2,057 as unmatched because they differ only through registers without a
partner. With one line added to a copy of the synthesis script, ``setattr -set keep 1 t:$*dff*`` after the memory
mapping, the synthesized netlist keeps those 106 flops (7,634 against 7,528) and every rtl item passes, including 64
random runs of 20,000 cycles with no difference. The copy without that line reproduces the flow's netlist byte for
byte. The merges themselves are sound (equiv proves the final netlist equal to the synthesized one), so the check's
failure to pair merged registers looks like a limit of the check, which was not traced further.

Fix: the synthesis keeps every register as the RTL has it (commit 86b05e4), at a cost of about 1.4% more flops. It
takes effect from the closing run, which goes from synthesis again. The tree's database could not be read because
the four shift-hold delay cells and their nets had the same names (``shift_hold_0`` to ``_3``); the finish stage
renamed such nets, so the final netlist was not affected, and the nets now take ``_net``.

Not done here: layout, timing, scan and equivalence on the netlist with every flop kept; those come with the closing
run.
