# Decap cells (the kit's sg13g2_decap_* masters) must hold at least 70% of the empty sites. A site is empty when no
# cell covers it but a decap or filler cell; sites under a macro or a hard placement blockage are not counted, since
# nothing can be placed there. Gaps with no cell at all count as empty sites without decap.
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    fail $message
  }
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {[llength $merged] && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged [list $start $end]
    }
  }
  return $merged
}

proc overlap {start end merged} {
  set length 0
  foreach interval $merged {
    lassign $interval from to
    incr length [expr {max(0, min($end, $to) - max($start, $from))}]
  }
  return $length
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
puts "checking $::env(CHECK_DB)"
set share_minimum 0.70

# rows by height, and what stands on them
set rows [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
  set row_height [$box dy]
}
set cells [dict create]
set keepouts {}
set off_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[string match sg13g2_decap_* [$master getName]]} {
    set kind decap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind filler
  } else {
    set kind cell
  }
  if {![dict exists $rows [$box yMin]]} {
    lappend off_row [$inst getName]
    continue
  }
  dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $kind]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
expect {[llength $off_row] == 0} "every standard cell on a row ([llength $off_row] not, such as [lrange $off_row 0 2])"

# sites by kind, row by row
set totals [dict create available 0 cell 0 decap 0 filler 0]
dict for {y intervals} $rows {
  set blocked {}
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$y1 < $y + $row_height && $y2 > $y} {
      lappend blocked [list $x1 $x2]
    }
  }
  set blocked [merge $blocked]
  foreach interval $intervals {
    lassign $interval start end
    dict incr totals available [expr {$end - $start - [overlap $start $end $blocked]}]
  }
  if {![dict exists $cells $y]} continue
  foreach cell [dict get $cells $y] {
    lassign $cell start end kind
    dict incr totals $kind [expr {$end - $start - [overlap $start $end $blocked]}]
  }
}
foreach kind {available cell decap filler} {
  set $kind [expr {[dict get $totals $kind] / $site_width}]
}
set empty [expr {$available - $cell}]
set gaps [expr {$empty - $decap - $filler}]
set share [expr {$empty > 0 ? double($decap) / $empty : 0.0}]
puts [format "sites: %d available, %d under cells, %d empty (%d decap, %d filler, %d with no cell)" \
  $available $cell $empty $decap $filler $gaps]
puts [format "decap: %.1f%% of empty sites" [expr {100.0 * $share}]]
expect {$empty > 0} "empty sites found"
expect {$share >= $share_minimum} [format "decap in at least %.0f%% of empty sites" [expr {100 * $share_minimum}]]

puts "[expr {$failures ? "FAILED: $failures" : "passed"}] decap checks on $::env(CHECK_DB)"
exit [expr {$failures ? 1 : 0}]
