Hold cells: the standard-cell area after release 1.5
====================================================

Release 1.5 (run release-14) signed off with 11,568.9 um2 of standard cells,
above the target of release 1.3's 11,495.6 um2. This record traces where the
area went, changes the cell that hold repair uses, and gives run release-15,
which meets the area target but fails sign-off's clock-pin slew limit on four
pins. The tree stage's far-leaf move mends that leaf in run release-16, the
layout of release 1.6 (release-1.6.rst).

Where the area went
-------------------

Release-13's global route placed 1,779 hold buffers where release-12's placed
182. A walk from each of them to the registers it feeds and back to its
driver (an odb script on release-13's ``cts_shift.odb`` and ``grt.odb``)
gives::

  new hold buffers 1779, 1149 endpoints
  by source: 1037 pcie_wr_data ports, 195 u_lookup lanes, 115 pcie_wr_be ports,
             40 u_axi lanes, 31 ingress residue registers, 13 pcie_wr_addr ports
  by sink:   158 u_lookup lanes, 75 + 48 u_ingress beat_data_lane_q (D, SI),
             47 residue_data_lane_q (SI), 37 + 11 beat_enables_lane_q (D, SI)

So two thirds of them hold the PCIe input ports to the ingress beat lanes.
The ports' minimum input delay is 0 ps at the register nearest ``clk``'s mean
arrival, and the lanes are clocked later than that register. One such path,
``pcie_wr_data[192]`` to ``u_ingress.g_lane[3].beat_data_lane_q[0]``, at FF in
a session that repeated the global-route stage on release-13's shift-stage
database with 8 threads:

=================== ============ ============ ============= ======== ========================
Parasitics          Port drive   Wire buffer  Capture clock Slack    Hold endpoints under 10 ps
                    (ps)         (ps)         (ps)          (ps)     (from ports)
=================== ============ ============ ============= ======== ========================
placement estimate  48.9         25.1         260.0         +20.6    8 (6)
first global route  32.6         20.3         269.2         -9.9     486 (278)
=================== ============ ============ ============= ======== ========================

The routed port nets are faster than the estimate, and the lane's clock
later. Release-13's own hold repair then started at -43.6 ps on this endpoint
(892 endpoints, -9,112 ps in all), so the path lost another 34 ps between the
first route and the hold repair, in ``repair_design`` or the setup repair.
That step was not traced.

A trial that ran the ECO stage's clock swaps (``clock_tree_swaps``, aim 55 ps
of skew and 445 ps of insertion) after the first route did not help: the tree
read 418.3 to 477.5 ps at SS, the swaps sped its topmost buffers to bring the
latest in, and after 8 rounds and 163 swaps it read 362.8 to 430.8 ps, with
877 hold endpoints under 10 ps (219 under 0) against 486 (38). It was not
adopted.

The hold cell
-------------

Hold repair picks one cell for all its buffers. The flow's dont-use list bars
every fractional-drive cell (``*xp*``), and with it the kit's hold buffers
HB1xp67 to HB4xp67, so repair used ``BUFx2_ASAP7_75t_R`` (0.0729 um2).
``flow/scripts/hold_repair.tcl`` now frees a hold cell for ``repair_timing
-hold`` alone, in the tree, shift and global-route stages, and bars it again
afterwards. Trials on release-13's databases, 4 threads:

================================= ========================== ==========================
Cells freed                       Shift-stage database,       Tree stage, release-13's
                                  repair to 12 ps             placement
================================= ========================== ==========================
none (BUFx2)                      692 buffers, 50.4 um2      7,370 BUFx2, 537.3 um2
HB1xp67 to HB4xp67                692 HB4xp67, 70.6 um2      5,243 HB4xp67, 535.1 um2
HB1xp67, HB2xp67                  692 HB2xp67, 50.4 um2      not run
HB1xp67                           693 HB1xp67, 40.4 um2      6,941 HB1xp67 (release-15)
================================= ========================== ==========================

