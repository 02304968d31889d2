# Shift mode pins: every switching pin gets the tester's 4.5 ns, against the
# clock of the registers behind it

set clk_inputs [get_ports -filter "direction == input" {rst_n scan_en scan_in[*] pcie_* axi_*}]
set clk_outputs [get_ports -filter "direction == output" {scan_out[*] pcie_wr_ready axi_*}]
set hclk_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set tck_inputs [get_ports {trst_n tap_tms tap_tdi}]
set tck_outputs [get_ports tap_tdo]

foreach clock {clk hclk tck} {
  set outside [at_mean_arrival $clock]
  set inputs [set ${clock}_inputs]
  set outputs [set ${clock}_outputs]
  set_input_delay {*}$outside -max 4500 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4500 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
