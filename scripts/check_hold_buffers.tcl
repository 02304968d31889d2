# Area of hold buffers against the specification's limit of 8% of the standard-cell area.
# Environment: PLACED (database, default build/pd/final.odb), EDIT (optional Tcl applied first).

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/final.odb"}]
if {![file exists $placed]} {
  puts "FAIL hold_buffers: no database $placed"
  exit 1
}
read_db $placed
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 8.0

# repair_timing -hold names each buffer it inserts "hold" and a number
# (OpenROAD 26Q2), whatever the cell: BUFx2_ASAP7_75t_R up to release 1.5,
# HB1xp67_ASAP7_75t_R since (flow/scripts/hold_repair.tcl). Should a later
# version name them otherwise, none is found and the check fails.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}

if {$cell_area == 0.0} {
  puts "FAIL hold_buffers: no standard cells in $placed"
  exit 1
}
if {!$hold_count} {
  puts "FAIL hold_buffers: no hold buffer in $placed, so it is from before hold repair or the names have changed"
  exit 1
}

dict for {name count} $hold_masters { puts [format "%-24s %6d" $name $count] }
set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%d buffers, %.1f of %.1f um2 of standard cells, %.2f%%" $hold_count $hold_area $cell_area $share]
if {$share >= $limit} {
  puts "FAIL hold_buffers: $detail, limit under $limit%"
  exit 1
}
puts "PASS hold_buffers: $detail"
