# Vt mix of a database's standard cells against the specification's SLVT limit of 32%.
# Environment: PLACED (default build/pd/place.odb), EDIT (optional Tcl applied first).
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/place.odb"}]
if {![file exists $placed]} {
  puts "FAIL slvt_share: no database $placed"
  exit 1
}
read_db $placed
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} { source $::env(EDIT) }

# Taps, fill and decap carry a Vt in their names but are no logic, so they are
# left out of the count.
set count [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
  dict incr count $vt
  incr total
}
if {!$total} {
  puts "FAIL slvt_share: no standard cells in $placed"
  exit 1
}
dict for {vt cells} $count {
  puts [format "%-3s %6d cells %5.1f%%" $vt $cells [expr {100.0 * $cells / $total}]]
}
set share [expr {100.0 * [dict get $count SL] / $total}]
if {$share > 32.0} {
  puts [format "FAIL slvt_share: %.1f%% of %d cells, over 32%%" $share $total]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% of %d cells" $share $total]
