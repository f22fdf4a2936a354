# The incremental global route after an ECO's repair, or, where FastRoute stops on GRT-0183 (heap underflow in its
# 3D maze router, a tool fault seen on a shift-mode fanout net of release-5), a global route afresh of the unrouted
# nets in a new session (flow/route_fresh.tcl) from the database written just before. Nets that keep their detailed
# wiring are not routed again either way. Returns 1 when the new session wrote the database, and the caller must
# then leave the database in memory alone.
proc end_incremental_route {db} {
  write_db $db
  if {![catch {global_route -end_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion} message]} {
    return 0
  }
  if {![string match *GRT-0183* $message]} {
    error $message
  }
  puts "FLOW incremental global route stopped on GRT-0183, routed afresh in a new session: $message"
  set ::env(FRESH_ROUTE_DB) $db
  exec openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS) flow/route_fresh.tcl >@ stdout 2>@ stderr
  return 1
}
