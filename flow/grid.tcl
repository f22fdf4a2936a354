source flow/setup.tcl
read_stage 2_2_scan.odb
set block [ord::get_db_block]

# supplies, the macros' VDD!, VDDARRAY! and VSS! included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# taps: the chip's TopMetal2 pair crosses about mid-height and drops five taps per rail, VDD at x = W/10, 3W/10 ...
# 9W/10, so a VDD strap of TopMetal1 is centred on each VDD tap, with its VSS strap beside it under the VSS tap, and
# the strap pitch divides W/5
set die [$block getDieArea]
set core [$block getCoreArea]
set width [to_micron [$die dx]]
set height [to_micron [$die dy]]
set core_x [to_micron [$core xMin]]
set strap_width 10.0
set strap_spacing 4.0
set strap_pitch [expr {round($width / 5 / 6 / 0.005) * 0.005}]
set strap_offset [expr {round(fmod($width / 10 - $core_x, $strap_pitch) / 0.005) * 0.005}]

# core grid: Metal1 rails joined straight to TopMetal1 straps. Metal5 straps lie midway between two rails,
# because pdngen drops a rail's via stack wherever a Metal5 strap covers the rail, even one of its own net.
set row_height 3.78
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing [expr {$row_height - 2.0}] -pitch [expr {12 * $row_height}] \
  -offset [expr {1.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
# each rail-to-strap stack is four cuts wide, centred on the strap: stacks the strap's full 10 um wide closed Metal2
# to Metal5 over a quarter of the core at every rail and left 126 of the router's last 132 violations as shorts to
# VDD and VSS beside them (run route-1); at about 3 uA a crossing, four cuts add no measurable drop
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Metal5 stripes across their Metal4 supply pins, close enough that the 19 um array band of a bank meets a VDD stripe
define_pdn_grid -name memories -macro -cells $::env(MACROS) -halo 2.0
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# every supply pin on its net, and each net whole; cells are placed later
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# feed points for the drop analysis: the chip's taps (flow/taps.tcl), each on TopMetal1 of its own net and on none
# of the other's, or the stage stops; signoff/noddy_clu.toml gives the sign-off the same points, and the floorplan
# check compares the two
source flow/taps.tcl
set points [tap_points $width $height $strap_width $strap_spacing]
set failures [feed_point_failures $block $points]
if {[llength $failures]} {
  error "feed points off their own nets' straps:\n[join $failures \n]"
}
set sources {VDD {} VSS {}}
foreach point $points {
  lassign $point net x y
  dict lappend sources $net [format {["TopMetal1", %.3f, %.3f]} $x $y]
}
set channel [open [stage_file power_sources.toml] w]
puts $channel "# written by flow/grid.tcl: the chip's taps onto this block's TopMetal1 straps"
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $channel

report_stage 2_3_grid 0
save_stage 2_3_grid.odb
