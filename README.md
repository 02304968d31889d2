# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Routed block, M2 to M7](runs/images/release-12-routed-small.png)

The routed block of run release-12 (333.72 x 83.43 um), with M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal. The power mesh on M8 and M9 is not drawn. The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. They have no layout in the kit, so their slots show only the wires over them.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Earlier releases, the trials behind them and the full list of known weaknesses are in `runs/history.rst`.

## Targets and results

Release 1.4 is the release. It gates the clocks of the register files and of the register banks for power (doc/specification.rst, Clock gating), at release 1.3's clock, outline, pins, macro places and limits, with nothing changed at the ports or registers. Its figures are from run release-12, `make signoff THREADS=12 RECORD=--record` on a fresh clone of commit 65a6ab6 from an empty build folder (runs/release-1.4.rst): SIGNOFF PASS with 28 checks passed and 6 not applicable, and all 15 of the project's own checks pass; `signoff run --release` on the same build gives SIGNOFF PASS with 29 checks passed, the comparison with runs/signoff.csv among them. Release 1.3's are from run release-8 on commit 7301807 (runs/release-1.3.rst). signoff/pending lists nothing. The register files have a typical Liberty view only, so their timing at SS and FF and the power figures are estimates.

| Target | Limit or aim | Release 1.4 (release-12) | Release 1.3 (release-8) |
|---|---|---|---|
| Core clock, setup | 1.176 ns (850 MHz) in func and bist; +5 ps at SS | +7.7 ps at SS, +164.4 at TT, +234.3 at FF, in func and in bist | +5.2 ps at SS, +124.2 at TT, +186.3 at FF, in func and in bist |
| Hold | 8 ps uncertainty, every mode and corner | +3.2 ps worst (shift at TT); func +8.6 SS, +11.0 TT, +4.3 FF; shift +8.4 SS, +4.3 FF (bist as func) | +2.0 ps (shift at SS); func +2.0 SS, +8.2 TT, +4.7 FF; shift +4.2 TT, +4.7 FF |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met (within the figures above) | met |
| Scan shift | 10 ns on all three clocks | setup +4,086.8 ps, hold +8.4 ps at SS | setup +4,062.5 ps, hold +2.0 ps at SS |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps outside shift, 4.5 ns in shift | in the SDC; sdc and constrained checks pass; the clocks arrive later (doc/integration.rst) | in the SDC; sdc and constrained checks pass |
| Vt mix | SLVT at most 32% of cells | 7.1% of 77,996 cells (`make vt-share-final`) | 4.8% of 82,347 cells |
| Outline | 4:1 at 48% utilization at RTL freeze | die 333.72 x 83.43 um, the outline of the RTL freeze; 56.4% placed and routed | the same die; 57.1% |
| Standard-cell area | below release 1.3's | 11,293.9 um2, 77,996 cells | 11,495.6 um2, 82,347 cells |
| Layers | signals M1 to M7, power M8 and M9 | met (no net above M7, no supply above M9) | met |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | 1.33% VDD, 1.31% VSS at 90.0 mW | 1.46% VDD, 1.69% VSS at 104.8 mW |
| DRC | the kit's deck, clean | clean on the windows drawn; 0 router markers | the same |
| LVS | clean | clean (no shorts, no opens) | clean |
| Clock tree | clk skew 60 ps, hclk and tck 100 ps, insertion 450 ps, at SS and FF | clk skew 38.3 SS, 26.2 FF; insertion 427.2 ps SS, 257.7 FF; hclk and tck skew 3.6 ps or less (`make check-clock-tree`) | clk skew 51.0 SS, 28.4 FF; insertion 346.1 ps SS; hclk and tck skew 3.0 ps or less |
| Clock slew | 60 ps at every clock pin | 41.4 ps | 25.1 ps |
| Slew | 0.32 ns at every pin | 0.271 ns at SS, 0.264 at TT, 0.261 at FF | 0.271 ns at SS, 0.228 at TT, 0.227 at FF |
| Hold buffers | under 8% of cell area | 4.85% (7,517, 548.0 um2) (`make check-hold-buffers`) | 2.40% (3,789, 276.2 um2) |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | 16 of 794 and 795, 2 lockups, longest hop 26.24 um; all 16 shift (`make check-scan-final scan-shift`) | the same chains, longest hop 29.32 um |
| Reset X | no control output unknown after reset | met (`make xprop`) | met |
| BIST | at most 20,000 core cycles; flags a stuck bit | 1,838 on the RTL and the final netlist; stuck bit flagged on the final netlist (`make gate-tests`) | 1,838 on the RTL and the final netlist; stuck bit flagged |
| Ingress, egress throughput | at least 54.4 GB/s each | 54.42, 54.42 GB/s | the same |
| Idle latency | at most 10 cycles | 8 cycles | 8 cycles |
| Power | workload run at 1.176 ns, activity on at least 95% of pins; at most 98 mW | 90.0 mW at TT; register files 58.9 mW, clock network 9.4 mW | 104.8 mW at TT; 66.5, 10.3 mW |
| Idle power (own figure) | at most 30% of release 1.3's | 4.18 mW at TT, 5.0% of release 1.3's (`make power-idle`) | 83.8 mW |
| Post-route ECO | at most 40 swaps | 4 Vt swaps from +0.7 ps: none on the clock tree, 3 for setup, 1 for shift hold | 25 Vt swaps from -4.7 ps: 1 on the clock tree, 21 for setup, 3 for shift hold |

