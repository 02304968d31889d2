# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

*Layout picture `runs/images/placed.png` to be produced.*

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) in func and bist | not yet run | signoff slack |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | not yet run | signoff slack |
| Scan shift | 10 ns on all three clocks | not yet run | signoff slack, shift mode |
| Setup uncertainty | 35 ps core, 75 ps fabric and TAP | not yet run | signoff sdc |
| Hold uncertainty | 8 ps | not yet run | signoff sdc |
| PCIe port budget | 470 ps in, 500 ps out | not yet run | signoff sdc and slack |
| AXI port budget | 590 ps in and out | not yet run | signoff sdc and slack |
| AHB port budget | 1.25 ns | not yet run | signoff sdc and slack |
| TAP and scan pins | 10 ns on TAP pins in func and bist, 4.5 ns on every pin in shift | not yet run | signoff sdc and slack |
| Vt mix | SLVT at most 32% of cells | not yet run | placed design check |
| Outline | 4:1 at 48% utilization | not yet run | signoff placement, floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | not yet run | signoff routing |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | not yet run | signoff ir |
| Hold buffers | under 8% of cell area | not yet run | placed design check |
| Scan chains | 16, lengths within 2% | not yet run | scan shift simulation, floorplan check |
| Lockup latches | `DLLx1` at every domain crossing in a chain | not yet run | scan shift simulation |
| Scan hop | no connection over 30 um | not yet run | floorplan check |
| BIST | at most 20,000 core cycles | not yet run | bench run test=bist |
| Ingress throughput | at least 54.4 GB/s | not yet run | bench run test=workload |
| Egress throughput | at least 54.4 GB/s | not yet run | bench run test=workload |
| Idle latency | at most 10 cycles | not yet run | bench run test=latency |

## Status

Closed: to be filled.

Open: to be filled.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

| Command | What it does |
|---|---|
| `make ci` | The tests that CI runs on every landing |
| `make model` | The protocol models, outside CI |
| `make signoff` | Every stage from a clean checkout to GDS, then sign-off |
