# Hold buffers for scripts/check_hold_buffers.tcl, added to the database in memory
# until they take 10% of the standard-cell area. They are left unplaced and
# unconnected, since the check counts area only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]

set cell_area 0.0
set hold_area 0.0
set last -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
    set hold_area [expr {$hold_area + $area}]
    set last [expr {max($last, $number)}]
  }
}

set added [expr {int(ceil((0.10 * $cell_area - $hold_area) / (0.90 * $buffer_area)))}]
for {set i 1} {$i <= $added} {incr i} {
  odb::dbInst_create $block $buffer hold[expr {$last + $i}]
}
puts "planted $added hold buffers"
