source flow/lib.tcl
set_thread_count $::env(FLOW_THREADS)
set views $::env(HANDOFF_DIR)
file mkdir $views
read_db [stage_file 6_final.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set die [$block getDieArea]

# pins and their edges
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  foreach {side touches} [list \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] {
    if {$touches} {
      return $side
    }
  }
  return inside
}

set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$type in {POWER GROUND}} {
        dict lappend supplies $name $shape
      } else {
        lappend pins [list $name [$bterm getIoType] [edge_of $box] {*}$shape]
      }
    }
  }
}

# the abstract as OpenROAD writes it, for its header and pins
set abstract [file join $views $design.abstract.lef]
write_abstract_lef $abstract
set channel [open $abstract]
set text [read $channel]
close $channel
file delete $abstract
set cut [string first "\n  OBS\n" $text]
if {$cut < 0} {
  set cut [string first "\nEND $design\n" $text]
}
if {$cut < 0} {
  error "write_abstract_lef wrote no macro $design"
}

# obstructions
# write_abstract_lef gives either thousands of wire shapes, with gaps a chip router can route into, or with
# -bloat_occupied_layers one rectangle per layer that covers the pins and stops short of the east edge. So each layer
# of the block is blocked over the whole outline, less every pin shape on it grown by the layer's spacing, and the
# signal pins on Metal2 and Metal3 and the supply straps on TopMetal1 stay reachable.
proc subtract {rects hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set kept {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
      lappend kept $rect
      continue
    }
    if {$hy0 > $y0} { lappend kept [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend kept [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend kept [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend kept [list $hx1 $low $x1 $high] }
  }
  return $kept
}

set shapes_by_layer {}
foreach pin $pins {
  dict lappend shapes_by_layer [lindex $pin 3] [lrange $pin 4 7]
}
dict for {net shapes} $supplies {
  foreach shape $shapes {
    dict lappend shapes_by_layer [lindex $shape 0] [lrange $shape 1 4]
  }
}

set obstruction "  OBS\n"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  set space [$layer getSpacing]
  set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  if {[dict exists $shapes_by_layer $layer_name]} {
    foreach shape [dict get $shapes_by_layer $layer_name] {
      lassign $shape x0 y0 x1 y1
      set rects [subtract $rects [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]]
    }
  }
  append obstruction "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append obstruction "      RECT [join [lmap value $rect {format %.3f [to_micron $value]}]] ;\n"
  }
}
append obstruction "  END\nEND $design\n\nEND LIBRARY\n"

set channel [open [file join $views $design.lef] w]
puts -nonewline $channel "[string range $text 0 $cut]$obstruction"
close $channel

# what the read-back checks hold the views to
set channel [open [file join $views $design.manifest] w]
puts $channel [list die [to_micron [$die xMin]] [to_micron [$die yMin]] [to_micron [$die xMax]] [to_micron [$die yMax]]]
foreach pin $pins {
  lassign $pin name direction edge layer x0 y0 x1 y1
  puts $channel [list pin $name $direction $edge $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {to_micron $value}]]
}
dict for {net shapes} $supplies {
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    puts $channel [list supply $net $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {to_micron $value}]]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ni {POWER GROUND} && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    puts $channel [list unused [$bterm getName]]
  }
}
puts $channel [list instances [llength [$block getInsts]]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
puts $channel [list macros [llength $macros] [lsort -unique $macros]]
close $channel

# one extraction with the kit's single rule set, at the typical corner, and the slow and fast corners with 12% more
# and less capacitance, as the sign-off scales its own extraction (C_UNIT 1.12 and 0.88 pF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set typical [file join $views ${design}_typ.spef]
write_spef $typical
set channel [open $typical]
set text [read $channel]
close $channel
foreach {corner unit} {slow 1.12 fast 0.88} {
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
  if {$scaled eq $text} {
    error "the typical SPEF has no C_UNIT line of 1 PF to scale"
  }
  set channel [open [file join $views ${design}_$corner.spef] w]
  puts -nonewline $channel $scaled
  close $channel
}
puts "HANDOFF lef, manifest and spef written to $views"
