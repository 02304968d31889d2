# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Routed block, M2 to M7](runs/images/release-8-routed-small.png)

The routed block of run release-8 (333.72 x 83.43 um), with M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7 teal. The power mesh on M8 and M9 is not drawn. The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. They have no layout in the kit, so their slots show only the wires over them.

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`. Earlier releases, the trials behind them and the full list of known weaknesses are in `runs/history.rst`.

## Targets and results

Release 1.3 is signed off, and it is the release. Its figures are from run release-8, `make signoff THREADS=12 RECORD=--record` on a fresh clone of commit 7301807 from an empty build folder (runs/release-1.3.rst). The sign-off tool's verdict is SIGNOFF PASS, with 28 checks passed and 6 not applicable, and all 15 of the project's own checks pass. `signoff run --release` on the same build gives SIGNOFF PASS with 29 checks passed, the comparison with runs/signoff.csv among them. signoff/pending lists nothing. The register files have a typical Liberty view only, so their timing at SS and FF and the power figures are estimates.

| Target | Limit | Release 1.3 (release-8) |
|---|---|---|
| Core clock, setup | 1.176 ns (850 MHz) in func and bist | +5.2 ps at SS, +124.2 at TT, +186.3 at FF, in func and in bist |
| Hold | 8 ps uncertainty, every mode and corner | +2.0 ps (shift at SS); func +2.0 SS, +8.2 TT, +4.7 FF; shift +4.2 TT, +4.7 FF |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met (within the figures above) |
| Scan shift | 10 ns on all three clocks | setup +4,062.5 ps, hold +2.0 ps at SS |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps outside shift, 4.5 ns in shift | in the SDC; sdc and constrained checks pass |
| Vt mix | SLVT at most 32% of cells | 4.8% of 82,347 cells (`make vt-share-final`) |
| Outline | 4:1 at 48% utilization at RTL freeze | die 333.72 x 83.43 um, the outline of the RTL freeze; 57.1% placed and routed |
| Layers | signals M1 to M7, power M8 and M9 | met (no net above M7, no supply above M9) |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | 1.46% VDD, 1.69% VSS at 104.8 mW |
| DRC | the kit's deck, clean | clean on the windows drawn; 0 router markers |
| LVS | clean | clean (no shorts, no opens) |
| Clock tree | clk skew 60 ps, hclk and tck 100 ps, insertion 450 ps, at SS and FF | clk skew 51.0 SS, 28.4 FF; insertion 346.1 ps SS; hclk and tck skew 3.0 ps or less (`make check-clock-tree`) |
| Clock slew | 60 ps at every clock pin | 25.1 ps |
| Slew | 0.32 ns at every pin | 0.271 ns at SS, 0.228 at TT, 0.227 at FF |
| Hold buffers | under 8% of cell area | 2.40% (3,789, 276.2 um2) (`make check-hold-buffers`) |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | 16 of 794 and 795, 2 lockups, longest hop 29.32 um; all 16 shift (`make check-scan-final scan-shift`) |
| Reset X | no control output unknown after reset | met (`make xprop`) |
| BIST | at most 20,000 core cycles; flags a stuck bit | 1,838 on the RTL and the final netlist; stuck bit flagged on the final netlist (`make gate-tests`) |
| Ingress, egress throughput | at least 54.4 GB/s each | 54.42, 54.42 GB/s |
| Idle latency | at most 10 cycles | 8 cycles |
| Power | workload run at 1.176 ns, activity on at least 95% of pins | 104.8 mW at TT; clock network 10.3 mW |
| Post-route ECO | \- | 25 Vt swaps from -4.7 ps: 1 on the clock tree, 21 for setup, 3 for shift hold |

Bench figures come from `make signoff-ci`. On the folded sources its first part, `signoff run --only lock,design,bench,coverage,mutants`, passes with 30 of 30 and 20 of 20 mutants caught and 97.1% of lines and 96.0% of branches covered (runs/mutants.rst). On the gated sources now on main it passes with 29 of 30 and 19 of 20 (CI dry run on 63a81c1); the two survivors are listed in runs/release-1.4.rst.

## Releases

| Release | Commit | Signed off by | How to build |
|---|---|---|---|
| 1.0 | 4523557 | run release-1: SIGNOFF FAIL, electrical on one pin (runs/release-1.0.rst) | `git checkout 4523557`, then `make signoff THREADS=12` from an empty build folder |
| 1.1 | 105c8e7 | run release-2: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.1.rst) | `git checkout 105c8e7`, then `make signoff THREADS=12` |
| 1.2 | d7179e3 (records to c80eb29) | run release-4: SIGNOFF PASS for `punakha_iwb` (28) and `punakha_iwb_strict` (29), 24 own checks (runs/eco-strict.rst) | `git checkout c80eb29`, then `make signoff THREADS=12`, which rebuilds release 1.1 and the `CFG.STRICT` ECO on its final database; `make views-strict` gives the ECO's views |
| 1.3 | 7301807 | run release-8: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.3.rst) | `git checkout 7301807`, then `make signoff THREADS=12` |

Release 1.3 is a new spin of the base layers at the same clock, outline, pins, macro places and limits, with `CFG.STRICT` in the base sources. What changed in each release, and why, is in runs/history.rst.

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

Run release-8 took 2 hours from an empty build/ to GDS on 12 threads, 45 minutes of it in detailed routing, and its sign-off with the own checks 23 minutes more (runs/release-1.3.rst).

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`, from an empty build folder: the sign-off tool's lock, design, bench, coverage and mutant checks beside synthesis, the flow through placement with scan stitching (without the timing-driven reweights of global placement, `PLACE_EFFORT=ci`), then beside each other the goals run on the placed database and `signoff run --early`, the floorplan, SLVT and scan checks, and the planted bad cases of the floorplan, scan and SLVT checks, of the flow's stops and of the bench's TAP status sweep (`make tap-status-bad`, which builds the bench with a TAP that captures the BIST status raw and must see test=bist_fault fail), and last the planted cases of the via fit (`tests/cases/fit_via_rc_bad.sh`), the restart bench and its planted faults, and the idle-edge check with its planted case.

