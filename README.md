# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Routed block, M2 to M7](runs/images/release-8-routed-small.png)

The routed block of run release-8 (333.72 x 83.43 um), with M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal. The power mesh on M8 and M9 is not drawn. The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. They have no layout in the kit, so their slots show only the wires over them.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Earlier releases, the trials behind them and the full list of known weaknesses are in `runs/history.rst`.

## Targets and results

Release 1.3 is the release. Release 1.4, which gates the register files' clocks and the register banks for power (doc/specification.rst, Clock gating), is signed off but not declared a release, because its post-route ECO made 269 swaps against the aim of at most 40. A second release run with the ECO's skew aim at 55 ps (b0c1abc, run release-11) made 144 swaps and failed the project's clock-tree check on insertion (450.1 ps at SS against the 450 ps limit), though the sign-off tool passed it. Release 1.4's figures are from run release-10, `make signoff THREADS=12 RECORD=--record` on a fresh clone of commit 34d8dfd from an empty build folder (runs/release-1.4.rst): SIGNOFF PASS with 28 checks passed and 6 not applicable, and all 15 of the project's own checks pass; `signoff run --release` on the same build gives SIGNOFF PASS with 29 checks passed, the comparison with runs/signoff.csv among them. Release 1.3's are from run release-8 on commit 7301807 (runs/release-1.3.rst). signoff/pending lists nothing. The register files have a typical Liberty view only, so their timing at SS and FF and the power figures are estimates.

| Target | Limit | Release 1.4, not declared (release-10) | Release 1.3 (release-8) |
|---|---|---|---|
| Core clock, setup | 1.176 ns (850 MHz) in func and bist | +10.8 ps at SS, +176.6 at TT, +246.1 at FF, in func and in bist | +5.2 ps at SS, +124.2 at TT, +186.3 at FF, in func and in bist |
| Hold | 8 ps uncertainty, every mode and corner | +3.1 ps worst; func +10.8 SS, +8.6 TT, +3.1 FF; shift +10.5 SS, +5.3 TT, +3.1 FF (bist as func) | +2.0 ps (shift at SS); func +2.0 SS, +8.2 TT, +4.7 FF; shift +4.2 TT, +4.7 FF |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met (within the figures above) | met |
| Scan shift | 10 ns on all three clocks | setup +4,075.7 ps, hold +10.5 ps at SS | setup +4,062.5 ps, hold +2.0 ps at SS |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps outside shift, 4.5 ns in shift | in the SDC; sdc and constrained checks pass; the clocks arrive later (doc/integration.rst) | in the SDC; sdc and constrained checks pass |
| Vt mix | SLVT at most 32% of cells | 7.1% of 78,550 cells (`make vt-share-final`) | 4.8% of 82,347 cells |
| Outline | 4:1 at 48% utilization at RTL freeze | die 333.72 x 83.43 um, the outline of the RTL freeze; 56.5% placed and routed | the same die; 57.1% |
| Standard-cell area | below release 1.3's | 11,332.4 um2, 78,550 cells | 11,495.6 um2, 82,347 cells |
| Layers | signals M1 to M7, power M8 and M9 | met (no net above M7, no supply above M9) | met |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | 1.35% VDD, 1.31% VSS at 90.2 mW | 1.46% VDD, 1.69% VSS at 104.8 mW |
| DRC | the kit's deck, clean | clean on the windows drawn; 0 router markers | the same |
| LVS | clean | clean (no shorts, no opens) | clean |
| Clock tree | clk skew 60 ps, hclk and tck 100 ps, insertion 450 ps, at SS and FF | clk skew 49.8 SS, 44.0 FF; insertion 449.1 ps SS, 277.6 FF; hclk and tck skew 3.1 ps or less (`make check-clock-tree`) | clk skew 51.0 SS, 28.4 FF; insertion 346.1 ps SS; hclk and tck skew 3.0 ps or less |
| Clock slew | 60 ps at every clock pin | 41.5 ps | 25.1 ps |
| Slew | 0.32 ns at every pin | 0.2592 ns at SS, 0.2544 at TT, 0.257 at FF | 0.271 ns at SS, 0.228 at TT, 0.227 at FF |
| Hold buffers | under 8% of cell area | 5.17% (8,044, 586.4 um2) (`make check-hold-buffers`) | 2.40% (3,789, 276.2 um2) |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | 16 of 794 and 795, 2 lockups, longest hop 26.24 um; all 16 shift (`make check-scan-final scan-shift`) | the same chains, longest hop 29.32 um |
| Reset X | no control output unknown after reset | met (`make xprop`) | met |
| BIST | at most 20,000 core cycles; flags a stuck bit | 1,838 on the RTL and the final netlist; stuck bit flagged on the final netlist (`make gate-tests`) | the same |
| Ingress, egress throughput | at least 54.4 GB/s each | 54.42, 54.42 GB/s | the same |
| Idle latency | at most 10 cycles | 8 cycles | 8 cycles |
| Power | workload run at 1.176 ns, activity on at least 95% of pins | 90.2 mW at TT; register files 58.9 mW, clock network 9.4 mW | 104.8 mW at TT; 66.5, 10.3 mW |
| Idle power (own figure) | \- | 4.18 mW at TT (`make power-idle`) | 83.8 mW |
| Post-route ECO | \- | 269 Vt swaps from -2.5 ps: 257 on the clock tree, 6 for func hold and setup, 6 for shift hold | 25 Vt swaps from -4.7 ps: 1 on the clock tree, 21 for setup, 3 for shift hold |

