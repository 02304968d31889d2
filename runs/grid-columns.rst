Stack columns that leave M6 tracks whole
========================================

The grid stacks M2 to M9 under each M9 strap at every rail of the strap's
net, so a column of stacks stands every 2.778 um in x, with a stack every
0.54 um in y. In release 1.1 each stack had a single V5 cut in an M6 pad of
0.168 by 0.054 um centred on the rail. The pad is wider across the track than
an M6 wire (0.054 against 0.032 um), so the M6 spacing table asks for
0.072 um between it and a signal, and each pad kept three or four M6 tracks
from crossing the column. Long M6 runs then left M6
at the columns, as net8121 does in runs/routing-gap.rst. The grid now puts
each pad on one M6 track, 0.032 um tall, around two V5 cuts, and no stack,
strap or cut pitch has changed.

Why the stacks had one V5 cut
-----------------------------

The stacks ask pdngen for two cuts (``-max_columns 2``). For V5 the kit has
two generate rules. M6_M5widePWR1p152 is for wires 0.288 um wide, and the
default rule M6_M5 carries ``WIDTH 0.024 TO 0.024`` on M5 and ``WIDTH 0.032
TO 0.032`` on M6, with a cut spacing that its own comment says is there to
avoid two cuts on routing vias. pdngen takes M6_M5 and sizes the via to those
widths, so it gets one cut (``via5_6_24_32_1_1_114_114``), with 11 nm of
metal on every side of it. We checked this on release 1.1's floorplan with a
trial rule read from a LEF of our own. Without the two WIDTH lines it gave two
cuts a stack (20,202 for 10,101 stacks), and with them one (10,101). pdngen
does not take the kit's fixed VIA56 for the stack either (``PDN-Via`` debug:
"Tech via rule deemed not valid: VIA56"), and the trial rule still gave an M6
pad 0.054 um tall.

The change
----------