A dry run of `.ci/run` on a clean clone of 63a81c1 (empty HOME, 5 threads, beside a detailed route on 10) passed 18 of 18 steps in 1,053 s. The last dry run on an idle machine at the default 14 threads, on f47c9d9 before the clock gates, took 652 s. Earlier dry runs are listed in runs/history.rst.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

## What is open

- Release 1.4, clock gating for power, is in progress and not signed off: the gated RTL, its benches and checks and the flow's clock tree and scan changes are in, and the first layout run of the gated design is recorded in runs/release-1.4.rst. Release 1.3's idle power, 83.8 mW by the project's method, is the figure that release 1.4 must bring to 30%.

- Setup at SS is +5.2 ps, short of the +10 ps aim. The worst endpoint loses 45.1 ps between global route and the routed extraction against an aim of 25 ps, most of it on one M6 run over the register files whose routed capacitance is 39% over the estimate (runs/layer-rc-fit.rst).
- `clk` skew at SS is 51.0 ps, within the 60 ps limit but above the 45 ps aim, because the ECO stage's skew step slows a buffer by one flavour at most.
- The post-route ECO stage only swaps Vt flavours. The opt-in repair chain that sizes and buffers (`ECO_CELLS=1`) routes far too slowly to serve (runs/eco-stage.rst).
- The M4 to M7 layer range for long nets missed in three attempts and is off, and the trunk's nets are not held to M6 and M7 (runs/layer-range.rst).
- The drc check draws only some of the die's 10 um windows, as the tool does at this size (62 of 306 in release-2), so the others are not checked.
- The other known weaknesses of the flow, the bench and the own checks are listed in runs/history.rst.
