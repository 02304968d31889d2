# Scan shift mode. clk, hclk and tck all come from the one tester clock, in
# phase, so every domain is timed against every other.
source /opt/signoff/sdc.tcl

set clk_period 10000
set hclk_period 10000
set tck_period 10000
set clk_setup_uncertainty 75
source flow/constraints/clocks.tcl

# test mode on; scan_en is timed as an input
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/scan.tcl
