source flow/lib.tcl
sta::set_thread_count $::env(FLOW_THREADS)
set views $::env(HANDOFF_DIR)
set design $::env(DESIGN)

# corner, standard-cell view, SRAM view; the kit's SRAM fast corner is at -55 C against -40 C for the cells
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corners {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner names} $::corners {
    lassign $names cells memories
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner [macro_view $macro lib $memories]
    }
  }
}

proc read_design {netlist} {
  read_corners
  read_verilog $netlist
  link_design $::design
  dict for {corner names} $::corners {
    read_spef -corner $corner [file join $::views ${::design}_$corner.spef]
  }
}

# The figures a mode's constraints give on the extracted design, written to a file so that two sets of constraints
# can be compared: worst paths of each group at every corner, both sides, the worst slack through every port, and
# the unconstrained points.
proc write_figures {path} {
  sta::redirect_file_begin $path
  dict for {corner names} $::corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 30 -format end -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 30 -format end -digits 3
    report_tns -digits 3
    report_wns -digits 3
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
  check_setup -verbose
  sta::redirect_file_end
}

# the port arc that the Liberty check compares: clk to a registered output at slow
set arc_port m_axis_pt_tvalid
set arc_load 0.020
