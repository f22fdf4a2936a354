# The grid stage's feed-point check (flow/taps.tcl) on a built grid database (CHECK_DB, default 2_3_grid.odb): the
# ten points of the plan pass, and each planted fault fails: a VSS point moved 14 um west onto the VDD strap beside
# it, and a VDD point moved 14 um east onto the VSS strap. Exit 1 unless all three come out as expected.
source flow/lib.tcl
source flow/taps.tcl
set results [file join $::env(FLOW_BUILD) results]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $results 2_3_grid.odb]}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
# the grid stage's TopMetal1 strap width and spacing (flow/grid.tcl)
set points [tap_points [to_micron [$die dx]] [to_micron [$die dy]] 10.0 4.0]

set wrong 0
proc trial {name points expect_fail} {
  set failures [feed_point_failures [ord::get_db_block] $points]
  foreach failure $failures {
    puts "  $failure"
  }
  set failed [expr {[llength $failures] > 0}]
  set verdict [expr {$failed == $expect_fail ? ($failed ? "caught" : "passed") : ($failed ? "FAILED" : "MISSED")}]
  puts "$verdict $name"
  if {$failed != $expect_fail} {
    incr ::wrong
  }
}

trial "the plan's ten points" $points 0
set moved $points
lassign [lindex $moved 3] net x y
lset moved 3 [list $net [expr {$x - 14.0}] $y]
trial "$net point at [format %.3f $x] moved 14 um west onto the VDD strap" $moved 1
set moved $points
lassign [lindex $moved 4] net x y
lset moved 4 [list $net [expr {$x + 14.0}] $y]
trial "$net point at [format %.3f $x] moved 14 um east onto the VSS strap" $moved 1
puts [expr {$wrong ? "taps selftest: $wrong trials came out wrong" : "taps selftest: passed"}]
exit [expr {$wrong ? 1 : 0}]
