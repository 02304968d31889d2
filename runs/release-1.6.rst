Release 1.6: hold cells and far clock leaves
============================================

Release 1.6 is a new layout of release 1.5's sources, at the same clock,
outline, pins, macro places and limits, to bring the standard-cell area back
under its target of release 1.3's 11,495.6 um2, which release 1.5 (run
release-14) missed with 11,568.9 um2. The RTL, the bench and the sign-off
configuration are release 1.5's; two flow changes differ.

What changed
------------

**Hold cells.** Hold repair now uses the kit's hold buffer ``HB1xp67``
(0.0583 um2), freed for ``repair_timing -hold`` alone in the tree, shift and
global-route stages (``flow/scripts/hold_repair.tcl``), where it used
``BUFx2`` (0.0729 um2). Run release-15 on release-13's placement met the area
target with it, 11,306.0 um2, but failed sign-off's clock-pin slew limit
(runs/hold-cells.rst).

**Far clock leaves.** Release-15's miss was four pins of one leaf,
``clknet_3_6__leaf_u_axi.g_slot[2].g_lane[0].lane_clk``, at 62.4 ps at TT
against 60 ps. The tree builder had left that leaf's buffer at its branch
point, x = 81.0 um, beside its dummy load, with its five registers at x =
139.4 to 173.2 um. Their span, 36.5 um, is under the 50 um above which the
tree stage cuts a leaf, so nothing moved the buffer, and the 100.8 um leaf
wire carried the slew. The lane 0 leaves of all four ``u_axi`` slots had the
same shape. The tree stage (``flow/scripts/cts.tcl``) now moves a leaf buffer
whose farthest register is more than 40 um away (``clock_leaf_reach`` in
``flow/cts_settings.tcl``) to its registers' centre, so that the long wire is
on the net above, which feeds one buffer pin, and stands each of the
builder's dummy loads on a leaf net beside its leaf buffer. Only nets that
feed registers and dummy loads alone are moved, so no register-file gate or
split copy is carried along. ``scripts/leaf_reach.tcl`` reports the reach of
every leaf:

========================== ========= =========== =========== ===========
Database                   Leaves    Over 40 um  Over 60 um  Over 80 um
========================== ========= =========== =========== ===========
release-15 ``cts.odb``     1,322     55          14          4
release-15 ``final.odb``   1,322     55          14          4
release-16 ``cts.odb``     1,322     3           0           0
release-16 ``final.odb``   1,322     3           0           0
========================== ========= =========== =========== ===========

The tree stage of release-16 logged ``far leaves: 52 leaf buffers moved to
their registers, 62 dummy loads moved beside their leaf buffer``; the
farthest leaf left reaches 42.0 um.

Release run
-----------

Release-16 is ``make signoff THREADS=12 RECORD=--record`` on a fresh clone
of e6cf321, from 02:03, on a build folder that held release-15's stages, of
which only those up to the placement stood: the synthesis, floorplan, grid,
scan and placement stages read the same inputs at 39be53c and e6cf321, and
their stamps let them stand (they are release-13's, from a fresh clone of
8459a96 and an empty build folder). The tree stage and every stage after it
ran.

================ ======== ============================================== ===============================
Stage            Ended    release-16                                     release-15
================ ======== ============================================== ===============================
clock tree       02:17    52 leaf buffers moved; leaves 416.6 to 444.2   447.1 ps, 1,633 delay cells;
                          ps at SS, 1,619 delay cells; 6,952 hold        6,941; +3.1 / +5.9 ps; 14,965
                          buffers; +6.8 / +9.2 ps; 14,965 um2
shift repair     02:20    16 hold buffers                                69
global route     02:59    first route -30.5 / -32.2 ps; 1,128 buffers    -27.6 / -15.4 ps; 1,091 in
                          in 544 nets; hold over 625 endpoints, 645      524; 167, 168; +2.2 / +10.0
                          buffers; end -13.3 / +5.6 ps; 15,245 um2       ps; 15,203 um2
detailed route   05:20    markers after each pass 26852 5087 4140 208    27300 5175 4076 121 2 0;
                          40 0; 132 minutes, peak 32.3 GB                106 minutes, 32.2 GB
ECO, final, GDS  05:35    18 swaps, below                                4 swaps
================ ======== ============================================== ===============================

The global route's setup end, -13.3 ps, was one endpoint in the flow's SDC,
``scan_in[0]`` to ``u_tap.ir_shift_q[1]/SI``, through three ``HB1xp67`` and
the port buffer that the shift stage keeps from setup repair. In a session of
the func SDC on ``grt.odb`` it read -1.7 ps at SS, against +35.8 ps on
release-15's final database: the port's input delay stands at ``clk``'s mean
arrival, which the placement estimate put 28 ps later than release-15's
routed tree (428.3 against 400.2 ps). The routed block reads it at +8.6 ps
in the flow's SDC after the ECO, its worst setup path. Detailed routing was
started on it for that reason.

The routed ``clk`` tree reached its sinks at 390.7 to 460.5 ps at SS, 69.8
ps of skew, its latest sink 16.3 ps after the tree stage's estimate of
444.2 ps. The ECO stage's clock step brought it to 390.7 to 444.1 ps in
three rounds, and its clock slew step had nothing to do::

  clk tree round 0: 12614 sinks, 390.7 to 460.5 ps, skew 69.8 ps
  clk tree round 0: clkfeed_5_north_3 to BUFx16f_ASAP7_75t_SL, sinks 449.5 to 460.5 ps
  clk tree round 3: 12614 sinks, 390.7 to 444.1 ps, skew 53.4 ps
  ECO: 12 swaps on the clock tree, 5 for func hold and setup, 1 for shift hold
  ECO: 18 flavour swaps

Sign-off
--------

