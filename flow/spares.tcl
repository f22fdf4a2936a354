# Spare-cell groups, sourced after global placement. Every logic cell must end within 150 um of a group, and the
# spares must reach 1.5% of the final cell area. Legalizing moves a group a few microns and the tree and repairs
# still add 15 to 20% of area, so the groups are laid out for 130 um and 2% of the area at this point.
set spare_block [ord::get_db_block]
set spare_reach 130.0
set spare_share 0.02
set spare_halo 5.0
set spare_row_width 25.0
set spare_fanout 8
set spare_mix {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_buf_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_dfrbp_1}
set spare_flops {sg13g2_dfrbp_1}

# logic cells, and the macros and placement blockages that no group may sit on
set spare_cells {}
set spare_cell_area 0.0
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend spare_keepouts [list [to_micron [$box xMin]] [to_micron [$box yMin]] [to_micron [$box xMax]] [to_micron [$box yMax]]]
  } elseif {[$master getType] eq "CORE"} {
    lappend spare_cells [list [to_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [to_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set spare_cell_area [expr {$spare_cell_area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
  }
}
# the clock corner holds no logic at this point and gets the tree's root and trunk cells later, over its whole width
# and down to the flag memories: with only the clk pin counted, 10 of them ended 225 um from the group there (own check
# on run signoff-3's layout), so points every 50 um over the corner count as logic cells here
set spare_corner_left 1e9
set spare_corner_bottom 0.0
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} {
    set spare_corner_left [expr {min($spare_corner_left, [to_micron [[$inst getBBox] xMin]] - 88.0)}]
    set spare_corner_bottom [expr {max($spare_corner_bottom, [to_micron [[$inst getBBox] yMax]])}]
  }
}
set spare_die [$spare_block getCoreArea]
for {set x $spare_corner_left} {$x <= [to_micron [$spare_die xMax]]} {set x [expr {$x + 50.0}]} {
  for {set y $spare_corner_bottom} {$y <= [to_micron [$spare_die yMax]]} {set y [expr {$y + 50.0}]} {
    lappend spare_cells [list $x $y]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [to_micron [$box xMin]] [to_micron [$box yMin]] [to_micron [$box xMax]] [to_micron [$box yMax]]]
}
set spare_keepouts [lmap box $spare_keepouts {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $spare_halo}] [expr {$y1 - $spare_halo}] [expr {$x2 + $spare_halo}] [expr {$y2 + $spare_halo}]
}]
set core [$spare_block getCoreArea]
set spare_left [expr {[to_micron [$core xMin]] + $spare_row_width}]
set spare_bottom [expr {[to_micron [$core yMin]] + $spare_row_width}]
set spare_right [expr {[to_micron [$core xMax]] - $spare_row_width}]
set spare_top [expr {[to_micron [$core yMax]] - $spare_row_width}]

