source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_0_grt.odb
set block [ord::get_db_block]

# the same layers and adjustments as the first global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# the first stage's incremental route left 52 gcells of overflow and two detoured paths where its first route had 14
# (run grt-6), so the repaired netlist is routed again from scratch; that route detoured a few nets of the formatter's
# point multiplexer round the crowded channel mouths (-4.825 ns, run grt-7), and a second repair on its routes took
# the worst path to -0.629 ns with hold at +0.050 ns (a scratch session on grt-7's database, recorded with grt-6).
# In the session of the first repair, this incremental route stopped with GRT-0229 (an edge's usage at 65,535), so
# the fresh route and the second repair run in a session of their own, as in that scratch session
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "FLOW 5_1_grt fresh route wns %.3f tns %.1f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
source flow/repair.tcl
repair_on_routes

# antenna diodes are left to the detailed-route stage: the repair's own incremental route, which allows no overflow,
# stopped with GRT-0232 after 40 minutes on the channel mouths' last few gcells (run grt-5)
global_connect
check_placement -verbose
check_supplies

# overflow left, from the router's own grid
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
set left 0.0
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    foreach layer $layers {
      set left [expr {$left + max(0.0, double([$grid getUsage $layer $i $j]) - [$grid getCapacity $layer $i $j])}]
    }
  }
}
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "FLOW 5_1_grt repaired wns %.3f tns %.1f hold %.3f overflow %.0f" $setup $total $hold $left]
sta::redirect_file_begin [report_file 5_1_grt_repaired.timing]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
sta::redirect_file_end
write_guides [stage_file 5_1_grt.guide]
report_stage 5_1_grt 0
save_stage 5_1_grt.odb
