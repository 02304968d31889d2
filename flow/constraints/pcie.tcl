# PCIe write stream, north edge, on clk

set pcie_inputs [get_ports {pcie_wr_valid pcie_wr_sop pcie_wr_eop pcie_wr_addr[*] pcie_wr_data[*]
                            pcie_wr_be[*] pcie_wr_rid[*] pcie_wr_ro}]
set pcie_outputs [get_ports pcie_wr_ready]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 470 $pcie_inputs
set_input_delay {*}$outside -min 0 $pcie_inputs
set_output_delay {*}$outside -max 500 $pcie_outputs
set_output_delay {*}$outside -min 0 $pcie_outputs
