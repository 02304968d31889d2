# Clock tree settings, read by flow/scripts/cts.tcl only

# Delay cell of the leaf balance and of the hclk and tck root chains. LVT
# like the tree's buffers, so that the chains follow the tree across corners.
set clock_delay_cell BUFx2_ASAP7_75t_L

# Leaves within this much of the latest leaf get no delay (ps)
set clock_balance_tolerance 4
set clock_balance_passes 4

# hclk and tck follow clk's mean arrival at its registers within this (ps)
set clock_match_tolerance 6

# Leaves whose registers span more than this (um, width plus height) are cut
# into parts no longer than clock_part_length (um)
set clock_leaf_span 50
set clock_part_length 25

# A leaf buffer whose farthest register is more than this far (um, Manhattan,
# pin to pin) moves to its registers' centre
set clock_leaf_reach 40

# Own clk trunk ahead of the tree builder (flow/scripts/clock_trunk.tcl); 0
# leaves the whole tree to the builder. The trunk line runs east and west at
# clock_trunk_y (um), with clock_trunk_levels binary levels below its centre.
set clock_trunk 1
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_trunk_y 41.7
set clock_trunk_levels 2
# first guess of one delay cell ahead of a tap or clock gate (ps), measured
# again in the branch lift
set clock_trunk_branch_cell 25
# A tap feeds its clock gates through one buffer for each square of this side
# (um)
set clock_gate_feed_span 25
