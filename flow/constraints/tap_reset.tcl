# TAP reset in func and bist

# trst_n clears the TAP controller, instruction register and request flop
# through their asynchronous reset pins, with tck running or stopped.
set_input_delay 0 -clock tck [get_ports trst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports trst_n]
# Removal against a stopped or unrelated tck has no meaning
set_false_path -hold -from [get_ports trst_n]
