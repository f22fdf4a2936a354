# openroad scripts/clock_report.tcl with CLOCK_DB and CLOCK_CORNER (slow or fast) set; exits 1 over the limits
source flow/lib.tcl
set corner $::env(CLOCK_CORNER)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "CLOCK_CORNER is '$corner', slow or fast"
}
# one corner a session, so that no arrival mixes corners
lassign [dict get $views $corner] cells macros
read_liberty $::env(PLATFORM_DIR)/lib/$cells.lib
foreach macro $::env(MACROS) {
  read_liberty [macro_view $macro lib $macros]
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc

# design_settings without its corner parasitics, which name the slow and fast scenes of a two-corner session and stop
# this one-corner session (STA-0107); the extracted parasitics below don't use them
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# extracted parasitics of a routed database where CLOCK_SPEF names them, else placement estimates with the clock
# wires on Metal4 and Metal5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
}

# sinks: every register's clock pin but the TAP's, which take tck from its pin, whatever clock reaches them, so that
# a register that lost its clock is counted as a miss; and the macros' clock pins from the database, so that a macro
# that the timer does not count as a register is measured too
set pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_tap.* $name]} {
    dict set pins $name $pin
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $name]} continue
    dict set pins "[$inst getName]/$name" [get_pins "[$inst getName]/$name"]
    incr macro_pins
  }
}
if {![dict size $pins] || !$macro_pins} {
  error "found [dict size $pins] clock pins, $macro_pins of them on macros"
}

# latency: the late arrival of the rising edge, with the SDC's derates
set unclocked {}
set latencies {}
dict for {name pin} $pins {
  set arrival [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![sta::is_clock $pin] || ![string is double -strict $arrival] ||
      $arrival <= 0 || $arrival > 1e6} {
    lappend unclocked $name
    continue
  }
  lappend latencies [list $name $arrival]
}
set latencies [lsort -real -index 1 $latencies]
lassign [lindex $latencies 0] early_pin early
lassign [lindex $latencies end] late_pin late
set skew [expr {$late - $early}]

set limit_latency $::env(CLOCK_LATENCY_MAX)
set limit_skew $::env(CLOCK_SKEW_MAX)
set lines [list "clock clk at $corner on [file tail $::env(CLOCK_DB)]: [llength $latencies] pins, $macro_pins on macros"]
lappend lines [format "  min latency %.3f ns  %s" $early $early_pin]
lappend lines [format "  max latency %.3f ns  %s" $late $late_pin]
lappend lines [format "  skew        %.3f ns" $skew]
set failures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] pins have no clk arrival, such as [lrange $unclocked 0 4]"
}
if {$late > $limit_latency} {
  lappend failures [format "insertion delay %.3f ns is over %.2f ns" $late $limit_latency]
}
if {$skew > $limit_skew} {
  lappend failures [format "skew %.3f ns is over %.2f ns" $skew $limit_skew]
}

# spread in steps of 0.1 ns, macro pins, and the ten earliest and latest registers, for the run record
set counts {}
foreach entry $latencies {
  dict incr counts [expr {int(floor([lindex $entry 1] * 10))}]
}
lappend lines "  pins by latency:"
foreach step [lsort -integer [dict keys $counts]] {
  lappend lines [format "    %.1f to %.1f ns  %5d" [expr {$step / 10.0}] [expr {($step + 1) / 10.0}] [dict get $counts $step]]
}
lappend lines "  macro clock pins:"
foreach entry $latencies {
  if {[regexp {/[AB]_CLK$} [lindex $entry 0]]} {
    lappend lines [format "    %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
lappend lines "  earliest:"
foreach entry [lrange $latencies 0 9] {
  lappend lines [format "    %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
lappend lines "  latest:"
foreach entry [lrange $latencies end-9 end] {
  lappend lines [format "    %.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "FAILED clock report at $corner" : "passed clock report at $corner"}]
set channel [open [report_file clock_$corner.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
