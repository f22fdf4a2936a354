source flow/setup.tcl
set ::clock_tree_built 1
read_stage 5_5_electrical.odb
set block [ord::get_db_block]

# the rest of the empty sites; decap went in before routing
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

# a Verilog module cannot hold a net and an instance of one name, so such a net takes _net
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "FLOW 6_final nets renamed apart from instances: $renamed"

# the final views
save_stage 6_final.odb
write_verilog [stage_file 6_final.v]
write_verilog -include_pwr_gnd [stage_file 6_final_pg.v]
write_def [stage_file 6_final.def]
report_stage 6_final 0

# parasitics for the project's own clock report, after the views, since extraction drops the router's patches; the
# sign-off extracts its own
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_file 6_final.spef]
