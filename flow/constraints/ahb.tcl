# AHB-Lite slave, west edge, on hclk. ahb_hresetn is released in step with
# hclk, so it is timed as an ordinary AHB input.

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                           ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
