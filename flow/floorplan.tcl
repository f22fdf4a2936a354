source flow/lib.tcl
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef [macro_view $macro lef]
}
source flow/setup.tcl
read_verilog [stage_file 1_synth.v]
link_design $::env(DESIGN)
read_constraints flow/sdc/func.sdc

# the mapper's buffers go, repair puts back the ones that timing needs
remove_buffers

# size from the netlist: flops at their scan size, one tie cell for each tied pin, and the macros
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_dfrbpq?_\d$} $name]} {
    set scan [$db findMaster [string map {sg13g2_ sg13g2_s} $name]]
    set cell_area [expr {$cell_area + [to_micron [$scan getWidth]] * [to_micron [$scan getHeight]]}]
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set cell_area [expr {$cell_area + ([llength [[$iterm getNet] getITerms]] - 1) * $area}]
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# outline: fixed at RTL freeze, where a 3:2 core on whole sites and rows held the cells and macros at 52%; a later
# netlist keeps it, so the die area stays that of the specification
set site_width 0.48
set row_height 3.78
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "FLOW outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
design_settings

# macros by master, in instance-name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# every macro's pins are on the bottom edge of its LEF, so R0 faces them down and MX faces them up
# x snaps down to a site, y to a row boundary, up or down as asked
proc place_at {inst x y orient {round ceil}} {
  set snapped_x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  set snapped_y [expr {[tcl::mathfunc::$round [expr {$y / $::row_height + ($round eq "ceil" ? -1e-6 : 1e-6)}]] * $::row_height}]
  $inst setOrient $orient
  $inst setLocation [micron [expr {$::margin_x + $snapped_x}]] [micron [expr {$::margin_y + $snapped_y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  return [list [expr {[to_micron [$box xMin]] - $::margin_x}] [expr {[to_micron [$box yMin]] - $::margin_y}] \
    [expr {[to_micron [$box xMax]] - $::margin_x}] [expr {[to_micron [$box yMax]] - $::margin_y}]]
}

# south band: mask memory M0 and parent table P0 on the south edge, pins up into an 80 um channel
set band_channel 80.0
set parser_width 170.0
lassign [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist] first second
if {[string match *mask* [$first getName]]} {
  set mask $first
  set parent $second
} else {
  set mask $second
  set parent $first
}
set mask_box [place_at $mask $parser_width 0 MX]
set parent_width [to_micron [[$parent getMaster] getWidth]]
set parent_box [place_at $parent [expr {$core_width - $parent_width}] 0 MX]
set band_top [expr {max([lindex $mask_box 3], [lindex $parent_box 3]) + $band_channel}]

# bank array: five facing pairs, upper R0 and lower MX, 96 um channel inside a pair, 15 um back to back between pairs;
# at 80 um the fenced channels still overflowed Metal3 at their mouths (run grt-2), and the array now reaches to
# within a few rows of the north edge
set bank_channel 96.0
set back_gap 15.0
set banks [lreverse [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]]
if {[llength $banks] != 10} {
  error "expected 10 line-buffer banks, found [llength $banks]"
}
set y $band_top
set back_gaps {}
foreach {lower upper} $banks {
  set box [place_at $lower $parser_width $y MX]
  if {[info exists previous]} {
    lappend back_gaps [list $parser_width [lindex $previous 3] [lindex $box 2] [lindex $box 1]]
  }
  set previous [place_at $upper $parser_width [expr {[lindex $box 3] + $bank_channel}] R0]
  set y [expr {[lindex $previous 3] + $back_gap}]
}
set box $previous
set bank_right [lindex $box 2]

# each channel's east mouth, its last 48 um inside the array, carries only the routes that leave the channel: every
# net out of a pair turns east there, and with cells in it Metal3 and Metal5 overflowed by a track in most of its
# gcells (runs grt-6 and grt-7); the mouths' rows are cut out like the back-to-back gaps'
set bank_mouth 48.0
foreach {lower upper} $banks {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  lappend back_gaps [list [expr {[to_micron [$lower_box xMax]] - $margin_x - $bank_mouth}] \
    [expr {[to_micron [$lower_box yMax]] - $margin_y}] [expr {[to_micron [$lower_box xMax]] - $margin_x}] \
    [expr {[to_micron [$upper_box yMin]] - $margin_y}]]
}
set bank_top [lindex $box 3]
if {$bank_top > $core_height} {
  error "the bank array reaches y $bank_top um, above the core's $core_height um"
}

# flag stack at the east edge below the clock corner: F0 R0 and F1 MX across a 120 um channel, F2 R0 back to back with F1
set clock_corner 132.0
set flag_channel 120.0
lassign [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist] flag0 flag1 flag2
set flag_width [to_micron [[$flag0 getMaster] getWidth]]
set flag_height [to_micron [[$flag0 getMaster] getHeight]]
set flag_x [expr {$core_width - $flag_width}]
set flag_y [expr {floor(($core_height - $clock_corner - $flag_height) / $row_height) * $row_height}]
set box0 [place_at $flag0 $flag_x $flag_y R0]
set box1 [place_at $flag1 $flag_x [expr {[lindex $box0 1] - $flag_channel - $flag_height}] MX floor]
set box2 [place_at $flag2 $flag_x [expr {[lindex $box1 1] - $back_gap - $flag_height}] R0 floor]
lappend back_gaps [list [lindex $box2 0] [lindex $box2 3] [lindex $box1 2] [lindex $box1 1]]
if {[lindex $box2 1] < $band_top} {
  error "the flag stack reaches down to [lindex $box2 1] um, into the south band"
}

# rows stop 2 um short of every macro
cut_rows -halo_width_x 2 -halo_width_y 2

# back-to-back gaps carry power only, and the channels' mouths routes only, so their rows are cut out; a placement blockage would do the same for the
# placer, but the global placer also counts every blockage against each channel fence (flow/channels.tcl)
foreach gap $back_gaps {
  lassign [lmap value $gap {micron $value}] x1 y1 x2 y2
  set x1 [expr {$x1 + [micron $margin_x]}]
  set x2 [expr {$x2 + [micron $margin_x]}]
  set y1 [expr {$y1 + [micron $margin_y]}]
  set y2 [expr {$y2 + [micron $margin_y]}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $left) / $step}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west $step
    }
    set east_start [expr {$left + (($x2 - $left + $step - 1) / $step) * $step}]
    set east [expr {($right - $east_start) / $step}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east $step
    }
  }
}

# macro legality: inside the core and apart
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      error "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

source flow/pins.tcl

# one tie cell for each tied pin, beside it
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

report_stage 2_1_floorplan 0
save_stage 2_1_floorplan.odb
