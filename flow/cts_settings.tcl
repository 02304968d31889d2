# Clock tree settings, read by flow/scripts/cts.tcl only

# Delay cell of the leaf balance and of the hclk and tck root chains. LVT
# like the tree's buffers, so that the chains follow the tree across corners.
set clock_delay_cell BUFx2_ASAP7_75t_L

# Leaves within this much of the latest leaf get no delay (ps)
set clock_balance_tolerance 4
set clock_balance_passes 4

# hclk and tck follow clk's mean arrival at its registers within this (ps)
set clock_match_tolerance 6

# Register files' leaf buffer
set clock_macro_cell BUFx12f_ASAP7_75t_L

# Leaves whose registers span more than this (um, width plus height) are cut
# into parts no longer than clock_part_length (um)
set clock_leaf_span 50
set clock_part_length 25
