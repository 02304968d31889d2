Release 1.3 release runs
========================

Four release runs were made, each ``make signoff THREADS=12
RECORD=--record`` on a fresh clone with an empty build folder:

=========== ======== =================== ==========================================
Run         Commit   Started (UTC)       Ended at
=========== ======== =================== ==========================================
release-5   e7e9cd6  2026-12-25 03:07    global route, 102 gcell edges over
                                         (``GRT-0116``)
release-6   99e4261  2026-12-25 04:12    detailed route, 8 to 48 markers, most on
                                         M6, from pass 9 on (see below)
release-7   8a2374d  2026-12-25 08:35    SIGNOFF FAIL on slack: shift hold at SS
                                         -2.5 ps; own clock-tree check: ``clk``
                                         skew 63.7 ps at SS
release-8   7301807  2026-12-25 11:00    SIGNOFF PASS, 28 passed, and
                                         the 15 own checks
=========== ======== =================== ==========================================

Release-5 and release-6 carry the sources and flow of run spin-1
(runs/spin.rst), with the fix of its detailed route: the clock trunk's rule
doubles the spacing only (e7e9cd6). 99e4261 adds the global-route change
below, and 8a2374d the macro grid's one-row stacks with M6 back at 0.15.
7301807 changes only the ECO stage against 8a2374d (below).

release-5: global route overflow
--------------------------------

Synthesis and placement gave the same figures as spin-1, to the printed
digit. The clock tree did not: with the trunk's wires at single width, its
leaves came out 313.7 to 353.4 ps at SS after the balance, against 295.5 to
336.5 ps in spin-1, with 1,221 delay cells against 1,237, and the tree stage's
hold repair added 3,464 buffers against 3,235. The first global route then
ended its 50 rounds with 102 gcell edges over capacity (87 on M6, 11 on M4,
3 on M5, 1 on M3) and 957,897 um of wire, against spin-1's 0 edges after 16
rounds and 908,025 um. The congestion report puts every one of the 73
reported edges at x = 84.9 to 115.7 um, y = 25.7 to 59.3 um, at data
macro 3 (x = 85.10 to 93.46 um) and lookup way 0 (x = 108.86 to 117.22 um),
from their west edges, where the register files' pins are, across them.

Over the macro row the register files block M1 to M4, so M6 is the only
east-west layer there. 99e4261 gives M6 no global-route reserve (0 in place
of 0.15) and lets the first route take up to 100 rounds. Run grt-12 is that
global route, continued in release-5's build folder on 3 threads from its
own ``cts_shift.odb``: 0 edges over after 5 rounds, 883,542 um of wire.

release-6: stages
-----------------

Timing at SS in func from each stage's own log.

=================== ======== ====================================================== ====================
Stage               Ended    release-6                                              spin-1
=================== ======== ====================================================== ====================
synthesis           04:15    73,528 cells, 13,105 um2 with macros                   same
floorplan, grid,    04:17    \-                                                     \-
scan
placement           04:28    WNS -0.16 ps, TNS -0.16 ps, hold -0.37 ps;             same
                             14,596 um2, 54%
clock tree          04:40    leaves 313.7 to 353.4 ps, 1,221 delay cells, 3,464     295.5 to 336.5 ps,
                             hold buffers; +8.97 / +7.32 ps after repair;           1,237, 3,235;
                             ``hclk`` / ``tck`` mean 334.5 / 336.3 ps against       +11.94 / +7.96 ps
                             ``clk``'s 340.7 ps
shift repair        04:43    30 hold buffers, shift hold -41.24 to +10.00 ps        33 buffers
global route        04:58    first route 0 edges over after 5 rounds, 883,542 um,   0 after 16, 908,025
                             WNS -5.34 ps, hold +0.80 ps; ``repair_design`` 782     um, -27.8 ps;
                             buffers in 371 nets; ``repair_timing`` 25 buffers,     1,024 buffers;
                             237 resized (182 Vt), 115 hold buffers; end +40.03 /   20, 221 Vt;
                             +10.04 ps, 15,369 um2, 57%                             +40.10 / +9.79 ps
=================== ======== ====================================================== ====================

Global route's first route read -5.3 ps, against -27.8 ps in spin-1 and
-46.6 ps in release-2. Its figures equal grt-12's to the printed digit, though the two
databases differ in some bytes (12 threads against 3).

