Release 1.3 release runs
========================

Release 1.3 is not signed off. Two release runs were started, each ``make
signoff THREADS=12 RECORD=--record`` on a fresh clone with an empty build
folder, and neither reached sign-off:

=========== ======== =================== ==========================================
Run         Commit   Started (UTC)       Ended at
=========== ======== =================== ==========================================
release-5   e7e9cd6  2026-12-25 03:07    global route, 102 gcell edges over
                                         (``GRT-0116``)
release-6   99e4261  2026-12-25 04:12    detailed route, 8 to 48 markers, most on
                                         M6, from pass 9 on (see below)
=========== ======== =================== ==========================================

Both commits carry the sources and flow of run spin-1 (runs/spin.rst), with
the fix of its detailed route: the clock trunk's rule doubles the spacing
only (e7e9cd6). 99e4261 adds the global-route change below.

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
time equals elapsed time), since few workers have anything to do.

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

What is open
------------

- Release 1.3 is not signed off. Neither release run reached sign-off, so
  none of the release's done-when items is met: SIGNOFF PASS from an empty
  build, ``signoff run --release``, the routed correlation (25 ps aim), the
  layer and via fit on a routed spin, routed skew, clock power after
  routing, swap count and margins.
- 99e4261's M6 setting (no reserve) is replaced on main by the macro grid's
  one-row stacks with M6 at 0.15, which converged at global route
  (macro-pads-1) but has not been through a detailed route.
- The markers of release-6's route after each pass, up to pass 49::

    ... 12 12 12 12 11 11 11 11 8 8 8 8 15 15 48

  The route was still running when this record was written. The stages
  after it (ECO, GDS, sign-off) run on in its build folder if it ends, and
  its routed database would serve the correlation trace and the fit.
- grt-14 was stopped unconverged.
- The opt-in post-route repair (``ECO_CELLS=1``) has still not been through
  a route session.
