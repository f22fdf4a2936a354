source flow/lib.tcl
source flow/route_incremental.tcl
set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set stem "5_4_eco_r$round"

# the kit's cut resistances, as the technology LEF gives them; the platform's setRC.tcl sets 2 ohm on Via1 to Via4
# (a tenth of the LEF's 20) and the databases keep that, while the sign-off extracts with the LEF's values
proc kit_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT" \
                && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      set layer ""
    }
  }
  close $channel
}

# worst slack, endpoints under the margin, slew and capacitance misses, one line a corner
proc mode_figures {mode tag} {
  set figures {}
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set counts {}
    foreach {kind delay margin} [list setup max $::env(SETUP_SLACK_MARGIN) hold min $::env(HOLD_SLACK_MARGIN)] {
      set text [sta::capture_report "report_checks -path_delay $delay -scenes $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3"]
      lappend counts [regexp -all -line {\((VIOLATED|MET)\)\s*$} $text]
    }
    set slews [regexp -all -line {\(VIOLATED\)} [sta::capture_report "report_check_types -scenes $corner -violators -max_slew -format end"]]
    set caps [regexp -all -line {\(VIOLATED\)} [sta::capture_report "report_check_types -scenes $corner -violators -max_capacitance -format end"]]
    set line [format "setup %.3f %d hold %.3f %d slew %d cap %d" $setup [lindex $counts 0] $hold [lindex $counts 1] $slews $caps]
    puts "FLOW $tag $mode $corner $line"
    dict set figures $corner [concat [list setup $setup setup_count [lindex $counts 0] hold $hold \
      hold_count [lindex $counts 1] slew $slews cap $caps]]
  }
  return $figures
}

