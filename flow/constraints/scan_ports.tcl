# Scan chain ports outside shift mode. The chip's scan compression, a
# neighbour on the core clock, holds scan_in still and ignores scan_out, and
# with scan_en low they reach no functional path. They take the 590 ps of one
# hop to a neighbour, as the AXI side does.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 590 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 590 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
