# repair on the global routes' parasitics, the moved cells' routes redone incrementally; used by both global-route
# stages
proc repair_on_routes {} {
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
}
