source flow/setup.tcl
read_stage 3_2_detail.odb

# clock nets are routed on Metal4 and Metal5 (route_global.tcl), so the tree is sized and timed with their resistance
# in place of the platform's figure for clocks, which is four times that
set_wire_rc -clock -layers {Metal4 Metal5}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [to_micron [$core xMin]]
set core_bottom [to_micron [$core yMin]]
set core_right [to_micron [$core xMax]]
set core_top [to_micron [$core yMax]]
set site_width 0.48
set row_height 3.78

proc macro_boxes {{master ""}} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$master ne "" && [[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_micron $value}]
  }
  if {![llength $boxes]} {
    error "no macro of $master"
  }
  return $boxes
}

proc extent {boxes} {
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

# a clock buffer at x, y (um) from net input to a new net of the given name; the buffer takes the name with _buffer,
# since a Verilog module cannot hold a net and an instance of one name
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# tap nets by name; the tree builder's register nets below a tap end in _regs
proc tap_net {net} {
  return [regexp {^clock_tap_\d+_\d+$} [$net getName]]
}

# floorplan landmarks
set banks [extent [macro_boxes RM_IHPSG13_1P_64x64_c2_bm_bist]]
set flags [extent [macro_boxes RM_IHPSG13_2P_256x16_c2_bm_bist]]
set macros [macro_boxes]

# the bank array's horizontal slots (x, y in um): outside the array's width, or the index of the first bank row that
# starts above y, so that each channel between facing banks, the gaps between back-to-back banks and the strips below
# and above the array are slots of their own; a wire between two slots runs round the array's end or over a bank
set bank_rows [lsort -real -index 0 [lmap box [macro_boxes RM_IHPSG13_1P_64x64_c2_bm_bist] {list [lindex $box 1] [lindex $box 3]}]]
set array_left [lindex $banks 0]
set array_right [lindex $banks 2]
proc array_slot {x y} {
  if {$x < $::array_left || $x > $::array_right} {
    return outside
  }
  set slot 0
  foreach row $::bank_rows {
    if {$y < [lindex $row 0]} {
      return $slot
    }
    incr slot
  }
  return $slot
}

# root: the clock mux beside the clk pin and the root buffer beside it, both in the macro-free corner
set port [$block findBTerm clk]
set loads [lmap iterm [[$port getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $loads] != 1} {
  error "clk should reach only the clock mux, it reaches [llength $loads] pins"
}
set mux [[lindex $loads 0] getInst]
set core_clock [[$mux findITerm X] getNet]
set pin [$port getBBox]
set root_x [expr {min([to_micron [expr {([$pin xMin] + [$pin xMax]) / 2}]], $core_right - 20)}]
$mux setLocation [micron [expr {round($root_x / $site_width) * $site_width}]] \
  [micron [expr {floor(($core_top - $row_height) / $row_height) * $row_height}]]
$mux setPlacementStatus PLACED

# the north trunk runs midway between the bank array and the north edge, the south trunk in the middle of the
# strip west of the flag memories
set strip_width 88.0
set north_y [expr {([lindex $banks 3] + $core_top) / 2}]
set strip_x [expr {[lindex $flags 0] - $strip_width / 2}]

# clock gates split by place: each gate gets a copy, on the same enable and test enable, for every group of at most
# gate_group registers within gate_diameter, placed among them; the tree builder adds leaf buffers where a group is
# wider than its clusters. Whole, the window columns' gates (168 registers each) ended their trees 1.5 ns after the
# ungated registers, at 2.97 ns, which left no room for balancing under 3.0 ns. Equivalence proves gates as enables.
set gate_group 16
set gate_diameter [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}]
proc split_group {sinks size diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && max($width, $height) <= [micron $diameter]} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {max(2, int(ceil(double([llength $sinks]) / $size)))}]
  set half [expr {int(ceil(double($groups) / 2)) * [llength $sinks] / $groups}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_group [lrange $sorted $half end] $size $diameter]]
}
set gate_master [$db findMaster sg13g2_slgcp_1]
set originals 0
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  incr originals
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_group $sinks $gate_group $gate_diameter] {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
      foreach pin {GATE SCE CLK VDD VSS} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    $gate setLocation [micron [expr {round([to_micron $x] / $site_width) * $site_width}]] \
      [micron [expr {round([to_micron $y] / $row_height) * $row_height}]]
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "FLOW clock: $originals clock gates, $copies copies added beside their registers"

# the copies load each enable and the test enable more, so those nets are buffered again
estimate_parasitics -placement
repair_design_all_modes

# sinks: every pin on the mux output, the macros' clock pins apart; they are hung on the register tree after
# the local trees are built, so that the tree builder does not give them a tree of their own
set sinks {}
set macro_pins {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
puts "FLOW clock: [llength $sinks] sinks and [llength $macro_pins] macro clock pins on [$core_clock getName]"
set root [clock_buffer clock_root sg13g2_buf_16 $root_x $north_y $core_clock]

# ribs: the south trunk, one beside the parser, one at the east end of the bank channels and one through the lanes;
# each runs down from the north trunk to the core's foot, or to 20 um above a macro in its way
set ribs [list [expr {($core_left + [lindex $banks 0]) / 2}] [expr {[lindex $banks 2] + 30}]]
lappend ribs [expr {([lindex $ribs 1] + $strip_x) / 2}] $strip_x
proc rib_foot {x} {
  set foot [expr {$::core_bottom + 20}]
  foreach box $::macros {
    lassign $box left bottom right top
    if {$left - 20 < $x && $x < $right + 20 && $top < $::north_y} {
      set foot [expr {max($foot, $top + 20)}]
    }
  }
  return $foot
}

# Slot taps. Every sink inside the bank array's width goes on a tap of its own slot, on the rib at the array's west or
# east end, whichever is nearer; a side of a slot with fewer than tap_minimum sinks joins the other side. Why: with
# taps every tap_step alone, a tap's tree spanned several channels, and the tree builder's nets crossed the banks
# (a net driven in the channel above bank 7 fed the clock buffers of bank 6 and bank 8). The placement estimate draws
# such a net straight over the bank, while the router takes it round the array's end: on release-4's flow the
# extracted arrival at bank 8's clock pin was 0.379 ns later than the estimate at the tree repair stage, registers in
# the channels up to 0.33 ns later, and the skew at slow 0.639 ns after detailed routing against 0.297 ns estimated
# (run skew-1).
set tap_minimum 16
set slot_sinks [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set x [to_micron $x]
  set slot [array_slot $x [to_micron $y]]
  if {$slot eq "outside"} continue
  dict lappend slot_sinks $slot [list [expr {$x - $array_left < $array_right - $x ? 0 : 1}] [to_micron $y]]
}
set slot_taps {}
dict for {slot entries} $slot_sinks {
  set sides {0 {} 1 {}}
  foreach entry $entries {
    dict lappend sides [lindex $entry 0] [lindex $entry 1]
  }
  foreach side {0 1} {
    set other [expr {1 - $side}]
    if {[llength [dict get $sides $side]] < $tap_minimum && [llength [dict get $sides $other]] >= $tap_minimum} {
      dict set sides $other [concat [dict get $sides $other] [dict get $sides $side]]
      dict set sides $side {}
    }
  }
  foreach side {0 1} {
    set ys [dict get $sides $side]
    if {![llength $ys]} continue
    dict lappend slot_taps $side [list $slot [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $ys]]
  }
}

# north trunk from the root westward, a repeater at each rib and wherever a step would exceed trunk_step; each rib
# runs down with repeaters on the same step, and taps hang on its wire every tap_step, with the slot taps on the two
# ribs beside the array
set trunk_step 1000.0
set tap_step 300.0
set trunk_nets [list $core_clock $root]
set taps {}
set net $root
set x $root_x
set index 0
set rib_index [llength $ribs]
foreach rib [lsort -real -decreasing $ribs] {
  incr rib_index -1
  set repeaters [expr {int(ceil(($x - $rib) / $trunk_step))}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set x_here [expr {$x - ($x - $rib) * $step / $repeaters}]
    set net [clock_buffer clock_north_$index sg13g2_buf_16 $x_here $north_y $net]
    lappend trunk_nets $net
    incr index
  }
  set x $rib

  set foot [rib_foot $rib]
  set length [expr {$north_y - $foot}]
  set rib_net $net
  set segment_end $north_y
  set segment 0
  set count [expr {max(1, int(ceil($length / $tap_step)))}]
  set places {}
  for {set tap 0} {$tap <= $count} {incr tap} {
    lappend places [list [expr {$north_y - $length * $tap / $count}] $tap ""]
  }
  set side [expr {$rib == [lindex $ribs 0] ? 0 : ($rib == [lindex $ribs 1] ? 1 : "")}]
  if {$side ne "" && [dict exists $slot_taps $side]} {
    foreach entry [dict get $slot_taps $side] {
      lassign $entry slot y
      lappend places [list $y [expr {100 + $slot}] $slot]
    }
  }
  foreach place [lsort -real -decreasing -index 0 $places] {
    lassign $place y tap slot
    if {$segment_end - $y > $trunk_step} {
      incr segment
      set segment_end [expr {$y + $tap_step / 2}]
      set rib_net [clock_buffer clock_rib_${rib_index}_$segment sg13g2_buf_16 $rib $segment_end $rib_net]
      lappend trunk_nets $rib_net
    }
    set tap_output [clock_buffer clock_tap_${rib_index}_$tap sg13g2_buf_16 [expr {$rib + 6}] $y $rib_net]
    lappend taps [list $tap_output $rib $y $slot]
  }
}

# each sink on its nearest tap, a sink inside the array on the nearest tap of its slot and any other on the nearest
# of the rest; a tap of the rest left with fewer than tap_minimum sinks gives them to its neighbours and goes,
# because the tree builder skips a net with a single sink and left a gate behind one unclocked
proc nearest_taps {taps sinks} {
  set members {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set slot [array_slot $x $y]
    set slot [expr {$slot eq "outside" ? "" : $slot}]
    set best ""
    foreach tap $taps {
      lassign $tap net tap_x tap_y tap_slot
      if {$tap_slot ne $slot} continue
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
    if {$best eq ""} {
      error "no tap for the sink [[$iterm getInst] getName] in slot '$slot'"
    }
    dict lappend members $nearest $iterm
  }
  return $members
}
set placed_sinks [lmap iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  list $iterm [to_micron $x] [to_micron $y]
}]
while {1} {
  set members [nearest_taps $taps $placed_sinks]
  set smallest ""
  foreach tap $taps {
    set count [expr {[dict exists $members [lindex $tap 0]] ? [llength [dict get $members [lindex $tap 0]]] : 0}]
    if {[lindex $tap 3] eq "" && $count < $tap_minimum && ($smallest eq "" || $count < $fewest)} {
      set smallest $tap
      set fewest $count
    }
  }
  if {$smallest eq ""} break
  set net [lindex $smallest 0]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  set taps [lsearch -all -inline -not -exact $taps $smallest]
}
foreach tap $taps {
  set net [lindex $tap 0]
  foreach iterm [dict get $members $net] {
    $iterm connect $net
  }
  puts [format "FLOW clock: tap %-16s at %7.1f %7.1f drives %4d sinks%s" [$net getName] [lindex $tap 1] [lindex $tap 2] \
    [llength [dict get $members $net]] [expr {[lindex $tap 3] eq "" ? "" : " of slot [lindex $tap 3]"}]]
}

# trunk buffers left without a load go
set pruned 1
while {$pruned} {
  set pruned 0
  foreach net $trunk_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || $net eq $core_clock} continue
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set pruned 1
    break
  }
}

