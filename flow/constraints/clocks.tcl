# Clocks, derates and port electrical settings, shared by every mode.
# The mode's SDC sets clk_period, hclk_period and tck_period (ps) first.

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks {hclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk tck}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# neighbour drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
