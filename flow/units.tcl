# openroad flow/units.tcl with UNITS_DB and UNITS_LIST set: the die, the macros and the placed cells by name, and the
# signal nets as lists of cell ids, for flow/units.py
read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set channel [open $::env(UNITS_LIST) w]

set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# decap, fill and antenna diodes are left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } elseif {[$master getType] eq "CORE" && [$inst isPlaced]} {
    puts $channel "cell [$inst getId] [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ids [lsort -unique -integer [lmap iterm [$net getITerms] {[$iterm getInst] getId}]]
  if {[llength $ids] > 1} {
    puts $channel "net $ids"
  }
}
close $channel
