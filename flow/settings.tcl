# Floorplan and grid settings, read by the stage scripts and by scripts/check_floorplan.tcl

# outline
set core_utilization 0.48
set die_aspect 4.0
set core_margin 1.08

# Core area fixed at the synthesis of the frozen RTL (9,208 um2 of cells and
# 3,745 um2 of macros at 48%), so that pins and bumps stay put. Empty makes
# the stage compute it from the netlist it reads.
set core_area_um2 26984

# macro row, west to east
set macro_order {u_data0 u_data1 u_data2 u_data3 u_way0 u_way1 u_way2 u_way3 u_mask u_addr
                 u_data4 u_data5 u_data6 u_data7}
set macro_halo 2.16
set macro_east_gap 2.16

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# routing
set min_routing_layer M2
set max_routing_layer M7

# Power mesh: M9 up under the bumps that the sign-off configuration lists,
# M8 across over the rails of its own net. Nine M9 straps of each rail in
# 50 um put one under each bump; 5.556 um is the nearest pitch on the grid,
# so the straps drift 24 nm from the eastmost bumps.
set m9_width 1.6
set m9_pitch 5.556
set m9_offset 0.888
set m8_width 0.36
set m8_pitch 2.16
set m8_offset 0.81
set stack_cut_pitch 0.114

# taps
set tap_distance 25

# scan: registers kept out of the chains
set scan_excluded {u_rst_sync.*}

# The platform's list plus DFFHQx4, which has no scan twin (the Makefile gives synthesis the same)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# clock tree: LVT buffers like the flops, wires estimated on M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# repair margins (ps)
set setup_margin 10
set hold_margin 10
# shift paths under this hold slack after the tree keep their cells through
# global route's setup repair
set shift_keep_slack 30

# global routing: clocks from M3, capacity kept back for the detailed router
set min_clock_layer M3
set routing_adjustment 0.25
set routing_adjustment_m2 0.4

# Layer range for long nets, chosen at global route by routed length.
# Left empty (off): on release 1.3's placement (run layer-range-3) it ended
# the stage 0.2 ps under the run without it, and its gain can only show after
# detailed routing (runs/layer-range.rst). From 80 um an M2 or M3 net has
# about 17 ps of Elmore delay of its own, against 8 on M6. An empty slack
# bound leaves out the nets of near-failing paths, which in run layer-range-2
# were short and doubled their wire when rerouted.
set upper_net_layers ""
set upper_net_length 80
set upper_net_slack ""
set upper_net_resistance_aware 1
