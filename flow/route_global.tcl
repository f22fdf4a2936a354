source flow/setup.tcl
set ::clock_tree_built 1
read_stage 4_1_cts.odb
set block [ord::get_db_block]

# signal and clock layers from the configuration
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity held back for detailed routing, by layer
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)

# the stage keeps a congested result, so that its overflow can be read, and fails at its end
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose
save_stage 5_0_grt_first.odb

# overflow and fill of each gcell on its worst layer, from the router's own grid
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {[ord::get_db_tech] findLayer $name}]
set excess {}
set fill {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set over 0
    set worst 0.0
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      set over [expr {$over + max(0.0, double($usage) - $capacity)}]
      if {$capacity > 0} {
        set worst [expr {max($worst, double($usage) / $capacity)}]
      }
    }
    if {$over > 0} {
      dict set excess "$i $j" $over
    }
    if {$worst >= 0.9} {
      dict set fill "$i $j" $worst
    }
  }
}
proc overflow_in {box} {
  lassign [lmap value $box {micron $value}] left bottom right top
  set total 0
  dict for {cell over} $::excess {
    lassign $cell i j
    set x [expr {([lindex $::grid_x $i] + [lindex $::grid_x [expr {$i + 1}]]) / 2}]
    set y [expr {([lindex $::grid_y $j] + [lindex $::grid_y [expr {$j + 1}]]) / 2}]
    if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
      set total [expr {$total + $over}]
    }
  }
  return $total
}

# channels: each bank pair's, the F0 and F1 channel, F2's face, and the band over M0 and P0
proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_micron $value}]
}
set banks [lsort -real -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist" ? [macro_box [$inst getName]] : [continue]}
}]]
set channels {}
lappend channels "bank array" [list [lindex [lindex $banks 0] 0] [lindex [lindex $banks 0] 1] \
  [lindex [lindex $banks end] 2] [lindex [lindex $banks end] 3]]
foreach {lower upper} $banks {
  lappend channels "bank pair at y [format %.0f [lindex $lower 3]]" \
    [list [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]]
}
set flag0 [macro_box u_flag0.u_macro]
set flag1 [macro_box u_flag1.u_macro]
set flag2 [macro_box u_flag2.u_macro]
lappend channels "F0/F1" [list [lindex $flag1 0] [lindex $flag1 3] [lindex $flag1 2] [lindex $flag0 1]]
lappend channels "below F2" [list [lindex $flag2 0] [expr {[lindex $flag2 1] - 40}] [lindex $flag2 2] [lindex $flag2 1]]
set mask [macro_box u_mask.u_macro]
set core [$block getCoreArea]
lappend channels "south" [list [to_micron [$core xMin]] [lindex $mask 3] [to_micron [$core xMax]] [expr {[lindex $mask 3] + 80}]]
set die [$block getDieArea]
lappend channels "whole block" [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {to_micron $value}]

set lines {}
foreach {name box} $channels {
  set total [overflow_in $box]
  lappend lines [format "overflow %-22s %6.0f  (%.0f %.0f %.0f %.0f um)" $name $total {*}$box]
  set overflow($name) $total
}
set channel [open [report_file 5_1_grt.overflow] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# congestion picture, drawn by flow/image.py in its own colours: gcells at 90% of capacity or more on their worst
# layer as cells, overflowing ones as pins
set channel [open [report_file 5_1_grt.gcells] w]
puts $channel "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macros [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
dict for {cell worst} $fill {
  lassign $cell i j
  set kind [expr {$worst > 1.0 ? "pins" : "cells"}]
  puts $channel "$kind [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]"
}
close $channel

# timing on the global routes
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "FLOW 5_1_grt wns %.3f tns %.1f hold %.3f overflow %.0f" $setup $total $hold $overflow(whole block)]
sta::redirect_file_begin [report_file 5_1_grt.timing]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_tns
report_wns
sta::redirect_file_end
report_stage 5_1_grt 0

# a few overflowing gcells are left to repair, the incremental route and the detailed router, and what is left after
# repair is printed for the run table; more is a floorplan fault
if {$overflow(whole block) > $::env(GRT_OVERFLOW_TO_REPAIR)} {
  error "global routing left an overflow of $overflow(whole block)"
}

# repair on the global routes' parasitics, the moved cells' routes redone incrementally; the fresh route and the
# second repair are the next stage (flow/route_repair.tcl), in a session of their own
source flow/repair.tcl
repair_on_routes
global_connect
save_stage 5_0_grt.odb
