# Analysis for run records (run skew-1 and after), not a check: the late clock arrival at the slow corner of every
# register clock pin (the TAP's aside) and macro clock pin of one database, one "pin arrival" line each, into
# TRACE_OUT. TRACE_MODE: m45 (placement estimate with clock wires at Metal4 and Metal5 resistance, as the tree stages
# balance and repair), m23 (the same at Metal2 and Metal3), platform (the platform's clock wire figure) or spef (the
# extracted parasitics in TRACE_SPEF, extracted from the database first where that file does not exist yet).
# Run with the flow's variables set (flow/config.mk), e.g. from a make shell, as
#   openroad -exit -no_init -no_splash scripts/clock_arrivals.tcl
# and compare two outputs with scripts/clock_compare.py.
source flow/lib.tcl
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) { read_liberty [macro_view $macro lib slow_1p08V_125C] }
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set mode $::env(TRACE_MODE)
switch $mode {
  m45 { set_wire_rc -clock -layers {Metal4 Metal5}; estimate_parasitics -placement }
  m23 { set_wire_rc -clock -layers {Metal2 Metal3}; estimate_parasitics -placement }
  platform { estimate_parasitics -placement }
  spef {
    if {![file exists $::env(TRACE_SPEF)]} {
      define_process_corner -ext_model_index 0 nominal
      extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
      write_spef $::env(TRACE_SPEF)
    }
    read_spef $::env(TRACE_SPEF)
  }
  default { error "TRACE_MODE is '$mode': m45, m23, platform or spef" }
}
set ch [open $::env(TRACE_OUT) w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_tap.* $name]} continue
  puts $ch "$name [get_property $pin arrival_max_rise]"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach n {A_CLK B_CLK} {
    set p [get_pins -quiet "[$inst getName]/$n"]
    if {$p ne ""} { puts $ch "[$inst getName]/$n [get_property $p arrival_max_rise]" }
  }
}
close $ch
