# Punakha-IWB

Punakha-IWB is the inbound posted-write buffer of a PCIe host interface. It takes host writes from the PCIe transaction layer, merges and orders them per 64-byte line in a 128-entry store, and writes them to the memory fabric as single-beat 512-bit AXI4 writes, one line a cycle each way at 850 MHz. It is one flat ASAP7 block with 14 register-file macros, scan, and a memory BIST reached from AHB-Lite and an IEEE 1149.1 TAP.

![Routed block, M2 to M7](runs/images/release-8-routed-small.png)

The routed block (333.72 x 83.43 um), M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal; the power mesh on M8 and M9 is not drawn. The 14 register files stand in one row: data 0 to 3, the four lookup ways, mask, address, data 4 to 7. They have no layout in the kit, so their slots show only the wires over them (run release-8 of release 1.3, runs/release-1.3.rst; a larger picture is runs/images/release-8-routed.png, and release 1.1's is runs/images/routed.png).

The design is described in `doc/specification.rst`, its ports and registers in `doc/interface.rst`, what the chip must provide in `doc/integration.rst`, and the review of the plan in `doc/design_review.rst`.

## Targets and results

Release 1.3 is signed off, and it is the release. Its figures are from run release-8, the release run of release 1.3: `make signoff THREADS=12 RECORD=--record` on a fresh clone of commit 7301807 from an empty build folder (runs/release-1.3.rst). The sign-off tool's verdict is SIGNOFF PASS, with 28 checks passed and 6 not applicable, and all 15 of the project's own checks pass; `signoff run --release` on the same build gives SIGNOFF PASS with 29 checks passed, the comparison with the renewed runs/signoff.csv among them. signoff/pending lists nothing. Release 1.1's figures are run release-2's (commit 105c8e7, runs/release-1.1.rst), and release 1.2's are run release-4's for its ECO database (runs/eco-strict.rst), which records only the figures shown; a dash there marks one that it does not record apart from release 1.1's.

| Target | Limit | 1.1 (release-2) | 1.2 (release-4) | 1.3 (release-8) |
|---|---|---|---|---|
| Core clock, setup | 1.176 ns (850 MHz) in func and bist | +3.2 ps at SS, +137.1 at TT, +196.1 at FF | +3.1 / +136.2 / +196.5 ps | +5.2 ps at SS, +124.2 at TT, +186.3 at FF, in func and in bist |
| Hold | 8 ps uncertainty, every mode and corner | +3.0 ps at FF; shift +11.1 at SS | +3.0 ps; shift +11.0 at SS | +2.0 ps (shift at SS); func +2.0 SS, +8.2 TT, +4.7 FF; shift +4.2 TT, +4.7 FF |
| AHB and TAP clocks | 2.5 ns and 20 ns in func and bist | met | met | met (within the figures above) |
| Scan shift | 10 ns on all three clocks | setup +363.1 ps, hold +11.1 ps at SS | +363.0 / +11.0 ps | setup +4,062.5 ps, hold +2.0 ps at SS |
| Port budgets | PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps outside shift, 4.5 ns in shift | in the SDC; sdc and constrained checks pass | same | same |
| Vt mix | SLVT at most 32% of cells | 5.0% of 83,464 cells | \- | 4.8% of 82,347 cells (`make vt-share-final`) |
| Outline | 4:1 at 48% utilization at RTL freeze | die 333.72 x 83.43 um, core 48.1% at synthesis, 58.2% placed and routed | same die | same die; 57.1% placed and routed |
| Layers | signals M1 to M7, power M8 and M9 | met | met | met (no net above M7, no supply above M9) |
| Static IR drop | 2.4% per rail at workload power (3% at 1.25 times) | 2.00% VDD, 1.84% VSS at 106.2 mW | 2.00% VDD | 1.46% VDD, 1.69% VSS at 104.8 mW |
| DRC | the kit's deck, clean | clean on the 62 windows drawn; router clean | clean | clean on the windows drawn; 0 router markers |
| LVS | clean | traced metal and vias clean; no device-level deck in the kit | clean | clean (no shorts, no opens) |
| Clock tree | clk skew 60 ps, hclk and tck 100 ps, insertion 450 ps, at SS and FF | clk skew 52.0 SS, 48.2 FF; insertion 398.9 ps SS | \- | clk skew 51.0 SS, 28.4 FF; insertion 346.1 ps SS; hclk and tck skew 3.0 ps or less (`make check-clock-tree`) |
| Clock slew | 60 ps at every clock pin | 26.8 ps | 26.8 ps | 25.1 ps |
| Slew | 0.32 ns at every pin | 0.301 ns at SS | passed | 0.271 ns at SS, 0.228 at TT, 0.227 at FF |
| Hold buffers | under 8% of cell area | 2.75% (4,443, 323.9 um2) | \- | 2.40% (3,789, 276.2 um2) (`make check-hold-buffers`) |
| Scan chains, lockup latches, 30 um hop | 16 chains within 2%, `DLLx1` between domains | 16 of 794 and 795 flops, 2 lockups, longest hop 25.27 um; all 16 shift | \- | 16 of 794 and 795, 2 lockups, longest hop 29.32 um; all 16 shift (`make check-scan-final scan-shift`) |
| Reset X | no control output unknown after reset | met | \- | met (`make xprop`) |
| BIST | at most 20,000 core cycles; flags a stuck bit | 1,838 on RTL and final netlist | \- | 1,838 on the RTL and the final netlist; stuck bit flagged on the final netlist (`make gate-tests`) |
| Ingress, egress throughput | at least 54.4 GB/s each | 54.42, 54.42 GB/s | same | 54.42, 54.42 GB/s |
| Idle latency | at most 10 cycles | 8 cycles | 8 | 8 cycles |
| Power | workload run at 1.176 ns, activity on at least 95% of pins | 106.2 mW at TT; clock network 10.8 mW | 106.24 mW | 104.8 mW at TT; clock network 10.3 mW |
| Post-route ECO | \- | 198 Vt swaps from -54.7 ps | release 1.1's plus 19 cells | 25 Vt swaps from -4.7 ps: 1 on the clock tree, 21 for setup, 3 for shift hold |

Bench figures come from `make signoff-ci`, which runs `signoff run --only lock,design,bench,coverage,mutants` and, on the placed database, `--only lock,design,bench,placement,goals`, so that the die area goal has its figure. On the folded sources the first of these passes with 30 of 30 and 20 of 20 mutants caught and 97.1% of lines and 96.0% of branches covered (runs/mutants.rst).

## Releases

| Release | Commit | Signed off by | How to build |
|---|---|---|---|
| 1.0 | 4523557 | run release-1: SIGNOFF FAIL, electrical on one pin (runs/release-1.0.rst) | `git checkout 4523557`, then `make signoff THREADS=12` from an empty build folder |
| 1.1 | 105c8e7 | run release-2: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.1.rst) | `git checkout 105c8e7`, then `make signoff THREADS=12` |
| 1.2 | d7179e3 (records to c80eb29) | run release-4: SIGNOFF PASS for `punakha_iwb` (28) and `punakha_iwb_strict` (29), 24 own checks (runs/eco-strict.rst) | `git checkout c80eb29`, then `make signoff THREADS=12`, which rebuilds release 1.1 and the `CFG.STRICT` ECO on its final database; `make views-strict` gives the ECO's views |
| 1.3 | 7301807 | run release-8: SIGNOFF PASS, 28 checks, 15 own checks (runs/release-1.3.rst) | `git checkout 7301807`, then `make signoff THREADS=12` |

