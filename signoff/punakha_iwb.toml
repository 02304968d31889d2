include = "signoff/punakha_iwb.limits.toml"
design = "design.json"

# flat block of about 80,000 cells: every tool gets four times its time-out
patience = 4

# CI gives the placed database instead (-D odb=build/pd/place.odb)
[vars]
odb = "build/pd/final.odb"

[files]
synth = "build/pd/synth.v"
odb = "$odb"
gds = "build/pd/final.gds"

# timing modes, func first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

# way-valid flops: four lines in every set, and stale way words after BIST
[[extra_bench]]
top = "punakha_iwb_mutant_tb"
files = ["tb/punakha_iwb_mutant_tb.sv"]
plusargs = ["+test=four_ways", "+test=stale_ways"]

# Restarts: core resets with lines held in the store, each reset alone where
# test=resets leaves a case out, and BIST runs back to back, clean and with a
# stuck bit in every run. The case with a stuck bit in the second run alone
# writes into a macro model, so scripts/restart_bench.sh runs it instead.
[[extra_bench]]
top = "punakha_iwb_restart_tb"
files = ["tb/iwb_ref_model.sv", "tb/iwb_stimulus.sv", "tb/punakha_iwb_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=held_reset",
  "+test=reset_access",
  "+test=bist_twice",
  "+test=bist_twice +stuck_inst=u_data5 +stuck_bit=17 +stuck_value=1",
  "+test=bist_twice +stuck_inst=u_way2 +stuck_bit=40 +stuck_value=0",
]

# register files, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Power from the bench's sustained workload. Each macro is taken at its
# Liberty's own figure, 1.345 pJ on each edge of rclk and wclk (about 4.6 mW
# at 850 MHz) and 0.13 mW of leakage. That is above the 2 mW that the
# specification assumes, so nothing is added to it.
#
# Bumps: each rail has a bump every 50 um in two rows 50 um apart (y = 16.7
# and 66.7 um), VDD from x = 13.08 um and VSS 25 um along from each. A bump
# is a 16 um pad centred on an M9 strap of its rail (nine straps in 50 um per
# rail), fed here at three points 6 um apart along that strap.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 13.08, 10.70], ["M9", 13.08, 16.70], ["M9", 13.08, 22.70], ["M9", 63.08, 10.70], ["M9", 63.08, 16.70], ["M9", 63.08, 22.70],
  ["M9", 113.08, 10.70], ["M9", 113.08, 16.70], ["M9", 113.08, 22.70], ["M9", 163.08, 10.70], ["M9", 163.08, 16.70], ["M9", 163.08, 22.70],
  ["M9", 213.08, 10.70], ["M9", 213.08, 16.70], ["M9", 213.08, 22.70], ["M9", 263.08, 10.70], ["M9", 263.08, 16.70], ["M9", 263.08, 22.70],
  ["M9", 313.08, 10.70], ["M9", 313.08, 16.70], ["M9", 313.08, 22.70], ["M9", 13.08, 60.70], ["M9", 13.08, 66.70], ["M9", 13.08, 72.70],
  ["M9", 63.08, 60.70], ["M9", 63.08, 66.70], ["M9", 63.08, 72.70], ["M9", 113.08, 60.70], ["M9", 113.08, 66.70], ["M9", 113.08, 72.70],
  ["M9", 163.08, 60.70], ["M9", 163.08, 66.70], ["M9", 163.08, 72.70], ["M9", 213.08, 60.70], ["M9", 213.08, 66.70], ["M9", 213.08, 72.70],
  ["M9", 263.08, 60.70], ["M9", 263.08, 66.70], ["M9", 263.08, 72.70], ["M9", 313.08, 60.70], ["M9", 313.08, 66.70], ["M9", 313.08, 72.70],
]
sources.VSS = [
  ["M9", 38.08, 10.70], ["M9", 38.08, 16.70], ["M9", 38.08, 22.70], ["M9", 88.08, 10.70], ["M9", 88.08, 16.70], ["M9", 88.08, 22.70],
  ["M9", 138.08, 10.70], ["M9", 138.08, 16.70], ["M9", 138.08, 22.70], ["M9", 188.08, 10.70], ["M9", 188.08, 16.70], ["M9", 188.08, 22.70],
  ["M9", 238.08, 10.70], ["M9", 238.08, 16.70], ["M9", 238.08, 22.70], ["M9", 288.08, 10.70], ["M9", 288.08, 16.70], ["M9", 288.08, 22.70],
  ["M9", 38.08, 60.70], ["M9", 38.08, 66.70], ["M9", 38.08, 72.70], ["M9", 88.08, 60.70], ["M9", 88.08, 66.70], ["M9", 88.08, 72.70],
  ["M9", 138.08, 60.70], ["M9", 138.08, 66.70], ["M9", 138.08, 72.70], ["M9", 188.08, 60.70], ["M9", 188.08, 66.70], ["M9", 188.08, 72.70],
  ["M9", 238.08, 60.70], ["M9", 238.08, 66.70], ["M9", 238.08, 72.70], ["M9", 288.08, 60.70], ["M9", 288.08, 66.70], ["M9", 288.08, 72.70],
]

