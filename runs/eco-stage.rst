Post-route ECO stage with sizing and hold buffers
=================================================

Release 1.3's post-route ECO replaces release 1.1's Vt swaps on the routed
database with a repair in each timing mode, followed by a route of the nets
that the repair changed. It is four stamped stages between ``route`` and
``final``:

========= ================================= =====================================================
Stage     Session                           What it does
========= ================================= =====================================================
eco_func  ``flow/scripts/eco.tcl``, func    setup by sizing and up to 30 Vt swaps, hold by buffers
eco_shift ``flow/scripts/eco.tcl``, shift   hold by buffers
eco_bist  ``flow/scripts/eco.tcl``, bist    setup by sizing and up to 10 Vt swaps, hold by buffers
eco       ``flow/scripts/eco_timing.tcl``   func setup at SS and hold at SS and FF; under 0 ps
                                            fails the stage
========= ================================= =====================================================

Each stage first extracts the database that it starts from in a process of
its own (``extract_route.tcl``), because an extraction inside the session
drops the router's M2 patches. The repair session reads its mode's SDC and
that SPEF at both corners, so every net it does not change keeps its
extracted parasitics, and the nets it changes get the placement estimate.
Flavour swaps keep the layout, so their wires stay. Every added or resized
cell, and every cell whose pins moved to another net, has all of its nets
routed again by release 1.2's scripts (``eco_cells.tcl``, ``eco_route.tcl``,
``eco_check.tcl``), with every other wire held as obstructions and the
router's checker run after each route session. New and resized cells are
legalized with every other cell locked, so no other cell moves. The first
session's extraction is ``route.spef``, which ``make gap-trace`` now reads in
place of release 1.1's ``eco.spef``.

The scan ports' cells are kept out of every setup repair. They are found by
query, from each ``scan_*`` port through its fan-out to the first register
and from each ``scan_out`` back to the last one, which takes in the port
buffers and the hold buffers that global route and the tree stage put on
those paths. On release 1.1's routed database that is 686 cells and 719
nets (most of them the ``scan_en`` tree). They and their nets are marked
don't-touch for the setup repair only, and unmarked before the database is
written. Hold repair may still add buffers on them.

Sizing stops at +10 ps, the sign-off aim, and the swaps then work
to +15 ps, since the changed nets are only estimated. Hold is repaired to
+3 ps with repair's hold buffers (``hold`` and a number, the names that
``scripts/check_hold_buffers.tcl`` counts), with a setup guard of +15 ps.

Repair on a routed database
---------------------------

Three findings on OpenROAD 26Q2 shaped the session:

