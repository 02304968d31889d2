# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Routed block, M2 to M7](runs/images/release-16-routed-small.png)

The routed block of run release-16 (333.72 x 83.43 um), with M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal. The power mesh on M8 and M9 is not drawn. The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. They have no layout in the kit, so their slots show only the wires over them.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Earlier releases, the trials behind them and the full list of known weaknesses are in `runs/history.rst`.

## Targets and results

Release 1.6 is the release. It is a new layout of release 1.5's sources, which mended two BIST defects of release 1.4 (a TAP request made during an AHB-started run let the ingress take one beat between the two runs, and the register-file models' BIST monitor fired after a core reset had stopped a run, runs/release-1.5.rst). Release 1.5's layout missed the standard-cell area target; release 1.6's meets it. Two flow changes made the difference: hold repair uses the kit's `HB1xp67` hold buffer (`flow/scripts/hold_repair.tcl`), and the tree stage moves a leaf buffer whose farthest register is over 40 um away to its registers' centre (`flow/scripts/cts.tcl`), which ended the clock-pin slew miss of the trial run release-15 (runs/release-1.6.rst). It keeps release 1.3's clock, outline, pins, macro places and limits. Its figures are from run release-16: `make signoff THREADS=12 RECORD=--record` on a fresh clone of e6cf321, whose synthesis to placement stages are those of run release-13 (fresh clone, empty build folder) since they read the same inputs. It gives SIGNOFF PASS with 28 checks passed and 6 not applicable, all 15 of the project's own checks pass, and every target below is met. Release 1.5's figures are from run release-14 on commit 089d469 (runs/release-1.5.rst). The register files have a typical Liberty view only, so their timing at SS and FF and the power figures are estimates.

| Target | Limit or aim | Release 1.6 (release-16) | Release 1.5 (release-14) |
| --- | --- | --- | --- |
| Core clock, setup | 1.176 ns (850 MHz) in func and bist; +5 ps at SS | +8.6 ps at SS, +172.8 at TT, +250.9 at FF, in func and in bist | +6.1 ps at SS, +180.4 at TT, +266.3 at FF |
| Hold | 8 ps uncertainty, every mode and corner | +2.4 ps worst (func, bist and shift at FF); func +12.6 SS, +9.8 TT; shift +9.1 SS, +9.8 TT (bist as func) | +3.5 ps (func and shift at FF); func +20.8 SS, +10.1 TT; shift +15.5 SS, +10.1 TT |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met (within the figures above) | met |
| Scan shift | 10 ns on all three clocks | setup +4,311.1 ps, hold +9.1 ps at SS | setup +4,319.1 ps, hold +15.5 ps at SS |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps outside shift, 4.5 ns in shift | in the SDC; sdc and constrained checks pass; clk port skew 30.7 ps at SS, 33.8 at FF (limit 58.8) | in the SDC; checks pass; clk port skew 30.8 ps at SS |
| Vt mix | SLVT at most 32% of cells | 7.1% of 78,805 cells (`make vt-share-final`) | 7.0% of 80,327 cells |
| Outline | 4:1 at 48% utilization at RTL freeze | die 333.72 x 83.43 um, the outline of the RTL freeze; 56.6% placed and routed | the same die; 57.4% |
| Standard-cell area | below release 1.3's (11,495.6 um2) | 11,347.7 um2, 78,805 cells | **missed**: 11,568.9 um2, 80,327 cells |
| Layers | signals M1 to M7, power M8 and M9 | met (no net above M7, no supply above M9) | met |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | 1.34% VDD, 1.35% VSS at 90.1 mW | 1.36% VDD, 1.37% VSS at 91.1 mW |
| DRC | the kit's deck, clean | clean on the windows drawn; 0 router markers | the same |
| LVS | clean | clean (no shorts, no opens) | clean |
| Clock tree | clk skew 60 ps, hclk and tck 100 ps, insertion 450 ps, at SS and FF | clk skew 53.4 SS, 53.2 FF; insertion 444.1 ps SS, 283.9 FF; hclk and tck skew 3.4 ps or less (`make check-clock-tree`) | clk skew 53.5 SS, 50.7 FF; insertion 449.8 ps SS, 282.4 FF |
| Clock slew | 60 ps at every clock pin | 36.2 ps at TT | 59.6 ps |
| Slew | 0.32 ns at every pin | 0.316 ns at SS, 0.237 at TT, 0.239 at FF | 0.268 ns at SS, 0.260 at TT, 0.264 at FF |
| Hold buffers | under 8% of cell area | 4.01% (7,782, 454.9 um2) (`make check-hold-buffers`) | 5.87% (9,308, 678.6 um2) |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | 16 of 794 and 795, 2 lockups, longest hop 26.51 um; all 16 shift (`make check-scan-final scan-shift`) | the same |
| Reset X | no control output unknown after reset | met (`make xprop`) | met |
| BIST | at most 20,000 core cycles; flags a stuck bit | 1,838 on the RTL and the final netlist; sign-off's gatesim runs every bench run, test=bist_fault among them, on the final netlist (24 of 24); `make gate-tests` passes on it (BIST, stuck bit, restart bench 6 of 6) | 1,838; test=bist with the TAP request and core reset cases passes on the final netlist |
| Ingress, egress throughput | at least 54.4 GB/s each | 54.42, 54.42 GB/s | the same |
| Idle latency | at most 10 cycles | 8 cycles | 8 cycles |
| Power | workload run at 1.176 ns, activity on at least 95% of pins; at most 98 mW | 90.1 mW at TT | 91.1 mW at TT |
| Idle power (own figure) | at most 30% of release 1.3's (83.8 mW) | 4.22 mW at TT, 5.0% (`make power-idle` on release-16's build) | 4.24 mW at TT, 5.1% |
| Post-route ECO | at most 40 swaps | 18 Vt swaps from -3.0 ps of hold: 12 on the clock tree for skew and insertion, 5 for func hold and setup, 1 for shift hold | 30 Vt swaps from -14.8 ps |

