# The electrical ECO on the routed database that the ECO stage leaves: slew and capacitance misses on extracted
# parasitics in every mode, each driver resized or buffered by its extracted figures (flow/electrical_session.tcl),
# then the ECO stage's own route step and a measurement in every mode (flow/eco_session.tcl, unchanged), each an
# openroad session of its own, chained on one database.

source flow/lib.tcl

proc session {script arguments} {
  foreach {name value} $arguments {
    set ::env($name) $value
  }
  exec openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS) $script >@ stdout 2>@ stderr
}

proc read_list {path} {
  set channel [open $path]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

set modes {func shift bist}
set input [stage_file 5_4_eco.odb]
set placed [stage_file 5_5_electrical_placed.odb]
set output [stage_file 5_5_electrical.odb]
set summary {}
set started [clock seconds]

# misses on the ECO stage's final database
set spef [stage_file 5_5_electrical_e1]
session flow/eco_session.tcl [list ECO_STEP extract ECO_ROUND e1 ECO_DB $input ECO_SPEF $spef]
set lists {}
foreach mode $modes {
  set list [report_file 5_5_electrical.$mode.drivers]
  session flow/electrical_session.tcl [list ELEC_STEP find ELEC_MODE $mode ELEC_DB $input ELEC_SPEF $spef ELEC_LIST $list]
  lappend lists $list
  lappend summary "$mode: [llength [split [read_list $list] \n]] drivers over $::env(ELEC_NEAR) of a limit, or slow on a failing setup path, before"
}

# resized and buffered, then routed by the ECO stage's route step
session flow/electrical_session.tcl [list ELEC_STEP apply ELEC_DB $input ELEC_LISTS $lists ELEC_OUT $placed]
session flow/eco_session.tcl [list ECO_STEP route ECO_ROUND e1 ECO_DB $placed ECO_OUT $output]
set routed [read_list [report_file 5_4_eco_re1.route]]
lappend summary "routed: violations [dict get $routed violations] antenna nets [dict get $routed antennas]"

# measured in every mode on a new extraction, without repair
set spef [stage_file 5_5_electrical_e2]
session flow/eco_session.tcl [list ECO_STEP extract ECO_ROUND e2 ECO_DB $output ECO_SPEF $spef]
foreach mode $modes {
  session flow/eco_session.tcl [list ECO_STEP mode ECO_ROUND e2 ECO_DB $output ECO_SPEF $spef ECO_MODE $mode \
    ECO_OUT $output ECO_REPAIR 0]
  set result [read_list [report_file 5_4_eco_re2.$mode.figures]]
  dict for {corner figures} [dict get $result figures] {
    lappend summary [format "after %s %s setup %.3f (%d under margin) hold %.3f (%d) slew %d cap %d" $mode $corner \
      [dict get $figures setup] [dict get $figures setup_count] [dict get $figures hold] [dict get $figures hold_count] \
      [dict get $figures slew] [dict get $figures cap]]
  }
}

# the router's violations and new antenna nets stop the flow; timing and electrical misses are the sign-off's to judge
set failures {}
if {[dict get $routed violations]} {
  lappend failures "[dict get $routed violations] routing violations"
}
if {[dict get $routed antennas]} {
  lappend failures "[dict get $routed antennas] antenna nets"
}
lappend summary "minutes [expr {([clock seconds] - $started) / 60}]"
lappend summary [expr {[llength $failures] ? "FAILED: [join $failures {, }]" : "routed clean (timing and electrical figures above are judged by the sign-off)"}]
set channel [open [report_file 5_5_electrical.summary] w]
foreach line $summary {
  puts "FLOW 5_5_electrical $line"
  puts $channel $line
}
close $channel
if {[llength $failures]} {
  puts stderr "electrical: [join $failures {, }]; $output written"
  exit 1
}
