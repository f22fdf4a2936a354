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

set modes {func shift capture bist}
set output [stage_file 5_5_electrical.odb]
set summary {}
set failures {}
set started [clock seconds]

# Rounds: extraction, the drivers of every mode, and the changes with their route, while drivers are listed, for at
# most ELEC_ROUNDS rounds of changes. A reroute can push a net that was under the near share over its limit (run
# closing-3: one memory output from under 57.6 fF to 64.5 fF), so a second round takes what the first one's reroute
# moved; the last extraction is of the final database.
set database [stage_file 5_4_eco.odb]
for {set round 1} {1} {incr round} {
  set spef [stage_file 5_5_electrical_e$round]
  session flow/eco_session.tcl [list ECO_STEP extract ECO_ROUND e$round ECO_DB $database ECO_SPEF $spef]
  set lists {}
  set count 0
  foreach mode $modes {
    set list [report_file 5_5_electrical_r$round.$mode.drivers]
    session flow/electrical_session.tcl [list ELEC_STEP find ELEC_MODE $mode ELEC_DB $database ELEC_SPEF $spef \
      ELEC_LIST $list]
    lappend lists $list
    set drivers [llength [lsearch -all -inline -not [split [read_list $list] \n] {}]]
    incr count $drivers
    lappend summary "round $round $mode: $drivers drivers over $::env(ELEC_NEAR) of a limit, or slow on a failing setup path"
  }
  if {$count == 0 || $round > $::env(ELEC_ROUNDS)} {
    break
  }

  set placed [stage_file 5_5_electrical_r${round}_placed.odb]
  set routed_db [stage_file 5_5_electrical_r$round.odb]
  session flow/electrical_session.tcl [list ELEC_STEP apply ELEC_DB $database ELEC_LISTS $lists ELEC_OUT $placed]
  session flow/eco_session.tcl [list ECO_STEP route ECO_ROUND e$round ECO_DB $placed ECO_OUT $routed_db]
  set routed [read_list [report_file 5_4_eco_re$round.route]]
  lappend summary "round $round routed: violations [dict get $routed violations] antenna nets [dict get $routed antennas]"
  if {[dict get $routed violations]} {
    lappend failures "[dict get $routed violations] routing violations in round $round"
  }
  if {[dict get $routed antennas]} {
    lappend failures "[dict get $routed antennas] antenna nets in round $round"
  }
  set database $routed_db
}
file copy -force $database $output

# measured in every mode on the last extraction, without repair. OpenSTA's capacitance check reads the delay
# calculator's load, which on a resistive net lies a little under the net's total that the sign-off reads (closing-3:
# u_bank5.u_macro/A_DOUT[18] at 64.22 to 64.54 fF against 64 fF, no miss here), so these counts can be short.
foreach mode $modes {
  session flow/eco_session.tcl [list ECO_STEP mode ECO_ROUND e$round ECO_DB $output ECO_SPEF $spef ECO_MODE $mode \
    ECO_OUT $output ECO_REPAIR 0]
  set result [read_list [report_file 5_4_eco_re$round.$mode.figures]]
  dict for {corner figures} [dict get $result figures] {
    lappend summary [format "after %s %s setup %.3f (%d under margin) hold %.3f (%d) slew %d cap %d" $mode $corner \
      [dict get $figures setup] [dict get $figures setup_count] [dict get $figures hold] [dict get $figures hold_count] \
      [dict get $figures slew] [dict get $figures cap]]
  }
}

# the router's violations and new antenna nets stop the flow; timing and electrical misses are the sign-off's to judge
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