.. image:: images/release-1.3-placed.png
   :width: 100%

release-6's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

release-6: detailed route
-------------------------

The router's markers after each pass::

  29768 5165 4004 184 50 48 47 47 23 23 23 19 19 18 18 18 16 30 13 13 13 13 13 13 25 25
  13 13 12 12 12 12 16 16 12 12 12 12 11 11 11 11 8 8 8 8 15 15 48

No Rect Only marker came back. From the fifth pass on every marker but a
handful is on M6 (pass 26: 12 Metal Spacing and 7 Short on M6, 6 others on
M5 and V5). The first pass already had 1,205 shorts and 788 spacing markers on
M6, against 680 and 695 in spin-1, whose global route kept 15% of M6 back.
The passes from the ninth on each take about 1.7 minutes on one core (cpu
time equals elapsed time), since few workers have anything to do. The route
was stopped with the machine during its 53rd pass, at 15 markers, so
release-6 has no routed database.

Why M6 fills up over the register files
---------------------------------------

The macro grid joins the register files' M5 straps to M8 with a stack of
4 by 3 V5 and V6 cuts, and pdngen puts a 0.210 by 0.288 um M6 pad (``DRCFILL``)
around each: 2,504 pads in 8 columns over each macro, 1 um apart. Counted on
release-6's ``grt.odb`` for data macro 3 (525 M6 tracks over its height,
minimum width and 0.040 um spacing to a pad), a column of 32 pads blocks
195 tracks (37%) and a column of 15 pads 94 (18%), and only 236 tracks (45%)
cross the whole macro clear. A pad is 0.21 um wide in a gcell of 0.57 um, so
a gcell edge that does not cut a pad sees none of it. The route's guides put
up to 320 nets on M6 across the middle of data macro 3, 272 across way 0,
286 across data macro 2, and in 30 to 40 gcell rows of each of those macros
more nets than the tracks that cross it clear. With no reserve on M6 the
global route filled what it saw.

Run grt-14 tries the cause on the same ``cts_shift.odb``: M6 back to 0.15,
and over each register file a region adjustment of 0.46 on M6 (the worst
column's 37% of blocked tracks, and 15% of the rest), with up to 100 rounds.
The derated M6 capacity went from 565,254 to 523,519.

It did not converge: after its 100 rounds the router took the
non-default rule off a trunk net (``GRT-0273``) and began another 100
rounds, which had reached 58 when it was stopped. Holding the
estimate to the tracks that really cross the macros leaves the global route
no room for the traffic over them.

Hold buffers are not the cause of the release-5 overflow: release-6's
``grt.odb`` has 3,609 hold buffers, 549 of them within 12 um west of a
register file, but only 1 west of data macro 3 and none west of way 0. Most
of them stand west of data macros 5 to 7 (124 to 155 each).

Run macro-pads-1: smaller pads over the register files
------------------------------------------------------

The other way is to take the pads off the tracks. The macro grid's stacks now
have one row of cuts (``add_pdn_connect -grid macros -layers {M5 M8}
-cut_pitch 0.078 -max_rows 1 -ongrid {M6}``), in a scratch checkout, with
release-6's synthesis and floorplan:

=============================================== ============= ===============
Figure                                          release-6     macro-pads-1
=============================================== ============= ===============
M6 pad over a register file (um)                0.210 x 0.288 0.210 x 0.054
M6 tracks that cross data macro 3 clear (525)   236 (45%)     384 (73%)
M6 tracks that cross lookup way 0 clear (438)   196 (45%)     321 (73%)
M6 tracks blocked at the worst column, data 3   195           96
Drop on VDD / VSS at 106.24 mW                  1.95% / 1.82% 1.96% / 1.83%
Judged deck markers in the grid-deck window     0             0
=============================================== ============= ===============

The drop is ``flow/scripts/grid_drop.tcl`` on release-2's ``final.odb``
with release-2's sign-off instance power, once with main's ``grid.tcl`` and
once with the trial's, one thread each. The deck window is ``make
grid-deck`` on the trial's ``pdn.odb``, which covers a macro. The flow then
ran on to global route with M6 back at 0.15, on 8 threads beside
release-6's route. Placement came out differently from release-6's (WNS
-30.1 ps against -0.2 ps, the same area), and so did the tree (leaves 318.9
to 363.2 ps, 1,361 delay cells, 3,619 hold buffers). The first global route
converged in 10 rounds with no edge over and 890,614 um of wire, at -38.3 ps;
the stage ended at +40.05 ps setup and +10.01 ps hold, 15,393 um2, with 793
buffers from ``repair_design``, 11 buffers and 185 resized cells (148 Vt) from
``repair_timing`` and 139 hold buffers. It was not routed. The macro grid
change and M6 at 0.15 are on main for the next release run.

release-7: the one-row stacks, routed
-------------------------------------

Release-7 is 8a2374d from an empty build folder. Its stages before routing
gave macro-pads-1's figures to the printed digit (placement WNS -30.05 ps,
14,592 um2; 1,361 delay cells; first global route 0 edges over, 890,614 um,
-38.32 ps; end of global route +40.05 / +10.01 ps, 15,393 um2), although
macro-pads-1 ran on 8 threads and release-7 on 12.