# local trees: the tree builder skips a special net but goes on below it, so the trunk is special while it builds
# the taps' trees and the gated trees under them. Roots of buf_8 and no dummy loads: with buf_16 roots every gate
# copy's small tree got one (2,981 buf_16 in all), and the dummy loads were 561 inverters that drove nothing.
foreach net $trunk_nets {
  $net setSpecial
}
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none
foreach net $trunk_nets {
  $net clearSpecial
}

# the builder's own latency balancing left branches from 2.37 to 2.99 ns, with chains of up to fifteen buf_16 on the
# trunk, so its delay buffers go and the branches are balanced further down
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed
}
puts "FLOW clock: $removed delay buffers of the tree builder removed"

# The builder clusters sinks by distance and so hung registers on both sides of a bank on one leaf net, whose wire
# then ran round the end of the bank array: 391 ps of clock slew at the typical corner on 35 register pins below and
# above bank 9 (run signoff-1, against 150 ps). A leaf net whose sinks lie in more than one of the array's horizontal
# slots (between two banks, or below or above them, within the array's width) keeps the slot with most sinks, and
# each other slot's sinks go on a copy of the driver at their centre, fed from the driver's input. A driver outside
# the one slot that holds all its sinks moves to their centre: five of the BIST's read registers above bank 1 hung on a
# leaf buffer 200 um away below the bank, 199.5 ps at the typical corner (run signoff-3).
set slot_copies 0
set slot_moves 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength [lmap iterm $loads {expr {[string match clkbuf_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]]} continue
  set slots [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend slots [array_slot [to_micron $x] [to_micron $y]] $iterm
  }
  set inside [lmap key [dict keys $slots] {expr {$key ne "outside" ? $key : [continue]}}]
  if {[dict size $slots] == 1 && [llength $inside] == 1} {
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    if {[array_slot [to_micron $driver_x] [to_micron $driver_y]] ne [lindex $inside 0]} {
      set members [dict get $slots [lindex $inside 0]]
      set x 0.0
      set y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found member_x member_y
        set x [expr {$x + [to_micron $member_x] / [llength $members]}]
        set y [expr {$y + [to_micron $member_y] / [llength $members]}]
      }
      $driver setLocation [micron [expr {round($x / $::site_width) * $::site_width}]] \
        [micron [expr {round($y / $::row_height) * $::row_height}]]
      incr slot_moves
    }
  }
  if {[llength $inside] < 2} continue
  set keep [lindex [lsort -integer -decreasing -index 1 [lmap key $inside {list $key [llength [dict get $slots $key]]}]] 0 0]
  foreach key $inside {
    if {$key eq $keep} continue
    set members [dict get $slots $key]
    set x 0.0
    set y 0.0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found member_x member_y
      set x [expr {$x + [to_micron $member_x] / [llength $members]}]
      set y [expr {$y + [to_micron $member_y] / [llength $members]}]
    }
    set output [clock_buffer "[$net getName]_slot_$key" [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    incr slot_copies
  }
}
puts "FLOW clock: $slot_copies driver copies for leaf nets across a bank, $slot_moves drivers moved to the slot of all their sinks"

