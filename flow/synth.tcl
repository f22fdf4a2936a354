source flow/lib.tcl

set slow_lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set libs [list $slow_lib]
foreach macro $::env(MACROS) {
  lappend libs [macro_view $macro lib slow_1p08V_125C]
}
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
file mkdir [file dirname [stage_file 1_synth.v]]

# kit cells and macros as black boxes
foreach lib $libs {
  yosys read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# elaborate, with an instance map for the synchronizer stages and for paths by unit
yosys read_slang --top $::env(DESIGN) -G LANES=$::env(LANES) -D SYNTHESIS --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
yosys hierarchy -check -top $::env(DESIGN)
set modules [file join $::env(FLOW_BUILD) results modules.txt]
yosys tee -q -o $modules select -list-mod =*
set input [open $modules]
set output [open [stage_file 1_synth.instances] w]
foreach module [split [read $input] \n] {
  if {[regexp {^(\w+)\$[^.]+\.(.+)$} $module -> type path]} {
    puts $output "$path $type"
  }
}
close $input
close $output

# Unpacked arrays become registers word by word before anything merges their words: the generic synthesis's memory
# passes joined a window column's three 56-bit rows into one 224-bit word, so its flops were named row_q[0][100] where
# the sign-off's reading of the RTL has row_q[1][44], and 2,012 registers found no partner in the rtl check (run
# signoff-1). Mapped here, each word keeps its index.
yosys proc
yosys memory_collect
yosys memory_map

# Registers stay as the RTL has them. Merging equal ones (106 flops, such as fetch_bank_q[1] into next_bank_q[2]) left
# the sign-off's rtl check with 41 RTL registers it could not pair and 2,152 unproved, on the synthesized netlist as
# on the final one; kept, the check proves that netlist. The BIST command copies, which share every input, depend on
# it too, or opt would merge them back into the one register that drove 205 macro pins (run signoff-3).
yosys setattr -set keep 1 t:$*dff*

# generic synthesis, each module alone
yosys setattr -unset init
yosys synth -top $::env(DESIGN) -noabc

# flops take the name of the register bit they hold; until the flatten no alias may be purged, or an
# output port's name would win over the register's
yosys splitnets
yosys flatten
yosys opt_clean
yosys rename -wire -move-to-cell -suffix _reg t:\$_*DFF*
yosys opt -purge
yosys dfflibmap -liberty $slow_lib {*}$dont_use
yosys opt

# map for delay at the slow corner, against the functional clock period
set channel [open flow/sdc/func.sdc]
regexp {create_clock -name clk -period ([0-9.]+)} [read $channel] -> period
close $channel
set constraints [file join $::env(FLOW_BUILD) results abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel
yosys abc -script $::env(ABC_SCRIPT) -liberty $slow_lib {*}$dont_use -constr $constraints -D [expr {round($period * 1000)}]
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X

# checks and size
yosys tee -o [report_file synth_check.txt] check -mapped -assert
set stat_libs {}
foreach lib $libs {
  lappend stat_libs -liberty $lib
}
yosys tee -o [report_file synth_stat.txt] stat {*}$stat_libs

yosys write_verilog -noattr -noexpr -nohex -nodec [stage_file 1_synth.v]
