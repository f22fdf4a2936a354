create_clock -name tck -period 40.0 [get_ports tck]

# capture mode: the root mux puts every core register on tck, as in shift, and scan_en is free, so that the
# capture edge's D paths, the scan-enable and clock-gate test-enable pins, and the paths between the test access
# port's registers (tck from the pin) and the core registers (tck behind the root mux) are all timed
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]

# port budgets at 40% of the tck period, from the mean clock arrival at the registers; scan_en among them, so its
# fall after the last shift edge and its rise before the next are timed to every pin that it drives
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]
set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* tms tdi scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# resets
# in capture, as in shift, the reset synchronizer passes rst_n straight through, so rst_n and trst_n are both asynchronous and bounded to one tck period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
# the bound above replaces the hold check, which an asynchronous input can't have
set_false_path -hold -from [get_ports {rst_n trst_n}]
