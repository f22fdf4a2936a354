source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty [macro_view $macro lib slow_1p08V_125C]
}
read_db $::env(FRESH_ROUTE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
puts "FLOW fresh global route of the unrouted nets done"
write_db $::env(FRESH_ROUTE_DB)