Bench figures come from `make signoff-ci` and the release run. On the gated sources the sign-off run's draw caught 29 of 30 and 19 of 20 mutants with 97.1% of lines and 96.0% of branches covered; the two survivors are listed in runs/release-1.4.rst. On release 1.3's sources it caught 30 of 30 and 20 of 20 (runs/mutants.rst).

## Releases

| Release | Commit | Signed off by | How to build |
|---|---|---|---|
| 1.0 | 4523557 | run release-1: SIGNOFF FAIL, electrical on one pin (runs/release-1.0.rst) | `git checkout 4523557`, then `make signoff THREADS=12` from an empty build folder |
| 1.1 | 105c8e7 | run release-2: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.1.rst) | `git checkout 105c8e7`, then `make signoff THREADS=12` |
| 1.2 | d7179e3 (records to c80eb29) | run release-4: SIGNOFF PASS for `punakha_iwb` (28) and `punakha_iwb_strict` (29), 24 own checks (runs/eco-strict.rst) | `git checkout c80eb29`, then `make signoff THREADS=12`, which rebuilds release 1.1 and the `CFG.STRICT` ECO on its final database; `make views-strict` gives the ECO's views |
| 1.3 | 7301807 | run release-8: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.3.rst) | `git checkout 7301807`, then `make signoff THREADS=12` |
| 1.4 | 65a6ab6 | run release-12: SIGNOFF PASS, 28 checks, 15 own checks, 4 post-route swaps (runs/release-1.4.rst) | `git checkout 65a6ab6`, then `make signoff THREADS=12` |

Releases 1.3 and 1.4 are new spins of the base layers at the same clock, outline, pins, macro places and limits. Release 1.3 put `CFG.STRICT` in the base sources; release 1.4 gates the clocks of the register files and the register banks for power, with nothing changed at the ports or registers. What changed in each release, and why, is in runs/history.rst and runs/release-1.4.rst.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The tests that CI runs on every landing |
| `make signoff-ci` | `signoff run --only lock,design,bench,coverage,mutants` and, on the placed database, `--only lock,design,bench,placement,goals`, so that the die area goal has its figure |
| `make model` | The protocol models, outside CI |
| `make ahb-waits` | AHB wait states by register at the rated clocks, counted at the port in the bench's runs that make AHB transfers (`tb/ahb_wait_probe.sv`) |
| `make bench-planted` | The bench's checks that answer surviving mutants, each against its planted fault, outside CI |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching into build/pd |
| `make gds` | Every stage on to the clock tree, global and detailed routing, fill, extraction and GDS |
| `make adopt` | Stamps the outputs present in a build folder made without stamps, as built from the current inputs |
| `make gap-trace` | The slack lost between global route and the routed extraction, by endpoint, path, net and wire, on build/pd's grt.odb, route.odb and eco.spef (runs/routing-gap.rst) |
| `make gate-tests` | The BIST runs, the scan chain trace and shift, and the reset X check on build/pd/final.v, without starting the flow (runs/gate-level.rst) |
| `make gate-check`, `make gate-check-bad` | Every bench run on the RTL with each clock gate's edges counted against its port's or bank's loads, and planted copies with gates held open |
| `make restart-bench`, `make restart-planted` | The restart bench (resets with lines held, BIST runs back to back) on the RTL from four starts, and its planted faults |
| `make power-idle`, `make power-workload` | Power at TT over the idle window of test=tap, or over the whole workload, on the final netlist by the project's own method (runs/power-before.rst) |
| `make views`, `make check-views` | The hand-off views of the routed block in build/views, and their read-back against the database and the sign-off run (runs/views.rst) |
| `make signoff` | `make gds`, then the sign-off tool's whole run and the own checks beside it (clock tree, hold buffers, scan rules and shift, SLVT share, floorplan, reset X), each with its planted bad case; `RECORD=--record` renews runs/signoff.csv |