Release 1.3 is a new spin of the base layers at the same clock, outline, pins, macro places and limits. Its sources take release 1.2's change for good: `CFG.STRICT` is part of the RTL, the reference model, the testbench and `design.json` (6ac418b), so the ECO configuration, its patch and its sign-off configuration have left the main line (9c04b38). On the folded sources `signoff run --only lock,design,bench` passes all 12 bench runs, test=strict among them, and `make signoff-tests` covers 97.1% of lines and 96.0% of branches with 30 of 30 mutants caught, 20 of 20 in control logic. Its flow against release 1.1's:

| Change | State | Trial figures | Record |
|---|---|---|---|
| Fanout bound of 32 in the flow SDC | adopted | largest data net 119 to 32 loads, buffer area 928 to 808 um2 (place-9, place-10) | runs/fanout-bound.rst |
| Stack columns on one M6 track with two V5 cuts | adopted | M6 tracks blocked per stack 3.58 to 1.00, grid estimate 2.00% to 1.95% on VDD | runs/grid-columns.rst |
| Own `clk` trunk with 16 taps | adopted | latest leaf 400.5 to 331.6 ps at SS, delay cells 1,812 to 851, skew 42.1 ps SS, 32.7 ps FF, clock power 10.8 to 10.0 mW at TT (trunk-2) | runs/clock-trunk.rst |
| M4 to M7 range for long nets | off, three attempts missed | end of global route +39.9 ps against +40.1 without it (layer-range-3) | runs/layer-range.rst |
| Post-route repair with sizing and buffers | opt-in (`ECO_CELLS=1`), too slow to route | on release-7's routed database: 1 cell, 4 resized, 3 swaps to +15.1 ps (estimate), but the first pass of routing its 16 nets took 58 min and left 154 markers (eco-trial-4) | runs/eco-stage.rst |
| Trunk rule at double spacing only (e7e9cd6) | adopted | Rect Only markers after the first detailed-route pass 684 to 0 on spin-1's database (diag-ndr) | runs/spin.rst |
| No global-route reserve on M6, up to 100 rounds (99e4261) | replaced | first route 0 edges over after 5 rounds where release-5 ended 102 over (grt-12); but release-6's detailed route then stalled on M6 over the register files (route-5) | runs/release-1.3.rst |
| Macro grid stacks with one row of cuts, M6 back at 0.15, up to 100 rounds (be2a37a) | adopted | M6 tracks crossing a register file clear 45% to 73%; first route 0 edges over after 10 rounds (macro-pads-1); release-7's detailed route reached 0 markers in 8 passes | runs/release-1.3.rst |
| ECO stage: skew step, scan port cells out of setup swaps, shift-hold session (7301807) | adopted | release-7 failed shift hold at SS (-2.5 ps) and `clk` skew (63.7 ps); on a copy of its routed database the new stage gave +2.0 ps and 51.0 ps with 25 swaps (rel7-eco) | runs/release-1.3.rst |
| Layer and via RC fitted again to a routed spin | recorded, not adopted | wire values within 4% of the flow's but M7's capacitance (-11%); one resistance a cut overstates short nets by 40% | runs/layer-rc-fit.rst |