Most endpoints need one buffer, so the slower cells overshoot. HB1xp67 has
about BUFx2's delay at FF for 0.0583 um2 (6d9b3ce freed all four, 39be53c
HB1xp67 alone).

Run release-15
--------------

Release-15 is ``make signoff THREADS=12 RECORD=--record`` on a fresh clone of
39be53c, from 21:43, on a build folder that held release-13's synthesis,
floorplan, grid, scan and placement (those stages read the same inputs at
8459a96, 089d469 and 39be53c, and their stamps let them stand). The tree,
shift, global-route, route, ECO, final and GDS stages and the sign-off ran.

================ ======== ============================================== ===============================
Stage            Ended    release-15                                     release-13
================ ======== ============================================== ===============================
clock tree       21:58    6,941 hold buffers; +3.1 / +5.9 ps; 14,965 um2 7,370; +8.6 / +4.4 ps; 15,098
shift repair     22:01    69 hold buffers                                159
global route     22:29    first route -27.6 / -15.4 ps; 1,091 buffers    -29.0 / -11.6 ps; 1,099
                          in 524 nets; setup repair of 634 endpoints;    in 526; 642; hold from -43.6
                          hold from -15.4 ps over 167 endpoints, 168     ps over 892, 1,779 buffers;
                          buffers; end +2.2 / +10.0 ps; 15,203 um2       +0.2 / -5.3 ps; 15,466
detailed route   00:22    markers after each pass 27300 5175 4076 121 2  27942 5877 4786 185 6 1 1 0;
                          0; 106 minutes, peak 32.2 GB                   101 minutes
ECO, final, GDS  00:37    4 swaps                                        29 swaps
sign-off         01:17    SIGNOFF FAIL: clocks; 27 passed                FAIL: macros, clocks
================ ======== ============================================== ===============================

The routed ``clk`` tree reached its sinks at 389.0 to 428.0 ps at SS, 38.9 ps
of skew, so the ECO's clock step had nothing to do for skew or insertion. Its
clock slew step swapped two leaf buffers::

  clock slew: clkbuf_3_6__f_u_axi.g_slot\[2\].g_lane\[0\].lane_clk to BUFx16f_ASAP7_75t_SL, 67.3 ps at a sink
  clock slew: clkbuf_3_6__f_u_axi.g_slot\[3\].g_lane\[0\].lane_clk to BUFx16f_ASAP7_75t_SL, 61.8 ps at a sink
  ECO: 2 swaps on the clock tree, 1 for func hold and setup, 1 for shift hold

Sign-off::

  FAIL  clocks  30 of 33 items passed
        fail slew/func/TT: 62.372 ps (at most 60), u_axi.g_slot[2].g_lane[0].strb_q[1]$_DFF_P_/CLK; 4 of 12741 pins over
        (the same in shift and bist)
  SIGNOFF FAIL punakha_iwb (not signed off): 27 passed; failed: clocks
  15 passed, 1 failed: signoff-tool

