# Functional mode
source /opt/signoff/sdc.tcl

set clk_period 1176
set hclk_period 2500
set tck_period 20000
set clk_setup_uncertainty 35
source flow/constraints/clocks.tcl

# test logic held off
set_case_analysis 0 [get_ports {test_mode scan_en}]
# BIST-active register (active_q, which the flat netlist names after the port
# bist_active) low, so the macros take the functional ports. Its only output is QN.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_mbist.bist_active$*}] -filter "direction == output"]

source flow/constraints/pcie.tcl
source flow/constraints/axi.tcl
source flow/constraints/ahb.tcl
source flow/constraints/tap.tcl
source flow/constraints/scan_ports.tcl
source flow/constraints/crossings.tcl
source flow/constraints/tap_reset.tcl
