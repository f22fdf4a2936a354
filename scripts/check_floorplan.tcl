set results [file join $::env(FLOW_BUILD) results]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $results 3_2_detail.odb]}]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
puts "checking $database"

# flow settings
set layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set allowed [lrange $layers 0 [lsearch -exact $layers Metal5]]
expect {$::env(MIN_ROUTING_LAYER) in $allowed && $::env(MAX_ROUTING_LAYER) in $allowed} \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) lie within Metal1 to Metal5"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
expect {abs($core_width / $core_height - 1.5) < 0.015} [format "core %.1f x %.1f um is 3:2 within 1%%" $core_width $core_height]
expect {abs([um [$die dx]] / [um [$die dy]] - 1.5) < 0.015} [format "die %.1f x %.1f um is 3:2 within 1%%" [um [$die dx]] [um [$die dy]]]
expect {abs([um [$die dx]] - 2304.48) < 0.005 && abs([um [$die dy]] - 1546.02) < 0.005} \
  [format "die %.2f x %.2f um is the outline fixed at RTL freeze, 2,304.48 x 1,546.02 um" [um [$die dx]] [um [$die dy]]]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
# the outline is sized at 52% before placement; placement may add repair buffers, and above 62% the clock tree
# and hold repair that follow have too little room
expect {$utilization >= 51.5 && $utilization <= 62.0} [format "utilization %.1f%% lies between 51.5%% and 62%%" $utilization]

# macros: orientation, grid, core, overlap
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  expect {[$inst getOrient] in {R0 MX}} "$name is [$inst getOrient], R0 or MX"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  expect {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "$name is on the 5 nm manufacturing grid"
  expect {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0} \
    "$name is on the site and row grid"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  foreach other $boxes {
    lassign $other other_name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
expect {[llength $macros] == 15} "15 macros ([llength $macros])"

# channels: every pin edge faces at least 40 um of free core
set channel [expr {40 * $dbu}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < 2 * $dbu} {
      incr low
    } elseif {[$box yMax] - [$pin yMax] < 2 * $dbu} {
      incr high
    } else {
      fail "$name has a signal pin [[$iterm getMTerm] getName] away from its long edges"
    }
  }
  if {$low && $high} {
    fail "$name has signal pins on both long edges"
    continue
  }
  if {$low} {
    set strip [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
    set side south
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
    set side north
  }
  lassign $strip xl yl xh yh
  set clear [expr {$yl >= [$core yMin] && $yh <= [$core yMax]}]
  foreach other $boxes {
    lassign $other other_name oxl oyl oxh oyh
    if {$other_name ne $name && $xl < $oxh && $oxl < $xh && $yl < $oyh && $oyl < $yh} {
      set clear 0
    }
  }
  expect {$clear} "$name faces its pins $side into 40 um of free core"
}

# the northeast clock corner holds no macro
set corner [list [expr {[$core xMax] - 508 * $dbu}] [expr {[$core yMax] - 132 * $dbu}] [$core xMax] [$core yMax]]
set free 1
foreach other $boxes {
  lassign $other other_name xl yl xh yh
  if {$xl < [lindex $corner 2] && [lindex $corner 0] < $xh && $yl < [lindex $corner 3] && [lindex $corner 1] < $yh} {
    set free 0
  }
}
expect {$free} "the northeast clock corner (508 x 132 um) is free of macros"

# keep-outs: no cell within 2 um of a macro or inside a hard placement blockage
set keepouts {}
foreach other $boxes {
  lassign $other other_name xl yl xh yh
  set halo [expr {round(1.9 * $dbu)}]
  lappend keepouts [list "the halo of $other_name" [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] [expr {$yh + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout what xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      if {$intruders < 10} {
        puts "     [$inst getName] lies in $what"
      }
      incr intruders
    }
  }
}
expect {$intruders == 0} "no cell in a macro halo or a hard blockage ($intruders)"
set unplaced [llength [lmap inst $cells {expr {[$inst isPlaced] ? [continue] : $inst}}]]
expect {$unplaced == 0} "every cell is placed ($unplaced unplaced)"

# pins by edge
proc box_of {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $name [$inst getName]] && [[$inst getMaster] isBlock]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $name"
}
set mask [box_of *mask*]
set parent [box_of *parent*]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    expect {$layers eq "TopMetal1"} "supply pin $name is on TopMetal1 only ($layers)"
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name has no placed pin"
    continue
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch -glob -- $name {
    s_axis_* {
      set wanted [expr {$side eq "west"}]
      set rule "west edge"
    }
    m_axis_* {
      set wanted [expr {$side eq "south" && $x > [$mask xMax] && $x < [$parent xMin]}]
      set rule "south edge between M0 and P0"
    }
    clk - rst_n {
      set wanted [expr {$side eq "north" && $x >= [$die xMax] - 100 * $dbu}]
      set rule "north edge within 100 um of the northeast corner"
    }
    default {
      set wanted [expr {$side eq "north"}]
      set rule "north edge"
    }
  }
  if {!$wanted || $layer ni $allowed} {
    fail "$name is on the $side edge on $layer, wanted the $rule on Metal1 to Metal5"
  } else {
    incr pins_ok
  }
}
pass "[expr {[info exists pins_ok] ? $pins_ok : 0}] signal pins on their edges"

