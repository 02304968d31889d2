Power grid after the first sign-off run
=======================================

Run signoff-1 failed ir at 4.13% on VDD and 4.33% on VSS against the
specification's 2.4%, and drc on 1,905 V8.S.1-2 and 1,276 V8.W.1 markers in the
grid. The grid was reworked in ``flow/scripts/grid.tcl`` and the grid settings
of ``flow/settings.tcl``, and the register files lost the 2 mW that the
configuration had added to each of them.

Power
-----

The register files' Liberty already gives about 4.75 mW each in the workload,
so the configuration adds nothing to them (no ``macro_mw`` entry; the tool
refuses an entry of 0, which stopped the power and ir checks of run
signoff-2). From signoff-1's ``power/instances.tsv`` that
takes the total at TT from 132.2 mW to 104.2 mW, with 66.5 mW in the 14 macros.
The specification's power section says so.

How the drop was analysed
-------------------------

``flow/scripts/grid_drop.tcl`` reads signoff-1's final database, removes its
grid, builds the grid of ``grid.tcl`` again on it, and runs
``analyze_power_grid`` with the instance power of signoff-1's power report and
the sign-off configuration's bump sources. Sheet and cut resistances are those
that the sign-off drop analysis uses, M8 and M9 at 0.401 ohm a square and V8 at
6.3 ohm a cut. So the placement, the hold buffers and the fill are those of the
routed block, and no placement had to be rerun for each try. On signoff-1's own
grid and power it read exactly the sign-off figure, 4.13% on VDD. Rebuilding
that grid on the database gave the same drop as the grid as read (3.80% in
both, in a first run that had missed the 13.8 mW of cells with brackets in
their names).

A run with the grid rebuilt and both rails took about 12 minutes on one thread.

Where the drop was taken
------------------------

Runs on signoff-1's grid, at 132.2 mW, VDD, with some layers' resistance cut to
a hundredth:

=============================== =========
Layers at a hundredth           Drop
=============================== =========
none                            4.13%
M8 and M9                       2.42%
M8, M9 and V1 to V8             0.64%
M8, M9, M1 and M2               0.77%
M8, M9 and M4 to M7             2.42%
=============================== =========

The mesh took about 1.7 points. Cutting either the cuts or the rails took the
rest below 0.8%, so it lay in the run along the rails to stacks 10 um apart on
each rail, and in the stacks' cuts. M4 to M7, where the macros' grid lies,
took nothing. The worst VDD point was a clock buffer at (200.61, 25.65) between
the macro row and the southern bumps, and the worst VSS point was at the east
end, where the last VSS bump column is at x = 288.08 um.

The new grid
------------

============================== ==================== =======================
Item                           signoff-1            Now
============================== ==================== =======================
M9 straps, each rail           1.6 um, every 10 um  1.6 um, every 5.556 um
M2 to M9 stacks                every 10 um a rail,  every 5.556 um a rail,
                               cuts 78 nm apart     cuts 114 nm apart
M8 straps                      0.36 um; a VDD and   0.36 um; a VDD and two
                               a VSS strap every    VSS straps every 2.16 um
                               3.24 um
============================== ==================== =======================

Nine straps of each rail in 50 um keep one under each bump. M8 still lies only
over rails of its own net, narrower than a row, so that stacks of the other net
pass beside it. VSS gets two straps to each VDD strap, because east of its last
bump its current runs 45 um along M8. The stacks' cut pitch is now 114 nm,
since they include V8 (57 nm of space between 40 nm cuts), and their two V8 cuts
then fall on two of the mesh's own where a stack meets an M8 strap. Before,
cuts 78 nm apart overlapped the mesh's in part, which is what V8.W.1 flagged.

Drop at 104.2 mW, from ``grid_drop.tcl``:

=================================== ======= =======
Grid                                VDD     VSS
=================================== ======= =======
signoff-1                           3.75%   \-
M9 every 5.556 um, M8 every 1.62 um 1.26%   1.84%
M9 every 5.556 um, M8 0.1 um        1.22%   \-
between every pair of rails
now                                 1.41%   1.53%
=================================== ======= =======

The last row was run again from the committed files, with the same figures.
Its worst VDD point is 9.9 mV at a clock buffer at (238.46, 54.27), and its
worst VSS point 10.7 mV at (316.60, 59.94), still east of the last VSS bump.

The second row was committed first. Its VSS figure left too little margin,
and the narrow M8 straps of the third row were not run through the deck.

Grid check and deck
-------------------

``check_power_grid`` passes on both rails in the pdn stage (``make pdn``).
``make grid-deck`` runs the kit's KLayout deck on a GDS of the grid alone in a
window of 25 by 30 um over the macro u_store.u_data2, the VDD bump at
x = 63.08 um and the rails below it, and fails on any marker on the spacing or
width of V5 to V9 or the widest M8 and M9. ``make grid-deck-bad`` builds the
grid with the old 78 nm stack pitch (``tests/cases/grid_stack_pitch_bad.tcl``)
and must fail on V8.S.1-2.

Judged markers in the window:

============= ============== ======== ===========================
Rule          signoff-1 grid Now      planted case (all cuts at
                                      78 nm, the mesh's too)
============= ============== ======== ===========================
V8.S.1-2      236            0        67,408
V8.W.1        160            0        3,256
other V5-V9   0              0        0
============= ============== ======== ===========================

The signoff-1 grid was rebuilt on its final database for this, and the other
two on the floorplan. Among the cuts themselves, the signoff-1 window had 80
pairs of V8 cuts that overlapped in part and 316 pairs closer than 57 nm, and
the new one has none. Every V8 cut in both is 40 by 40 nm.

The window's other markers lie in rules that stock blocks break too
(M8.S.6, M8.S.8, M8.W.2, M9.S.7 and the V*.M*.AUX.2 rules), or at its edge
(V1.M1.EN.1, where the rails are cut). M4.W.3 marks the 0.096 um pads of the
macro grid's V4 cuts on the register files' M4 supply pins, with the old grid
and the new alike, since the pins have no layout to merge with. signoff-1 did
not report it.

What is not checked
-------------------

The sign-off ir and drc checks have not run on the new grid. The drop above is
on signoff-1's placement, with the new grid built over its routed wires, so a
new placement and routing will move it somewhat. The deck ran on one window,
not on the die.

The stacks now take M3 to M7 every 2.8 um in place of every 5 um, about 1.8
times the cuts (836 V3 cuts in the window, against 472). The placement stage on
the new grid (``make place THREADS=2``, still running at the time of writing,
on the grid of the second row above, whose stacks are the same) read more
routing overflow in the placer's estimate than signoff-1's placement did at the
same steps:

======================= ============== ===========
GPL-0041 overflow       signoff-1 grid New grid
======================= ============== ===========
first estimate          116.8          151.3
fifth estimate          89.6           107.2
eleventh estimate       72.1           97.2
last (thirteenth)       71.8           \-
======================= ============== ===========

Lighter stacks do not serve. With the M9 straps and their stacks every
7.143 um per rail (seven in 50 um) and M8 as now, VSS dropped 2.38%.

Global routing has not been run on the new grid.