proc sta::capture_report {command} {
  set file [file join $::env(FLOW_BUILD) logs eco_capture.txt]
  sta::redirect_file_begin $file
  catch {uplevel #0 $command}
  sta::redirect_file_end
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc placed_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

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
  extract {
    read_db $::env(ECO_DB)
    kit_cut_resistances
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)_typ.spef

    # the slow and fast corners' capacitance 12% over and under the extracted, as in the sign-off's SPEF headers
    # (C_UNIT 1.12 and 0.88 PF); resistance stays as extracted
    set channel [open $::env(ECO_SPEF)_typ.spef]
    set text [read $channel]
    close $channel
    foreach {corner unit} {slow 1.12 fast 0.88} {
      set channel [open $::env(ECO_SPEF)_$corner.spef w]
      puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF"]
      close $channel
    }
    set antennas [check_antennas -report_file [report_file $stem.antenna]]
    puts "FLOW 5_4_eco round $round extracted: antenna nets $antennas"
    set channel [open [report_file $stem.extract] w]
    puts $channel [list antennas $antennas]
    close $channel
  }

  mode {
    set mode $::env(ECO_MODE)

    # corners; the sign-off's typical corner as well
    define_corners slow typ fast
    read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner slow [macro_view $macro lib slow_1p08V_125C]
      read_liberty -corner typ [macro_view $macro lib typ_1p20V_25C]
      read_liberty -corner fast [macro_view $macro lib fast_1p32V_m55C]
    }

    # parasitics, the mode's constraints, and the parasitics again: the SDC's port budgets take the mean clock
    # arrival, which needs the wires, and a load that the SDC sets after read_spef is timed wrongly until the
    # SPEF is read once more
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
    read_constraints flow/sdc/$mode.sdc
    design_settings
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
    report_parasitic_annotation
    set before [mode_figures $mode "5_4_eco round $round timed"]
    sta::redirect_file_begin [report_file $stem.$mode.timing]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 3
    report_check_types -violators -max_slew -max_capacitance -max_count 20
    sta::redirect_file_end

    # what this mode asks of the repair, leaving out the listed misses
    set wanted {}
    foreach check {setup hold slew cap} {
      if {"$check/$mode" in $::env(ECO_LISTED)} {
        continue
      }
      dict for {corner figures} $before {
        set failing [expr {$check in {setup hold} ? [dict get $figures ${check}_count] : [dict get $figures $check]}]
        if {$failing && $check ni $wanted} {
          lappend wanted $check
        }
      }
    }
    set channel [open [report_file $stem.$mode.figures] w]
    puts $channel [list figures $before wanted $wanted]
    close $channel
    if {![llength $wanted] || !$::env(ECO_REPAIR)} {
      exit
    }
    puts "FLOW 5_4_eco round $round $mode repair: $wanted"

    # repair on the extracted parasitics; the nets that the repair touches get an estimate.
    # Decap and fill come out first so that the new cells find room, and go back after legalisation
    # From the second round on, the repair estimates touched nets from placement: on the rerouted database of
    # run closing-1 the repair's trees built from global routes stopped with RSZ-0074 (a route reaching fewer pins
    # than its net has), which only the global-routing estimate builds
    remove_fillers
    global_route -start_incremental -allow_congestion
    if {$round == 1} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    foreach corner {slow typ fast} {
      read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
    }
    set signatures [net_signatures $block]
    set cells_before [placed_cells $block]
    if {"slew" in $wanted || "cap" in $wanted} {
      repair_design -verbose
    }
    if {"setup" in $wanted} {
      repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
    }
    if {"hold" in $wanted} {
      unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -max_buffer_percent 1 -verbose
    }
    detailed_placement
    check_placement -verbose
    source flow/decap.tcl
    global_connect
    check_supplies

    # every net whose pins changed, moved or were resized loses its wiring, and the router routes it again
    # from the new guides; the rest keep theirs
    set touched 0
    set added 0
    dict for {name pins} [net_signatures $block] {
      if {![dict exists $signatures $name]} {
        incr added
      } elseif {[dict get $signatures $name] eq $pins} {
        continue
      }
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
    set fresh [end_incremental_route $::env(ECO_OUT)]
    puts "FLOW 5_4_eco round $round $mode repaired: cells added [expr {[placed_cells $block] - $cells_before}],\
      nets rerouted $touched of which new $added"
    if {!$fresh} {
      mode_figures $mode "5_4_eco round $round estimated"
      write_db $::env(ECO_OUT)
    }
  }

  route {
    source flow/setup.tcl
    read_db $::env(ECO_DB)
    design_settings
    set block [ord::get_db_block]

    # the nets on a non-default rule are routed again whole, as in the antenna stage, whose incremental pass
    # left clock trunk nets on the double-width rule open
    set trunk_nets 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr trunk_nets
      }
    }
    set unrouted 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
    }
    puts "FLOW 5_4_eco round $round route: nets without wiring $unrouted, of them on a non-default rule $trunk_nets"

    set_thread_count $::env(DRT_THREADS)
    detailed_route -output_drc [report_file $stem.drc] -output_maze [stage_file $stem.maze] \
      -droute_end_iter $::env(DRT_ITERATIONS) -or_seed 1 -verbose 1 -drc_report_iter_step 5
    set violations 0
    if {[file exists [report_file $stem.drc]]} {
      set channel [open [report_file $stem.drc]]
      set violations [regexp -all -line {^violation type:} [read $channel]]
      close $channel
    }
    set antennas [check_antennas -report_file [report_file $stem.antenna]]
    puts "FLOW 5_4_eco round $round routed: violations $violations antenna nets $antennas"

    # The rerouted nets can break the antenna rule again (run closing-1: 1 net before the first round, 25 after it),
    # so diodes go in as in the antenna stage, with the dont_touch nets free for the repair alone, decap and fill
    # back after them, and the nets on a non-default rule routed again whole.
    set antenna_rounds 0
    while {$antennas > 0 && $antenna_rounds < $::env(ANTENNA_LATE_ROUNDS)} {
      incr antenna_rounds
      remove_fillers
      set held {}
      foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held $net
        }
      }
      set failed [catch {repair_antennas -ratio_margin 30} message]
      foreach net $held {
        $net setDoNotTouch 1
      }
      if {$failed} {
        error "antenna repair stopped in round $round, antenna round $antenna_rounds: $message"
      }
      source flow/decap.tcl
      global_connect
      check_placement -verbose

      foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc [report_file $stem.drc] -output_maze [stage_file $stem.maze] \
        -droute_end_iter $::env(DRT_ITERATIONS) -or_seed 1 -verbose 1 -drc_report_iter_step 5
      set violations 0
      if {[file exists [report_file $stem.drc]]} {
        set channel [open [report_file $stem.drc]]
        set violations [regexp -all -line {^violation type:} [read $channel]]
        close $channel
      }
      set antennas [check_antennas -report_file [report_file $stem.antenna]]
      puts "FLOW 5_4_eco round $round antenna round $antenna_rounds: violations $violations antenna nets $antennas"
    }
    set channel [open [report_file $stem.route] w]
    puts $channel [list violations $violations antennas $antennas]
    close $channel
    write_db $::env(ECO_OUT)
  }
}
