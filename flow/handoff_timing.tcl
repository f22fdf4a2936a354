source flow/handoff_corners.tcl
set mode $::env(HANDOFF_MODE)
file mkdir [file join $views checks]
read_design [file join $views $design.v]

# the mode's own constraints, with the port budgets evaluated on the built tree
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
write_figures [file join $views checks $mode.source]

# The hand-off SDC is OpenSTA's own dump of the constraints in force, so each budget is a number against the
# register that at_mean_arrival chose (-reference_pin), and no helper is sourced. The mean arrivals go on top.
set written [file join $views checks $mode.written.sdc]
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set body [read $channel]
close $channel
file delete $written

set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set means {}
  foreach corner [dict keys $corners] {
    lappend means [format %.3f [mean_clock_arrival $name $corner]]
  }
  lappend notes "# mean arrival of $name at the registers, slow typ fast: [join $means { }] ns"
}
set channel [open [file join $views ${design}_$mode.sdc] w]
puts $channel "# $mode mode of $design on the final layout, with port budgets counted from the clock arrival at each -reference_pin"
puts $channel [join $notes \n]
puts -nonewline $channel $body
close $channel

if {$mode ne "func"} {
  puts "HANDOFF $mode sdc written"
  exit
}

# timing models of the ports at each corner, from the functional mode
dict for {corner names} $corners {
  set cells [lindex $names 0]
  write_timing_model -scene $corner -library_name ${design}_$cells -cell_name $design \
    [file join $views ${design}_$cells.lib]
}

# the full path behind the compared arc
set channel [open [file join $views checks arc.source] w]
foreach side {rise fall} {
  set ends [find_timing_paths -${side}_to [get_ports $arc_port] -path_delay max -scenes slow -group_path_count 1]
  set path [[lindex $ends 0] path]
  puts $channel [list $side [format %.4f [sta::time_sta_ui [$path arrival]]]]
}
close $channel
sta::redirect_file_begin [file join $views checks arc.source.rpt]
report_checks -to [get_ports $arc_port] -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 3
sta::redirect_file_end
puts "HANDOFF func sdc and timing models written"