=================== ======== ======================================================
Stage               Ended    release-7
=================== ======== ======================================================
synthesis           08:37    73,528 cells, 13,105 um2 with macros
placement           08:49    WNS -30.05 ps, hold -0.39 ps; 14,592 um2, 54%
clock tree          08:58    16 taps of 210 to 939 registers, 2 gate branches;
                             leaves 318.9 to 363.2 ps after four balance passes,
                             1,361 delay cells, 3,619 hold buffers; +10.41 /
                             +7.14 ps; ``hclk`` / ``tck`` mean 353.1 / 354.4 ps
                             against ``clk``'s 348.5 ps
shift repair        09:01    31 hold buffers, shift hold -57.93 to +10.00 ps
global route        09:18    first route 0 edges over, 890,614 um, -38.32 ps;
                             ``repair_design`` 793 buffers in 383 nets;
                             ``repair_timing`` 11 buffers, 185 resized (148 Vt),
                             139 hold buffers; end +40.05 / +10.01 ps, 57%
detailed route      10:06    43 min, peak 31.6 GB; markers after each pass
                             26579 4624 3818 114 7 1 1 0
ECO (swaps)         10:10    routed extraction -4.72 ps setup, +3.03 ps hold;
                             21 swaps in one setup round, +5.21 ps
GDS, sign-off       10:14,   see below
                    10:40
=================== ======== ======================================================

The detailed route converged in 8 passes, where release-6's stalled on M6.
Its first pass left 382 shorts on M6 against release-6's 1,205.

Sign-off (``signoff run`` in ``make signoff``, 12 threads): **SIGNOFF FAIL,
27 passed, failed: slack**. Shift hold at SS read -2.46 ps, from ``scan_en`` to
the SE pin of ``u_regs.ahb_hrdata[30]``, 3 of 39,880 endpoints under 0; every
other timing figure passed:

================================= ========================================
Figure, release-7                 Sign-off
================================= ========================================
Setup func / bist SS, TT, FF      +5.2, +124.3, +187.2 ps
Hold func / bist SS, TT, FF       +2.2, +8.1, +4.4 ps
Shift setup / hold SS             +4,062.6 / -2.46 ps (TT +0.2, FF +3.5)
Clock-pin slew                    25.1 ps at TT (limit 60)
Slew, capacitance                 0.271 ns worst at SS (limit 0.32), 0 over
Static IR drop                    1.46% VDD, 1.69% VSS (limit 2.4%)
Power at TT, workload             104.8 mW; clock network 10.3 mW
Routing, DRC, LVS                 clean: 0 router markers, 0 judged deck
                                  markers, 0 opens or shorts
================================= ========================================

The own checks ran after it: 14 passed and 2 failed, the sign-off tool's run
and ``make check-clock-tree``. That check read ``clk`` at SS from 282.4 to
346.1 ps, a skew of 63.7 ps against the 60 ps limit (FF 34.5 ps, insertion
346.1 ps at SS). A dump of every sink's arrival, place and leaf driver
(``SINK_DUMP`` of ``scripts/check_clock_tree.tcl``, added after the run and
run again on release-7's database, which gave the first script's dump line
for line) showed one cause: the 20 registers under
``clkbuf_leaf_12_u_axi.g_slot[1].u_slot_gate.gated_clk`` arrive at 282.4 to
285.0 ps, and every other sink at 301.4 ps or later. That leaf buffer, at
x = 311.7 um, is fed over 69 um from its parent at x = 242.6 um with no delay
cell, where its siblings have one. With the same check and the buffer
swapped to R flavour, the skew read 51.0 ps, and with its parent swapped too
40.5 ps. Hold buffers took 2.40% of the standard-cell area (3,789).