Run spin-1, the first build with the adopted changes, stalled in detailed route on Rect Only markers from the trunk's double-width rule, which now doubles only the spacing (runs/spin.rst). Of the four release runs (runs/release-1.3.rst), release-5 ended its first global route 102 gcell edges over across data macro 3 and lookup way 0, where M6 is the only east-west layer over the macro row, and release-6, with no reserve on M6, stalled in detailed route at 8 to 48 markers on M6, since the macro grid's M6 pads blocked 55% of the M6 tracks across each register file. With the macro grid's stacks at one row of cuts, release-7 routed to 0 markers in 8 passes and read -4.7 ps before the ECO, against -54.7 ps in release-2, but failed sign-off on shift hold at SS and its own clock-tree check on `clk` skew; the ECO stage took both on (7301807), and release-8 is the release run of that commit. Release-8 gave SIGNOFF PASS with all 15 own checks: setup +5.2 ps at SS in func and bist, hold met in every mode and corner (+2.0 ps worst, shift at SS), `clk` skew 51.0 ps at SS and insertion 346.1 ps, against release-2's 52.0 and 398.9 ps, with 25 post-route swaps.

## Release 1.2: CFG.STRICT as an ECO

Release 1.2 added one configuration bit, `CFG.STRICT` (bit 11), which makes every line strict whatever `pcie_wr_ro` says (`doc/interface.rst`). It was built as an ECO on release 1.1's final database: the frozen RTL and scripts stayed as they were, a patch changed a copy of the RTL, reference model and bench, and the ECO added 2 flops, 10 gates and 3 buffers, plus the hold buffers that repair asked for, and routed only the nets that changed. Every other wire was held while they routed, copied into obstructions that the detailed router checks against (`runs/eco-strict.rst`). It had its own sign-off configuration with the same limits, a `[frozen]` table and goals on the frozen figures, and commit c80eb29's `make signoff` builds and signs off both configurations.