Bench figures come from `make signoff-ci` and the release run. On the gated sources, `signoff run --only lock,design,bench,coverage,mutants` passes with 29 of 30 and 19 of 20 mutants caught and 97.1% of lines and 96.0% of branches covered; the two survivors are listed in runs/release-1.4.rst. On release 1.3's sources it caught 30 of 30 and 20 of 20 (runs/mutants.rst).

## Releases

| Release | Commit | Signed off by | How to build |
|---|---|---|---|
| 1.0 | 4523557 | run release-1: SIGNOFF FAIL, electrical on one pin (runs/release-1.0.rst) | `git checkout 4523557`, then `make signoff THREADS=12` from an empty build folder |
| 1.1 | 105c8e7 | run release-2: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.1.rst) | `git checkout 105c8e7`, then `make signoff THREADS=12` |
| 1.2 | d7179e3 (records to c80eb29) | run release-4: SIGNOFF PASS for `punakha_iwb` (28) and `punakha_iwb_strict` (29), 24 own checks (runs/eco-strict.rst) | `git checkout c80eb29`, then `make signoff THREADS=12`, which rebuilds release 1.1 and the `CFG.STRICT` ECO on its final database; `make views-strict` gives the ECO's views |
| 1.3 | 7301807 | run release-8: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.3.rst) | `git checkout 7301807`, then `make signoff THREADS=12` |
| 1.4, not declared | 34d8dfd | run release-10: SIGNOFF PASS, 28 checks, 15 own checks, but 269 post-route swaps against the aim of 40 (runs/release-1.4.rst) | `git checkout 34d8dfd`, then `make signoff THREADS=12` |

Releases 1.3 and 1.4 are new spins of the base layers at the same clock, outline, pins, macro places and limits. Release 1.3 put `CFG.STRICT` in the base sources; release 1.4 gates the clocks of the register files and the register banks for power, with nothing changed at the ports or registers. What changed in each release, and why, is in runs/history.rst and runs/release-1.4.rst.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | The tests that CI runs on every landing |
| `make signoff-ci` | `signoff run --only lock,design,bench,coverage,mutants` and, on the placed database, `--only lock,design,bench,placement,goals`, so that the die area goal has its figure |
| `make model` | The protocol models, outside CI |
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

Run release-10 took 2 hours 10 minutes from an empty build/ to GDS on 12 threads, 79 minutes of it in detailed routing, and its sign-off with the own checks 20 minutes more (runs/release-1.4.rst).

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`, from an empty build folder: the sign-off tool's lock, design, bench, coverage and mutant checks beside synthesis, the flow through placement with scan stitching (without the timing-driven reweights of global placement, `PLACE_EFFORT=ci`), then beside each other the goals run on the placed database and `signoff run --early`, the floorplan, SLVT and scan checks, and the planted bad cases of the floorplan, scan and SLVT checks, of the flow's stops and of the bench's TAP status sweep (`make tap-status-bad`, which builds the bench with a TAP that captures the BIST status raw and must see test=bist_fault fail), and last the planted cases of the via fit (`tests/cases/fit_via_rc_bad.sh`), the restart bench and its planted faults, and the idle-edge check with its planted case.

A dry run of `.ci/run` on a clean clone of 23a164c (empty HOME, default threads, on an idle machine) passed 18 of 18 steps in 1,071 s; one on 63a81c1 (5 threads, beside a detailed route on 10) took 1,053 s. The last dry run on an idle machine at the default 14 threads, on f47c9d9 before the clock gates, took 652 s. Earlier dry runs are listed in runs/history.rst.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

## What is open

- Release 1.4 is not declared: release-10 made 269 post-route swaps against the aim of 40, and release-11, with the ECO's skew aim at 55 ps, made 144 and failed the project's clock-tree check on insertion (450.1 ps at SS against the 450 ps limit), though the sign-off tool passed it. Both runs' routed `clk` sinks spread 59 to 60 ps at SS against 27 ps at the tree stage, with the latest at the 450 ps insertion limit (runs/release-1.4.rst).
- The hand-off views of release-10 (`make views check-views`) failed one of 25 checks: the bist SDC on the views reads hold +12.4 ps at SS against sign-off's +10.8 ps (limit 1 ps). Not traced.
- `clk` insertion at SS is 449.1 ps against the 450 ps limit. The latest pins are the ingress's beat flops of lane 7, and the banks that placement spreads past 50 um (128 of the 164 bank gates) take 150 to 190 ps below their gates (runs/clock-gates.rst).
- Hold buffers are 5.17% (8,044, 586.4 um2) of the standard-cell area, against 2.40% in release 1.3 and the 8% limit; the gated ingress lanes, which take the PCIe data ports, need most of them.
- The clock tree stage did not repeat between release runs of the same inputs at the same thread count: release-10 placed 1,395 delay cells and release-11 1,402, from the second round of its leaf balance on. The cause has not been traced.
- Two mutants of the gated sources survive: bit 21 of `CNT_REPLAYS`, set only after 6.3 million cycles, and a register file's read gate held open, which only the idle-edge check (`make gate-check`) catches, outside the sign-off benches.
- The post-route ECO stage only swaps Vt flavours. The opt-in repair chain that sizes and buffers (`ECO_CELLS=1`) routes far too slowly to serve (runs/eco-stage.rst).
- The M4 to M7 layer range for long nets missed in three attempts and is off, and the trunk's nets are not held to M6 and M7 (runs/layer-range.rst).
- The drc check draws only some of the die's 10 um windows, as the tool does at this size (62 of 306 in release-2), so the others are not checked.
- The other known weaknesses of the flow, the bench and the own checks are listed in runs/history.rst.
