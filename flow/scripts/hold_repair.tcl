# Hold repair with the kit's hold buffers (HB1xp67 to HB4xp67), sourced by
# the tree, shift and global-route stages.
#
# The dont-use list bars every fractional-drive cell (*xp*), and with it the
# hold buffers, so repair_timing -hold filled hold with BUFx2: release 1.5's
# layout has 9,308 of them, 678.6 um2, 5.9% of the standard-cell area. In
# the kit's FF Liberty, at a slew of 5 ps into 1.44 fF, BUFx2_ASAP7_75t_R
# rises in 12.8 ps for 0.0729 um2 and HB4xp67_ASAP7_75t_R in 40.7 ps for
# 0.1021 um2: 2.3 times the delay for each um2. The hold buffers are freed for hold repair alone, so
# that no other repair drives a wire with their weak outputs.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
  set cells [get_lib_cells [lmap pattern $::hold_cells { string cat */ $pattern }]]
  if {![llength $cells]} { error "repair_hold: no library cell matches $::hold_cells" }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $::dont_use_cells
}