``make gap-trace`` on release-7's build (one thread) compares each endpoint's
worst path at global route with the routed extraction before the ECO. Four
endpoints are at or under 0 routed; the worst, ``axi_wstrb[26]``, reads
+40.4 ps at global route and -4.7 ps routed, 45.1 ps apart, against 92.5 ps in
release-2:

========================= ==== ======= ====== ====== ======= ===== ===== =====
Mean loss (ps) by         n    launch  cells  wires  capture crpr  setup slack
register
========================= ==== ======= ====== ====== ======= ===== ===== =====
``u_lookup.way_valid_q``  3    -32.8   9.6    38.5   31.8    3.0   0.1   50.1
``axi_wstrb``             1    -31.2   -6.4   49.9   32.8    0.0   0.0   45.2
all, mean                 4    -32.4   5.6    41.4   32.1    2.2   0.1   48.9
========================= ==== ======= ====== ====== ======= ===== ===== =====

The clock arrives about 32 ps earlier routed than estimated at both ends of
these paths, which cancels. The wires take 41.4 ps, on 33 arcs; the worst is
``net16366``, a 128 um M6 run to the ``axi_wstrb`` output buffer, whose
capacitance is 25.6 fF in the estimate and 35.6 fF routed (runs/layer-rc-fit.rst).
Seven nets of the paths have 16 to 30 loads, the fanout bound's combs, with a
routed resistance 1.3 to 1.8 times the estimate.

By net (``nets.txt`` of the trace: capacitance in fF, resistance in ohm from
driver to the slowest load, and Elmore delay in ps, estimated and routed)::

  net           C est   C rt  R est   R rt ratio Elm est  Elm rt  slowest load
  net16366       25.6   35.6   1784   1713  0.96    23.3    52.8  output16368:A
  net13273       29.4   30.8   2106   2702  1.28    42.5    56.9  place13273:A
  net12555        9.4    8.0    935   1680  1.80    11.6    15.9  _075038_:A1
  net13267       11.5   12.7   1469   2191  1.49    18.9    25.5  _128526_:C
  net13266       11.1   11.4   1253   2063  1.65    16.1    23.8  _127761_:C
  net12568       18.2   15.8    989   1610  1.63    17.6    20.2  _075328_:A1
  net13268       13.1   13.3   1043   1537  1.47    12.7    17.5  place13268:A
  net12569       14.9   13.9   1402   1414  1.01    11.0    11.6  place12568:A
  net12552        6.9    6.4   1055   1415  1.34     8.3     9.9  _075202_:A1
  _066901_        6.2    6.8   1308   1707  1.31     5.6     6.8  _127122_:B
  _066903_        9.7   10.1   1100   1256  1.14     6.5     7.6  _129057_:A
  _066900_        4.1    4.4    695    800  1.15     1.8     1.6  _127121_:C
  _068461_        2.6    2.9    502    715  1.43     1.1     1.7  _128985_:A
  _021078_        0.3    0.1    110     70  0.64     0.1     0.0  u_lookup.way_valid_q[194]$_SDFFE_PN0P_:D
  _021866_        0.1    0.1     61     94  1.54     0.0     0.0  place12569:A
  all: 15 nets, median C ratio 1.03, median R ratio 1.34, Elmore 177 ps estimated, 252 ps routed
  Elmore of 10 ps or more, routed: 8 nets, median C ratio 1.02, median R ratio 1.48, Elmore 154 ps estimated, 224 ps routed

release-7's ECO and the change after it
---------------------------------------

Both misses come after routing, so 7301807 changes only the ECO stage
(``flow/scripts/eco.tcl``, with ``eco_swaps.tcl`` and ``eco_shift.tcl``). It
still swaps flavours only, so no wire moves:

- Clock skew first. Each round finds, for every buffer of the ``clk`` tree,
  the latest sink below it, and swaps one flavour slower each topmost buffer
  whose sinks are all more than 45 ps before the latest sink of the tree.
- Func hold, then func setup as before, with the scan ports' port and hold
  buffers kept out of the setup swaps (G3).
