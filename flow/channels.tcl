# Each bank channel is kept for the cells of its own bank pair during global placement. The banks close Metal1 to
# Metal4, so a net between two channels, or between a channel and logic above or below the array, must run round
# the end of the array; left free, the placer fills the channels with window, parser and BIST logic and the router
# then crosses the banks (run grt-1). The fences go again before repair, so that repair and hold cells can sit
# beside the bank pins.
set channel_block [ord::get_db_block]
set channel_halo 2.0
set channel_fence 80.0
set channel_fanout 12
# the channels' east mouths have no rows (flow/floorplan.tcl), so the fences end where the mouths begin
set channel_mouth 48.0

# bank pairs from south to north, the lower bank MX with pins up and the upper R0 with pins down
set channel_banks {}
foreach inst [$channel_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend channel_banks [list [[$inst getBBox] yMin] $inst]
  }
}
set channel_banks [lmap entry [lsort -integer -index 0 $channel_banks] {lindex $entry 1}]
if {[llength $channel_banks] != 10} {
  error "expected 10 line-buffer banks, found [llength $channel_banks]"
}

# cells on the banks' own nets, then the registers that capture a bank's output and logic wholly between a bank
# and its own cells; a cell that also reaches logic outside, such as the window's rotation, stays outside
set channel_member [dict create]
set channel_list {}
set index 0
foreach {lower upper} $channel_banks {
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
    error "bank pair [$lower getName] and [$upper getName] does not face across its channel"
  }
  foreach bank [list $lower $upper] {
    foreach iterm [$bank getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_fanout} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock] && ![dict exists $channel_member [$inst getName]]} {
          dict set channel_member [$inst getName] $index
        }
      }
    }
  }
  lappend channel_list [list $index $lower $upper]
  incr index
}
proc channel_of_net {net self} {
  set pairs [dict create]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $self} continue
    set position [lsearch -exact $::channel_banks $inst]
    if {$position >= 0} {
      dict set pairs [expr {$position / 2}] 1
    } elseif {[dict exists $::channel_member [$inst getName]]} {
      dict set pairs [dict get $::channel_member [$inst getName]] 1
    } else {
      dict set pairs outside 1
    }
  }
  return [dict keys $pairs]
}
set first_pass [dict keys $channel_member]
set second_pass [dict create]
foreach inst [$channel_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $channel_member [$inst getName]]} continue
  set captures ""
  set inside ""
  set whole 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $channel_fanout} continue
    set pairs [channel_of_net $net $inst]
    if {[llength $pairs] != 1 || [lindex $pairs 0] eq "outside"} {
      set whole 0
    } elseif {$inside eq ""} {
      set inside [lindex $pairs 0]
    } elseif {$inside ne [lindex $pairs 0]} {
      set whole 0
    }
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D" && [llength $pairs] == 1 && [lindex $pairs 0] ne "outside"} {
      set captures [lindex $pairs 0]
    }
  }
  if {$captures ne ""} {
    dict set second_pass [$inst getName] $captures
  } elseif {$whole && $inside ne ""} {
    dict set second_pass [$inst getName] $inside
  }
}
set channel_member [dict merge $channel_member $second_pass]

# the BIST command copy of a bank pair sits in that pair's channel (its nets fan out too far for the rules above)
set copies 0
foreach entry $channel_list {
  lassign $entry pair lower upper
  regexp {u_bank(\d+)} [$lower getName] -> bank
  set copy "u_bist_pair[expr {$bank / 2}]."
  foreach inst [$channel_block getInsts] {
    if {[string first $copy [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      dict set channel_member [$inst getName] $pair
      incr copies
    }
  }
}
# select, enable, write, read, six address bits and the background bit in each of five copies
if {$copies != 55} {
  error "expected 55 BIST command copy registers for the bank pairs (u_bist_pair*), found $copies"
}

# a cell with inputs from two pairs never sits inside a fence, since one of its inputs would then cross the banks;
# the point multiplexer's OR tree is such a cell and belongs east of the array
proc input_pairs {inst} {
  set pairs [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set position [lsearch -exact $::channel_banks $driver]
      if {$position >= 0} {
        dict set pairs [expr {$position / 2}] 1
      } elseif {[dict exists $::channel_member [$driver getName]]} {
        dict set pairs [dict get $::channel_member [$driver getName]] 1
      }
    }
  }
  return [dict keys $pairs]
}
set mixed {}
dict for {name pair} $channel_member {
  if {[llength [input_pairs [$channel_block findInst $name]]] > 1} {
    lappend mixed $name
  }
}
foreach name $mixed {
  dict unset channel_member $name
}
puts "FLOW channel cells: $copies BIST copy registers by name, [llength $mixed] cells with inputs from two pairs left out"

# each channel's box, the rows' halo left out, and its fence: the middle 80 um, which leaves a strip beside each
# bank's pins for the hold cells that come with the tree
set channel_boxes {}
foreach entry $channel_list {
  lassign $entry pair lower upper
  set x1 [expr {[[$lower getBBox] xMin] - [micron $channel_halo]}]
  set x2 [expr {[[$lower getBBox] xMax] - [micron $channel_mouth]}]
  set y1 [expr {[[$lower getBBox] yMax] + [micron $channel_halo]}]
  set y2 [expr {[[$upper getBBox] yMin] - [micron $channel_halo]}]
  set inset [expr {max(0, ($y2 - $y1 - [micron $channel_fence]) / 2)}]
  set area 0.0
  set count 0
  dict for {name member_pair} $channel_member {
    if {$member_pair != $pair} continue
    set master [[$channel_block findInst $name] getMaster]
    set area [expr {$area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    incr count
  }
  set box_area [expr {[to_micron [expr {$x2 - $x1}]] * [to_micron [expr {$y2 - $y1 - 2 * $inset}]]}]
  puts [format "FLOW channel %d: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $pair $count $area $box_area \
    [expr {100.0 * $area / $box_area}]]
  lappend channel_boxes [list $pair $x1 $y1 $x2 $y2 [expr {$y1 + $inset}] [expr {$y2 - $inset}]]
}
puts "FLOW channel cells: [llength $first_pass] on bank nets, [dict size $second_pass] beside them"
