# TAP pins, west edge, on tck. tap_tdo is launched on the rising edge.

set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max 10000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]
