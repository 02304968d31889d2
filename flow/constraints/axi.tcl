# AXI4 write master, south edge, on clk

set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 590 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 590 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
