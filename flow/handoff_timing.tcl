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

puts "HANDOFF $mode sdc written"