- Shift hold in a session of its own with sign-off's ``shift.sdc`` on the
  database so far, at both corners, to +3 ps. Its swaps are applied to the
  stage's database.

Run rel7-eco ran the ECO stage's first version of this (b6f992d with the
bracket fix dbbe719) in a copy of release-7's build up to ``route.odb``, on 6
threads: 1 skew swap (``clkbuf_leaf_12_...`` to R), 21 setup swaps and 3 shift
hold swaps. Its skew step read the arrivals of its second round before timing
the design again and so stopped after one swap; 7301807 times the design at
the start of each round.

rel7-eco then ran the final stage and ``make signoff`` without
``--record``: every timing figure passed (shift hold +2.0 ps at SS, setup
+5.2 ps), the clock-tree check read ``clk`` skew 51.0 ps at SS and 28.4 ps at
FF, and all 15 own checks passed. The tool's ``record`` check failed, since
runs/signoff.csv still held release 1.1's figures (cell area, wire length and
excepted endpoints outside their bands).

release-8: the release run
--------------------------

Release-8 is 7301807 from an empty build folder, ``make signoff THREADS=12
RECORD=--record`` on a fresh clone, from 11:00 to 13:23. Synthesis, placement,
the clock tree, global route and detailed route gave release-7's figures to
the printed digit (the same detailed-route markers after each pass, 26579
4624 3818 114 7 1 1 0), beside a CI dry run at 3 threads during global route
and the first passes; they ended at 11:03, 11:22, 11:35, 11:59 and 12:49.
The detailed route took 45 min with a peak of 31.4 GB. ``make gap-trace``
on release-8's build gives release-7's tables above to the digit.

The ECO stage, from the routed extraction's -4.72 ps of setup and +3.03 ps of
hold:

=========================== ===============================================
ECO step, release-8         Result
=========================== ===============================================
Clock skew                  1 swap, ``clkbuf_leaf_12_u_axi.g_slot[1]...`` to
                            R; ``clk`` 282.4 to 346.1 ps becomes 295.1 to
                            346.1 ps at SS (skew 63.7 to 51.0 ps); the next
                            round found no buffer whose sinks are all early
Func hold, then setup       0 hold swaps; 21 setup swaps in one round
Shift hold (own session)    -1.59 ps before, 3 swaps, +3.03 ps after
All                         25 swaps; +5.21 ps setup on the flow's timer
=========================== ===============================================

Sign-off, the sign-off tool's run in ``make signoff`` on 12 threads, ended at
13:23::

  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  16 passed, 0 failed

The second line is ``scripts/signoff.sh``'s count: the tool's run and the 15
own checks. Every figure of the tool's report equals run rel7-eco's, which ran
the same ECO stage on a copy of release-7's routed database (the bracket fix
aside, the same scripts; its ``record`` check failed only because it ran
without ``--record`` against release 1.1's runs/signoff.csv).

================================= ========================================
Figure, release-8                 Sign-off
================================= ========================================
Setup func / bist SS, TT, FF      +5.2, +124.2, +186.3 ps
Hold func SS, TT, FF              +2.0, +8.2, +4.7 ps (bist the same, FF +4.9)
Shift setup / hold SS             +4,062.5 / +2.0 ps (hold TT +4.2, FF +4.7)
Clock-pin slew                    25.1 ps at TT (limit 60)
Slew, capacitance                 0.271 ns worst at SS (limit 0.32), 0 over
Static IR drop                    1.46% VDD, 1.69% VSS (limit 2.4%)
Power at TT, workload             104.8 mW; clock network 10.3 mW
Routing, DRC, LVS                 clean: 0 router markers, 0 judged deck
                                  markers, 0 opens or shorts
``clk`` skew, insertion (own)     51.0 ps SS, 28.4 ps FF; 346.1 ps SS
SLVT, hold buffers (own)          4.8% of 82,347 cells; 2.40% (3,789)
Scan (own)                        16 chains of 794 and 795, 2 lockups,
                                  longest hop 29.32 um; all 16 shift
================================= ========================================

Shift setup at SS is the path from ``scan_en`` to an SE pin in both releases,
+4,062.5 ps here against +363.1 ps in release-2, so ``scan_en``'s buffer tree
reaches its 12,718 SE pins about 3.7 ns sooner. The likely cause is the
fanout bound of 32, under which placement's repair builds that tree by
cluster; it was not traced.

