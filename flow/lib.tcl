proc stage_file {name} {
  return [file join $::env(FLOW_BUILD) results $name]
}

proc report_file {name} {
  file mkdir [file join $::env(FLOW_BUILD) reports]
  return [file join $::env(FLOW_BUILD) reports $name]
}

# a macro's view from the kit's SRAM folder; the flow platform's copy of the 64x64 Liberty gives its outputs
# a max_capacitance of 6.4e-14 pF, which stops repair, so the platform is only the fallback
proc macro_view {macro kind {corner ""}} {
  set name [expr {$kind eq "lib" ? "${macro}_${corner}.lib" : "$macro.$kind"}]
  foreach folder [list $::env(SRAM_DIR)/$kind $::env(PLATFORM_DIR)/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view of $macro at $corner"
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_micron {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc read_stage {name} {
  read_db [stage_file $name]
  read_constraints flow/sdc/func.sdc
  design_settings
}

# settings that live in the session, not in the database
proc design_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  sign_off_parasitics
  set_dont_use $::env(DONT_USE)
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
}

# The sign-off extracts with the kit's cut resistances, 20 ohm on Via1 to Via4 where the platform sets 2, and gives
# the slow and fast corners 12% more and less capacitance than the typical extraction. The flow's estimates take the
# same, since on signoff-3's layout the platform's figures read the worst functional path 1 ns better than the sign-off
# did (-1.722 against -2.706 ns at the slow corner).
proc sign_off_parasitics {} {
  set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type] && $type ne "CUT"} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      set layer ""
    }
  }
  close $channel
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {line name resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# the flow stops on a constraint that names nothing: OpenSTA only warns, and its warnings go to the log
proc read_constraints {sdc} {
  set log [file join $::env(FLOW_BUILD) logs sdc_read.log]
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {(?i)warning.*(not found|matched no|no .* matched)} $line]} {
      error "$sdc names an object that does not exist: $line"
    }
  }
}

proc save_stage {name} {
  write_db [stage_file $name]
}

# size at this point, and once cells are placed setup and hold too; one line for the log, files for the run record
proc report_stage {stage {timing 1}} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[to_micron [$core dx]] * [to_micron [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set line [format "%s cells %d cell_area %.0f utilization %.1f" $stage $cells $cell_area $utilization]
  if {$timing} {
    estimate_parasitics -placement
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    append line [format " wns %.3f tns %.1f hold %.3f" $setup $total $hold]
    sta::redirect_file_begin [report_file $stage.timing]
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -group_path_count 5 -digits 3
    report_tns
    report_wns
    sta::redirect_file_end
  }
  puts "FLOW $line"
  set channel [open [report_file $stage.summary] w]
  puts $channel $line
  close $channel
}

# every supply pin of every instance on the net of its kind; check_power_grid only sees what is on the nets
proc check_supplies {} {
  set block [ord::get_db_block]
  set wanted [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $wanted $type] && [$iterm getNet] ne [dict get $wanted $type]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not on their supply net, such as [lrange $loose 0 4]"
  }
}

# electrical repair with the scan controls free: they are constants under the functional case analysis, so
# repair_design would leave their nets unbuffered. The BIST selects are constants too, and with them the BIST side of
# the macros' inputs, which was left unbuffered (205 pins and 2.4 pF on the background bit, run signoff-3), so a
# second pass frees every BIST select register, the controller's and each command copy's. The copies keep those nets
# within one channel or beside one macro; freeing the one shared select before the copies existed buffered the banks'
# nets into trees across the banks (run grt-9).
proc bist_selects {} {
  set pins [get_pins {u_mbist.bist_sel_q/Q u_bist_*.select_q/Q}]
  if {[llength $pins] != 11} {
    error "expected the BIST controller's select and its 10 copies, found [llength $pins] select pins"
  }
  return $pins
}
proc repair_design_all_modes {} {
  foreach held [list [list [get_ports scan_en] [get_ports scan_mode]] [bist_selects]] {
    foreach object $held {
      unset_case_analysis $object
    }
    repair_design
    foreach object $held {
      set_case_analysis 0 $object
    }
  }
}

# hold in the functional mode, then in the BIST mode, which differs from it only in the selects' case value: a
# command copy sits beside its macro, so its paths to the macro pins are short against their 0.7 to 1.1 ns input hold
proc repair_hold_all_modes {margin} {
  unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose
  set selects [bist_selects]
  foreach pin $selects {
    set_case_analysis 1 $pin
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose
  foreach pin $selects {
    set_case_analysis 0 $pin
  }
}
