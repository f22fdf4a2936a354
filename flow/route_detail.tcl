source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_1_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# decap before detailed routing, while the rows are still open; placed after routing it broke Metal1 spacing (M1.b)
source flow/decap.tcl
global_connect
check_placement -verbose

# detailed routing on Metal2 to Metal5, with the antenna repair that reroutes what it touches; the router takes
# its own pinned thread count, since it is most of the flow's time and runs alone
set_thread_count $::env(DRT_THREADS)
set route_arguments [list -output_drc [report_file 5_2_route.drc] -output_maze [stage_file 5_2_route.maze] \
  -droute_end_iter $::env(DRT_ITERATIONS) -or_seed 1 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_arguments

# antenna rounds; a repair that stops is reported and the routed result kept, since the sign-off's antenna check
# judges what is left
set rounds 0
set antennas [check_antennas -report_file [report_file 5_2_route.antenna]]
while {$antennas && $rounds < $::env(ANTENNA_ROUNDS)} {
  remove_fillers
  set failed [catch {repair_antennas -ratio_margin 30} message]
  source flow/decap.tcl
  if {$failed} {
    puts "FLOW antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_arguments
  incr rounds
  set antennas [check_antennas -report_file [report_file 5_2_route.antenna]]
}

# violations left by the router, from its own last report, for the run table
set violations 0
if {[file exists [report_file 5_2_route.drc]]} {
  set channel [open [report_file 5_2_route.drc]]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
puts "FLOW 5_2_route violations $violations antenna nets $antennas after $rounds antenna rounds"

# a dirty route goes on to the final views, where the sign-off's routing and antenna checks judge it
save_stage 5_2_route.odb
report_stage 5_2_route 0