Bench figures come from `make signoff-ci` and the release run. In run release-16 the sign-off run's draw caught 30 of 30 and 19 of 20 mutants with 97.1% of lines and 96.0% of branches covered; the survivor is bit 21 of `CNT_REPLAYS` (mutant 108). The register file's read gate held open (mutant 21), which survived on release 1.4's sources, is caught by the BIST monitor after a core reset.

## Releases

| Release | Commit | Signed off by | How to build |
|---|---|---|---|
| 1.0 | 4523557 | run release-1: SIGNOFF FAIL, electrical on one pin (runs/release-1.0.rst) | `git checkout 4523557`, then `make signoff THREADS=12` from an empty build folder |
| 1.1 | 105c8e7 | run release-2: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.1.rst) | `git checkout 105c8e7`, then `make signoff THREADS=12` |
| 1.2 | d7179e3 (records to c80eb29) | run release-4: SIGNOFF PASS for `punakha_iwb` (28) and `punakha_iwb_strict` (29), 24 own checks (runs/eco-strict.rst) | `git checkout c80eb29`, then `make signoff THREADS=12`, which rebuilds release 1.1 and the `CFG.STRICT` ECO on its final database; `make views-strict` gives the ECO's views |
| 1.3 | 7301807 | run release-8: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.3.rst) | `git checkout 7301807`, then `make signoff THREADS=12` |
| 1.4 | 65a6ab6 | run release-12: SIGNOFF PASS, 28 checks, 15 own checks, 4 post-route swaps (runs/release-1.4.rst) | `git checkout 65a6ab6`, then `make signoff THREADS=12` |
| 1.5 | 089d469 | run release-14: SIGNOFF PASS, 28 checks, 15 own checks, 30 post-route swaps; standard-cell area target missed (runs/release-1.5.rst) | `git checkout 089d469`, then `make signoff THREADS=12` |
| 1.6 | e6cf321 (records after it) | run release-16: SIGNOFF PASS, 28 checks, 15 own checks, 18 post-route swaps, every target met; `--release` SIGNOFF PASS, 29 checks (runs/release-1.6.rst) | `git checkout e6cf321`, then `make signoff THREADS=12` |

