source flow/setup.tcl
read_stage 2_3_grid.odb
set block [ord::get_db_block]

# a buffer at every port; buffer_ports skips inputs under case analysis, so the scan controls get theirs by hand
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $port] getNet] getName] -buffer_name ${port}_input
}

# a first placement without pins orders the pins within their edges, then the real one with the channel fences;
# routability-driven placement tripled this step (12 against 4 minutes) for the same slack and area
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl

# with fences the placer stops on divergence (GPL-0307): the fenced channels settle while the rest still spreads.
# The first placement diverged even at a step bound of 1.03, so the fences come in only here, where the cells start
# spread, and the bound is 1.03 as the placer suggests
source flow/channels.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -max_phi_coef 1.03
foreach entry $channel_regions {
  lassign $entry region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# spare-cell groups in the free space that the placement left
source flow/spares.tcl

# chains by placement, then electrical repair with the chains in
source flow/stitch.tcl
estimate_parasitics -placement

# the scan controls are constants in every mode, so repair would leave their nets unbuffered; they are freed for
# the electrical repair alone
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
global_connect

# the flow stops on an unconstrained endpoint or a broken supply
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "timing checks are incomplete, see check_setup above"
}
# cells are not on their rows until detailed placement, so only the grid itself is checked here
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_stage 3_1_global
save_stage 3_1_global.odb