# standard-cell rows: a group's short rows and its ties need rows under their whole footprint, or the legalizer
# splits the group (group 127 of run closing-2 at placement: its point in the 15 um gap between two bank pairs, its
# members legalized to y 712 and 867 um, 101.7 um from their centre, against the 50 um that the spare check allows)
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [to_micron [$box xMin]] [to_micron [$box yMin]] [to_micron [$box xMax]] [to_micron [$box yMax]]]
}
set spare_row_height [to_micron [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]

proc spare_on_rows {x y} {
  set x1 [expr {$x - $::spare_row_width / 2 - 15.0}]
  set x2 [expr {$x + $::spare_row_width / 2 + 5.0}]
  for {set band -1} {$band <= 4} {incr band} {
    set band_y [expr {$y + ($band + 0.5) * $::spare_row_height}]
    set covered 0
    foreach box $::spare_rows {
      lassign $box rx1 ry1 rx2 ry2
      if {$band_y > $ry1 && $band_y < $ry2 && $rx1 <= $x1 && $rx2 >= $x2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc spare_blocked {x y} {
  if {$x < $::spare_left || $x > $::spare_right || $y < $::spare_bottom || $y > $::spare_top} {
    return 1
  }
  # the group's whole footprint, its ties to the west and up to five rows above its point, clear of every keep-out
  set fx1 [expr {$x - $::spare_row_width / 2 - 15.0}]
  set fx2 [expr {$x + $::spare_row_width / 2 + 5.0}]
  set fy1 [expr {$y - $::spare_row_height}]
  set fy2 [expr {$y + 5 * $::spare_row_height}]
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$fx2 > $x1 && $fx1 < $x2 && $fy2 > $y1 && $fy1 < $y2} {
      return 1
    }
  }
  return [expr {![spare_on_rows $x $y]}]
}

# the nearest free point on rings of 5 um steps out to 60 um, nearest first; {} when there is none
proc spare_search_point {x y} {
  for {set ring 1} {$ring <= 12} {incr ring} {
    set step [expr {5.0 * $ring}]
    set best {}
    set best_distance 1e9
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        set new_x [expr {$x + 5.0 * $i}]
        set new_y [expr {$y + 5.0 * $j}]
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance < $best_distance && ![spare_blocked $new_x $new_y]} {
          set best [list $new_x $new_y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return {}
}

# a point whose group would touch a macro moves to the nearest free side of it, or else to the nearest free point
# around it; {} when there is none
proc spare_free_point {x y} {
  if {![spare_blocked $x $y]} {
    return [list $x $y]
  }
  set moves {}
  set fx1 [expr {$x - $::spare_row_width / 2 - 15.0}]
  set fx2 [expr {$x + $::spare_row_width / 2 + 5.0}]
  set fy1 [expr {$y - $::spare_row_height}]
  set fy2 [expr {$y + 5 * $::spare_row_height}]
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$fx2 > $x1 && $fx1 < $x2 && $fy2 > $y1 && $fy1 < $y2} {
      set west [expr {$x1 - $::spare_row_width / 2 - 7.0}]
      set east [expr {$x2 + $::spare_row_width / 2 + 17.0}]
      set south [expr {$y1 - 5 * $::spare_row_height - 2.0}]
      set north [expr {$y2 + $::spare_row_height + 2.0}]
      lappend moves [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y]
      lappend moves [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]
    }
  }
  foreach move [lsort -real -index 0 $moves] {
    lassign $move distance new_x new_y
    if {![spare_blocked $new_x $new_y]} {
      return [list $new_x $new_y]
    }
  }
  return [spare_search_point $x $y]
}

# groups are kept in buckets of the reach, so a cell only looks at the nine around it
proc spare_nearest {x y} {
  set column [expr {int(floor($x / $::spare_reach))}]
  set row [expr {int(floor($y / $::spare_reach))}]
  set best ""
  set best_distance 1e9
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}] [expr {$row + $j}]"
      if {![dict exists $::spare_buckets $key]} continue
      foreach group [dict get $::spare_buckets $key] {
        lassign [dict get $::spare_groups $group] group_x group_y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
    }
  }
  return [list $best $best_distance]
}

proc spare_add_group {x y} {
  set group [dict size $::spare_groups]
  dict set ::spare_groups $group [list $x $y]
  dict lappend ::spare_buckets "[expr {int(floor($x / $::spare_reach))}] [expr {int(floor($y / $::spare_reach))}]" $group
  return $group
}

# candidate points on a checkerboard of pitch R, which leaves no point more than R from one in Manhattan distance
set spare_groups [dict create]
set spare_buckets [dict create]
set columns [expr {int(ceil(($spare_right - $spare_left) / $spare_reach))}]
set rows [expr {int(ceil(($spare_top - $spare_bottom) / $spare_reach))}]
for {set i 0} {$i <= $columns} {incr i} {
  for {set j [expr {$i % 2}]} {$j <= $rows} {incr j 2} {
    set x [expr {min($spare_left + $i * $spare_reach, $spare_right)}]
    set y [expr {min($spare_bottom + $j * $spare_reach, $spare_top)}]
    set point [spare_free_point $x $y]
    if {$point ne ""} {
      spare_add_group {*}$point
    }
  }
}

