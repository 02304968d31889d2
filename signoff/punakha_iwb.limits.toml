# Punakha-IWB block limits, from the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 50,000 instances
cells = 100000

# static drop at the workload's power; 3% at 1.25 times that power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, power mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks in func and bist
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clocks in shift, all from the one tester clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.075]

# PCIe transaction layer, north edge
[[timing.port]]
name = "pcie_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.5]

# AXI fabric, south edge
[[timing.port]]
name = "axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# AHB-Lite, west edge
[[timing.port]]
name = "ahb_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# TAP pins on tck
[[timing.port]]
name = "tap_*"
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan pins in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every other pin, TAP pins included, in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# neighbour drive and load on every pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained throughput, one 64-byte line a cycle each way
[[goal]]
figure = "bench_ingress_gbps"
min = 54.4

[[goal]]
figure = "bench_egress_gbps"
min = 54.4

# uncontended write, last accepted beat to axi_wvalid
[[goal]]
figure = "bench_idle_latency_cycles"
max = 10

# March C- and the LFSR pass on all 14 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# Outline fixed at RTL freeze: 9,207.5 um2 of cells and 3,745.3 um2 of macros
# at 48% give a 4:1 core of 331.56 x 81.27 um, and the die with its 1.08 um
# ring is 333.72 x 83.43 um (27,842 um2). The band allows for grid snapping.
[[goal]]
figure = "die_area_um2"
min = 27700
max = 27950
