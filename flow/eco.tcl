# OpenSTA holds one set of constraints a session, so each mode runs in an openroad session of its own
# (flow/eco_session.tcl), chained on one database

source flow/lib.tcl

proc session {step arguments} {
  foreach {name value} $arguments {
    set ::env($name) $value
  }
  set ::env(ECO_STEP) $step
  exec openroad -exit -no_init -no_splash -threads $::env(FLOW_THREADS) flow/eco_session.tcl >@ stdout 2>@ stderr
}

proc read_list {path} {
  set channel [open $path]
  set value [string trim [read $channel]]
  close $channel
  return $value
}

set modes {func shift capture bist}
set output [stage_file 5_4_eco.odb]
set current [stage_file 5_3_antenna.odb]
set summary {}
set started [clock seconds]

for {set round 1} {1} {incr round} {
  set repair [expr {$round <= $::env(ECO_ROUNDS)}]
  set spef [stage_file 5_4_eco_r$round]
  session extract [list ECO_ROUND $round ECO_DB $current ECO_SPEF $spef]
  set antennas [dict get [read_list [report_file 5_4_eco_r$round.extract]] antennas]
  if {$round == 1} {
    set antennas_first $antennas
  }
  lappend summary "round $round antenna nets $antennas"

  set left {}
  set repaired 0
  foreach mode $modes {
    session mode [list ECO_ROUND $round ECO_DB $current ECO_SPEF $spef ECO_MODE $mode ECO_OUT $output ECO_REPAIR $repair]
    set result [read_list [report_file 5_4_eco_r$round.$mode.figures]]
    dict for {corner figures} [dict get $result figures] {
      lappend summary [format "round %d %s %s setup %.3f (%d under margin) hold %.3f (%d) slew %d cap %d" $round $mode $corner \
        [dict get $figures setup] [dict get $figures setup_count] [dict get $figures hold] [dict get $figures hold_count] \
        [dict get $figures slew] [dict get $figures cap]]
    }
    foreach check [dict get $result wanted] {
      set worst {}
      dict for {corner figures} [dict get $result figures] {
        if {$check in {setup hold}} {
          lappend worst [format "%s %.3f ns on %d" $corner [dict get $figures $check] [dict get $figures ${check}_count]]
        } else {
          lappend worst "$corner [dict get $figures $check]"
        }
      }
      lappend left "$check/$mode ([join $worst {, }])"
    }
    if {$repair && [llength [dict get $result wanted]]} {
      set current $output
      set repaired 1
    }
  }
  if {!$repaired} {
    break
  }

  session route [list ECO_ROUND $round ECO_DB $current ECO_OUT $output]
  set routed [read_list [report_file 5_4_eco_r$round.route]]
  lappend summary "round $round routed: violations [dict get $routed violations] antenna nets [dict get $routed antennas]"
}

# no round repaired anything: the stage's database is its input
if {$current ne $output} {
  file copy -force $current $output
}

# the verdict: the router's violations and antenna nets beyond the stage's input stop the flow; timing misses left
# after the last round are written down and left to the sign-off, which judges them in every mode and corner
set failures {}
foreach miss $left {
  lappend summary "left after the last round: $miss"
}
if {[info exists routed] && [dict get $routed violations]} {
  lappend failures "[dict get $routed violations] routing violations"
}
if {$antennas > $antennas_first} {
  lappend failures "antenna nets up from $antennas_first to $antennas"
}
lappend summary "rounds of repair [expr {$round - 1}], minutes [expr {([clock seconds] - $started) / 60}]"
foreach listed $::env(ECO_LISTED) {
  lappend summary "listed, not repaired: $listed"
}
lappend summary [expr {[llength $failures] ? "FAILED: [join $failures {, }]" : "passed"}]

set channel [open [report_file 5_4_eco.summary] w]
foreach line $summary {
  puts "FLOW 5_4_eco $line"
  puts $channel $line
}
close $channel
if {[llength $failures]} {
  puts stderr "eco: [join $failures {, }] after [expr {$round - 1}] rounds; $output written"
  exit 1
}