``flow/scripts/grid.tcl`` now asks pdngen to put the stacks' M6 on the track
grid (``add_pdn_connect ... -ongrid {M6}``). Each pad then sits on the M6
track nearest its rail, up to 32 nm off the rail, and M5 and M7 reach from the
rail to it. After pdngen the script replaces the single-cut V5 with a via of
the same rule and cut size, two cuts 114 nm apart (the stack's own pitch),
11 nm of M6 along the track and none across it, as in the kit's VIA56. pdngen's
M6 fill around the old cut is removed, since the M6 of the new V5 and of the V6
then make one 0.168 by 0.032 um pad. The settings are unchanged.

We did not take tracks out of the M6 grid. The stacks of one net are 0.54 um
apart, which is 8.44 M6 tracks, so the track under a pad changes from stack to
stack with a period of 16 stacks. Reserving every track that carries a pad
somewhere would take 2 of every 8.4 M6 tracks from the whole block. A pad on
a track already keeps signals off that one track at that one column, and 968
tracks now cross every column clear.

Results
-------

Run grid-cols-1 is the pdn stage of the new ``grid.tcl`` on release-2's
floorplan.odb (``BUILD=... openroad -threads 2 flow/scripts/pdn.tcl``),
measured with ``flow/scripts/grid_tracks.tcl``. That script counts an M6
track as blocked at a column when a minimum-width wire on the track would come
closer than the M6 spacing table allows (0.032 um, or 0.072 um from a shape
wider than 0.032 um) to a supply shape on M6 under the column's strap. The
release-2 column is release-2's own pdn.odb. Run grid-cols-2 is
``flow/scripts/grid_drop.tcl`` on release-2's final.odb with release-2's
sign-off instance power (106.24 mW), once with ``grid.tcl`` of commit c80eb29
and once with the new one, one thread each, about 12 minutes.

======================================================== =============== ==============
Figure                                                   release-2       grid-cols-1
======================================================== =============== ==============
V5 cuts a stack                                          1               2
M6 tracks blocked at a column over cells (of 1,270)      516.4           144.3
M6 tracks blocked a stack                                3.58            1.00
M6 tracks that cross every column over cells clear       189             968
M6 tracks blocked at a column over the register files    536.8           321.5
Drop on VDD (grid-cols-2)                                2.00%           1.95%
Drop on VSS (grid-cols-2)                                1.85%           1.82%
Judged deck markers in the grid-deck window              0               0
======================================================== =============== ==============

The 70 columns over cells hold 10,101 stacks. The columns over the register
files also cross the macros' own stacks, whose M6 pads are 0.202 by 0.288 um,
and those are unchanged. From ``grid_tracks.tcl``::

  release-2    columns over cells 70 of 120, stacks 10101, V5 cuts 10101 (1.00 a stack)
               M6 tracks in the core 1270, blocked 516.4 a column (3.58 a stack), clear of every column 189
  grid-cols-1  columns over cells 70 of 120, stacks 10101, V5 cuts 20202 (2.00 a stack)
               M6 tracks in the core 1270, blocked 144.3 a column (1.00 a stack), clear of every column 968

The drop with the grid of c80eb29 is within 0.01 point of release-2's sign-off
figures (2.00% and 1.84%), and the second V5 cut takes a little off it. The
worst points stay where they were. On VDD it is ``clkbuf_5_26_0_clk_regs`` at
(214.70, 52.11) with 13.7 mV against 14.0 mV, and on VSS
``clkbuf_macro_1214915`` at (319.09, 57.78) with 12.7 mV against 13.0 mV.
Both rails stay under the specification's 2.4%.

The kit's deck was run as ``make grid-deck`` runs it (window 55 5 80 35) on
both databases. Every rule gave the same count but one. V5.M6.AUX.2 went from
994 to 1,412 markers, which is exactly the number of V5 cuts in the window in
each case. That rule marks every V5 cut, and a lone VIA56 of the kit gets
one marker too. The planted stack pitch (``make grid-deck-bad`` steps, run on
the new script) still fails on V8.S.1-2 (67,408 markers) and V8.W.1 (3,256).
``check_power_grid`` passes on both nets.

The routed view
---------------

Run grid-cols-3 is ``scripts/grid_route_demo.tcl``, a scratch block 60 by
13 um with the block's core origin, rows, tracks and grid. It holds 16
buffer pairs on 16 adjacent rows, each pair 50 um apart, so that every net
crosses 18 columns, 15 of them in the span counted below. The global route
gets no capacity on M2 to M5, which puts every run on M6, and the detailed
router chooses its tracks. It ran once with
``grid.tcl`` of c80eb29 and once with the new one, and both routed with 0
violations. ``scripts/m6_runs.py`` counts the wire between x = 8 and 50 um:

=============================== ============== ==============
Figure (16 nets, 42 um each)    c80eb29 grid   new grid
=============================== ============== ==============
Nets that leave M6              8              0
Wire off M6                     23.0 um        0
V4 cuts                         120            0
V5 cuts                         122            0
=============================== ============== ==============

With the old grid each of the eight nets dipped to M4 seven or eight times,
at every column of the rail it ran beside (n1 at the VDD columns from
x = 13.08 to 46.42 um), through two V5 and two V4 cuts each time. That is
about 47 ohm a dip at the drop analysis's 11.8 ohm a cut.

.. image:: images/grid-column.png
   :width: 60%

The picture is one VDD column of grid-cols-3 (x 23.79 to 24.59 um, y 4.3 to
6.5 um), the c80eb29 grid on the left and the new grid on the right
(``scripts/column_picture.py``). M6 is purple, M4 green, M5 an orange outline,
V5 black and the M6 tracks grey. On the left the 0.054 um pads sit on the
rails with one cut, and two runs step down to M4 at the column. On the right
each pad lies on a track with two cuts, and the runs pass on the tracks beside
it.

What was not checked
--------------------

- No placement, global route or detailed route of the block has run on the new
  grid, so the gain on the block's own long nets (net8121 and the like) is
  not measured. The drop is on release-2's routed placement.
- The sign-off ir and drc checks have not run on the new grid. The deck ran on
  one window, and the GDS of the whole block was not streamed. KLayout's DEF
  reader was seen to rebuild the new via from its DEF parameters (``+ VIARULE
  M6_M5 ... + ENCLOSURE 0 11 11 0 + ROWCOL 1 2``) on the scratch block only.
- The new V5 has no M6 beyond the cuts across the track, as the kit's VIA56
  has. pdngen gives its own V5 11 nm of M6 on every side, which may come from
  the technology LEF's V5 enclosure rule (EOL 0.024 um, 0.011 um). The kit's
  deck has no such check, and the detailed router raised nothing in
  grid-cols-3.
- The old single-cut via stays defined in the database, unused.
- The script looks for pdngen's single-cut M6_M5 via by its rule and cut count
  and stops if it finds none, so a pdngen that builds the stacks otherwise
  will stop the pdn stage.
- The specification's grid table still says that V5 has one cut.
