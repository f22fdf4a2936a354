source flow/lib.tcl
set view $::env(CHECK_VIEW)
set path $::env(CHECK_FILE)
set design $::env(DESIGN)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# the manifest that the hand-off wrote from the final database
set pins {}
set supplies {}
set channel [open $::env(CHECK_MANIFEST)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    die { set die [lrange $line 1 4] }
    pin { dict set pins [lindex $line 1] [lrange $line 2 end] }
    supply { dict lappend supplies [lindex $line 1] [lrange $line 2 end] }
    instances { set instances [lindex $line 1] }
    macros { set macro_count [lindex $line 1] }
  }
}
close $channel

proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

proc micron_box {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {to_micron $value}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef

if {$view eq "lef"} {
  read_lef $path
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$path holds no macro $design"
  } else {
    # outline
    set width [lindex $die 2]
    set height [lindex $die 3]
    if {![near [to_micron [$master getWidth]] $width] || ![near [to_micron [$master getHeight]] $height]} {
      fail "size [to_micron [$master getWidth]] x [to_micron [$master getHeight]] against the die's $width x $height"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "class [$master getType], not BLOCK"
    }

    # signal pins: layer, shape and edge as in the database
    set pin_shapes {}
    dict for {name expected} $pins {
      lassign $expected direction edge layer x0 y0 x1 y1
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "no pin $name"
        continue
      }
      if {[$mterm getIoType] ne $direction} {
        fail "$name is [$mterm getIoType], not $direction"
      }
      set found 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set shape [micron_box $box]
          dict lappend pin_shapes [[$box getTechLayer] getName] $shape
          if {[[$box getTechLayer] getName] eq $layer && [near [lindex $shape 0] $x0] && [near [lindex $shape 1] $y0] &&
              [near [lindex $shape 2] $x1] && [near [lindex $shape 3] $y1]} {
            set found 1
          }
        }
      }
      if {!$found} {
        fail "$name has no $layer shape at $x0 $y0 $x1 $y1 on the $edge edge"
      }
      set side [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
      if {$side ne $edge} {
        fail "$name lies $side, not on the $edge edge"
      }
    }

    # supply straps as power and ground pins on TopMetal1
    foreach {net use} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL"} {
        fail "no supply pin $net"
        continue
      }
      if {[$mterm getSigType] ne $use} {
        fail "$net is [$mterm getSigType], not $use"
      }
      set straps 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          dict lappend pin_shapes $layer [micron_box $box]
          if {$layer eq "TopMetal1"} {
            incr straps
          } else {
            fail "$net has a shape on $layer"
          }
        }
      }
      set expected [llength [dict get $supplies $net]]
      if {$straps != $expected} {
        fail "$net has $straps TopMetal1 straps, the layout $expected"
      }
    }
    set terms [llength [$master getMTerms]]
    if {$terms != [dict size $pins] + 2} {
      fail "$terms pins, the layout [expr {[dict size $pins] + 2}]"
    }

    # obstructions: every layer of the block but TopMetal2, clear of the pins, over the rest of the outline
    set blocked {}
    foreach box [$master getObstructions] {
      dict lappend blocked [[$box getTechLayer] getName] [micron_box $box]
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![dict exists $blocked $layer]} {
        fail "no obstruction on $layer"
        continue
      }
      set area 0.0
      foreach rect [dict get $blocked $layer] {
        set area [expr {$area + [overlap $rect $die]}]
        if {[dict exists $pin_shapes $layer]} {
          foreach shape [dict get $pin_shapes $layer] {
            if {[overlap $rect $shape] > 0} {
              fail "an obstruction on $layer covers a pin at $shape"
            }
          }
        }
      }
      set space [to_micron [[[ord::get_db_tech] findLayer $layer] getSpacing]]
      set pinned 0.0
      if {[dict exists $pin_shapes $layer]} {
        foreach shape [dict get $pin_shapes $layer] {
          lassign $shape x0 y0 x1 y1
          set grown [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
          set pinned [expr {$pinned + [overlap $grown $die]}]
        }
      }
      set share [expr {($area + $pinned) / ($width * $height)}]
      puts [format "obstruction %-9s %7.3f%% of the outline, with the pins and their spacing" $layer [expr {100 * $share}]]
      if {$share < 0.999} {
        fail [format "obstructions and pins on %s cover %.1f%% of the outline" $layer [expr {100 * $share}]]
      }
    }
    foreach layer [dict keys $blocked] {
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        fail "an obstruction on $layer, which is the chip's"
      }
    }
  }
} else {
  # netlists: linked against the kit's views, every instance and port in place
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef [macro_view $macro lef]
  }
  read_verilog $path
  link_design $design
  set block [ord::get_db_block]
  set count [llength [$block getInsts]]
  if {$count != $instances} {
    fail "$count instances, the layout $instances"
  }
  set memories 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr memories
    }
  }
  if {$memories != $macro_count} {
    fail "$memories macros, the layout $macro_count"
  }
  set signals 0
  set supply_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[dict exists $pins $name]} {
      incr signals
      if {[$bterm getIoType] ne [lindex [dict get $pins $name] 0]} {
        fail "port $name is [$bterm getIoType]"
      }
    } elseif {$name in {VDD VSS}} {
      lappend supply_ports $name
    } else {
      fail "port $name is not in the layout"
    }
  }
  if {$signals != [dict size $pins]} {
    fail "$signals signal ports, the layout [dict size $pins]"
  }

  # with supply pins, every instance's supply pins on VDD and VSS; without, no supply at all
  if {$view eq "netlist_pg"} {
    if {[lsort $supply_ports] ne {VDD VSS}} {
      fail "supply ports [lsort $supply_ports], not VDD and VSS"
    }
    set loose 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr loose
          }
        }
      }
    }
    if {$loose} {
      fail "$loose supply pins off VDD and VSS"
    }
  } elseif {[llength $supply_ports]} {
    fail "supply ports $supply_ports in the netlist without supplies"
  }
  puts "netlist $path: $count instances, $memories macros, $signals signal ports, supplies [lsort $supply_ports]"
}

if {[llength $failures]} {
  puts "CHECK $view $path: [llength $failures] failures"
  exit 1
}
puts "CHECK $view $path: passed"