Releases 1.3 to 1.6 are new spins of the base layers at the same clock, outline, pins, macro places and limits. Release 1.3 put `CFG.STRICT` in the base sources; release 1.4 gates the clocks of the register files and the register banks for power, with nothing changed at the ports or registers; release 1.5 mends two BIST defects; release 1.6 lays out release 1.5's sources again with the hold cell and the far-leaf move. Release 1.5's run release-14 is release-13's build (fresh clone of 8459a96, empty build folder) with the stages from the ECO on run again at 089d469, and release 1.6's run release-16 is release-13's synthesis, floorplan, grid, scan and placement with the stages from the clock tree on run at e6cf321. In both, the stages that stood read the same inputs at the later commit, so `make signoff` on a clone of that commit from an empty build folder rebuilds them. What changed in each release, and why, is in runs/history.rst and the release records.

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

Run release-16 took 3 hours 32 minutes from release-13's placement to GDS on 12 threads, 132 minutes of it in detailed routing, and its sign-off with the own checks 38 minutes more (runs/release-1.6.rst). Run release-13 took 3 hours 22 minutes from an empty build/ to GDS, 101 minutes of it in detailed routing (runs/release-1.5.rst).

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`, from an empty build folder: the sign-off tool's lock, design, bench, coverage and mutant checks beside synthesis, the flow through placement with scan stitching (without the timing-driven reweights of global placement, `PLACE_EFFORT=ci`), then beside each other the goals run on the placed database and `signoff run --early`, the floorplan, SLVT and scan checks, and the planted bad cases of the floorplan, scan and SLVT checks, of the flow's stops and of the bench's TAP status sweep (`make tap-status-bad`, which builds the bench with a TAP that captures the BIST status raw and must see test=bist_fault fail), and last the planted cases of the via fit (`tests/cases/fit_via_rc_bad.sh`), the restart bench and its planted faults, and the idle-edge check with its planted case.

A dry run of `.ci/run` on a clean clone of f77927b (empty HOME, 3 threads, beside release-16's gate-level tests, views, power and release runs) passed 18 of 18 steps in 2,527 s; one on 54b5755 (default threads, idle machine) took 1,100 s. The last dry run on an idle machine at the default 14 threads, on f47c9d9 before the clock gates, took 652 s. Earlier dry runs are listed in runs/history.rst.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

## What is open

- The routed `clk` tree of release-16 reached its latest sink at 460.5 ps at SS, 16.3 ps after the tree stage's estimate (release-13's came 47.8 ps after it, release-12's 16.1 ps before it). The ECO's clock step brought it to 444.1 ps, 5.9 ps inside the 450 ps limit, with 12 swaps. The spread between the tree estimate and the routed tree has not been traced wire by wire (runs/release-1.6.rst).
- The worst data slew is 0.316 ns at SS against the 0.32 ns limit, on `u_ingress.g_lane[3].beat_data_lane_q[51]/D` (release 1.5: 0.268 ns). It was not traced.
- The global route of release-16 ended at -13.3 ps of setup in the flow's SDC on one port path, `scan_in[0]` to `u_tap.ir_shift_q[1]/SI`, whose buffers the shift stage keeps from setup repair; routing brought it to +8.6 ps, the block's worst setup path. Its slack follows `clk`'s mean arrival, to which the port's input delay is set.
- `make bench-planted` fails: test=store_full no longer catches the planted links of entries 124 and 121, as on release 1.4's sources. The link of entry 121 is still caught by test=bist (runs/release-1.5.rst).
- The register-file models end a followed BIST run at a pause of `rclk`, so a run that stops early with no reset is not flagged by them; the bench's status and `BIST_CYCLES` checks see it instead.
- Bit 21 of `CNT_REPLAYS` (mutant 108), set only after 6.3 million cycles, survives. The idle-edge check ran on the RTL only.
- The views' bist SDC check cannot tell a bist SDC from a func one, since sign-off's worst setup and hold are the same in both modes (runs/views.rst).
- The post-route ECO stage only swaps Vt flavours. The opt-in repair chain that sizes and buffers (`ECO_CELLS=1`) routes far too slowly to serve (runs/eco-stage.rst).
- The M4 to M7 layer range for long nets missed in three attempts and is off, and the trunk's nets are not held to M6 and M7 (runs/layer-range.rst).
- The drc check draws only some of the die's 10 um windows, as the tool does at this size (62 of 306 in release-2), so the others are not checked.
- The other known weaknesses of the flow, the bench and the own checks are listed in runs/history.rst.
