# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Placed block, cells coloured by unit](runs/images/placed.png)

The placed block (333.72 x 83.43 um). The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. Cells are coloured by unit (ingress blue, lookup red, store green, scheduler orange, AXI master purple, registers brown, BIST pink, TAP cyan); unnamed gates are grey.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.176 ns (850 MHz) in func and bist | placed, ideal clocks: WNS -17.4 ps (func and bist), within the -59 ps trial bound; not signed off | runs/first-placement.rst |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met at placement (ideal clocks) | runs/first-placement.rst |
| Scan shift | 10 ns on all three clocks | WNS +1,456 ps at placement (ideal clocks) | runs/first-placement.rst |
| Setup and hold uncertainty | 35 ps core, 75 ps fabric and TAP, 8 ps hold | in the SDC; `signoff --early` sdc check passes | CI step early |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; 4.5 ns in shift | in the SDC; `signoff --early` sdc check passes | CI step early |
| Vt mix | SLVT at most 32% of cells | 4.3% | runs/first-placement.rst, `make vt-share` |
| Outline | 4:1 at 48% utilization | 333.72 x 83.43 um die sized at 48% from the first count; 53.6% after scan swap, taps and placement repair | runs/first-synthesis.rst, runs/first-placement.rst |
| Layers | signals M1 to M7, power M8 and M9 | set in the flow and held by the floorplan check; not routed yet | `make check-floorplan` |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | not yet run | |
| Hold buffers | under 8% of cell area | not yet run (no clock tree) | |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | flops swapped to scan flops (12,498); chains not stitched yet | runs/first-placement.rst |
| BIST | at most 20,000 core cycles | 1,838 seen by the bench (1,808 by `BIST_CYCLES`) | bench run test=bist |
| Ingress throughput | at least 54.4 GB/s | 54.42 GB/s | bench run test=workload |
| Egress throughput | at least 54.4 GB/s | 54.42 GB/s | bench run test=workload |
| Idle latency | at most 10 cycles | 8 cycles | bench run test=latency |

Bench figures come from `make signoff-ci` (`signoff run --only lock,design,bench,goals,coverage,mutants`), which passes with 27 of 30 and 19 of 20 mutants caught. No whole sign-off run has been made, so nothing here is signed off.

## Status

The RTL is complete at full size: 14 register files, 128 entries, 4 lookup ways. The bench's twelve runs pass on the RTL, with coverage above 90% and the mutation bars met. Both protocol models pass (`make model`). The block is synthesized (70,855 cells), floorplanned, given its power mesh and scan flops, and placed at 1.176 ns within 5% of the period at SS.

Open: clock tree, scan stitching with lockup latches, routing, GDS, the whole sign-off run and every figure that needs a routed block (timing with parasitics, hold, IR drop, DRC and LVS). The worst placed paths are listed with their RTL fixes in runs/first-placement.rst. The TAP's capture of the BIST status is listed as a crossing of scheme `other`, since its capture is not yet gated by a synchronized signal.

Four mutants survive the bench (`make signoff-ci`, mutants/mutants.csv). Two change only the round-robin order among relaxed entries, which the specification leaves free (`iwb_drain_sched.sv` lines 100 and 198). One runs the LFSR read element with March writes to addresses already read, which changes neither the status nor the cycle count. One applies a `CFG` write while a grant is still between the scheduler and the output queue. At the ports that looks the same as a correct design whose request reached the core a few cycles sooner, and the specification does not fix that delay. The bench has no test that catches any of the four.


## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`: the sign-off tool's lock, design, bench, goals, coverage and mutant checks, the flow through placement, `signoff run --early` on the placed database, the floorplan check with its planted bad case, and the flow's stops on their planted faults (`make flow-stops-bad`).

| Command | What it does |
|---|---|
| `make ci` | The tests that CI runs on every landing |
| `make model` | The protocol models, outside CI |
| `make place` | Synthesis, floorplan, power grid, scan swap and placement into build/pd |

`make signoff` (every stage to GDS, then the whole sign-off run) is not written yet, since the flow ends at placement.