* ``repair_timing`` on a database read from disk crashed with signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` on its first resize or pin swap, with or
  without ``estimate_parasitics``. The session now starts the global
  router's incremental mode (``global_route -start_incremental``), and the
  crash has not come back.
* Its buffer, clone and split moves build their trees from global routes,
  which the routed database has not kept. The setup repair stopped with
  ``RSZ-0074`` (``found route to 1 pins, expected 64`` on ``net11882``)
  after 102 iterations, so setup runs with sizing alone (``-sequence
  sizeup``). The repair's last-gasp phase still swapped pins on 6 cells.
* Repair needs an estimate for the nets that it changes, and the
  extraction for the rest. The placement estimate is set up first (+28.1 ps
  on release 1.1's route) and the SPEF read over it, and repair then starts
  from the extraction's -54.69 ps.

Trial on release 1.1's routed database
--------------------------------------

Release 1.1's ``route.odb`` (run release-2) was copied into a build folder of
its own and the stages were run by ``make -o BUILD/route.odb BUILD=...
THREADS=4 eco``, so that make took the routed database as it stood. Its
extraction reads -54.69 ps and -311.8 ps of TNS at SS in func, 42 endpoints
under 0, and -4.12 ps of hold at FF on 12 endpoints, which
``make eco-check-bad`` shows the func check failing on::

  eco func setup slow: worst -54.69 ps, 42 endpoints under 0
  eco func hold fast: worst -4.12 ps, 12 endpoints under 0
  eco: func timing under 0 after the last change

Two versions of the func session ran. The first (run eco-trial-1) sized and
swapped pins to +15 ps over every endpoint under it. The second (run
eco-trial-2, the scripts of this commit) sizes the worst paths to +10 ps and
leaves pin swaps out, to cut the nets to route.

=========================== ======================== ========================
Func session                eco-trial-1              eco-trial-2
=========================== ======================== ========================
Setup before (SS)           -54.69 ps                -54.69 ps
After sizing (estimate)     +6.65 ps                 +0.03 ps
Resized cells, pin swaps    49, 27                   39, 6
Vt swaps                    5                        30
Setup after (estimate)      +15.27 ps                +1.20 ps
Hold before (FF)            -4.12 ps                 -4.12 ps
Hold buffers                46                       27
Hold after (estimate)       +5.04 ps                 +3.01 ps
Nets changed                374                      223
Nets over new cells         166 (M1, V1 and M2)      5 (M2 only over flops)
Nets without wires          558                      334
Session time, peak memory   12 min, 4.3 GB           11 min, 4.3 GB
=========================== ======================== ========================

The session's time is mostly the access points of the whole block (6.5 min
at 4 threads). The extraction takes 2 to 3 minutes and 2.5 GB.

In eco-trial-2, 106 nets that the repair did not name had lost their wires
by the end of the session. The route session takes any net without a wire,
so they were routed with the rest. Where they lost them was not traced.

The route did not complete
--------------------------

No route session of the func stage finished, so there is no ``eco.odb`` and
no timing from an extraction of a repaired database:

============ ============ ======= ==================================================
Run          Nets routed  Threads End
============ ============ ======= ==================================================
eco-trial-1  558          4       killed by the kernel at 40.3 GB, at 10% of the
                                  first pass (34.4 GB reported)
eco-trial-1  558          2       stopped by a 25 GB limit at 2.7 min (25.0 GB)
eco-trial-2  334          4       stopped by the 30 GB limit at 10% of the first pass
eco-trial-2  100 of 334   4       the same
eco-trial-2  30 of 334    4       the same, 43 s into the first pass
eco-trial-2  334, filled  4       the same, with fill placed in every free site first
============ ============ ======= ==================================================

The batches of 100 and 30 nets, west to east with the rest made special for
the session, came from a batch option that was tried in ``eco_route.tcl``
and not kept, since the peak did not follow the number of nets. Release
1.2's edit database (52 nets, ``edit_placed.odb`` of run release-4) routed
by the same script at 4 threads reads 13.3 GB at 30% of the first pass and
21.4 GB at 50%, and its own run at 12 threads peaked at 26.3 GB. The kill in
eco-trial-1 took no other process on the machine. Every route session now
runs under ``ulimit -v`` (``ECO_ROUTE_MEMORY``, 30 GB by default), so that a
session that outgrows it fails the stage on its own.

Shift and bist
--------------

The shift and bist stages were not reached. Their repair sessions were run
alone on release 1.1's routed database (with its extraction) as a test of
the repair, not of the chain. The figures after repair are its own
estimates:

============================ ======================== ========================
Session on ``route.odb``     shift                    bist
============================ ======================== ========================
Setup before / after (SS)    +371.5 / +342.3 ps       -54.69 / +1.20 ps
Resized cells, pin swaps     0, 0                     39, 6
Vt swaps                     0                        10
Hold before / after (FF)     -4.12 / +3.01 ps         -4.12 / +3.01 ps
Hold buffers                 29                       27
Nets changed                 91                       220
============================ ======================== ========================

Before any repair, bist's worst paths are func's, so its session repeats
func's sizing. Its 10 swaps reached the same +1.20 ps as func's 30, which
suggests that only the swap on the worst path counted. The shift session's database was
not written, because its script was edited while it ran.

What is open
------------

* The route of a repair's nets. The next step is to find what sets the
  router's memory on this database, against release 1.2's edit database.
  Fill in the free sites made no difference (above). The state that the
  repair session leaves in the database (its incremental global router,
  the 106 nets that lost their wires) is the next candidate, since release
  1.2's edit database holds as many obstructions (4.5 million) and routes.
* Setup at +10 ps. Sizing to the aim alone left +0.03 ps on the estimate,
  and the 30 swaps, one on each of the 30 worst endpoints, gained 1.2 ps.
  Sizing to +15 ps over every endpoint reached +6.7 ps with 49 cells, at
  the cost of 374 nets to route. Buffers for setup need the global routes
  that repair asks for.
* The swaps pick one cell on each endpoint under the margin, so a budget is
  spent across many endpoints and WNS gains little. They should work down
  the worst path first.
* Not checked: shift hold at SS after a func setup repair (the G3 case),
  bist setup after func's, the SLVT share, hold-buffer area, the router's
  checker and the sign-off tool's timing (``signoff run --only timing``), all
  of which need a routed ``eco.odb``.
