# the tree is built by flow/clock.tcl in a session of its own: reading the SDC again in the session that built the
# tree crashes the timer (signal 11 in delaysInvalidFromFanin)
source flow/setup.tcl
set ::clock_tree_built 1
read_stage 4_0_clock.odb
set_wire_rc -clock -layers {Metal4 Metal5}
report_stage 4_0_clock

# setup, then hold; the macros' input hold at the slow corner is 0.7 to 1.1 ns, so the kit's delay cells,
# kept from synthesis, are allowed here
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_hold_all_modes $::env(HOLD_SLACK_MARGIN)

# In shift mode the TAP takes tck straight from the pin and the BIST start synchronizer sits at the end of the core
# tree, so the TAP's start register reached the synchronizer's first stage 1.309 ns too early at the slow corner and
# 0.637 ns at the fast one (run signoff-1). The flow times the functional mode alone, where that path is a crossing
# without a hold check, so four delay cells (about 0.6 ns each slow, 0.27 ns fast) go on it here.
set shift_hold_pin u_mbist.u_start_sync.sync_stage1_q/D
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $shift_hold_pin] -buffer_name shift_hold_$stage \
    -net_name shift_hold_${stage}_net
}
puts "FLOW shift hold: four delay cells ahead of $shift_hold_pin"

# no mirroring pass, as in flow/place_detail.tcl: it gave 23,098 or 23,099 mirrored cells from one database as the
# process environment changed (runs repeat-2 and repeat-3)
detailed_placement
check_placement -verbose
global_connect
check_supplies

report_stage 4_1_cts
save_stage 4_1_cts.odb
