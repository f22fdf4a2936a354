# The chip's TopMetal2 strap pair and its taps onto the block's TopMetal1 straps (plan, Release 1.1 decisions;
# integration notes, Supply). The pair crosses east to west about mid-height, VDD below and VSS above, each strap
# TM2_STRAP_WIDTH wide and TM2_STRAP_SPACE apart (the kit's wide-line spacing). VDD taps lie at x = W/10, 3W/10 ...
# 9W/10 on the VDD strap's centre line, VSS taps 14 um east of each (one TopMetal1 strap and its spacing) on the VSS
# strap's centre line. The corridor holds both straps, the space between them and the filler's clearance to drawn
# TopMetal2 on either side; the block draws nothing on TopMetal2 in it.

# centre line of each rail's TopMetal2 strap, and the corridor's bottom and top, in um
proc strap_lines {height} {
  set width $::env(TM2_STRAP_WIDTH)
  set space $::env(TM2_STRAP_SPACE)
  set clearance $::env(TM2_FILL_CLEARANCE)
  set middle [expr {$height / 2.0}]
  set vdd [expr {$middle - ($width + $space) / 2.0}]
  set vss [expr {$middle + ($width + $space) / 2.0}]
  return [dict create VDD $vdd VSS $vss \
    corridor [list [expr {$vdd - $width / 2.0 - $clearance}] [expr {$vss + $width / 2.0 + $clearance}]]]
}

# the ten feed points as {net x y}; TopMetal1 strap width and spacing give the VSS taps' offset east
proc tap_points {width height strap_width strap_spacing} {
  set lines [strap_lines $height]
  set points {}
  foreach tap {1 3 5 7 9} {
    set x [expr {$tap * $width / 10.0}]
    lappend points [list VDD $x [dict get $lines VDD]]
    lappend points [list VSS [expr {$x + $strap_width + $strap_spacing}] [dict get $lines VSS]]
  }
  return $points
}

# the TopMetal1 strap wires of a net that hold the point
proc straps_under {block net x y} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[to_micron [$wire xMin]] <= $x && $x <= [to_micron [$wire xMax]] &&
          [to_micron [$wire yMin]] <= $y && $y <= [to_micron [$wire yMax]]} {
        incr found
      }
    }
  }
  return $found
}

# one failure message for each point that is not on TopMetal1 of its own net, or that is on the other net's
proc feed_point_failures {block points} {
  set failures {}
  foreach point $points {
    lassign $point net x y
    set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    if {![straps_under $block $net $x $y]} {
      lappend failures "$net feed point at [format {%.3f, %.3f} $x $y] lies on no TopMetal1 strap of $net"
    }
    if {[straps_under $block $other $x $y]} {
      lappend failures "$net feed point at [format {%.3f, %.3f} $x $y] lies on a TopMetal1 strap of $other"
    }
  }
  return $failures
}
