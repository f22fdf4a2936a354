# One session of the electrical ECO (flow/electrical.tcl). ELEC_STEP find: the slew and capacitance misses of one
# mode on extracted parasitics, and the slow drivers on its failing setup paths, by driver. ELEC_STEP apply: each listed driver resized, or buffered where no size
# serves, on the routed database, with the touched nets' wiring removed for the router.
#
# Why a stage of its own: the ECO stage's repair_design judges each net on its own wire estimate, which after
# detailed routing can lie far under the extraction. In run closing-2 its shift session found 14 slew and 59
# capacitance misses and inserted 3 buffers, calling 74 nets repaired, while the extracted timing still showed 25
# slew and 57 capacitance misses; the drivers were buffers and gates of the smallest size under routed wires. Here the
# extracted figures choose the size.
source flow/lib.tcl
source flow/route_incremental.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
set step $::env(ELEC_STEP)

# each driver pin's worst need over the corners: the load capacitance against the limit and the slew against the
# limit, from OpenSTA's checks on the extracted parasitics
proc driver_needs {} {
  set needs [dict create]
  foreach corner {slow typ fast} {
    foreach kind {max_slew max_capacitance} {
      set text [sta::capture_report "report_check_types -scenes $corner -violators -$kind -format end -digits 4"]
      foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
          continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          puts "FLOW electrical: $name is a port, left"
          continue
        }
        if {[get_property $pin direction] ne "output"} {
          set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
          if {[llength $drivers] != 1} {
            puts "FLOW electrical: $name has [llength $drivers] drivers, left"
            continue
          }
          set pin [lindex $drivers 0]
        }
        set driver [get_full_name $pin]
        set ratio [expr {$value / $limit}]
        set key [expr {$kind eq "max_slew" ? "slew" : "cap"}]
        set old [expr {[dict exists $needs $driver $key] ? [dict get $needs $driver $key] : 0.0}]
        dict set needs $driver $key [expr {max($old, $ratio)}]
        if {$key eq "cap"} {
          set old_load [expr {[dict exists $needs $driver load] ? [dict get $needs $driver load] : 0.0}]
          dict set needs $driver load [expr {max($old_load, $value)}]
        }
      }
    }
  }
  return $needs
}

# near misses are taken too: each master's capacitance limit and the design's slew limit are set to ELEC_NEAR
# times the Liberty's, in this session only, so that a driver within that share of its limit is listed. Why: in the
# first run of this stage (electrical-1) the reroute after the changes left three capacitance misses at 1.01 to 1.07
# times the limit (a buffer, a line-buffer flop and a memory output), none of them listed before it; loads move by a
# few percent when their nets are routed again.
proc near_limits {near} {
  set ::cap_limits [cell_cap_limits]
  foreach macro $::env(MACROS) {
    dict set ::cap_limits $macro [macro_cap_limit $macro]
  }
  # OpenSTA takes the least of the design's, the cell's and the Liberty pin's limit; a pin's own limit is not read,
  # so the limit goes on each master
  set masters 0
  dict for {cell limit} $::cap_limits {
    set insts [get_cells -quiet -hierarchical -filter "ref_name == $cell"]
    if {[llength $insts]} {
      sta::set_cell_capacitance_limit [[lindex $insts 0] cell] max [sta::capacitance_ui_sta [expr {$near * $limit}]]
      incr masters
    }
  }
  set slew [kit_default_max_transition]
  set_max_transition [expr {$near * $slew}] [current_design]
  puts "FLOW electrical: capacitance limits at $near of the Liberty's on $masters masters, slew limit\
    [format %.4f [expr {$near * $slew}]] ns"
}

# Memory inputs: OpenSTA reads no slew limit of a pin or a cell from the constraints, so the design's tightened limit
# cannot reach a macro input's own 0.595 ns, and each input's slew is read here against ELEC_NEAR of it. Run
# closing-3's first electrical pass left u_bank8.u_macro/A_ADDR[4] at 0.62 ns, which was at 0.595 before its reroute.
proc macro_slew_needs {needs near} {
  set count 0
  foreach macro $::env(MACROS) {
    set limit [macro_slew_limit $macro]
    set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $macro"] \
      -filter "direction == input"]
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $near * $limit} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        puts "FLOW electrical: [get_full_name $pin] has [llength $drivers] drivers, left"
        continue
      }
      set driver [get_full_name [lindex $drivers 0]]
      set ratio [expr {$slew / ($near * $limit)}]
      set old [expr {[dict exists $needs $driver slew] ? [dict get $needs $driver slew] : 0.0}]
      dict set needs $driver slew [expr {max($old, $ratio)}]
      incr count
    }
  }
  puts "FLOW electrical: $count memory inputs over $near of their slew limit"
  return $needs
}

