# Asynchronous inputs and crossings between clk, hclk and tck (func and bist)

# rst_n enters only the reset synchronizer, whose first stage takes it at
# any time. The zero input delay only gives the timer a start, and the
# bound then replaces the setup check and keeps the wire from the pin short.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Hold on an asynchronous input has no meaning
set_false_path -hold -from [get_ports rst_n]

# The AHB request and acknowledge, the TAP BIST request and acknowledge and
# their qualified data pass through iwb_sync. Each path is held to one
# core period, so qualified data settles well before the synchronized
# request can select it. hclk and tck meet nowhere.
foreach {from to} {clk hclk  hclk clk  clk tck  tck clk} {
  # crossing between unrelated clocks, see above
  set_max_delay -ignore_clock_latency $clk_period -from [get_clocks $from] -to [get_clocks $to]
  # no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
