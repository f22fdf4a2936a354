# repair on the global routes' parasitics, the moved cells' routes redone incrementally; used by both global-route
# stages. Setup repair keeps every buffer: on the mouth floorplan, its removal of 29 buffers left the incremental
# route with an edge usage of 65,535 (GRT-0229, an unsigned underflow), and without removal the same session routed
# on with 11 gcells of overflow (a scratch session on the first route of commit e9c4099)
proc repair_on_routes {} {
  global_route -start_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_design_all_modes
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
  repair_hold_all_modes $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
}
