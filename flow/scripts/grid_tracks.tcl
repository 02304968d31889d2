# M6 tracks that the grid's stack columns block, and the V5 cuts of each stack
# env: GRID_DB, GRID_REPORT (one line a column)
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]

# M6 track pattern, and the tracks inside the core
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $m6} { lassign [$grid getGridPatternY 0] origin count step }
}
set first [expr {max(0, ($core_y0 - $origin + $step - 1) / $step)}]
set last [expr {min($count - 1, ($core_y1 - $origin) / $step)}]
set core_tracks [expr {$last - $first + 1}]
set half_width [expr {[$m6 getWidth] / 2}]

# A straight wire of minimum width on a track must keep the spacing of the
# wider of the two shapes from every supply shape: 0.032 um from shapes of
# minimum width and 0.072 um from wider ones (the M6 spacing table).
proc spacing {layer width} {
  if {[$layer hasV55SpacingRules]} { return [$layer findV55Spacing $width 0] }
  return [$layer getSpacing]
}

# supply shapes on M6 and cuts on V5, from wires and vias alike
set pads {}
set cuts {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $m6} { lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set rect [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                       [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {$layer eq "M6"} { lappend pads $rect }
        if {$layer eq "V5"} { lappend cuts [list $name {*}$rect] }
      }
    }
  }
}

# columns, one an M9 strap, marked where a macro lies under it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
proc over_macro {x0 x1} {
  foreach macro $::macros {
    if {$x1 > [lindex $macro 0] && $x0 < [lindex $macro 1]} { return 1 }
  }
  return 0
}
set columns {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [$box xMin] [$box xMax] \
          [expr {[over_macro [$box xMin] [$box xMax]] ? "macro" : "cells"}]]
      }
    }
  }
}
set columns [lsort -integer -index 0 $columns]

# blocked tracks of each column
set report [open $::env(GRID_REPORT) w]
puts $report "x_um net under stacks v5_cuts tracks blocked blocked_per_stack"
set blocked_anywhere {}
set total_columns 0
set total_blocked 0
set total_stacks 0
set total_cuts 0
foreach column $columns {
  lassign $column centre name x0 x1 under
  set blocked {}
  foreach pad $pads {
    lassign $pad px0 py0 px1 py1
    if {$px1 <= $x0 || $px0 >= $x1} { continue }
    set reach [expr {[spacing $m6 [expr {min($px1 - $px0, $py1 - $py0)}]] + $half_width}]
    # tracks strictly closer than the spacing
    set low [expr {max($first, ($py0 - $reach - $origin) / $step + 1)}]
    set high [expr {min($last, ($py1 + $reach - $origin + $step - 1) / $step - 1)}]
    for {set index $low} {$index <= $high} {incr index} { dict set blocked $index 1 }
  }
  set stacks {}
  set count 0
  foreach cut $cuts {
    lassign $cut net cx0 cy0 cx1 cy1
    if {$net ne $name || $cx1 <= $x0 || $cx0 >= $x1} { continue }
    dict incr stacks [expr {($cy0 + $cy1) / 2}]
    incr count
  }
  set stack_count [dict size $stacks]
  set per_stack [expr {$stack_count ? double([dict size $blocked]) / $stack_count : 0}]
  puts $report [format "%.3f %s %s %d %d %d %d %.2f" [expr {$centre / 1000.0}] $name $under $stack_count $count \
    $core_tracks [dict size $blocked] $per_stack]
  if {$under eq "macro"} { continue }
  foreach track [dict keys $blocked] { dict set blocked_anywhere $track 1 }
  incr total_columns
  incr total_blocked [dict size $blocked]
  incr total_stacks $stack_count
  incr total_cuts $count
}
close $report

# summary over the columns clear of macros
puts [format "columns over cells %d of %d, stacks %d, V5 cuts %d (%.2f a stack)" $total_columns [llength $columns] \
  $total_stacks $total_cuts [expr {double($total_cuts) / $total_stacks}]]
puts [format "M6 tracks in the core %d, blocked %.1f a column (%.2f a stack), clear of every column %d" \
  $core_tracks [expr {double($total_blocked) / $total_columns}] [expr {double($total_blocked) / $total_stacks}] \
  [expr {$core_tracks - [dict size $blocked_anywhere]}]]
