# Vt mix of a database's standard cells against the specification's SLVT limit of 32%.
# Environment: PLACED (default build/pd/place.odb).
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "build/pd/place.odb"}]
read_db $placed

set count [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} continue
  dict incr count $vt
  incr total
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