=============================== ====================================== ======================================
Figure                          release-15                             release-14 (release 1.5)
=============================== ====================================== ======================================
Setup func / bist SS, TT, FF    +7.5, +173.7, +245.3 ps                +6.1, +180.4, +266.3 ps
Hold func SS, TT, FF            +17.0, +12.4, +3.1 ps                  +20.8, +10.1, +3.5 ps
Shift setup / hold SS           +4,303.4 / +9.1 ps (hold FF +3.1)      +4,319.1 / +15.5 ps
Clock-pin slew at TT            **62.4 ps (limit 60), 4 pins**         59.6 ps
``clk`` skew, insertion (own)   38.9 ps, 428.0 ps at SS                53.5 ps, 449.8 ps
Static IR drop                  1.35% (sign-off's figure)              1.36% VDD, 1.37% VSS
Power at TT, workload           89.9 mW                                91.1 mW
Cells, standard-cell area       78,183; 11,306.0 um2                   80,327; 11,568.9 um2
Hold buffers (own)              3.71% (7,178, 419.2 um2): 7,137        5.87% (9,308, 678.6 um2)
                                HB1xp67, 41 BUFx2 (which step made
                                them BUFx2 was not traced)
``clk`` port skew at SS         21.0 ps, mean arrival 377.7 ps         30.8 ps, 385.9 ps
Post-route swaps                4                                      30
=============================== ====================================== ======================================

All 15 of the project's own checks passed, among them ``check-hold-buffers``
(``PASS hold_buffers: 7178 buffers, 419.2 of 11306.0 um2 of standard cells,
3.71%``) and ``check-clock-tree``. The standard-cell area is 189.6 um2 under
its target.

The leaf over the slew limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On release-15's final database with sign-off's SS extraction (an sta
session), the leaf net ``clknet_3_6__leaf_u_axi.g_slot[2].g_lane[0].lane_clk``
is 100.8 um long, mostly on M5 and M6. Its driver, already
``BUFx16f_ASAP7_75t_SL``, stands at x = 81.0 um beside the tree's dummy load
``clkload172``, and four of its five registers (``strb_q[1]``, ``[5]``,
``[6]``, ``[7]``) at x = 169.5 to 173.2 um. The driver's output slew is
22.8 ps and the far pins' 65.4 to 65.6 ps at SS; the register pins add 0.5 fF
each against 24.7 fF on the net, so no flavour swap of the sinks or of the
driver's parent can bring the wire's slew down. Release-13 had the same
shape on the leaf of slot 3, lane 0 (60.7 ps at TT), which one flavour swap
mended. No stage before the ECO judges a leaf's slew, and the ECO can only
swap flavours.

Over release-15's ``final.odb`` (an odb script: for each clock net with
register sinks, the farthest sink from its driver, Manhattan, by pin
centres), 55 of 1,506 such nets reach a sink more than 40 um away, 14 more
than 60 um and 4 more than 80 um. The four are the lane 0 leaves of
``u_axi`` slots 0 to 3 (93.2 to 95.6 um, 5 to 7 sinks), so the shape is the
tree's, not one route's::

  95.6 clknet_3_6__leaf_u_axi.g_slot\[3\].g_lane\[0\].lane_clk BUFx16f_ASAP7_75t_SL 7
  94.1 clknet_3_5__leaf_u_axi.g_slot\[1\].g_lane\[0\].lane_clk BUFx16f_ASAP7_75t_L 7
  93.2 clknet_3_5__leaf_u_axi.g_slot\[0\].g_lane\[0\].lane_clk BUFx16f_ASAP7_75t_L 7
  91.6 clknet_3_6__leaf_u_axi.g_slot\[2\].g_lane\[0\].lane_clk BUFx16f_ASAP7_75t_SL 5

The mend needs either a tree stage that keeps a leaf's driver near its
sinks, or an ECO that buffers the far sinks of such a leaf and routes its
nets again. Neither was made here: either needs a new layout or a routed ECO
with a sign-off after it, which did not fit before these records had to land.

.. image:: images/release-15-placed.png
   :width: 100%

release-15's ``grt.odb``, cells coloured by unit as in first-placement.rst,
drawn by ``scripts/placement_dump.tcl`` and ``scripts/layout_picture.py``.

.. image:: images/release-15-routed.png
   :width: 100%

release-15's ``final.gds``, drawn by ``scripts/gds_picture.py``: M2 blue, M3
red, M4 green, M5 orange, M6 purple, M7 teal.

Not run
-------

- ``make gate-tests``, ``make views check-views`` and ``signoff run
  --release`` were not run on release-15, since it did not sign off.
  Sign-off's gatesim ran all twelve bench runs on its final netlist (24 of
  24).
- ``make power-idle`` on release-15's build had not ended when these records
  landed, so its idle power is not measured.
- The odb walk of the 1,779 buffers counts each buffer once by its nearest
  driver and its sinks; it does not weigh them by delay.