# keep the candidates that some logic cell is nearest to, then give every cell still out of reach a group of its own
set used [dict create]
set uncovered {}
foreach cell $spare_cells {
  lassign [spare_nearest {*}$cell] group distance
  if {$distance <= $spare_reach} {
    dict set used $group 1
  } else {
    lappend uncovered $cell
  }
}
set candidates $spare_groups
set spare_groups [dict create]
set spare_buckets [dict create]
dict for {group point} $candidates {
  if {[dict exists $used $group]} {
    spare_add_group {*}$point
  }
}
set lattice_groups [dict size $spare_groups]
foreach cell [lsort -real -index 0 $uncovered] {
  if {[lindex [spare_nearest {*}$cell] 1] > $spare_reach} {
    set point [spare_free_point {*}$cell]
    spare_add_group {*}[expr {$point ne "" ? $point : $cell}]
  }
}

# one mix a group, then more of each kind in turn over the groups until the area share is reached
set db [ord::get_db]
set spare_members [dict create]
set spare_area 0.0
set group_count [dict size $spare_groups]
for {set index 0} {$index < $group_count * [llength $spare_mix] || $spare_area < $spare_share * $spare_cell_area} {incr index} {
  set name [lindex $spare_mix [expr {($index / $group_count) % [llength $spare_mix]}]]
  set master [$db findMaster $name]
  dict lappend spare_members [expr {$index % $group_count}] $name
  set spare_area [expr {$spare_area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
}
set row_height [to_micron [[$db findMaster sg13g2_inv_1] getHeight]]

# spare flops are clocked from the ungated core clock, the net on the most register clock pins, because a
# register with a tied clock pin fails check_setup as unclocked
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict incr clock_pins [$net getName]
  }
}
set spare_clock [$spare_block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_pins] 0]]

# cells of a group in short rows round its point; the placer legalizes them with everything else
set spare_count 0
set spare_fixed {}
set spare_fixed_nets {}
dict for {group point} $spare_groups {
  lassign $point group_x group_y
  set members [dict get $spare_members $group]
  set x 0.0
  set y 0.0
  set placed {}
  foreach name $members {
    set master [$db findMaster $name]
    set width [to_micron [$master getWidth]]
    if {$x > 0 && $x + $width > $spare_row_width} {
      set x 0.0
      set y [expr {$y + $row_height}]
    }
    set inst [odb::dbInst_create $spare_block $master "spare_${group}_[llength $placed]"]
    lappend placed [list $inst [expr {$group_x - $spare_row_width / 2 + $x}] [expr {$group_y + $y}]]
    set x [expr {$x + $width}]
  }

    # every other input on a tie cell, at most the kit's fanout limit of 8 on each; gates and ties are dont_touch,
  # flops are not, because a dont_touch flop stops the tree builder
  set loads 0
  set ties 0
  set tie_net ""
  foreach entry $placed {
    lassign $entry inst inst_x inst_y
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
      if {[[$inst getMaster] getName] in $spare_flops && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $spare_clock
        continue
      }
      if {$tie_net eq "" || $loads == $spare_fanout} {
        set tie [odb::dbInst_create $spare_block [$db findMaster sg13g2_tielo] "spare_${group}_tie$ties"]
        set tie_net [odb::dbNet_create $spare_block "spare_${group}_tie${ties}_low"]
        [$tie findITerm L_LO] connect $tie_net
        lappend placed [list $tie [expr {$group_x - $spare_row_width / 2 - 2.0 * ($ties + 1)}] [expr {$group_y + $row_height}]]
        lappend spare_fixed $tie
        lappend spare_fixed_nets $tie_net
        incr ties
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
    if {[[$inst getMaster] getName] ni $spare_flops} {
      lappend spare_fixed $inst
    }
    incr spare_count
  }
  foreach entry $placed {
    lassign $entry inst inst_x inst_y
    $inst setLocation [micron $inst_x] [micron $inst_y]
    $inst setPlacementStatus PLACED
  }
}

# supplies first, since a dont_touch cell keeps its pins as they are
global_connect
foreach object [concat $spare_fixed $spare_fixed_nets] {
  $object setDoNotTouch 1
}

puts [format "FLOW spares: %d groups (%d on the checkerboard, %d added for cells out of reach), %d cells, %.0f um2, %.2f%% of %.0f um2" \
  [dict size $spare_groups] $lattice_groups [expr {[dict size $spare_groups] - $lattice_groups}] $spare_count $spare_area \
  [expr {100.0 * $spare_area / $spare_cell_area}] $spare_cell_area]
