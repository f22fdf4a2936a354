create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name tck -period 40.0 [get_ports tck]

# functional mode: scan off, so the root mux passes clk and the scan flops take D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# bist select is a register, with a copy beside each bank pair and each other macro, so its value is held on
# the registers' output pins; 0 gives the macros to the functional paths
set_case_analysis 0 [get_pins {u_mbist.bist_sel_q/Q u_bist_*.select_q/Q}]

source [file join [file dirname [info script]] mission.sdc]
