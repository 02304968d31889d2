# Flow constraints: the functional clocks with scan_en and the BIST select
# left free, so that placement and repair build and time their trees too.
# Sign-off holds them by case analysis in each mode.
source /opt/signoff/sdc.tcl

set clk_period 1176
set hclk_period 2500
set tck_period 20000
set clk_setup_uncertainty 35
source flow/constraints/clocks.tcl

# test_mode is static and reaches only the reset bypass
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/pcie.tcl
source flow/constraints/axi.tcl
source flow/constraints/ahb.tcl
source flow/constraints/tap.tcl
source flow/constraints/crossings.tcl

# trst_n as the tester drives it in shift mode, where its removal check
# against tck counts, so that repair meets it. Func and bist take it as
# asynchronous (tap_reset.tcl).
set_input_delay {*}[at_mean_arrival tck] -max 0 [get_ports trst_n]
set_input_delay {*}[at_mean_arrival tck] -min 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]

# scan_en switches only in shift mode, where the tester's 4.5 ns of the 10 ns
# period and 75 ps of uncertainty leave its tree 5,425 ps. The flow gives it
# that bound, so that repair buffers it without racing the core clock, and
# its hold check stays.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_max_delay 5425 -from [get_ports scan_en]

# Scan chain ports as outside shift mode. A chain that starts in the hclk or
# tck domain is bounded by the crossing limits.
source flow/constraints/scan_ports.tcl

# Fanout bound for placement and repair. Repair buffers of up to 111 loads
# were routed as combs on M2 and M3 and lost their slack after routing
# (runs/routing-gap.rst), so every data net over 32 loads is split into a
# tree by location. Clock nets are left to the tree builder. Sign-off's mode
# constraints carry no such bound.
set_max_fanout 32 [current_design]
