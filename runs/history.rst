History of the releases
=======================

Release 1.0 failed sign-off on one pin, and releases 1.1 to 1.6 are signed
off. Release 1.6 (commit e6cf321, run release-16) is the current release, and
the project's README gives its figures against the targets. This
record keeps how the block got there. The table of runs is README.rst, and
the records named below give each run's details.

First sign-off and RTL freeze
-----------------------------

The RTL was frozen at commit faeae22. Its synthesis gives 9,207.5 um2 of
standard cells and 3,745.3 um2 of macros. At 48% utilization and 4:1 the
outline is a core of 331.56 x 81.27 um (26,946 um2) inside a die of
333.72 x 83.43 um (27,843 um2), as derived in runs/first-signoff.rst. The flow
holds this outline (``core_area_um2`` in flow/settings.tcl), and the die-area
goal of the limits holds it in CI.

A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. Two followed run signoff-1, the scheduler's epoch pick
(2569f66, the run's worst setup path, runs/setup.rst) and the TAP's BIST
status capture through a synchronized done (b612078, review case T1,
runs/crossings.rst). With them synthesis gives 9,484 um2 of standard cells in
the same outline.

Every miss of run signoff-1 was fixed at its cause:

=============================================== ======================================
Miss in signoff-1                               Record
=============================================== ======================================
Setup                                           setup.rst, timing-correlation.rst
Clock trees and shift hold                      clock-tree.rst, second-run.rst
Power grid and IR drop                          power-grid.rst
Pins, tie cells and the TAP reset               pins-and-electrical.rst
Crossings                                       crossings.rst
Reset X check                                   reset-x.rst
ECO on the routed database                      second-run.rst, third-run.rst
=============================================== ======================================

Run signoff-3 judged every one of them cleared. Its run started from an empty
build folder at commit 24f632b. The first sign-off of that run, signoff-2,
found that the ECO stage lost the router's M2 patches and that the
configuration's power entry stopped the power and ir checks. Both were fixed,
and the run was taken on from its ECO stage at 1def12d.

Release 1.0
-----------

Release 1.0 (commit 4523557, run release-1, runs/release-1.0.rst) failed one
check, electrical, on one pin. The ``test_mode`` port drove its only load, an
inverter 152 um away, at 0.329 ns of slew at SS. The port is held by case
analysis in the flow, so neither the port buffers nor repair touched it.
Placement now buffers ``test_mode`` halfway to its load (67a6ebc), and
release-2 reads 0.301 ns at the worst pin.

The long nets of placement buffers that left 100 pins over in signoff-3 are
repaired at global route with a 40% slew margin, because the global-route
estimate read their slew 1.29 to 1.44 times low (runs/slew.rst).

Release 1.1
-----------

Release 1.1 (commit 105c8e7, tag ``v1.1``) was built from a fresh clone with
an empty build folder in run release-2, and the sign-off tool gave SIGNOFF
PASS. That covers setup and hold in every mode and corner, slew, the clock
trees, IR drop, DRC, LVS, crossings, equivalence of the final netlist to the
synthesized one and every bench run on both netlists. All 15 of the project's
own checks passed beside it (runs/release-1.1.rst). ``signoff run --release``
on the same build also gave SIGNOFF PASS, with 29 checks passed, among them
the comparison of its figures with runs/signoff.csv. The run took 1 hour 56
minutes to GDS on 12 threads. Its routed block is drawn in images/routed.png.

Release 1.2: CFG.STRICT as an ECO
---------------------------------

Release 1.2 added one configuration bit, ``CFG.STRICT`` (bit 11), which makes
every line strict whatever ``pcie_wr_ro`` says (doc/interface.rst). It was
built as an ECO on release 1.1's final database. The frozen RTL and scripts
stayed as they were, and a patch changed a copy of the RTL, reference model
and bench. The ECO added 2 flops, 10 gates and 3 buffers, plus the hold
buffers that repair asked for, and routed only the nets that changed. Every
other wire was held while they routed, copied into obstructions that the
detailed router checks against (runs/eco-strict.rst). The ECO had its own
sign-off configuration with the same limits, a ``[frozen]`` table and goals on
the frozen figures, and commit c80eb29's ``make signoff`` builds and signs off
both configurations.

Run release-4 ran ``make signoff THREADS=12 RECORD=--record`` on a fresh
clone of abcd3e1 from an empty build folder. It rebuilt release 1.1, to a
final DEF equal byte for byte to release-2's, built the ECO on it, and gave
SIGNOFF PASS for ``punakha_iwb`` (28 passed) and for ``punakha_iwb_strict``
(29 passed, the frozen check among them with its goals). All 24 own checks
passed on the two databases. The clone was brought to d7179e3, which changes
only the run record and signoff/pending, before its sign-off. ``make
views-strict`` built the ECO's hand-off views in build/views-strict from that
run. The patched bench's figures came from that commit's ``make
strict-tests``, with 97.1% of lines and 96.0% of branches covered and 30 of 30
and 20 of 20 mutants caught.

Earlier ECO databases failed routing, DRC and electrical because the router
did not check corner spacing against held wires kept as special wiring (runs
signoff-strict-1 and release-3, in runs/eco-strict.rst).

The ``punakha_iwb_strict`` rows of runs/signoff.csv are release-4's figures.
They left the file with the configuration, and the file at c80eb29 still
holds them.

Releases 1.1 and 1.2 against the targets
----------------------------------------

Release 1.1's figures are run release-2's (commit 105c8e7,
runs/release-1.1.rst). Release 1.2's are run release-4's for its ECO database
(runs/eco-strict.rst), which records only the figures shown. A dash there
marks a figure that it does not record apart from release 1.1's, and "same"
means release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Target
     - Limit
     - 1.1 (release-2)
     - 1.2 (release-4)
   * - Core clock, setup
     - 1.176 ns (850 MHz) in func and bist
     - +3.2 ps at SS, +137.1 at TT, +196.1 at FF
     - +3.1 / +136.2 / +196.5 ps in func
   * - Hold
     - 8 ps uncertainty, every mode and corner
     - +3.0 ps at FF; shift +11.1 at SS
     - +3.0 ps at FF in every mode; shift +11.0 at SS
   * - AHB and TAP clocks
     - 2.5 ns and 20 ns in func and bist
     - met
     - met
   * - Scan shift
     - 10 ns on all three clocks
     - setup +363.1 ps, hold +11.1 ps at SS
     - +363.0 / +11.0 ps
   * - Port budgets
     - PCIe 470 in, 500 out; AXI 590; AHB 1.25 ns; TAP 10 ns; scan 590 ps
       outside shift, 4.5 ns in shift
     - in the SDC; sdc and constrained checks pass
     - same
   * - Vt mix
     - SLVT at most 32% of cells
     - 5.0% of 83,464 cells
     - \-
   * - Outline
     - 4:1 at 48% utilization at RTL freeze
     - die 333.72 x 83.43 um, core 48.1% at synthesis, 58.2% placed and
       routed
     - same die
   * - Layers
     - signals M1 to M7, power M8 and M9
     - met
     - met
   * - Static IR drop
     - 2.4% per rail at workload power (3% at 1.25 times)
     - 2.00% VDD, 1.84% VSS at 106.2 mW
     - 2.00% VDD
   * - DRC
     - the kit's deck, clean
     - clean on the 62 windows drawn; router clean
     - clean (0 router markers, 0 judged deck markers)
   * - LVS
     - clean
     - traced metal and vias clean; no device-level deck in the kit
     - clean
   * - Clock tree
     - ``clk`` skew 60 ps, ``hclk`` and ``tck`` 100 ps, insertion 450 ps, at
       SS and FF
     - ``clk`` skew 52.0 SS, 48.2 FF; insertion 398.9 ps SS
     - \-
   * - Clock slew
     - 60 ps at every clock pin
     - 26.8 ps
     - 26.8 ps
   * - Slew
     - 0.32 ns at every pin
     - 0.301 ns at SS
     - passed (electrical)
   * - Hold buffers
     - under 8% of cell area
     - 2.75% (4,443, 323.9 um2)
     - \-
   * - Scan chains, lockup latches, 30 um hop
     - 16 chains within 2%, ``DLLx1`` between domains
     - 16 of 794 and 795 flops, 2 lockups, longest hop 25.27 um; all 16
       shift
     - 794 to 797 flops (chain 0), longest hop 25.27 um
   * - Reset X
     - no control output unknown after reset
     - met
     - \-
   * - BIST
     - at most 20,000 core cycles; flags a stuck bit
     - 1,838 on RTL and final netlist
     - \-
   * - Ingress, egress throughput
     - at least 54.4 GB/s each
     - 54.42, 54.42 GB/s
     - 54.42, 54.42 GB/s, also with ``STRICT`` set
   * - Idle latency
     - at most 10 cycles
     - 8 cycles
     - 8 cycles
   * - Power
     - workload run at 1.176 ns, activity on at least 95% of pins
     - 106.24 mW at TT; clock network 10.8 mW
     - 106.24 mW at TT
   * - Post-route ECO
     - \-
     - 198 Vt swaps from -54.7 ps
     - release 1.1's plus 19 cells
   * - Frozen: cells added, removed, moved, resized
     - goals 80, 60, 0, 60
     - \-
     - 19, 0, 0, 0
   * - Frozen: nets rerouted
     - goal 15,020
     - \-
     - 60
   * - ECO stage time
     - minutes
     - \-
     - 41 min at 12 threads (route 9.5 min)

Release 1.3
-----------

Release 1.3 is a new spin of the base layers at the same clock, outline,
pins, macro places and limits. Its sources take release 1.2's change for
good. ``CFG.STRICT`` is part of the RTL, the reference model, the testbench
and ``design.json`` (6ac418b), so the ECO configuration, its patch and its
sign-off configuration have left the main line (9c04b38). On the folded
sources ``signoff run --only lock,design,bench`` passes all 12 bench runs,
test=strict among them, and ``make signoff-tests`` covers 97.1% of lines and
96.0% of branches with 30 of 30 mutants caught, 20 of 20 in control logic.

The flow changes against release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - Change
     - State
     - Trial figures
     - Record
   * - Fanout bound of 32 in the flow SDC
     - adopted
     - largest data net 119 to 32 loads, buffer area 928 to 808 um2
       (place-9, place-10)
     - fanout-bound.rst
   * - Stack columns on one M6 track with two V5 cuts
     - adopted
     - M6 tracks blocked per stack 3.58 to 1.00, grid estimate 2.00% to
       1.95% on VDD
     - grid-columns.rst
   * - Own ``clk`` trunk with 16 taps
     - adopted
     - latest leaf 400.5 to 331.6 ps at SS, delay cells 1,812 to 851, skew
       42.1 ps SS, 32.7 ps FF, clock power 10.8 to 10.0 mW at TT (trunk-2)
     - clock-trunk.rst
   * - M4 to M7 range for long nets
     - off, three attempts missed
     - end of global route +39.9 ps against +40.1 without it
       (layer-range-3)
     - layer-range.rst
   * - Post-route repair with sizing and buffers
     - opt-in (``ECO_CELLS=1``), too slow to route
     - on release-7's routed database 1 cell, 4 resized and 3 swaps to
       +15.1 ps (estimate), but the first pass of routing its 16 nets took
       58 min and left 154 markers (eco-trial-4)
     - eco-stage.rst
   * - Trunk rule at double spacing only (e7e9cd6)
     - adopted
     - Rect Only markers after the first detailed-route pass 684 to 0 on
       spin-1's database (diag-ndr)
     - spin.rst
   * - No global-route reserve on M6, up to 100 rounds (99e4261)
     - replaced
     - first route 0 edges over after 5 rounds where release-5 ended 102
       over (grt-12), but release-6's detailed route then stalled on M6
       over the register files (route-5)
     - release-1.3.rst
   * - Macro grid stacks with one row of cuts, M6 back at 0.15, up to 100
       rounds (be2a37a)
     - adopted
     - M6 tracks crossing a register file clear 45% to 73%; first route 0
       edges over after 10 rounds (macro-pads-1); release-7's detailed
       route reached 0 markers in 8 passes
     - release-1.3.rst
   * - ECO stage with a skew step, scan port cells kept out of setup swaps,
       and a shift-hold session (7301807)
     - adopted
     - release-7 failed shift hold at SS (-2.5 ps) and ``clk`` skew
       (63.7 ps); on a copy of its routed database the new stage gave
       +2.0 ps and 51.0 ps with 25 swaps (rel7-eco)
     - release-1.3.rst
   * - Layer and via RC fitted again to a routed spin
     - recorded, not adopted
     - wire values within 4% of the flow's but M7's capacitance (-11%);
       one resistance a cut overstates short nets by 40%
     - layer-rc-fit.rst

Run spin-1, the first build with the adopted changes, stalled in detailed
route on Rect Only markers from the trunk's double-width rule, which now
doubles only the spacing (runs/spin.rst).

Four release runs followed (runs/release-1.3.rst). Release-5 ended its first
global route 102 gcell edges over across data macro 3 and lookup way 0, where
M6 is the only east-west layer over the macro row. Release-6, with no reserve
on M6, stalled in detailed route at 8 to 48 markers on M6, because the macro
grid's M6 pads blocked 55% of the M6 tracks across each register file. With
the macro grid's stacks at one row of cuts, release-7 routed to 0 markers in
8 passes and read -4.7 ps before the ECO, against -54.7 ps in release-2. It
failed sign-off on shift hold at SS and its own clock-tree check on ``clk``
skew. The ECO stage took both on (7301807), and release-8 is the release run
of that commit.

Release-8 gave SIGNOFF PASS with all 15 own checks. Setup is +5.2 ps at SS in
func and bist, against release 1.2's +3.1 ps, and hold is met in every mode
and corner (+2.0 ps worst, shift at SS). ``clk`` skew is 51.0 ps at SS and
insertion 346.1 ps, against release-2's 52.0 and 398.9 ps, and the ECO made
25 post-route swaps against release-2's 198. A larger picture of its routed
block is images/release-8-routed.png.

Release 1.4
-----------

Release 1.4 gates the clocks of the 14 register files and of the wide
register banks for power, at release 1.3's clock, outline, pins, macro places
and limits (runs/release-1.4.rst). Its reason is release-8's power report,
104.8 mW in the workload and 83.8 mW idle, since the register files' Liberty
charges every clock edge and most flops were clocked in every cycle.

Release-10 signed off at 90.2 mW and 4.18 mW idle, but its post-route ECO
made 269 swaps against the aim of at most 40, almost all to slow the early
leaves of a routed ``clk`` tree whose latest sinks stood at the 450 ps
insertion limit. Release-11, with a wider skew aim, made 144 swaps and failed
the insertion limit by 0.1 ps, and its tree stage did not repeat
release-10's. The third attempt swaps the tree's topmost buffers both ways,
keeps the shift hold buffers behind the ports out of global route's setup
repair, and takes the tree stage's sinks in name order. Release-12 signed off
with every own check and 4 post-route swaps, at 90.0 mW in the workload.

Release 1.5
-----------

Release 1.5 mends two BIST defects found at the ports of release 1.4
(runs/release-1.5.rst). A TAP request made during a run that AHB started let
the ingress take one beat in the cycle between the two runs, because the edge
that ended the first run cleared the drain one edge before the TAP request
started the next. The drain now also follows a TAP request that no run has
taken. The register-file models' BIST monitor, once it had recognized a run,
took the functional reads after a core reset for the rest of the stopped run.
It now ends the run at a pause of ``rclk``, which a core reset causes by
clearing BIST-active. test=bist has a case for each, and each failed on the
sources before its mend. The layout is a new run of the whole flow,
release-13, whose sign-off failed the models' check and one leaf's clock
slew; release-14 carried its build to the mends of both and signed off, with
the standard-cell area 0.6% over its target.

Hold cells
----------

Release-13's global route spent 1,779 hold buffers, two thirds of them behind
the PCIe data ports on the ingress beat lanes, whose clock arrives later than
the register at ``clk``'s mean to which the ports' input delay is set
(runs/hold-cells.rst). Hold repair took ``BUFx2`` for every buffer, since the
dont-use list bars the kit's hold buffers with the other fractional drives.
It now frees ``HB1xp67`` (0.0583 um2 against 0.0729) for hold repair alone.
Run release-15, on release-13's placement, ended with 7,178 hold buffers in
419.2 um2 against 9,308 in 678.6 um2, and 11,306.0 um2 of standard cells, 189.6
um2 under the target. Its global route needed 168 hold buffers. Its sign-off
failed the clock-pin slew limit on the four far pins of one 100.8 um leaf
(62.4 ps at TT against 60), which a flavour swap cannot mend.

Release 1.6
-----------

Release 1.6 is a new layout of release 1.5's sources with the hold cell
above and one more change in the tree stage. The tree builder had left the
buffers of the lane 0 leaves of the four ``u_axi`` slots at their branch
points, 91.6 to 95.6 um from their registers, whose span was too small for
the stage's cut of long leaves. A leaf buffer whose farthest register is
more than 40 um away now moves to its registers' centre, and the builder's
dummy loads stand beside their leaf buffers (runs/release-1.6.rst). Run
release-16, on release-13's placement, moved 52 leaf buffers, and gave
SIGNOFF PASS with all 15 own checks and every target of the README met:
11,347.7 um2 of standard cells, 36.2 ps of clock-pin slew at TT, setup
+8.6 ps at SS, 18 post-route swaps.

Mutants
-------

Every mutant of the default draw is caught (``make signoff-tests``,
runs/mutants.rst). The five that survived before each broke a property that
the specification fixes, and each now has a test:

- The register-file models follow every BIST run at their pins, so the LFSR
  read element may not write.
- test=store_full offers entry 81 as the only eligible entry of its group,
  and holds a metered full-store churn to the scheduler's round robin over
  groups and over the entries of each group.
- test=registers requires the old ``CFG`` setting on every AW seen within
  seven core edges of the write's data edge, since those lines were granted
  before the hold could rise.
- The 128-line burst of test=latency had missed entry 81 because each of its
  entries is granted alone. Entry 81 always came through the masked pick,
  and the mutant sat in the unmasked one.

``make bench-planted`` plants a fault for each new check and sees its run
fail. Another draw (``--seed 2``) caught 25 of 30, below the bar of 26, and
15 of 20 in control logic. Five of its survivors broke a property that the
specification fixes, and new cases of test=store_full, test=same_set and
test=bist catch them, so that draw now catches 29 of 30 and 16 of 20. The
other five (27, 104, 93, 103, 106) change nothing at the ports and registers,
or only ``BIST_CYCLES`` during a run, which the specification leaves free.
They stay listed in runs/mutants.rst.

Known weaknesses
----------------

Timing and the flow:

- Setup reads worse on the routed extraction than at global route. The worst
  endpoint loses 45.1 ps in release-7, whose route release-8 repeats
  (+40.4 to -4.7 ps), against 92.5 ps in release-2, and the aim of 25 ps is
  not met. ``make gap-trace`` puts 41 of the 49 ps lost on the four worst
  endpoints in the wires. Most of it is on one 128 um M6 run whose routed
  capacitance is 39% over the estimate in the crowded M6 corridor over the
  register files, which no per-layer figure sees (runs/layer-rc-fit.rst).
  Sign-off setup at SS is +5.2 ps, short of the +10 ps aim.
- The post-route ECO stage still only swaps cells between Vt flavours, so it
  cannot add delay or buffers. A repair chain that sizes, buffers and swaps
  in func, shift and bist sessions and routes only the nets that changed is
  in the flow as an opt-in (``make ... ECO_CELLS=1``, runs/eco-stage.rst),
  but its route is far too slow. On release-7's routed database the first
  pass of routing 16 nets, with every other wire held as one macro's
  obstructions, took 58 minutes on 4 threads and left 154 markers
  (eco-trial-4), and the trial was stopped.
- The ECO stage's skew step moves an early buffer one flavour slower at most.
  Release-8's ``clk`` skew is 51.0 ps at SS, within the 60 ps limit but above
  the 45 ps aim, because the early leaf is then at the slowest flavour and its
  parent also feeds leaves near the middle.
- A hold search after many setup swaps crashed OpenSTA in one session (an
  assertion in its edge table, then a crash in ``Path::vertex``), so the ECO
  does hold first and the final stage reads hold in a session of its own.
- The M4 to M7 layer range for long nets is off, because three trials missed
  (runs/layer-range.rst). The trunk's nets are not held to M6 and M7.
- The routing demand of the changed RTL is 17% above signoff-1's, and global
  routing did not converge with 0.25 of M4 to M7 kept back
  (runs/second-run.rst).
- The kit's FF SIMPLE_RVT Liberty lacks some arcs of its SS twin
  (``STA-1111``), so the flow's two-corner sessions warn on them.
- The register files have a typical Liberty view only, so their timing at SS
  and FF and their power are estimates.
- The tree stage moves a leaf buffer whose farthest register lies over
  40 um away to its registers' centre, but it does not judge a leaf's slew,
  and the ECO stage can only swap flavours. Release-16's tree stage left 3 of
  1,322 leaves reaching past 40 um, none past 42.0 um, and its worst
  clock-pin slew is 36.2 ps at TT (runs/release-1.6.rst).
- Global route's hold repair on one placement needed 168 hold buffers in
  release-15 and 645 in release-16, after the tree stage's far-leaf move; the
  difference was not traced.
- The worst data slew in release-16 is 0.316 ns at SS against 0.32 ns, on
  an ingress beat lane's D pin; not traced.
- An input under case analysis in the flow's SDC is never buffered or
  repaired by the stock commands. Only ``test_mode`` is such an input, and it
  now has its own buffer (release-2: 117.5 ps at its load, on the flow's
  timer with the tool's SS parasitics), but a new such input needs the same.

Clock tree and scan:

- The clock tree stage re-orders the scan chains along the built tree's
  leaves (7,325 leaf changes to 2,385 in signoff-3's run), but the remaining
  changes between leaves are not chosen by close arrival.
- The ``tck`` root delay chain ended 11.8 ps short of ``clk``'s mean arrival
  in signoff-3's run, against a 6 ps tolerance, and the stage does not report
  a miss of its tolerance.
- The tree builder puts its own double-spacing rule on 24 root nets without
  the scripts asking for it, and about 3 mm of clock wire lies on M2 although
  clock routing is set to M3 to M7.

Power grid and layout checks:

- Up to release 1.2 each supply stack had one cut on V5 and an M6 pad that
  kept three or four M6 tracks from crossing each column. From release 1.3
  the core grid's pads sit on one M6 track with two V5 cuts
  (runs/grid-columns.rst), and the macro grid's stacks have one row of cuts
  (runs/release-1.3.rst). The new via's M6 has no enclosure across the track,
  as in the kit's own VIA56.
- The drc check ran the kit's deck on 62 of the die's 306 windows of 10 um
  (release-2), as the tool does at this size, so the other windows are not
  checked. It judged release-8's GDS clean on the windows that it drew, so
  not every supply stack was checked either.
- The floorplan log reports 3,140 end cells (``TAP-0004``), while the
  database holds 4,100. Release-2's floorplan.odb has 2,050 row pieces with
  an end cell at each end, and 1,114 tap cells. Why the tapcell command's
  message counts fewer was not traced.

Bench and gate-level checks:

- The reset X simulation judges the macro enables 1 ps after each change,
  which holds only while the cell models have no delay (runs/reset-x.rst). It
  runs one reset sequence and one PCIe write.
- The gate-level BIST runs (``make gate-tests``) use one random start and the
  two BIST tests only, and the reset X check runs the kit's flops without the
  delay that keeps them from racing (runs/gate-level.rst).
- The BIST monitor in the register-file models recognizes a run by its first
  element and cannot report to the bench, so a run that it does not
  recognize passes unchecked (runs/mutants.rst). It ends a followed run at a
  pause of ``rclk``, so a run that stops early without a core reset is not
  flagged by the monitor; the bench's status and ``BIST_CYCLES`` checks see
  it.
- ``make bench-planted`` fails: test=store_full passes with the planted links
  of entries 124 and 121 (``link124``, ``link121``), whose case "strict
  writes behind group 15" caught them when it was written. It fails the same
  way on release 1.4's sources (0c3a2b0). ``link121`` is still caught by
  test=bist, and every other planted case fails on its own check
  (runs/release-1.5.rst).
- The bench's ``queue_write`` keeps 64 bytes a beat inside the 4 KB page, so
  a short write at an offset in a page's last line lands on the line before
  (runs/mutants.rst).
- The round-robin case of test=store_full infers entry numbers from the
  allocation of the lowest free entry, so it must follow any change to that
  rule.

CI dry runs
-----------

Each is ``.ci/run`` on a clean clone of the commit named.

========= ================================================ ======== ========
Commit    Threads and conditions                           Steps    Time (s)
========= ================================================ ======== ========
285d69a   default 14, on the day of run release-1, whose   13 of 13 1,249
          flow stages also ran about half as fast as
          release-2's
6b440fa   10                                               13 of 13 656
1f5b1b2   13 (``THREADS=13``), empty HOME, beside ``make   13 of 13 546
          gap-trace`` at one thread
6de20a7   4, empty HOME, beside release-3's ECO and        14 of 14 829
          sign-off runs
d7179e3   3, still running release 1.2's patched copy      14 of 14 1,020
          (``make strict-ci``)
9c04b38   3, empty HOME, beside five OpenROAD trials;      13 of 13 1,280
          the first commit with ``CFG.STRICT`` in the
          base sources
7301807   3, empty HOME, beside release-8's global and     14 of 14 1,238
          detailed route; release 1.3, whose new step
          runs the via fit's planted cases
f47c9d9   default 14, idle machine; release 1.3 with its   14 of 14 652
          release records
63a81c1   5, empty HOME, beside a detailed route on 10     18 of 18 1,053
          threads; the clock-gated sources
23a164c   default 14, empty HOME, idle machine             18 of 18 1,071
54b5755   default 14, empty HOME, idle machine; release    18 of 18 1,100
          1.4 declared
2ce4753   3, empty HOME, beside release-13's placement,    18 of 18 2,032
          tree and global route; the BIST mends
f77927b   3, empty HOME, beside release-16's gate-level    18 of 18 2,527
          tests, views, power and release runs; release
          1.6's records
========= ================================================ ======== ========

Run times
---------

Run release-16 (release 1.6) took 3 hours 32 minutes from release-13's
placement to GDS on 12 threads, 132 minutes of it in detailed routing (peak
32.3 GB), and its sign-off 28 minutes more, with the own checks 38
minutes (runs/release-1.6.rst).

Run release-15 took 2 hours 54 minutes from release-13's placement to GDS on
12 threads, 106 minutes of it in detailed routing (peak 32.2 GB), and its
sign-off with the own checks 40 minutes more (runs/hold-cells.rst).

Run release-13 (release 1.5) took 3 hours 22 minutes from an empty build
folder to GDS on 12 threads, 101 minutes of it in detailed routing, and its
sign-off with the own checks 28 minutes more (runs/release-1.5.rst).

Run release-12 (release 1.4) took 2 hours 32 minutes from an empty build
folder to GDS on 12 threads, 92 minutes of it in detailed routing, and its
sign-off with the own checks 20 minutes more (runs/release-1.4.rst).

Run release-8 (release 1.3) took 2 hours from an empty build folder to GDS on
12 threads, 45 minutes of it in detailed routing, and its sign-off with the
own checks 23 minutes more (runs/release-1.3.rst).

Run release-2 (release 1.1) took 1 hour 56 minutes to GDS on 12 threads,
50 minutes of it in detailed routing and 30 minutes in global routing with
its slew repair. Its sign-off tool run took 16 minutes and the own checks
beside it 21.5 (runs/release-1.1.rst).

Run release-1 (release 1.0), with the same flow and thread count, took 3 hours
54 minutes to GDS, and every stage of release-2 ran about twice as fast. The
cause was not traced.
