source flow/setup.tcl
read_stage 3_1_global.odb

# no mirroring pass: its choices follow the session's memory layout, so the same database gave two placements in
# two process environments (run repeat-3); it gained 1.4% of wire length here (specification, Implementation)
detailed_placement
check_placement -verbose
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 3_2_detail
save_stage 3_2_detail.odb
