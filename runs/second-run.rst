Second run: the closure fixes up to global routing
==================================================

This run took the RTL after the scheduler and TAP changes, and every flow fix
of the closure work, from an empty build folder (``make place`` then
``make gds`` at 8 threads, build folder ``/var/cache/punakha-run2``). It reached
global routing, which ended in overflow. A second global route with less
capacity kept back on M4 to M7 converged, and the run went on from there. No
detailed route, extraction or sign-off run of this RTL exists yet, so no
sign-off figure below is new. Commits: the flow at 2c9bc41 (the global-route
adjustment); the earlier stages ran from ddd4768.

.. image:: images/clock-tree-run2.png

Placement after the clock tree stage's shift repair, coloured by unit:
``u_store`` green, ``u_lookup`` red, ``u_ingress`` blue, ``u_axi`` purple,
``u_sched`` orange, ``u_mbist`` pink, ``u_regs`` brown, ``u_tap`` cyan, macros
grey.

Stages
------

Synthesis gave 73,854 cells and 13,153.3 um2 with the macros (signoff-1:
70,849 cells, 12,952.8 um2). The outline is the frozen one.

============================= =================== ============================
Figure                        signoff-1           this run
============================= =================== ============================
Placement WNS / TNS (SS)      -30.9 / -1,021.6 ps -20.9 / -224.4 ps
Placer routing overflow       71.8                184.7
Scan hops across clock leaves 7,262               2,386 after the re-order
Leaf arrival spread, SS       \-                  368.7 to 395.7 ps
hclk / tck mean arrival, SS   75 to 80 ps         393.8 / 374.7 ps (clk 386.5)
Clock tree hold buffers       9,845               4,203
Tree stage WNS / hold         +10.1 / +7.8 ps     +10.3 / +7.5 ps
Shift hold before repair      -190 ps (sign-off)  -53.2 ps
Shift hold after cts_shift    \-                  +9.4 ps (97 buffers)
Global route overflow         0                   746, then 0 at 0.15 on M4-M7
Global route demand           34.2%               40.5%, then 35.3%
============================= =================== ============================

The project's own checks on the database after the shift repair, with
placement parasitics (``scripts/check_clock_tree.tcl``, one corner a session,
and ``scripts/check_scan.tcl``)::

  PASS clk_skew: SS 31.0 ps, limit 60
  PASS clk_insertion: SS 400.5 ps, limit 450
  PASS clk_skew: FF 38.0 ps, limit 60
  PASS hclk_skew: SS 2.3 ps, limit 100
  PASS tck_skew: SS 1.7 ps, limit 100
  PASS hops: longest 25.70 um
  PASS sync_change: none of 2 domain changes follows one of 5 early synchronizer stages

signoff-1 read 94.0 ps of clk skew at SS on its routed database. The
insertion of 400.5 ps leaves 49.5 ps to the specification's 450 ps before
routing, and the routed figure is not measured yet. hclk arrives at 407.6 to
409.9 ps and tck at 393.9 to 395.6 ps at SS, against clk's 369.5 to 400.5 ps.

Global routing
--------------

The first global route ended after 50 extra iterations with::

  M6   501829   212895   42.42%   6 / 0 / 467
  Total 3541551 1433762  40.48%  16 / 1 / 746
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lies between x = 61 and 135 um, 380 of them, most at
x = 80 to 100 um over the whole height. That is where the traffic between
the data macros (slots 0 to 3) and the lookup crosses the macro row, and
there the horizontal capacity over the macros is mostly M6. Demand rose by a
sixth against signoff-1 (1.43 million against 1.24 million), with 3,000 more
synthesized cells, 1,812 delay cells in the tree and 362 tie cells.

The denser power mesh (nine M9 straps of each rail in 50 um, each stacked
down to every rail of its net) is not the main cause. A second run of the
same RTL with the mesh at signoff-1's density (M9 every 10 um and M8 every
3.24 um for each rail, everything else equal, not committed) gave a placer
overflow of 167.9 and had not converged after 50 extra iterations either.
It was stopped when the second global route of this run began. An earlier
test that laid the new mesh over signoff-1's tree database, which was placed
for the old mesh, did not converge in 50 iterations either.

``flow/scripts/grt.tcl`` now keeps back 0.15 of M4 to M7 instead of 0.25. The
second global route with that setting converged after 28 extra iterations::

  M4              716353        332582           46.43%             0 /  0 /  0
  M6              563702        230078           40.82%             0 /  0 /  0
  Total          3825023       1350358           35.30%             0 /  0 /  0

Before the stage's repair it read WNS -37.9 ps and worst hold -1.25 ps at SS
with the fitted layer RC. The repair to the 40 ps setup margin resized 237
cells and added 65 buffers (55 more came from repair_design), and hold repair
added 177 buffers. The stage ended at WNS +38.0 ps and worst hold +10.0 ps,
with 15,547 um2 of design area (58%). Detailed routing started at 08:12.
Its first pass ended with 36,658 markers after about 28 minutes, against
24,475 in about 18 minutes for signoff-1, which fits the higher demand. The
router was in its second pass when this record was written.

ECO stage
---------

The ECO on the routed database (``flow/scripts/eco.tcl``) was tried on
signoff-1's routed database, since this run has none. A first version added
hold buffers and routed the touched nets again. Its detailed route took every
guide of a fresh global route and rerouted the whole block over its own wires
(1.3 million markers at 30% of the first pass, 35 GB), so it was stopped. The
ECO now swaps cells between the R, L and SL flavours, which share a layout,
against the routed wires' extraction. On signoff-1's routed database:

===================== ============== ===============
Figure                before the ECO after 956 swaps
===================== ============== ===============
Setup WNS, SS         -45.15 ps      +3.50 ps
Setup TNS, SS         -1,683.5 ps    0
Hold paths under 3 ps 23             3
Worst hold, SS and FF -2.66 ps       +1.67 ps
SLVT share            4.2%           4.5%
===================== ============== ===============

Hold after the ECO was read in a session of its own on the ECO's database
and SPEF, as the final stage reads it, since a hold search after setup swaps
crashed the timer in the same session. The SLVT share is from
``scripts/vt_share.tcl`` on that database.

Not run
-------

Detailed routing, the ECO, the final stage, GDS and ``make signoff`` of this
RTL. The shift-mode hold figures above are the flow's own, with placement
parasitics.