runs/signoff.csv was renewed by that run for ``punakha_iwb``; its
``punakha_iwb_strict`` rows, release-4's, have since left the file with
that configuration (runs/history.rst).

On the same build, after the run:

- ``signoff run signoff/punakha_iwb.toml --release -j 8 --out
  build/signoff-release``, 13:23 to 13:48, beside the two below. It compares
  the figures with the runs/signoff.csv that the first run had just
  written::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS punakha_iwb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

- ``make views check-views THREADS=3``: VIEWS PASS, 25 checks; the timing
  models' 2,782 arcs are within 0.55 ps of the flat block as signed off at
  every corner, and each mode's SDC on the views reads sign-off's setup and
  hold within 1 ps (runs/views.rst).
- ``make -k gate-tests THREADS=2``: BIST 1,838 cycles on the final netlist,
  the stuck bit of data macro 5 flagged (status 02000003), 16 of 16 chains
  traced as stitched and shifting, XPROP PASS (runs/gate-level.rst).
- ``make scan-table`` renewed ``doc/scan_chains.inc``.


.. image:: images/release-8-routed.png
   :width: 100%

release-8's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal. The placed block (``grt.odb``,
cells coloured by unit) is ``images/release-8-placed.png``.

.. image:: images/release-8-placed.png
   :width: 100%

Against release 1.1 and its aims
--------------------------------

================================= ============== ============== ===================
Figure                            release-2      release-8      Aim of release 1.3
================================= ============== ============== ===================
Global route end, setup SS        +37.8 ps       +40.05 ps      \-
Routed extraction before the ECO  -54.7 ps, 42   -4.7 ps, 4     -15 ps or better:
                                  endpoints      endpoints      met
                                  under 0        under 0
Gap at the worst endpoint         92.5 ps        45.1 ps        25 ps: not met
Post-route swaps                  198            25             40 at most: met
Sign-off setup SS, func and bist  +3.2 ps        +5.2 ps        +10 ps: not met
Hold, every mode and corner       +3.0 ps        +2.0 ps        above 0: met
``clk`` insertion SS              398.9 ps       346.1 ps       earlier than
                                                                378 ps: met
``clk`` skew SS / FF              52.0 / 48.2    51.0 / 28.4    45 ps (trial):
                                                                not met at SS
Delay cells on ``clk``            1,807          1,376          fewer: met
Clock network power, TT           10.8 mW        10.3 mW        \-
Power, TT                         106.2 mW       104.8 mW       \-
Static IR drop VDD / VSS          2.00 / 1.84%   1.46 / 1.69%   2.4%: met
Hold buffers                      2.75%          2.40%          8%: met
Detailed route                    50 min,        45 min,        one route: met
                                  8 passes       8 passes
================================= ============== ============== ===================

What failed first, and why
--------------------------

- Release-5: global route overflow across data macro 3 and lookup way 0,
  where M6 is the only east-west layer over the macro row and the global
  route kept 15% of it back.
- Release-6: detailed route stalled on M6 over the register files, where the
  macro grid's three-row stacks put M6 pads on 55% of the tracks, which the
  global route's capacity did not see.
- Release-7: sign-off shift hold at SS, which no session of the ECO stage
  timed with sign-off's shift constraints, and ``clk`` skew, which routing
  moved by about 20 ps at one leaf against the estimate on M5.

What is open
------------

- Aims not met, each with its best figure and what limits it: the gap
  between global route and the routed extraction is 45.1 ps at the worst
  endpoint against 25 ps, most of it the coupling of one M6 run in the
  corridor over the register files (runs/layer-rc-fit.rst); sign-off setup at
  SS is +5.2 ps against +10 ps, after the same gap; ``clk`` skew at SS is
  51.0 ps against the trunk trial's 45 ps, since the skew step can slow a
  buffer by one flavour only. The M4 to M7 layer range missed in three
  attempts (runs/layer-range.rst) and is off.
- The layer and via RC fit on release-7 is recorded and not adopted
  (runs/layer-rc-fit.rst).
- The opt-in repair chain (``ECO_CELLS=1``) routed its 16 nets too slowly to
  serve (eco-trial-4, runs/eco-stage.rst), so the ECO stage still swaps
  flavours only, and the flow cannot add or size cells after routing.
- The trunk's nets are not held to M6 and M7.
- The routed clock wire by layer was not measured for release 1.3.
