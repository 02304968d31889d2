# ECO, flow constraints: setup and hold in func and bist
set eco_from eco_shift
set eco_to eco_func
set eco_sdc flow/constraints/flow.sdc
set eco_repairs {setup hold}
source flow/scripts/eco.tcl
