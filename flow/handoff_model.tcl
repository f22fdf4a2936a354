# The timing model of one corner, in a session that holds that corner alone: with several corners loaded, a
# model written for the fast corner took the slow corner's clock-to-output, which hides hold misses at the top
# ('signoff help closing', trap on partitions' timing views). HANDOFF_CORNER names the corner.
source flow/handoff_corners.tcl
set corner $::env(HANDOFF_CORNER)
set corners [dict create $corner [dict get $corners $corner]]
set cells [lindex [dict get $corners $corner] 0]
file mkdir [file join $views checks]
read_design [file join $views $design.v]
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc

write_timing_model -scene $corner -library_name ${design}_$cells -cell_name $design \
  [file join $views ${design}_$cells.lib]

# the ports that the functional constraints hold constant, their case analysis traced through the netlist (a scan
# output whose chain ends on a register held by case analysis, say): the model has no arc to them, and the check
# takes them as held
set channel [open [file join $views checks held_$corner.txt] w]
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set value [sta::pin_sim_logic_value [sta::find_pin $port]]
  if {$value in {0 1}} {
    puts $channel [list $port $value]
  }
}
close $channel

# the full path behind the compared arc, at this corner
set channel [open [file join $views checks arc_$corner.source] w]
foreach side {rise fall} {
  set ends [find_timing_paths -${side}_to [get_ports $arc_port] -path_delay max -scenes $corner -group_path_count 1]
  set path [[lindex $ends 0] path]
  puts $channel [list $side [format %.4f [sta::time_sta_ui [$path arrival]]]]
}
close $channel
sta::redirect_file_begin [file join $views checks arc_$corner.source.rpt]
report_checks -to [get_ports $arc_port] -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap} -digits 3
sta::redirect_file_end
puts "HANDOFF timing model written at $corner"