# scan chains, traced through buffers from scan_in to scan_out
proc buffered_loads {net} {
  set loads {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      # an antenna diode is no load, and a hold delay cell passes the chain on like a buffer
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
proc buffered_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set instances [expr {[info exists ::env(SYNTH_INSTANCES)] ? $::env(SYNTH_INSTANCES) : [file join $results 1_synth.instances]}]
set channel [open $instances]
set sync_prefixes [lmap line [split [read $channel] \n] {
  expr {[lindex $line 1] eq "clu_sync" ? "[lindex $line 0]." : [continue]}
}]
close $channel
set first_stages {}
dict for {name unused} $scan_flops {
  foreach prefix $sync_prefixes {
    if {[string first $prefix $name] != 0} continue
    foreach load [buffered_loads [[[$block findInst $name] findITerm Q] getNet]] {
      if {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "D" && [string first $prefix [[$load getInst] getName]] == 0} {
        dict set first_stages $name [[$load getInst] getName]
      }
    }
  }
}

set lengths {}
set ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set broken ""
  while {1} {
    set loads [buffered_loads $net]
    set next [lmap load $loads {
      expr {[string match *dbITerm $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}
    }]
    set reaches_output [expr {$output in $loads}]
    if {$reaches_output && ![llength $next]} break
    if {[llength $next] != 1 || $reaches_output} {
      set broken "after [expr {$last eq "" ? "scan_in\[$chain\]" : $last}] the chain splits or stops ([llength $next] scan inputs)"
      break
    }
    set flop [[lindex $next 0] getInst]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set broken "$name is reached twice or is no scan flop"
      break
    }
    dict set scan_flops $name 1
    if {[dict exists $first_stages $last] && [dict get $first_stages $last] ne $name} {
      fail "synchronizer first stage $last is followed by $name on chain $chain, not by its second stage"
    }
    set last $name
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$broken ne ""} {
    fail "chain $chain: $broken"
  }
  if {[dict exists $first_stages $last]} {
    fail "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
set missed [llength [dict keys [dict filter $scan_flops value 0]]]
expect {[llength $lengths] == 8 && [tcl::mathfunc::min {*}$lengths] > 0} "8 chains ([llength $lengths]), lengths $lengths"
expect {$missed == 0} "every scan flop is on a chain ($missed missed)"
if {[llength $lengths]} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  expect {$spread <= max(3, 0.01 * $mean)} "chain lengths balanced (spread $spread)"
}
expect {[dict size $first_stages] > 0} "[dict size $first_stages] synchronizer first stages found and checked"
set enables 0
set off 0
foreach inst $cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbp* $master]} {
    if {[buffered_driver [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr enables
    }
    if {[string match *reset_sync_q* $name] || [string match u_tap.* $name]} {
      incr off
    }
  }
}
expect {$enables == 0} "every scan flop's enable comes from scan_en ($enables do not)"
expect {$off == 0} "no reset synchronizer or TAP register is a scan flop ($off are)"

# supply layers: rails on Metal1, straps on Metal5 and TopMetal1, nothing on TopMetal2
foreach net {VDD VSS} {
  set used {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr used [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort [dict keys $used]]
  expect {"Metal1" in $layers && "Metal5" in $layers && "TopMetal1" in $layers && "TopMetal2" ni $layers} \
    "$net grid on $layers, with Metal1, Metal5 and TopMetal1 and without TopMetal2"
}

# that signal wires stay on Metal1 to Metal5 is the sign-off's routing check ([routing] top_layer in the locked
# limits); a loop over dbWire shapes here could not run on a routed database (dbWire has no getShapes in Tcl)

# the IR feed points: the grid stage's list (power_sources.toml) equals the sign-off's (signoff/noddy_clu.toml,
# [power]), and each of the ten lies on TopMetal1 of its own net and on none of the other's, at the plan's places
# (flow/taps.tcl): VDD at x = W/10 ... 9W/10 on the VDD strap's centre line, VSS 14 um east on the VSS strap's
source flow/lib.tcl
source flow/taps.tcl
proc read_points {path} {
  set channel [open $path]
  set points {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net list]} continue
    foreach {layer x y} [regsub -all {[\[\]",]} $list " "] {
      lappend points [list $net $layer [format %.3f $x] [format %.3f $y]]
    }
  }
  close $channel
  return $points
}
set sources [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : [file join $results power_sources.toml]}]
set grid_points [read_points $sources]
set signoff_points [read_points signoff/noddy_clu.toml]
expect {[llength $signoff_points] == 10} "ten feed points in the sign-off's configuration, five per rail ([llength $signoff_points])"
expect {[lsort $grid_points] eq [lsort $signoff_points]} "the sign-off's feed points equal the grid stage's ($sources)"
set width [um [$die dx]]
set height [um [$die dy]]
set planned [lmap point [tap_points $width $height 10.0 4.0] {
  lassign $point net x y
  list $net TopMetal1 [format %.3f $x] [format %.3f $y]
}]
expect {[lsort $signoff_points] eq [lsort $planned]} "feed points at the plan's places: VDD at x = W/10 ... 9W/10 on the VDD strap's line, VSS 14 um east on the VSS strap's"
set on_nets [feed_point_failures $block [lmap point $signoff_points {lassign $point net layer x y; list $net $x $y}]]
expect {[llength $on_nets] == 0} "each feed point on TopMetal1 of its own net and of no other[expr {[llength $on_nets] ? ": [join $on_nets {; }]" : ""}]"

puts "[expr {$failures ? "FAILED: $failures" : "passed"}] floorplan and scan checks on $database"
exit [expr {$failures ? 1 : 0}]
