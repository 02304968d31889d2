# Power grid: M1/M2 rails, M8/M9 mesh under the bumps, via stacks to the rails and macros
source flow/scripts/setup.tcl
load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source flow/scripts/grid.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

save_stage pdn
