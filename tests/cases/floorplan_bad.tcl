# Floorplan faults for scripts/check_floorplan.tcl, applied to the placed database in memory:
# a turned macro, a PCIe lane pin on the south edge, a cell inside a macro keep-out
# an AXI pin past the east end of the die, and a TAP pin that lies across
# its layer, two tracks wide.
set block [ord::get_db_block]

set macro [$block findInst u_store.u_data3.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY

set pin [lindex [[$block findBTerm {pcie_wr_data[0]}] getBPins] 0]
set box [$pin getBBox]
set height [expr {[$box yMax] - [$box yMin]}]
foreach shape [$pin getBoxes] { set layer [$shape getTechLayer] }
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer [$box xMin] 0 [$box xMax] $height

set cell [lindex [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE" ? "" : $inst}}] ""] 0]
set area [[$block findInst u_store.u_data0.u_macro] getBBox]
$cell setLocation [expr {[$area xMin] - 1000}] [$area yMin]

set pin [lindex [[$block findBTerm {axi_wdata[511]}] getBPins] 0]
set box [$pin getBBox]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {[$die xMax] + 100}] [$box yMin] [expr {[$die xMax] + 148}] [$box yMax]

set pin [lindex [[$block findBTerm tap_tdo] getBPins] 0]
set box [$pin getBBox]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 0 [expr {[$box yMin] - 238}] 48 [expr {[$box yMin] + 262}]