# the least max_transition in a memory macro's slow Liberty (0.5952 ns on nearly every input of the kit's SRAMs)
proc macro_slew_limit {macro} {
  set channel [open [macro_view $macro lib slow_1p08V_125C]]
  set text [read $channel]
  close $channel
  set least ""
  foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([\d.]+)} $text] {
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  if {$least eq ""} {
    error "no max_transition in the slow Liberty of $macro"
  }
  return $least
}

# the Liberty's output max_capacitance of a memory macro at the slow corner (one figure for every output bus)
proc macro_cap_limit {macro} {
  set channel [open [macro_view $macro lib slow_1p08V_125C]]
  set text [read $channel]
  close $channel
  set limits [regexp -all -inline {max_capacitance\s*:\s*([\d.]+)} $text]
  if {![llength $limits]} {
    error "no max_capacitance in the slow Liberty of $macro"
  }
  set least ""
  foreach {match value} $limits {
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

# the standard cells' default_max_transition at the slow corner (the sign-off's slew limit on cell pins)
proc kit_default_max_transition {} {
  set channel [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set text [read $channel]
  close $channel
  if {![regexp {default_max_transition\s*:\s*([\d.]+)} $text -> value]} {
    error "no default_max_transition in the slow Liberty"
  }
  return $value
}

# drivers on the failing setup paths at the slow corner whose output slew exceeds 1 ns: the smallest gates under
# routed wires (run closing-2: four such stages of 1.3 to 2.5 ns each on the worst path), sized or buffered by the
# same rule as a slew miss, with the slew judged against 1 ns.
# Also each gate on those paths, a flop's output and a macro's aside, whose delay exceeds ELEC_SETUP_DELAY: resized
# one step up (at least 1.25 times its size), never buffered. Why: in run release-1 the last extraction left the
# mask memory's read port into the linker and the BIST at -0.047 ns, through three sg13g2_buf_4 of 0.22 to 0.28 ns
# each on 66 to 73 fF of routed wire, none with a slew near its limit; the two slowest as sg13g2_buf_8 gave +0.140 ns
# on the same parasitics (runs/release-1.rst).
proc setup_needs {needs} {
  set text [sta::capture_report "report_checks -path_delay max -scenes slow -slack_max 0 -group_path_count 50 \
    -endpoint_path_count 1 -fields {slew cap} -format full -digits 4"]
  foreach line [split $text \n] {
    if {![regexp {^\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> cap slew delay time name cell]} {
      continue
    }
    if {[string match RM_IHPSG13* $cell]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    if {$slew > 1.0} {
      set old [expr {[dict exists $needs $name slew] ? [dict get $needs $name slew] : 0.0}]
      dict set needs $name slew [expr {max($old, $slew / 1.0)}]
    } elseif {$delay > $::env(ELEC_SETUP_DELAY) && ![regexp {/(Q|Q_N)$} $name]} {
      dict set needs $name setup 1.0
    } else {
      continue
    }
    set old_load [expr {[dict exists $needs $name load] ? [dict get $needs $name load] : 0.0}]
    dict set needs $name load [expr {max($old_load, $cap)}]
  }
  return $needs
}

proc sta::capture_report {command} {
  set file [file join $::env(FLOW_BUILD) logs electrical_capture.txt]
  sta::redirect_file_begin $file
  catch {uplevel #0 $command}
  sta::redirect_file_end
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# the smallest output max_capacitance of each cell in the slow Liberty (the kit's figures are the same at every
# corner); OpenSTA has no property for it
proc cell_cap_limits {} {
  set channel [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set text [read $channel]
  close $channel
  set limits [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set name $cell
    } elseif {$name ne "" && [regexp {max_capacitance\s*:\s*([\d.]+)} $line -> value]} {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
  return $limits
}

# the sizes of a family with their capacitance limit
proc family_sizes {family} {
  set sizes {}
  dict for {name limit} $::cap_limits {
    if {[regexp "^sg13g2_${family}_(\\d+)\$" $name -> size]} {
      dict set sizes $size $limit
    }
  }
  return $sizes
}

# each signal net's pins with their cell, master, place and orientation (as in the ECO stage)
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

switch $step {
  find {
    set mode $::env(ELEC_MODE)
    define_corners slow typ fast
    read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner slow [macro_view $macro lib slow_1p08V_125C]
      read_liberty -corner typ [macro_view $macro lib typ_1p20V_25C]
      read_liberty -corner fast [macro_view $macro lib fast_1p32V_m55C]
    }
    read_db $::env(ELEC_DB)
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(ELEC_SPEF)_$corner.spef
    }
    read_constraints flow/sdc/$mode.sdc
    design_settings
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(ELEC_SPEF)_$corner.spef
    }
    near_limits $::env(ELEC_NEAR)
    set needs [setup_needs [macro_slew_needs [driver_needs] $::env(ELEC_NEAR)]]
    set channel [open $::env(ELEC_LIST) w]
    dict for {driver need} $needs {
      puts $channel [list $driver $need]
    }
    close $channel
    puts "FLOW electrical $mode: [dict size $needs] drivers with a slew or capacitance miss"
  }

  apply {
    source flow/setup.tcl
    read_db $::env(ELEC_DB)
    read_constraints flow/sdc/func.sdc
    design_settings
    set block [ord::get_db_block]
    unset_dont_use [get_lib_cells */sg13g2_sdfrbp*_2]
    set ::cap_limits [cell_cap_limits]

    # the drivers of every mode, each with its worst need
    set needs [dict create]
    foreach path $::env(ELEC_LISTS) {
      set channel [open $path]
      foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line driver need
        dict for {key value} $need {
          set old [expr {[dict exists $needs $driver $key] ? [dict get $needs $driver $key] : 0.0}]
          dict set needs $driver $key [expr {max($old, $value)}]
        }
      }
      close $channel
    }

    remove_fillers
    global_route -start_incremental -allow_congestion
    set signatures [net_signatures $block]
    set resized 0
    set buffered 0
    set left {}
    set index 0
    dict for {driver need} $needs {
      set slew [expr {[dict exists $need slew] ? [dict get $need slew] : 0.0}]
      set load [expr {[dict exists $need load] ? [dict get $need load] : 0.0}]
      # a slow stage on a failing setup path alone asks for one size step and no buffer
      set setup_only [expr {[dict exists $need setup] && ![dict exists $need slew] && ![dict exists $need cap]}]
      if {[dict exists $need setup]} {
        set slew [expr {max($slew, 1.0)}]
      }
      set pin [get_pins -quiet $driver]
      if {$pin eq ""} {
        lappend left "$driver (not found)"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$inst isDoNotTouch] || [$net isDoNotTouch]} {
        lappend left "$driver (dont_touch or unconnected)"
        continue
      }
      set master [[$inst getMaster] getName]
      # a larger size of the same cell when one meets the load with a quarter to spare and is at least the slew
      # ratio times larger with a quarter to spare; else a buffer at the driver that takes over every load
      set choice ""
      if {![[$inst getMaster] isBlock] && [regexp {^sg13g2_(\w+?)_(\d+)$} $master -> family size]} {
        dict for {candidate limit} [lsort -stride 2 -integer -index 0 [family_sizes $family]] {
          if {$candidate > $size && $limit >= 1.25 * $load && $candidate >= 1.25 * $slew * $size} {
            set choice sg13g2_${family}_$candidate
            break
          }
        }
      }
      if {$choice eq "" && $setup_only} {
        lappend left "$driver ($master, a slow stage on a failing setup path with no larger size)"
        continue
      }
      if {$choice ne ""} {
        replace_cell $inst_name $choice
        incr resized
        puts "FLOW electrical resize $inst_name $master -> $choice (slew ratio [format %.2f $slew], load [format %.3f $load] pF)"
      } else {
        set buffer [expr {$load > 0.9 ? "sg13g2_buf_16" : ($load > 0.45 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
        # at the driver: a cell's centre, or a macro's pin
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        set location [list [to_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [to_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net [$net getName] -buffer_cell $buffer -location $location \
          -buffer_name eco_electrical_$index -net_name eco_electrical_${index}_net
        incr buffered
        puts "FLOW electrical buffer $driver ($master) with $buffer (slew ratio [format %.2f $slew], load [format %.3f $load] pF)"
      }
      incr index
    }
    detailed_placement
    check_placement -verbose
    source flow/decap.tcl
    global_connect
    check_supplies

    # every net whose pins changed, moved or were resized loses its wiring, as in the ECO stage
    set destroyed 0
    dict for {name pins} [net_signatures $block] {
      if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
        continue
      }
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    set fresh [end_incremental_route $::env(ELEC_OUT)]
    puts "FLOW electrical applied: [dict size $needs] drivers, $resized resized, $buffered buffered, [llength $left] left,\
      $destroyed nets to route again"
    foreach entry $left {
      puts "FLOW electrical left: $entry"
    }
    if {!$fresh} {
      write_db $::env(ELEC_OUT)
    }
  }
}
