# Scan flops: every DFFHQN/DFFLQN becomes the SDFH/SDFL of its size and Vt.
# The chains are stitched after placement; until then SI loops back from QN.
source flow/scripts/setup.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge size vt]} continue
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} { incr kept; continue }

  set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan flops $swapped, plain flops kept $kept"

save_stage scan
