# Hold repair with the kit's smallest hold buffer, HB1xp67, sourced by the
# tree, shift and global-route stages.
#
# The dont-use list bars every fractional-drive cell (*xp*), and with it the
# hold buffers, so repair_timing -hold filled hold with BUFx2_ASAP7_75t_R:
# release 1.5's layout has 9,308 of them, 678.6 um2, 5.9% of the
# standard-cell area. Repair picks one cell for all its buffers. HB1xp67
# takes 0.0583 um2 against BUFx2's 0.0729, for about the same delay at FF.
# On release-13's shift-stage database, repair to a 12 ps margin took
#   BUFx2 only            692 buffers, 50.4 um2
#   HB1xp67 freed         693 HB1xp67, 40.4 um2
#   HB1xp67, HB2xp67      692 HB2xp67, 50.4 um2
#   HB1xp67 to HB4xp67    692 HB4xp67, 70.6 um2
# and the tree stage on release-13's placement took 5,243 HB4xp67 (535.1 um2)
# with all four freed, against 7,370 BUFx2 (537.3 um2): most endpoints need
# one buffer, so the larger cells overshoot. The cell is freed for hold repair
# alone, so that no other repair drives a wire with its weak output.
set hold_cells {HB1xp67_ASAP7_75t_*}

proc repair_hold {margin} {
  set cells [get_lib_cells [lmap pattern $::hold_cells { string cat */ $pattern }]]
  if {![llength $cells]} { error "repair_hold: no library cell matches $::hold_cells" }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $::dont_use_cells
}
