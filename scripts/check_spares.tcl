# Spare cells are the instances named spare_<group>_<n>. They must come to 1.5% of the cell area (every placed
# standard cell but fillers, decap, taps and antenna diodes, the spares included), every input must be driven by a
# tie cell, but a flop's clock, which must be on a driven net, no output may drive anything, and every logic cell (the other standard cells of that
# kind, ties included) must lie within 150 um of a group's centre. Distances are Manhattan, centre to centre, and a
# group whose cells spread more than 50 um from its centre does not count as one group.
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    fail $message
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
puts "checking $::env(CHECK_DB)"

set reach 150.0
set spread_limit 50.0
set share_minimum 0.015
set ties {sg13g2_tielo sg13g2_tiehi}

# spares, logic cells and cell area
set groups [dict create]
set logic {}
set cell_area 0.0
set spare_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[regexp {^spare_([A-Za-z0-9]+)_[0-9]+$} [$inst getName] -> group]} {
    dict lappend groups $group [list $inst {*}$centre]
    set spare_area [expr {$spare_area + $area}]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend unplaced [$inst getName]
    }
  } else {
    lappend logic $centre
  }
}
set spare_count 0
dict for {group members} $groups {
  incr spare_count [llength $members]
}
puts [format "spares: %d cells in %d groups, %.0f um2, %.2f%% of %.0f um2 of cells" $spare_count [dict size $groups] \
  $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}] $cell_area]
expect {$spare_count > 0} "spare cells present"
expect {$cell_area > 0 && $spare_area >= $share_minimum * $cell_area} \
  [format "spare area at least %.1f%% of cell area" [expr {100 * $share_minimum}]]
expect {[llength $unplaced] == 0} "every spare placed ([llength $unplaced] not, such as [lrange $unplaced 0 2])"

# inputs tied, outputs free
set loose {}
set driving {}
set kinds [dict create]
dict for {group members} $groups {
  foreach member $members {
    set inst [lindex $member 0]
    dict incr kinds [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] eq "INPUT"} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
              set driver [[[$other getInst] getMaster] getName]
            }
          }
        }
        if {[[$iterm getMTerm] getName] eq "CLK" ? ($driver eq "" || $driver in $ties) : ($driver ni $ties)} {
          lappend loose $pin
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend driving $pin
      }
    }
  }
}
puts "mix: [join [lmap {name count} [lsort -stride 2 -index 0 $kinds] {format "%s %d" $name $count}] {, }]"
expect {[llength $loose] == 0} "every spare input on a tie cell, a flop's clock on a driven net ([llength $loose] not, such as [lrange $loose 0 2])"
expect {[llength $driving] == 0} "no spare output drives a load ([llength $driving] do, such as [lrange $driving 0 2])"

# group centres and spread
set centres [dict create]
set worst_spread 0.0
set spread_groups {}
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set spread 0.0
  foreach member $members {
    set spread [expr {max($spread, abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y))}]
  }
  set worst_spread [expr {max($worst_spread, $spread)}]
  if {$spread > $spread_limit} {
    lappend spread_groups $group
  } else {
    dict set centres $group [list $x $y]
  }
}
expect {[llength $spread_groups] == 0} [format "every group within %.0f um of its centre (worst %.1f um, %d groups over)" \
  $spread_limit $worst_spread [llength $spread_groups]]

# reach from every logic cell; groups in buckets of the reach, so each cell looks at the nine around it
set buckets [dict create]
dict for {group centre} $centres {
  lassign $centre x y
  dict lappend buckets "[expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]" $centre
}
set worst 0.0
set worst_cell {}
set far 0
foreach cell $logic {
  lassign $cell x y
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set nearest 1e9
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}] [expr {$row + $j}]"
      if {![dict exists $buckets $key]} continue
      foreach centre [dict get $buckets $key] {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
      }
    }
  }
  if {$nearest > $reach} {
    incr far
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $cell
  }
}
puts [format "reach: %d logic cells, farthest %s um from a group at (%s)" [llength $logic] \
  [expr {$worst >= 1e9 ? "unbounded" : [format %.1f $worst]}] [join [lmap value $worst_cell {format %.1f $value}] ", "]]
expect {[llength $logic] > 0 && $far == 0} [format "every logic cell within %.0f um of a group (%d beyond)" $reach $far]

puts "[expr {$failures ? "FAILED: $failures" : "passed"}] spare-cell checks on $::env(CHECK_DB)"
exit [expr {$failures ? 1 : 0}]
