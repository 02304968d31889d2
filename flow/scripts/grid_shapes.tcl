# Supply wires and vias of a database in a window, one shape a line (layer x0 y0 x1 y1, dbu)
# env: GRID_DB, GRID_WINDOW (x0 y0 x1 y1 in um), GRID_SHAPES (output file)
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
lassign [lmap value $::env(GRID_WINDOW) { expr {round($value * $scale)} }] wx0 wy0 wx1 wy1
set out [open $::env(GRID_SHAPES) w]
proc inside {x0 y0 x1 y1} {
  expr {$x1 > $::wx0 && $x0 < $::wx1 && $y1 > $::wy0 && $y0 < $::wy1}
}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          puts $out "[[$box getTechLayer] getName] [expr {max([$box xMin], $wx0)}] [expr {max([$box yMin], $wy0)}] [expr {min([$box xMax], $wx1)}] [expr {min([$box yMax], $wy1)}]"
        }
        continue
      }
      lassign [$box getViaXY] x y
      if {![inside $x $y $x $y]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      foreach shape [$via getBoxes] {
        puts $out "[[$shape getTechLayer] getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
      }
    }
  }
}
close $out