Release 1.2 is signed off. Run release-4 ran `make signoff THREADS=12 RECORD=--record` on a fresh clone of abcd3e1 from an empty build folder: it rebuilt release 1.1, built the ECO on it, and gave SIGNOFF PASS for `punakha_iwb` (28 passed) and for `punakha_iwb_strict` (29 passed, the frozen check among them with its goals), with all 24 own checks passing on the two databases. The clone was brought to d7179e3, which changes only the run record and signoff/pending, before its sign-off. `make views-strict` built the ECO's hand-off views in build/views-strict from that run. Earlier ECO databases failed routing, DRC and electrical because the router did not check corner spacing against held wires kept as special wiring (runs signoff-strict-1 and release-3, in runs/eco-strict.rst).

| Target | Limit | release 1.1 (release-2) | release 1.2 ECO (release-4) |
|---|---|---|---|
| Setup SS / TT / FF, func | 1.176 ns | +3.2 / +137.1 / +196.1 ps | +3.1 / +136.2 / +196.5 ps |
| Hold FF, every mode | 8 ps uncertainty | +3.0 ps | +3.0 ps |
| Scan shift setup / hold, SS | 10 ns | +363.1 / +11.1 ps | +363.0 / +11.0 ps |
| Slew, clock slew | 0.32 ns, 60 ps | 0.301 ns, 26.8 ps | passed (electrical), 26.8 ps |
| Static IR drop | 2.4% per rail at workload power | 2.00% VDD | 2.00% VDD |
| Power at TT | \- | 106.24 mW | 106.24 mW |
| Routing, DRC, LVS | clean | clean | clean (0 router markers, 0 judged DRC markers) |
| Scan chains | 16 within 2%, hop 30 um | 794 and 795 flops, 25.27 um | 794 to 797 flops (chain 0), 25.27 um |
| Ingress / egress throughput | 54.4 GB/s | 54.42 / 54.42 GB/s | 54.42 / 54.42 GB/s, also with STRICT set |
| Frozen: cells added, removed, moved, resized | goals 80, 60, 0, 60 | \- | 19, 0, 0, 0 |
| Frozen: nets rerouted | goal 15,020 | \- | 60 |
| ECO stage time | minutes | \- | 41 min at 12 threads (route 9.5 min) |

Release 1.1's figures are those of release-2. Run release-4 rebuilt release 1.1 from an empty build folder on a fresh clone of abcd3e1, to a final DEF equal byte for byte to release-2's, and built and signed off the ECO on it (runs/eco-strict.rst). The patched bench's figures came from that commit's `make strict-tests` (coverage 97.1% of lines and 96.0% of branches, mutants 30 of 30 and 20 of 20).

## RTL freeze

The RTL was frozen at commit faeae22. Its synthesis gives 9,207.5 um2 of standard cells and 3,745.3 um2 of macros, and at 48% utilization and 4:1 the outline is a core of 331.56 x 81.27 um (26,946 um2) inside a die of 333.72 x 83.43 um (27,843 um2), as derived in runs/first-signoff.rst. The flow holds this outline (`core_area_um2` in flow/settings.tcl), and the die-area goal of the limits holds it in CI. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Two followed run signoff-1: the scheduler's epoch pick (2569f66, the run's worst setup path, runs/setup.rst) and the TAP's BIST status capture through a synchronized done (b612078, review case T1, runs/crossings.rst). With them synthesis gives 9,484 um2 of standard cells in the same outline.

## Status