# core reset: asserted and released through the synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset pin, taken by the three-stage reset synchronizer"

# In shift and capture test_mode bypasses the synchronizer, and the tester
# drives rst_n in step with its clock.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer; the tester times rst_n as a shift input"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, asynchronous to tck by definition; it clears the TAP controller, instruction register and BIST request through their reset pins, and the controller holds Test-Logic-Reset while TMS is high around the release"

# AHB to core four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q$*"]
reason = "AHB request level into the core through iwb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q$*"]
reason = "core acknowledge level back to hclk through iwb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_address_q*", "u_regs.req_write_q$*", "u_regs.req_wdata_q*"]
reason = "request fields held from the raise of the request until its acknowledge falls; after an ahb_hresetn this holds while clk runs at least as fast as hclk, the integration limit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*"]
reason = "read data held in the core from the acknowledge until the request falls"

# TAP to core BIST request and acknowledge. The flat netlist names these
# registers after the ports they drive (bist_req_q as bist_req, tap_ack_q as
# tap_bist_ack, done_q and fail_map_q as bist_done and bist_fail_map).
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req$*"]
reason = "TAP BIST request level into the core through iwb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.tap_bist_ack$*"]
reason = "BIST acknowledge level back to tck through iwb_sync"

# BIST status into the TAP. Done reaches tck through iwb_sync, and the TAP
# loads its copy of the fail map only on the first tck cycle of synchronized
# done.
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done$*"]
reason = "BIST done level into tck through iwb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail_map*"]
reason = "the fail map is held in the core from done until the next run starts, and the TAP takes it only on synchronized done"

# Scan pins outside shift mode, where the specification gives them no budget.
# The chip's scan compression, a neighbour on the core clock, holds scan_in
# still and ignores scan_out, and with scan_en low they reach no functional
# path. They take the AXI side's 590 ps, the budget of one hop to a neighbour.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# lockup latches between clock domains on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to another; transparent while the launching clock is low, so they hold its bit for half a cycle"

# Constant outputs, fixed by the interface specification
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every AXI write is one whole 64-byte line, so the line address's bits 5:0 are zero"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every AXI write is a single 64-byte INCR beat: length 0, size 3'b110, burst INCR, and the one beat is the last"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every register transfer completes with OKAY; unlisted addresses read 0 and ignore writes"

# Unread inputs, ignored by the interface specification
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "every AHB access reads or writes a whole 32-bit register, so the byte offset and the size are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and IDLE and BUSY neither, so only htrans[1] decides"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 11 (CFG holds bits 11:0, BIST_CTRL bit 0)"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "responses are taken in issue order, since every write uses the one AXI ID of CFG"

[[allow]]
what = "unread_input"
names = ["pcie_wr_addr[0]", "pcie_wr_addr[1]"]
reason = "PCIe write addresses are dword aligned, so bits 1:0 are zero"