# the builder gave the root of some taps' trees sixteen children (clkbuf_0_clock_tap_0_0_regs and _0_2_regs, against
# the kit's fanout limit of 8, run signoff-1), so a tree net with more than 8 loads is split in x order into groups of
# at most 8, each group after the first on a copy of the driver at the group's centre, fed from the driver's input
# (copies add loads to the net above, so the pass repeats until no tree or trunk net is over 8)
set split 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set before $split
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(clkbuf_|clock_|clknet_)} [$driver getName]] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set count [llength $loads]
    if {$count <= 8} continue
    set groups [expr {($count + 7) / 8}]
    set size [expr {($count + $groups - 1) / $groups}]
    set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
    for {set group 1} {$group < $groups} {incr group} {
      set members [lmap entry [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
      set x 0.0
      set y 0.0
      foreach iterm $members {
        lassign [$iterm getAvgXY] found member_x member_y
        set x [expr {$x + [to_micron $member_x] / [llength $members]}]
        set y [expr {$y + [to_micron $member_y] / [llength $members]}]
      }
      set output [clock_buffer "[$net getName]_split_$group" [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $output
      }
      incr split
    }
  }
  if {$split == $before} break
}
if {$split != $before} {
  error "tree nets over 8 loads after six passes of splitting"
}
puts "FLOW clock: $split driver copies for tree nets over 8 loads"

# the tree builder can leave a clock gate's clock pin open (a few in every run); such a pin goes on the net of the
# nearest gate that it did connect
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set connected [lmap gate $gates {expr {[[$gate findITerm CLK] getNet] ne "NULL" ? $gate : [continue]}}]
foreach gate $gates {
  set pin [$gate findITerm CLK]
  if {[$pin getNet] ne "NULL"} continue
  lassign [$pin getAvgXY] found x y
  set order [lsort -integer -index 0 [lmap other $connected {
    lassign [[$other findITerm CLK] getAvgXY] found other_x other_y
    list [expr {abs($other_x - $x) + abs($other_y - $y)}] [[$other findITerm CLK] getNet]
  }]]
  set target ""
  foreach entry $order {
    set net [lindex $entry 1]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] < 8} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    error "no clock net with room for the open clock pin of [$gate getName]"
  }
  $pin connect $target
  puts "FLOW clock: [$gate getName] had its clock pin left open by the tree builder, now on [$target getName]"
}