The block goes from RTL to GDS with scan chains, clock trees, routing on M2 to M7, filler and extraction, and `make signoff` runs the whole sign-off and the own checks on it. Releases 1.1, 1.2 and 1.3 are signed off, and release 1.3 (commit 7301807, run release-8, runs/release-1.3.rst) is the release: its setup margin at SS is +5.2 ps against release 1.2's +3.1 ps, and its ECO made 25 swaps against 198. Release 1.1 (commit 105c8e7, tag `v1.1`) was built from a fresh clone with an empty build folder in run release-2, and the sign-off tool gave SIGNOFF PASS: setup and hold in every mode and corner, slew, the clock trees, IR drop, DRC, LVS, crossings, equivalence of the final netlist to the synthesized one and every bench run on both netlists, with all 15 of the project's own checks passing beside it (runs/release-1.1.rst). `signoff run --release` on the same build also gave SIGNOFF PASS, with 29 checks passed, among them the comparison of its figures with runs/signoff.csv. The run took 1 hour 56 minutes to GDS on 12 threads.

Release 1.0 (commit 4523557, run release-1, runs/release-1.0.rst) failed one check, electrical, on one pin: the `test_mode` port drove its only load, an inverter 152 um away, at 0.329 ns of slew at SS. The port is held by case analysis in the flow, so neither the port buffers nor repair touched it. Placement now buffers `test_mode` halfway to its load (67a6ebc), and release-2 reads 0.301 ns at the worst pin. The long nets of placement buffers that left 100 pins over in signoff-3 are repaired at global route with a 40% slew margin, since the global-route estimate read their slew 1.29 to 1.44 times low (runs/slew.rst).

Every miss of run signoff-1 was fixed at its cause, with its record in runs/: setup (setup.rst, timing-correlation.rst), the clock trees and shift hold (clock-tree.rst, second-run.rst), the power grid and IR drop (power-grid.rst), pins, tie cells and the TAP reset (pins-and-electrical.rst), crossings (crossings.rst), the reset X check (reset-x.rst) and the ECO on the routed database (second-run.rst, third-run.rst). signoff-3 judged every one of them cleared. Its run started from an empty build folder at commit 24f632b. Its sign-off run, signoff-2, found that the ECO stage lost the router's M2 patches and that the configuration's power entry stopped the power and ir checks, and the run was taken on from its ECO stage at 1def12d with both fixed.

Every mutant of the default draw is caught (`make signoff-tests`, runs/mutants.rst). The five that survived before each broke a property that the specification fixes, and each now has a test. The register-file models follow every BIST run at their pins, so the LFSR read element may not write. test=store_full offers entry 81 as the only eligible entry of its group, and holds a metered full-store churn to the scheduler's round robin over groups and over the entries of each group. test=registers requires the old `CFG` setting on every AW seen within seven core edges of the write's data edge, since those lines were granted before the hold could rise. The 128-line burst of test=latency had missed entry 81 because each of its entries is granted alone, so entry 81 always came through the masked pick, and the mutant sat in the unmasked one. `make bench-planted` plants a fault for each new check and sees its run fail. Another draw (`--seed 2`) caught 25 of 30, below the bar of 26, and 15 of 20 in control logic. Five of its survivors broke a property that the specification fixes, and new cases of test=store_full, test=same_set and test=bist catch them, so that draw now catches 29 of 30 and 16 of 20. The other five (27, 104, 93, 103, 106) change nothing at the ports and registers, or only `BIST_CYCLES` during a run, which the specification leaves free, and they stay listed in runs/mutants.rst.

Known weaknesses:

- The reset X simulation judges the macro enables 1 ps after each change, which holds only while the cell models have no delay (runs/reset-x.rst).
- The kit's FF SIMPLE_RVT Liberty lacks some arcs of its SS twin (`STA-1111`), so the flow's two-corner sessions warn on them.
- The clock tree stage re-orders the scan chains along the built tree's leaves (7,325 leaf changes to 2,385 in signoff-3's run), but the remaining changes between leaves are not chosen by close arrival.
- The flow's post-route ECO stage still only swaps cells between Vt flavours, so it cannot add delay or buffers. A repair chain that sizes, buffers and swaps in func, shift and bist sessions and routes only the nets that changed is in the flow as an opt-in (`make ... ECO_CELLS=1`, runs/eco-stage.rst), but its route is far too slow: on release-7's routed database the first pass of routing 16 nets, with every other wire held as one macro's obstructions, took 58 minutes on 4 threads and left 154 markers (eco-trial-4), and the trial was stopped.
- A hold search after many setup swaps crashed OpenSTA in one session (an assertion in its edge table, then a crash in `Path::vertex`), so the ECO does hold first and the final stage reads hold in a session of its own.
- The routing demand of the changed RTL is 17% above signoff-1's, and global routing did not converge with 0.25 of M4 to M7 kept back (second-run.rst).
- Setup reads worse on the routed extraction than at global route: 45.1 ps at the worst endpoint in release-7, whose route release-8 repeats (+40.4 to -4.7 ps), against 92.5 ps in release-2, and the aim of 25 ps is not met. `make gap-trace` puts 41 of the 49 ps lost on the four worst endpoints in the wires, most of it on one 128 um M6 run whose routed capacitance is 39% over the estimate in the crowded M6 corridor over the register files, which no per-layer figure sees (runs/layer-rc-fit.rst). Sign-off setup at SS is +5.2 ps, short of the +10 ps aim.
- The M4 to M7 layer range for long nets is off: three trials missed (runs/layer-range.rst). The trunk's nets are not held to M6 and M7.
- The ECO stage's skew step moves an early buffer one flavour slower at most; release-8's `clk` skew is 51.0 ps at SS, within the 60 ps limit but above the 45 ps aim, because the early leaf is then at the slowest flavour and its parent also feeds leaves near the middle.
- The drc check ran the kit's deck on 62 of the die's 306 windows of 10 um, as the tool does at this size, so the other windows are not checked.
- The reset X simulation runs one reset sequence and one PCIe write.
- The BIST monitor in the register-file models recognizes a run by its first element and cannot report to the bench, so a run that it does not recognize passes unchecked (runs/mutants.rst).
- The bench's `queue_write` keeps 64 bytes a beat inside the 4 KB page, so a short write at an offset in a page's last line lands on the line before (runs/mutants.rst).
- The round-robin case of test=store_full infers entry numbers from the allocation of the lowest free entry, so it must follow any change to that rule.
- The gate-level BIST runs (`make gate-tests`) use one random start and the two BIST tests only, and the reset X check runs the kit's flops without the delay that keeps them from racing (runs/gate-level.rst).
- The register files have a typical Liberty view only, so their timing at SS and FF and their power are estimates.
- An input under case analysis in the flow's SDC is never buffered or repaired by the stock commands. Only `test_mode` is, and it now has its own buffer (release-2: 117.5 ps at its load, on the flow's timer with the tool's SS parasitics), but a new such input needs the same.
- Up to release 1.2 each supply stack had one cut on V5 and an M6 pad that kept three or four M6 tracks from crossing each column. From release 1.3 the core grid's pads sit on one M6 track with two V5 cuts (runs/grid-columns.rst), and the macro grid's stacks have one row of cuts (runs/release-1.3.rst). The new via's M6 has no enclosure across the track, as in the kit's own VIA56. The drc check judged release-8's GDS clean on the windows that it drew, as the tool does at this size, so not every stack was checked.
- The `tck` root delay chain ended 11.8 ps short of `clk`'s mean arrival in signoff-3's run, against a 6 ps tolerance, and the stage does not report a miss of its tolerance.
- The tree builder puts its own double-spacing rule on 24 root nets without the scripts asking for it, and about 3 mm of clock wire lies on M2 although clock routing is set to M3 to M7.
- The floorplan log reports 3,140 end cells (`TAP-0004`), while the database holds 4,100: release-2's floorplan.odb has 2,050 row pieces with an end cell at each end, and 1,114 tap cells. Why the tapcell command's message counts fewer was not traced.

## Tools

