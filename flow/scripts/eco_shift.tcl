# ECO, shift mode: hold between the scan domains, which the flow's SDC leaves untimed
set eco_from route
set eco_to eco_shift
set eco_sdc flow/constraints/shift.sdc
set eco_repairs hold
source flow/scripts/eco.tcl