# macro clock pins on the register tree: a buffer beside each pin, in parallel with the leaf buffer of the nearest
# register whose parent net has room, so that the macro is clocked with its neighbours
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [tap_net $net]} continue
  lassign [$clock_pin getAvgXY] found x y
  lappend registers [list $x $y $net [array_slot [to_micron $x] [to_micron $y]]]
}
proc ungated {net} {
  while {![tap_net $net]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
proc input_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  # the slot that the pin faces, 5 um off the macro's nearer edge, and the buffer there; the parent is a register net
  # of that slot (run skew-1: bank 8's buffer on a net of the channel above bank 7 ended 0.38 ns late)
  set box [[$iterm getInst] getBBox]
  set pin_y [to_micron $y]
  set face [expr {$pin_y - [to_micron [$box yMin]] < [to_micron [$box yMax]] - $pin_y ? \
    [to_micron [$box yMin]] - 5 : [to_micron [$box yMax]] + 5}]
  set pin_slot [array_slot [to_micron $x] $face]
  set order [lsort -integer -index 0 [lmap register $registers {
    expr {[lindex $register 3] eq $pin_slot ? [list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] \
      [lindex $register 2]] : [continue]}
  }]]
  # the nearest register's leaf buffer's input net with room, else one level up, and so on below the tap (in
  # run skew-1 every leaf buffer's input net in the slot below bank 8 was full or gated)
  set parent ""
  for {set level 1} {$level <= 6 && $parent eq ""} {incr level} {
    foreach entry $order {
      set leaf [net_driver [lindex $entry 1]]
      if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
      set candidate [[$leaf findITerm A] getNet]
      for {set up 1} {$up < $level && $candidate ne ""} {incr up} {
        set driver [net_driver $candidate]
        if {[tap_net $candidate] || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          set candidate ""
        } else {
          set candidate [[$driver findITerm A] getNet]
        }
      }
      if {$candidate ne "" && ![tap_net $candidate] && [input_count $candidate] < 8 && [ungated $candidate]} {
        set parent $candidate
        break
      }
    }
  }
  if {$parent eq ""} {
    error "no tree net with room in slot $pin_slot for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts "FLOW clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in slot $pin_slot on [$parent getName],\
    [expr {$level - 1}] levels above a leaf"
  set name "clock_macro_[regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]"
  $iterm connect [clock_buffer $name [[$leaf getMaster] getName] [to_micron $x] $face $parent]
}

# balance: a branch is the tree of one clock gate, from its clock pin (the outer one where gates are nested), or the
# rest of one tap's tree, from the tap's net. Stages of buf_2 go ahead of each branch that starts more than
# clock_window before the latest one ends, never so many that it would end after it, and the stages that every branch
# of a tap wants go once ahead of the tap. A stage counts 0.2 ns at first, then as measured (the slowest tenth).
# The window was 0.35 ns, and the branches' spread of 0.40 ns here became a skew of 0.598 ns at the slow corner on the
# extracted layout (run signoff-3), so it is 0.2 ns to keep the final skew near 0.5 ns.
set clock_window 0.2
set stage_delay 0.2
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc input_pin {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}
proc branch_root {iterm} {
  set pin $iterm
  set gate ""
  while {![tap_net [$pin getNet]]} {
    set driver [net_driver [$pin getNet]]
    if {$driver eq ""} {
      error "[[$iterm getInst] getName] has a clock net without a driver"
    }
    set pin [input_pin $driver]
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set gate $pin
    }
  }
  return [expr {$gate ne "" ? $gate : $pin}]
}
proc tap_of {iterm} {
  set net [$iterm getNet]
  while {![tap_net $net]} {
    set net [[input_pin [net_driver $net]] getNet]
  }
  return [net_driver $net]
}
proc delay_ahead {iterm count} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [clock_buffer clock_delay_$::inserted sg13g2_buf_2 [to_micron $x] [to_micron $y] $net]
    incr ::inserted
  }
  $iterm connect $net
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match u_tap.* [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}
foreach iterm $macro_pins {
  lappend clock_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set branches {}
foreach pin $clock_pins {
  dict lappend branches [branch_root [sta::sta_to_db_pin $pin]] $pin
}
set tap_branches {}
dict for {root pins} $branches {
  dict lappend tap_branches [tap_of $root] $root
}
set inserted 0
for {set round 1} {$round <= 8} {incr round} {
  set ranges {}
  dict for {root pins} $branches {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    dict set ranges $root [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  if {$round > 1} {
    set delays {}
    dict for {root count} $given {
      if {$count >= 2} {
        lappend delays [expr {([lindex [dict get $ranges $root] 0] - [lindex [dict get $previous $root] 0]) / $count}]
      }
    }
    if {[llength $delays]} {
      set delays [lsort -real $delays]
      set stage_delay [expr {max(0.03, [lindex $delays [expr {int(0.9 * ([llength $delays] - 1))}]])}]
    }
  }
  set previous $ranges
  set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
  puts [format "FLOW clock: balance round %d, %d branches from %.3f to %.3f ns, %.3f ns a stage" $round [dict size $ranges] \
    $earliest $latest $stage_delay]
  set channel [open [report_file clock_branches_$round.txt] w]
  dict for {root range} $ranges {
    puts $channel [format "%.3f %.3f %4d %s/%s" {*}$range [llength [dict get $branches $root]] [[$root getInst] getName] \
      [[$root getMTerm] getName]]
  }
  close $channel
  set counts {}
  dict for {root range} $ranges {
    lassign $range early late
    set wanted [expr {int(ceil(($latest - $clock_window - $early) / $stage_delay - 0.5))}]
    set room [expr {int(floor(($latest - $late) / $stage_delay))}]
    dict set counts $root [expr {max(0, min($wanted, $room))}]
  }
  set given $counts
  set before $inserted
  dict for {tap roots} $tap_branches {
    set common [tcl::mathfunc::min {*}[lmap root $roots {dict get $counts $root}]]
    if {$common < 1} continue
    delay_ahead [$tap findITerm A] $common
    foreach root $roots {
      dict incr counts $root [expr {-$common}]
    }
  }
  dict for {root count} $counts {
    if {$count > 0} {
      delay_ahead $root $count
    }
  }
  if {$inserted == $before} break
  estimate_parasitics -placement
}
puts "FLOW clock: $inserted balancing stages"

# trunk on double width and spacing: every net from the mux down to the taps
set trunk_nets {}
set pending [list $core_clock]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend trunk_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clock_tap_* [$inst getName]]} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [to_micron [expr {2 * [$layer getWidth]}]]
  lappend spacings $name [to_micron [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "FLOW clock: [llength $trunk_nets] trunk nets on the rule clock_trunk"

# legal places for the tree's buffers and the moved gates
detailed_placement
check_placement -verbose
global_connect
check_supplies

report_stage 4_0_clock 0
save_stage 4_0_clock.odb