Each stage reruns only when the content of what it reads changes: its scripts, settings, constraints, the RTL, the tool's version, or the stage before it. The sha256 of each is kept in build/pd/STAGE.inputs, so a new checkout that links build/ to a kept build folder resumes where its inputs first differ. `make -n` shows which stages would rerun and why.

Run release-12 took 2 hours 32 minutes from an empty build/ to GDS on 12 threads, 92 minutes of it in detailed routing, and its sign-off with the own checks 20 minutes more (runs/release-1.4.rst).

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`, from an empty build folder: the sign-off tool's lock, design, bench, coverage and mutant checks beside synthesis, the flow through placement with scan stitching (without the timing-driven reweights of global placement, `PLACE_EFFORT=ci`), then beside each other the goals run on the placed database and `signoff run --early`, the floorplan, SLVT and scan checks, and the planted bad cases of the floorplan, scan and SLVT checks, of the flow's stops and of the bench's TAP status sweep (`make tap-status-bad`, which builds the bench with a TAP that captures the BIST status raw and must see test=bist_fault fail), and last the planted cases of the via fit (`tests/cases/fit_via_rc_bad.sh`), the restart bench and its planted faults, and the idle-edge check with its planted case.

A dry run of `.ci/run` on a clean clone of 54b5755 (empty HOME, default threads, on an idle machine) passed 18 of 18 steps in 1,100 s; one on 23a164c took 1,071 s. The last dry run on an idle machine at the default 14 threads, on f47c9d9 before the clock gates, took 652 s. Earlier dry runs are listed in runs/history.rst.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

## What is open

- The routed `clk` tree of release-12 reached its latest sink at 427.2 ps at SS, 16.1 ps before the tree stage's estimate, where release-10 and release-11 came out about 6 ps after it; the ingress lanes beside the PCIe ports moved most. The cause has not been traced wire by wire, so the routed spread may differ in another run. The ECO stage's two-way clock step had nothing to do in release-12; on release-10's and release-11's routed databases it took 2 swaps each (runs/release-1.4.rst).
- `clk` reaches the port registers 74 ps later at SS than in release 1.3 (376.3 against 302.0 ps), which a chip balanced to release 1.3's views must take up (doc/integration.rst).
- Hold buffers are 4.85% (7,517, 548.0 um2) of the standard-cell area, against 2.40% in release 1.3 and the 8% limit; the gated ingress lanes, which take the PCIe data ports, need most of them.
- Two mutants of the gated sources survive: bit 21 of `CNT_REPLAYS`, set only after 6.3 million cycles, and a register file's read gate held open, which only the idle-edge check (`make gate-check`) catches, outside the sign-off benches. At a release the tool counts the design's own bench alone, and mutant 1 then survives too. The idle-edge check ran on the RTL only.
- The views' bist SDC check cannot tell a bist SDC from a func one, since sign-off's worst setup and hold are the same in both modes (runs/views.rst).
- The post-route ECO stage only swaps Vt flavours. The opt-in repair chain that sizes and buffers (`ECO_CELLS=1`) routes far too slowly to serve (runs/eco-stage.rst).
- The M4 to M7 layer range for long nets missed in three attempts and is off, and the trunk's nets are not held to M6 and M7 (runs/layer-range.rst).
- The drc check draws only some of the die's 10 um windows, as the tool does at this size (62 of 306 in release-2), so the others are not checked.
- The other known weaknesses of the flow, the bench and the own checks are listed in runs/history.rst.
