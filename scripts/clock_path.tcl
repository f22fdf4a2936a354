# Analysis for run records (run skew-1), not a check: the clock path from each pin in TRACE_PINS back to the clk
# port, one line a stage with its location (um), late arrival at slow, net and fanout, then the macros' outlines.
# TRACE_DB, TRACE_MODE (m45 or spef) and TRACE_SPEF as in scripts/clock_arrivals.tcl.
source flow/lib.tcl
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) { read_liberty [macro_view $macro lib slow_1p08V_125C] }
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(TRACE_MODE) eq "spef"} { read_spef $::env(TRACE_SPEF) } else { set_wire_rc -clock -layers {Metal4 Metal5}; estimate_parasitics -placement }
proc loc {iterm} { lassign [$iterm getAvgXY] f x y; return [format "(%.1f,%.1f)" [expr {$x/1000.0}] [expr {$y/1000.0}]] }
foreach name $::env(TRACE_PINS) {
  puts "== $name"
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  while {1} {
    set net [$iterm getNet]
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    puts [format "  %-60s %s arr %.3f  net %s fanout %d" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [loc $iterm] [get_property $pin arrival_max_rise] [$net getName] [expr {[llength [$net getITerms]]-1}]]
    if {$drv eq ""} break
    set inst [$drv getInst]
    set m [[$inst getMaster] getName]
    set in [$inst findITerm A]
    if {$in eq "NULL"} { set in [$inst findITerm CLK] }
    if {$in eq "NULL"} { set in [$inst findITerm A0] }
    puts [format "    driver %s %s %s" [$inst getName] $m [loc $drv]]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} break
    set iterm $in
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  puts [format "MACRO %s %s %.1f %.1f %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [expr {[$b xMax]/1000.0}] [expr {[$b yMax]/1000.0}]]
}