The sign-off ran from 05:35 to 06:03, the own checks beside it to 06:13::

  PASS  clocks  33 of 33 items passed
        slew/func/TT: 36.237 ps (at most 60), u_lookup.g_slot[2].g_lane[3].data_q[29]$_DFF_P_/CLK; 0 of 12741 pins over
  SIGNOFF PASS punakha_iwb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  PASS hold_buffers: 7782 buffers, 454.9 of 11347.7 um2 of standard cells, 4.01%
  16 passed, 0 failed

=============================== ====================================== ======================================
Figure                          release-16 (release 1.6)               release-14 (release 1.5)
=============================== ====================================== ======================================
Setup func / bist SS, TT, FF    +8.6, +172.8, +250.9 ps                +6.1, +180.4, +266.3 ps
Hold func SS, TT, FF            +12.6, +9.8, +2.4 ps (bist the same)   +20.8, +10.1, +3.5 ps
Shift setup / hold SS           +4,311.1 / +9.1 ps (hold TT +9.8, FF   +4,319.1 / +15.5 ps
                                +2.4)
Clock-pin slew at TT            36.2 ps (limit 60)                     59.6 ps
Slew                            0.316 ns at SS (limit 0.32), 0.237 TT  0.268 ns at SS
Static IR drop                  1.34% VDD, 1.35% VSS                   1.36%, 1.37%
Power at TT, workload           90.1 mW (register files 58.9, clock    91.1 mW
                                network 9.5)
Cells, standard-cell area       78,805; 11,347.7 um2                   80,327; 11,568.9 um2
Routing, DRC, LVS               clean: 0 router markers; drc and lvs   clean
                                pass
``clk`` skew, insertion (own)   53.4 ps SS, 53.2 ps FF; 444.1 ps SS,   53.5, 50.7 ps; 449.8, 282.4 ps
                                283.9 ps FF
``hclk``, ``tck`` (own)         skew 2.8 / 3.3 ps, insertion 428.3 /   3.4 / 3.5 ps; 429.1 / 432.6 ps
                                430.8 ps at SS
SLVT, hold buffers (own)        7.1% of 78,805 cells; 4.01% (7,782,    7.0%; 5.87% (9,308, 678.6 um2)
                                454.9 um2)
Scan (own)                      16 chains of 794 and 795, 2 lockups,   the same
                                longest hop 26.51 um; all 16 shift
``clk`` port skew SS / FF       30.7 / 33.8 ps (limit 58.8), mean      30.8 ps, mean 385.9 ps
                                arrival 378.8 / 229.3 ps
Mutants, coverage               30 of 30, 19 of 20; 97.1% lines, 96.0% the same
                                branches
Post-route swaps                18                                     30
=============================== ====================================== ======================================

The standard-cell area is 147.9 um2 under its target. Against release-15,
the trial on the same placement with the same hold cell, release-16 has 622
more cells and 41.7 um2 more: 7,782 hold buffers against 7,178, most of the
difference from global route's hold repair (645 buffers against 168), which
started from 625 endpoints under the margin after the first route against
167. Why the first route's hold came out worse was not traced; the moved
leaves change the clock arrival of 52 leaves and the wires of their nets.

The worst data slew, 0.316 ns at SS on
``u_ingress.g_lane[3].beat_data_lane_q[51]/D``, is 4 ps inside the limit;
release-14's was 0.268 ns. It was not traced.

.. image:: images/release-16-placed.png
   :width: 100%

release-16's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

.. image:: images/release-16-routed.png
   :width: 100%

release-16's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal.

After sign-off
--------------

On the same build, from 05:36 (the gate-level tests) and 06:05 (the rest),
side by side:

- ``make -k gate-tests THREADS=2``, from 05:36: ``GATE PASS bist``, ``GATE
  PASS bist_fault,stuck_inst=u_data5,stuck_bit=17,stuck_value=1``, ``TRACE
  PASS: 16 chains as stitched``, ``SCAN SHIFT PASS: 16 of 16 chains``,
  ``XPROP PASS: 7 control outputs never unknown, 12 data outputs known when
  qualified``. The restart bench on the final netlist
  (built in 1,010 s) ran P1 held reset, reset then access, and P2 BIST
  twice with and without stuck bits: ``6 passed, 0 failed``, at 07:00.
- ``make views check-views THREADS=3``, from 06:05: ``VIEWS PASS: 25
  checks``. The func, shift and bist SDCs read the sign-off run's setup and
  hold at SS within 1 ps (func +8.630 / +11.867 ps), and the late and early
  models' 2,782 arcs lie within 0.70 ps of the flat block at SS and 0.67 ps
  at TT and FF. ``make check-views-bad``: ``CAUGHT: 5 of 5 planted faults,
  each by its own check``.
- ``make power-idle THREADS=1``, from 05:46: 4.217 mW at TT (register files
  1.805, clock network 2.040, sequential 0.275, combinational 0.097), 5.0% of
  release 1.3's 83.8 mW; release-14 read 4.244 mW.
- ``make power-workload THREADS=2``: 90.41 mW at TT (register files 58.88,
  clock network 9.52), against the sign-off tool's 90.07 mW.
- ``signoff run signoff/punakha_iwb.toml --release -j 5 --out
  build/signoff-release``, from 06:05: to 07:01, comparing the figures with the
  runs/signoff.csv that the first run had just written::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS punakha_iwb: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

What is open
------------

- The routed ``clk`` tree came out 16.3 ps later at its latest sink than the
  tree stage's estimate, and the ECO's clock step left 5.9 ps of the
  insertion limit. The spread was not traced wire by wire.
- The data slew margin above, 4 ps at SS.
- Release-16's global route needed 645 hold buffers against release-15's 168
  on the same placement; not traced.
