source flow/handoff_corners.tcl
set view $::env(CHECK_VIEW)
set path $::env(CHECK_FILE)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "CHECK $::view $::path: [llength $::failures] failures"
    exit 1
  }
  puts "CHECK $::view $::path: passed"
  exit 0
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# OpenSTA only warns about a constraint or a parasitic it can't place, so its warnings fail the read
proc read_strictly {command args} {
  set log [file join $::views checks read.[pid].log]
  sta::redirect_file_begin $log
  set failed [catch {$command {*}$args} message]
  sta::redirect_file_end
  set text [read_text $log]
  file delete $log
  puts -nonewline $text
  if {$failed} {
    fail "$command $args: $message"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {No common period} $line]} {
      fail "$command: $line"
    }
  }
}

set pins {}
set unused {}
foreach line [split [read_text [file join $views $design.manifest]] \n] {
  switch -- [lindex $line 0] {
    pin { dict set pins [lindex $line 1] [lindex $line 2] }
    unused { lappend unused [lindex $line 1] }
  }
}

# the functional budgets: every port with a -max delay against a clock has an arc from that clock's port, unless
# case analysis holds it or nothing inside is connected to it
proc budgeted_ports {sdc} {
  set held {}
  set wanted {}
  foreach line [split [read_text $sdc] \n] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(.*)\}\]} $line -> names]} {
      lappend held {*}$names
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{(.*)\}\]$} $line -> side clock names]} {
      foreach name $names {
        dict set wanted $name [list $side $clock]
      }
    }
  }
  foreach name [concat $held $::unused] {
    dict unset wanted $name
  }
  return $wanted
}

switch -- $view {
  liberty {
    set corner $::env(CHECK_CORNER)
    set names [dict get $corners $corner]
    read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[lindex $names 0].lib
    read_strictly read_liberty $path
    if {[llength $failures]} {
      finish
    }

    # a wrapper with every port of the layout, linked to the model: a missing port fails the link
    set buses {}
    dict for {name direction} $pins {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
      } else {
        dict set buses $name {}
        dict set directions $name $direction
      }
    }
    set wrapper [file join $views checks wrapper.[pid].v]
    set channel [open $wrapper w]
    puts $channel "module wrapper ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
      puts $channel "  [string tolower [dict get $directions $base]] $range$base;"
    }
    puts $channel "  $design block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    file delete $wrapper
    if {[catch {link_design wrapper} message] || [get_cells -quiet block] eq ""} {
      fail "the model does not link with the block's ports: $message"
      finish
    }
    dict for {name direction} $pins {
      set pin [get_pins -quiet "block/$name"]
      if {$pin eq ""} {
        fail "no port $name"
      } elseif {[string toupper [get_property $pin direction]] ne $direction} {
        fail "$name is [get_property $pin direction], not $direction"
      }
    }

    # an arc for every budgeted port, but for a port that the functional constraints hold constant through the
    # netlist (listed by the model's own session from the full design, flow/handoff_model.tcl)
    set held_list [file join $views checks held_$corner.txt]
    if {![file exists $held_list]} {
      fail "no list of held ports at $held_list"
      finish
    }
    set held {}
    foreach line [split [string trim [read_text $held_list]] \n] {
      if {$line ne ""} {
        dict set held [lindex $line 0] [lindex $line 1]
      }
    }
    set arcs 0
    set constant 0
    dict for {name wanted} [budgeted_ports [file join $views ${design}_func.sdc]] {
      lassign $wanted side clock
      if {[llength [get_timing_edges -from [get_pins block/$clock] -to [get_pins "block/$name"]]]} {
        incr arcs
      } elseif {[dict exists $held $name]} {
        incr constant
        puts "held at [dict get $held $name] by the functional constraints, so no arc: the $side $name"
      } else {
        fail "no arc from $clock to the $side $name"
      }
    }
    puts "$arcs budgeted ports have their arc from the clock, $constant are held constant"

    # One arc against the full path at this corner, with the mode's clock driver, load and late derates, which the
    # model leaves out; a model written with another corner's delays misses it (the hand-off selftest plants the
    # slow model under the fast name)
    create_clock -name clk -period 8.696 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
    set_load $arc_load [get_ports $arc_port]
    set_output_delay 0 -clock clk [get_ports $arc_port]
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
    set tolerance 0.02
    foreach line [split [string trim [read_text [file join $views checks arc_$corner.source]]] \n] {
      lassign $line side full
      set ends [find_timing_paths -${side}_to [get_ports $arc_port] -path_delay max -group_path_count 1]
      if {![llength $ends]} {
        fail "no $side path from clk to $arc_port"
        continue
      }
      set model [sta::time_sta_ui [[[lindex $ends 0] path] arrival]]
      set error [expr {($model - $full) / $full}]
      puts [format "arc clk to %s %s: model %.3f ns, full path %.3f ns, %+.1f%%" $arc_port $side $model $full [expr {100 * $error}]]
      if {abs($error) > $tolerance} {
        fail [format "the model's %s arc to %s is %+.1f%% off the full path" $side $arc_port [expr {100 * $error}]]
      }
    }
  }

  sdc {
    set mode $::env(CHECK_MODE)
    if {[regexp -line {^\s*source\s} [read_text $path]]} {
      fail "$path sources another file"
    }
    read_design [file join $views $design.v]
    read_strictly read_sdc $path
    if {[llength $failures]} {
      finish
    }

    # the same figures as the mode's own constraints, to the digit
    set figures [file rootname $::env(CHECK_LOG)].figures
    write_figures $figures
    set ours [lsearch -all -inline -not -regexp [split [read_text $figures] \n] {^Warning}]
    set theirs [lsearch -all -inline -not -regexp [split [read_text [file join $views checks $mode.source]] \n] {^Warning}]
    set differ 0
    foreach line $theirs other $ours {
      if {$line ne $other} {
        if {$differ < 5} {
          fail "figures differ, source \"[string trim $line]\", hand-off \"[string trim $other]\""
        }
        incr differ
      }
    }
    if {$differ} {
      fail "$differ lines of the $mode figures differ from the source constraints'"
    } else {
      puts "$mode: [llength $theirs] lines of figures as with the source constraints"
    }
  }

  spef {
    set corner $::env(CHECK_CORNER)
    set corners [dict create $corner [dict get $corners $corner]]
    read_corners
    read_verilog [file join $views $design.v]
    link_design $design
    read_strictly read_spef -corner $corner $path
    if {[llength $failures]} {
      finish
    }
    set log [file join $views checks spef.[pid].log]
    sta::redirect_file_begin $log
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set text [read_text $log]
    file delete $log
    puts [join [regexp -all -inline -line {^Found.*$} $text] \n]

    # every driver with a load annotated; the spare cells' outputs and unused inputs have no wire
    set loaded 0
    set unloaded 0
    set listing [lindex [regexp -inline {Found \d+ unannotated drivers\.\n(.*?)Found} $text] 1]
    foreach name [split [string trim $listing] \n] {
      set name [string trim $name]
      if {[string first / $name] >= 0} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
      if {$loads} {
        fail "$name drives $loads loads and has no parasitics"
        if {[incr loaded] == 5} {
          break
        }
      } else {
        incr unloaded
      }
    }
    if {![regexp {Found 0 partially unannotated drivers} $text]} {
      fail "drivers with part of their net unannotated"
    }
    if {!$loaded} {
      puts "$unloaded unannotated drivers, none with a load"
    }
  }
}
finish
