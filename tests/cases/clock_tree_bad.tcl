# Clock skew for scripts/check_clock_tree.tcl, planted in memory: a chain of
# six delay cells in front of the clock pin of one register of each clock.
foreach clock {clk hclk tck} {
  set pin NULL
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    set pin [sta::find_pin [get_full_name $register]/CLK]
    if {$pin ne "NULL"} break
  }
  for {set i 0} {$i < 6} {incr i} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -buffer_name skew_${clock}_$i -net_name skew_${clock}_net_$i
  }
  puts "planted six delay cells before [get_full_name $pin]"
}
