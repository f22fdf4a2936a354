set netlist $::env(NETLIST)
set output $::env(CHAINS_FILE)
set chains 8

# netlist against the kit's abstracts
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
suppress_message ORD 2011
read_verilog $netlist
link_design noddy_clu
set block [ord::get_db_block]

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# each chain from its scan_out port back to a scan_in port, through buffers and inverters
set failures 0
set chained {}
set orders [dict create]
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "SCAN FAIL chain $chain: no net on scan_out\[$chain\]"
    incr failures
    continue
  }
  set net [$port getNet]
  set length 0
  set inverted 0
  set last ""
  set first ""
  set reason ""
  set visited {}
  set order {}
  while {1} {
    set inputs [lmap bterm [$net getBTerms] {
      expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}
    }]
    if {[llength $inputs]} {
      if {$inputs ne [list "scan_in\[$chain\]"]} {
        set reason "reaches input port [join $inputs]"
      }
      break
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      set reason "net [$net getName] has [llength $drivers] drivers"
      break
    }
    set iterm [lindex $drivers 0]
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $visited $name]} {
      set reason "loops at $name"
      break
    }
    dict set visited $name 1
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} $master]} {
      if {$pin eq "Q_N"} {
        set inverted [expr {!$inverted}]
      }
      if {$last eq ""} {
        set last $name
      }
      set first $name
      set order [linsert $order 0 [list [$inst getName] $pin]]
      incr length
      dict set chained [$inst getName] $chain
      set next [$inst findITerm SCD]
    } elseif {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+|inv_\d+)$} $master]} {
      if {[string match *inv* $master]} {
        set inverted [expr {!$inverted}]
      }
      set next [$inst findITerm A]
    } else {
      set reason "passes through $name ($master)"
      break
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      set reason "[[$next getMTerm] getName] of $name is unconnected"
      break
    }
  }
  if {$reason ne "" || $length == 0} {
    if {$reason eq ""} {
      set reason "holds no scan flop"
    }
    puts "SCAN FAIL chain $chain: $reason"
    incr failures
    continue
  }
  puts "SCAN chain $chain: length $length, inverted $inverted, first $first, last $last"
  lappend lines "$chain $length $inverted"
  dict set orders $chain $order
}

# a scan flop on no chain would never be shifted; counted only once every chain is whole
set unchained 0
foreach inst [expr {$failures ? {} : [$block getInsts]}] {
  if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    if {$unchained < 10} {
      puts "SCAN FAIL [$inst getName] is on no chain"
    }
    incr unchained
  }
}
if {$unchained} {
  puts "SCAN FAIL $unchained scan flops on no chain"
  incr failures
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel

# the chain description for the hand-off, as a DEF SCANCHAINS section: each chain from its scan_in port to its
# scan_out port, its flops in shift order with the pin that enters (SCD) and the one that leaves (Q or Q_N)
if {[info exists ::env(SCANDEF_FILE)] && !$failures} {
  set channel [open $::env(SCANDEF_FILE) w]
  puts $channel "# scan chains of noddy_clu, traced from the netlist [file tail $netlist] by scripts/scan_shift.tcl"
  puts $channel "# shift: scan_mode = 1 (every register clocked from tck, the reset from rst_n), scan_en = 1, one bit a rising edge of tck"
  puts $channel "VERSION 5.8 ;"
  puts $channel "DESIGN noddy_clu ;"
  puts $channel "SCANCHAINS $chains ;"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel "  - chain$chain"
    puts $channel "    + START PIN scan_in\[$chain\]"
    puts -nonewline $channel "    + ORDERED"
    foreach entry [dict get $orders $chain] {
      lassign $entry name pin
      puts -nonewline $channel "\n      $name ( IN SCD ) ( OUT $pin )"
    }
    puts $channel ""
    puts $channel "    + STOP PIN scan_out\[$chain\] ;"
  }
  puts $channel "END SCANCHAINS"
  puts $channel "END DESIGN"
  close $channel
}
if {$failures} {
  puts "SCAN FAIL tracing: $failures faults"
  exit 1
}
puts "SCAN traced [dict size $chained] scan flops on $chains chains"
