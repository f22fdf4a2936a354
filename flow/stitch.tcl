set block [ord::get_db_block]
set chains 8

# scan flops, with each synchronizer's stages kept together, first stage first, so that no chain ends on a first stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set prefixes {}
set channel [open [stage_file 1_synth.instances]]
foreach line [split [read $channel] \n] {
  if {[lindex $line 1] eq "clu_sync"} {
    lappend prefixes "[lindex $line 0]."
  }
}
close $channel
set units {}
set grouped {}
foreach prefix $prefixes {
  set members [dict filter $flops script {name inst} {expr {[string first $prefix $name] == 0}}]
  set next {}
  dict for {name inst} $members {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      set load [[$iterm getInst] getName]
      if {[dict exists $members $load] && [[$iterm getMTerm] getName] eq "D"} {
        dict set next $name $load
      }
    }
  }
  set later [dict values $next]
  dict for {name inst} $members {
    if {$name in $later} continue
    set unit [list $inst]
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend unit [dict get $members $name]
    }
    lappend units $unit
    lappend grouped {*}[lmap member $unit {$member getName}]
  }
}
dict for {name inst} $flops {
  if {$name ni $grouped} {
    lappend units [list $inst]
  }
}
set total [dict size $flops]
if {!$total} {
  error "no scan flops to stitch"
}

# a sg13g2_buf_4 placed just inside the core beside a port, from net to a new net (or the given one)
proc port_buffer {net name port {to ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  if {$to eq ""} {
    set to [odb::dbNet_create $block "${name}_out"]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $to
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [micron 10])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [micron 10])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $to
}

# eight stripes of equal length from west to east; each chain runs down the west half of its stripe and back
# up the east half, so it starts and ends near the test pins on the north edge
proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}
proc unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}
set units [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $units]
set stripes {}
set stripe {}
set done 0
foreach unit $units {
  lappend stripe $unit
  incr done [llength $unit]
  if {$done >= round(double($total) * ([llength $stripes] + 1) / $chains) && [llength $stripes] < $chains - 1} {
    lappend stripes $stripe
    set stripe {}
  }
}
lappend stripes $stripe

# stripes take the chain ports in the order of their scan_in pins from west to east
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend ports [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set ports [lmap entry [lsort -integer -index 1 $ports] {lindex $entry 0}]

# a unit whose last flop has a working reset, that is a reset pin not driven by a tie cell
proc unit_resets {unit} {
  set reset [[[lindex $unit end] findITerm RESET_B] getNet]
  foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# every chain must end on such a unit; a stripe without one (the register files of one unit can fill a stripe) takes
# the one nearest its scan_out pin from a stripe that has more than one
for {set index 0} {$index < [llength $stripes]} {incr index} {
  set stripe [lindex $stripes $index]
  if {[llength [lmap unit $stripe {expr {[unit_resets $unit] ? 1 : [continue]}}]]} continue
  set pin [[$block findBTerm "scan_out\[[lindex $ports $index]\]"] getBBox]
  set best ""
  for {set other 0} {$other < [llength $stripes]} {incr other} {
    set candidates [lmap unit [lindex $stripes $other] {expr {[unit_resets $unit] ? $unit : [continue]}}]
    if {[llength $candidates] < 2} continue
    foreach unit $candidates {
      set distance [expr {abs([unit_x $unit] - [$pin xMin]) + abs([unit_y $unit] - [$pin yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $unit]
      }
    }
  }
  if {$best eq ""} {
    error "no stripe can spare a flop with a reset for chain [lindex $ports $index]"
  }
  lassign $best distance other unit
  set from [lindex $stripes $other]
  lset stripes $other [lreplace $from [lsearch -exact $from $unit] [lsearch -exact $from $unit]]
  lset stripes $index [concat $stripe [list $unit]]
  puts [format "FLOW scan: chain %d takes [[lindex $unit end] getName] from stripe %d, %.0f um from its scan_out pin" \
    [lindex $ports $index] $other [to_micron $distance]]
}
set row [micron 40.0]
set lengths {}
foreach stripe $stripes chain $ports {
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -command {apply {{a b} {
    set band [expr {[unit_y $b] / $::row - [unit_y $a] / $::row}]
    expr {$band != 0 ? $band : ([unit_y $b] / $::row % 2 ? [unit_x $b] - [unit_x $a] : [unit_x $a] - [unit_x $b])}
  }}} [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -command {apply {{a b} {
    set band [expr {[unit_y $a] / $::row - [unit_y $b] / $::row}]
    expr {$band != 0 ? $band : ([unit_y $a] / $::row % 2 ? [unit_x $a] - [unit_x $b] : [unit_x $b] - [unit_x $a])}
  }}} [lrange $stripe $half end]]

  # scan_in through its own buffer, every flop's Q into the next one's scan input, the last Q through a buffer onto
  # scan_out; port buffering ran before the chains existed, so these two ports get their buffers here
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set net [port_buffer $net "scan_in_buffer_$chain" $input]
  # the chain ends on a flop with a working reset, so that scan_out is known after reset in functional mode
  set order [concat $down $up]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[unit_resets [lindex $order $last]]} break
  }
  if {$last < 0} {
    error "chain $chain has no flop with a reset to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set count 0
  foreach unit $order {
    foreach flop $unit {
      [$flop findITerm SCD] connect $net
      set q [$flop findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $q connect $net
      }
      incr count
    }
  }

  # the RTL's tie on scan_out goes, with the buffer that port buffering put after it
  set tied [$output getNet]
  $output disconnect
  while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || $driver eq ""} break
    set tied "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set tied [$iterm getNet]
      }
    }
    set old [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
  }
  set tail [odb::dbNet_create $block "scan_out_net_$chain"]
  $output connect $tail
  port_buffer $net "scan_out_buffer_$chain" $output $tail
  lappend lengths $count
}

puts "FLOW scan chains: $chains, lengths $lengths"
set channel [open [report_file scan_chains.txt] w]
puts $channel "chains $chains"
puts $channel "lengths $lengths"
close $channel