The project needs the `signoff` command (the machine's sign-off tool), OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout and rumur.

CI runs `.ci/run`, which installs what it uses and then runs the project's test command, `make ci`, from an empty build folder: the sign-off tool's lock, design, bench, coverage and mutant checks beside synthesis, the flow through placement with scan stitching (without the timing-driven reweights of global placement, `PLACE_EFFORT=ci`), then beside each other the goals run on the placed database and `signoff run --early`, the floorplan, SLVT and scan checks, and the planted bad cases of the floorplan, scan and SLVT checks, of the flow's stops and of the bench's TAP status sweep (`make tap-status-bad`, which builds the bench with a TAP that captures the BIST status raw and must see test=bist_fault fail), and last the planted cases of the via fit (`tests/cases/fit_via_rc_bad.sh`).

A dry run of `.ci/run` on a clean clone of 7301807, the commit of release 1.3, with an empty HOME and 3 threads beside release-8's global and detailed route, passed 14 of 14 steps in 1,238 s; the new step runs the via fit's planted cases. One on a clean clone of f47c9d9, with the release records, at the default 14 threads on an idle machine, passed 14 of 14 in 652 s. A dry run of `.ci/run` on a clean clone of 9c04b38, the first commit with `CFG.STRICT` in the base sources, with an empty HOME and 3 threads beside five OpenROAD trials, passed 13 of 13 steps in 1,280 s. A dry run on a clean clone of d7179e3, which still ran release 1.2's patched copy (`make strict-ci`), passed 14 of 14 steps in 1,020 s at 3 threads. A dry run of `.ci/run` on a clean clone of 6de20a7, with an empty HOME and 4 threads beside release-3's ECO and sign-off runs, passed 14 of 14 steps in 829 s. A dry run on a clean clone of 1f5b1b2, with an empty HOME and 13 threads (`THREADS=13`) beside `make gap-trace` at one, passed 13 of 13 steps in 546 s; one on 6b440fa at 10 threads took 656 s, and one on 285d69a, at the default 14 threads on the day of run release-1, whose flow stages also ran about half as fast as release-2's, 1,249 s.

| Command | What it does |
|---|---|
| `make ci` | The tests that CI runs on every landing |
| `make model` | The protocol models, outside CI |
| `make bench-planted` | The bench's checks that answer surviving mutants, each against its planted fault, outside CI |
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching into build/pd |
| `make gds` | Every stage on to the clock tree, global and detailed routing, fill, extraction and GDS |
| `make adopt` | Stamps the outputs present in a build folder made without stamps, as built from the current inputs |
| `make gap-trace` | The slack lost between global route and the routed extraction, by endpoint, path, net and wire, on build/pd's grt.odb, route.odb and eco.spef (runs/routing-gap.rst) |
| `make gate-tests` | The BIST runs, the scan chain trace and shift, and the reset X check on build/pd/final.v, without starting the flow (runs/gate-level.rst) |
| `make views`, `make check-views` | The hand-off views of the routed block in build/views, and their read-back against the database and the sign-off run (runs/views.rst) |
| `make signoff` | `make gds`, then the sign-off tool's whole run and the own checks beside it (clock tree, hold buffers, scan rules and shift, SLVT share, floorplan, reset X), each with its planted bad case; `RECORD=--record` renews runs/signoff.csv |

Each stage reruns only when the content of what it reads changes: its scripts, settings, constraints, the RTL, the tool's version, or the stage before it. The sha256 of each is kept in build/pd/STAGE.inputs, so a new checkout that links build/ to a kept build folder resumes where its inputs first differ. `make -n` shows which stages would rerun and why.

Run release-8 (release 1.3) took 2 hours from an empty build/ to GDS on 12 threads, 45 minutes of it in detailed routing, and its sign-off with the own checks 23 minutes more (runs/release-1.3.rst). Run release-2 took 1 hour 56 minutes from an empty build/ to GDS on 12 threads, 50 minutes of it in detailed routing and 30 minutes in global routing with its slew repair. Its sign-off tool run took 16 minutes and the own checks beside it 21.5 (runs/release-1.1.rst). Run release-1, with the same flow and thread count, took 3 hours 54 minutes to GDS, and every stage of release-2 ran about twice as fast; the cause was not traced. `make gap-trace` compares the timing of global route with the routed extraction on a build folder's databases (runs/routing-gap.rst).
