Post-route ECO stage with sizing and hold buffers
=================================================

This stage is opt-in (``make ... ECO_CELLS=1``) and not yet adopted, because
no route session of it has completed.

Release 1.3's post-route ECO replaces release 1.1's Vt swaps on the routed
database with a repair in each timing mode, followed by a route of the nets
that the repair changed. It is four stamped stages between ``route`` and
``final``:

========= ================================= =====================================================
Stage     Session                           What it does
========= ================================= =====================================================
eco_func  ``eco_repair.tcl``, func          setup by sizing and buffers, then up to 30 Vt swaps
                                            down the worst path; hold by buffers
eco_shift ``eco_repair.tcl``, shift         hold by buffers
eco_bist  ``eco_repair.tcl``, bist          setup as in func with up to 10 Vt swaps, hold by
                                            buffers
eco       ``eco_timing.tcl``                func setup at SS and hold at SS and FF; under 0 ps
                                            fails the stage
========= ================================= =====================================================

Each stage first extracts the database that it starts from in a process of
its own (``extract_route.tcl``), because an extraction inside the session
drops the router's M2 patches. The repair session reads its mode's SDC and
that SPEF at both corners, so every net it does not change keeps its
extracted parasitics, and the nets it changes get the placement estimate.
Every added or resized cell has all of its nets routed again by release
1.2's scripts (``eco_cells.tcl``, ``eco_route.tcl``, ``eco_check.tcl``),
with every other wire held, and the router's checker is run with every net
regular after each route session. Flavour swaps keep the layout, so their
wires stay. New and resized cells are legalized with every other cell
locked, so no other cell moves. The first session's extraction is
``route.spef``, which ``make gap-trace`` reads in place of the swap stage's
``eco.spef``.

The scan ports' cells are kept out of every setup repair. They are found by
query, from each ``scan_*`` port through its fan-out to the first register
and from each ``scan_out`` back to the last one, which takes in the port
buffers and the hold buffers that global route and the tree stage put on
those paths. On release 1.1's routed database that is 686 cells and 719
nets (most of them the ``scan_en`` tree). They and their nets are marked
don't-touch for the setup repair only, and unmarked before the database is
written. Hold repair may still add buffers on them.

Setup is sized and buffered to +12 ps over every endpoint under it, in each
cell's own flavour. The flavour swaps then work the worst path to +15 ps,
since the changed nets are only estimated: each swappable cell of the path
(the six largest stage delays) is tried, the one that gains the path's
endpoint most without lowering the worst slack is kept, and the next worst
path is taken. Hold is repaired to +3 ps with repair's hold buffers
(``hold`` and a number, the names that ``scripts/check_hold_buffers.tcl``
counts), with a setup guard of +15 ps.

Repair on a routed database
---------------------------

Four findings on OpenROAD 26Q2 shaped the session:

* ``repair_timing`` on a database read from disk crashed with signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` on its first resize or pin swap. The
  session starts the global router's incremental mode (``global_route
  -start_incremental``), and the crash has not come back.
* Every flavour swap took the wires off all of the cell's nets. In run
  eco-trial-2 the 30 swaps left 106 nets without wires, which the repair
  never named (105 of the 110 such nets sit on a swapped cell, and every
  one of the 106 nets of the swapped cells had lost its wire). They
  include macro outputs of 68 and 120 pins across 33 by 38 um, which were
  then routed again whole. The session now takes every wire off before the
  repair and puts it back afterwards.
* Repair's buffer moves build their trees from the global routes, which
  it took from the route stage's guides. Those did not reach every pin of a
  net (``RSZ-0074``, ``found route to 1 pins, expected 64`` on
  ``net11882``). With every guide cleared before ``-start_incremental`` the
  trees come from the placement, and sizing with buffers ran without error.
* Repair needs an estimate for the nets that it changes, and the
  extraction for the rest. The placement estimate is set up first and the
  SPEF read over it, and repair then starts from the extraction's
  -54.69 ps.

Route memory
------------

Every route session of run eco-trial-2 ran out of memory, at 30 to 40 GB,
where release 1.2's route of its edit had finished. The two databases
hold the same kinds of things; what differs is how much is routed:

=============================================== ======================= =======================
Database before its route                       release-4 edit          eco-trial-2 func
=============================================== ======================= =======================
Cells (fill)                                    191,002 (102,295)       88,719 (0)
Guides (on nets)                                1,002,500 (84,999)      1,002,581 (85,026)
Special nets, block obstructions                2, 0                    2, 0
Nets without wires, 2 pins or more              52                      334
Of those, on flavour-swapped cells              0                       106
Pins of those nets without an access point      0                       4 (macro outputs)
First-pass workers their guides cross           110 (274 by net)        726 (2,330 by net)
Route session: nets held, obstructions          84,963, 4,468,719       84,692, 4,424,869
Route session: guides (``DRT-0157``)            2,163                   11,126
Router memory after reading                     5.85 GB                 5.85 GB
Router memory at 10% of the first pass          11.9 GB (20 s)          30.1 GB (95 s)
=============================================== ======================= =======================

(The release-4 column at 4 threads comes from a rerun of its route session
on ``edit_placed.odb``, which reached 21.4 GB at 50% of the first pass and
was stopped. Its own run at 12 threads peaked at 27.0 GB.) The four
macro-output pins have access points of their own, as macro pins do.

Memory climbs through the router's first pass in step with the routing
done, falls back only at the ends of batches of workers, and hardly depends
on the thread count (eco-trial-1 at 2 threads reached 25 GB as well). So it
follows the area that the routed nets' guides cover, and the held wires
make that area several times dearer than in a full route. Routes of
eco-trial-2's 334 nets with the held shapes drawn in other ways, each at 4
threads under an 18 GB limit, show how much:

========================================== ================= ==================== ===================
Held shapes as                             After reading     At 10% of 1st pass   End
========================================== ================= ==================== ===================
Block obstructions (eco-trial-2, 30 GB     6.3 GB            30.1 GB (95 s)       limit after 20%
limit)
The same with jemalloc as the allocator    6.3 GB            16.7 GB (34 s)       limit after 10%
Block obstructions, those more than a      7.5 GB            17.9 GB (41 s)       limit after 10%
gcell from any guide taken out (1.73 M
of 4.42 M kept)
Special wiring of each held net            5.0 GB            11.0 GB (59 s)       limit after 40%
Wires left on, nets regular without        2.4 GB            12.8 GB (146 s)      limit after 10%
guides
Nothing held (a test of memory only)       2.2 GB            6.0 GB (34 s)        8.9 GB at 30%,
                                                                                  stopped
========================================== ================= ==================== ===================

Removing the obstructions far from the guides did not help, since every
worker that routes still sees all of those near it. Special wiring costs
about a third, but the router does not check corner spacing or end-of-line
rules against it (runs/eco-strict.rst). The route session therefore now
draws the held shapes as the obstructions of one macro laid over the die
(``eco_hold_wires``), so that they are one object for the router rather
than 4.4 million, and are still obstructions. Global route sees block
obstructions as before, since under the macro it finds the whole die
congested (``GRT-0116``), and the copies are swapped for the macro between
the two routers. The macro is read in as a LEF, because a master made in the
database is unknown to timing, and global route then stopped with signal 11
in ``sta::Graph``. It has not yet been through a detailed route (below).

A session also routes the changed nets west to east up to a budget of
first-pass workers (``ECO_ROUTE_BUDGET``), and leaves the rest for the next
session; a session that fails is run again on half the budget, or on 120
workers when it had none. With block obstructions, 31 of the new repair's
294 nets on a budget of 120 workers took 13.6 GB by 70% of the first pass,
when that session was stopped. Every route session runs under ``ulimit -v``
(``ECO_ROUTE_MEMORY``, now 18 GB), and ``ECO_ROUTE_WAIT`` names a command
that each session waits on, such as a wait for free memory.

The check after each route session ran ``drt::check_drc`` on every routed
net's box, one net at a time (about 5 minutes for release-4's 52 nets). It
now gathers the boxes into tiles of 20 um and checks each row's runs of
tiles, with the same filter on the markers.

Run eco-trial-3
---------------

Release 1.1's ``route.odb`` (run release-2) in the build folder of the
earlier trials, ``make -o BUILD/route.odb BUILD=... THREADS=4 eco``, every
session at 4 threads. The repair ran with this commit's ``eco_repair.tcl``; the
route scripts were still being changed (the macro hold came after it), and
make was stopped while its first route session waited for memory.

The func repair, from the extraction of ``route.odb`` (-54.69 ps of setup at
SS, -4.12 ps of hold at FF), ran in 11.5 minutes and 4.3 GB:

=================================== ==================================
Func session                        eco-trial-3
=================================== ==================================
After sizing and buffers (estimate) +8.44 ps
Resized cells, setup buffers        29, 17
Vt swaps (worst path first)         12, to +15.55 ps
Hold buffers                        28, hold +3.01 ps
Nets to route                       294
Wires back on                       84,999 nets, none lost
=================================== ==================================

Its route sessions did not run: they wait until no full route of the block
runs on the machine and there is memory to spare, and none could start
before this record was written. This run therefore has no routed
``eco_func.odb``, no extraction of it, and no shift or bist session. The
repair's figures above are its own estimates.

Run eco-trial-4: the macro hold, routed once
--------------------------------------------

Release-7's ``route.odb`` (runs/release-1.3.rst) in a build folder of its
own, with 8a2374d's scripts, ``make ECO_CELLS=1 THREADS=4 eco`` and a route
wait for 20 GB of free memory. The func repair, from the extraction of
``route.odb`` (-4.72 ps of setup at SS, +3.03 ps of hold), ran in 7 minutes
and 3.9 GB: 1 cell added, 4 resized, 3 flavour swaps, to +15.12 ps setup and
+3.03 ps hold on its estimate, and 16 nets to route.

Its first route session held 83,847 nets, moved 3,972,458 held shapes into
the macro and routed the 16 nets in one session of 221 first-pass workers.
The first pass took 57 minutes 47 seconds on 4 threads (cpu 3 h 46 min) and
11.6 GB, and left 154 markers. The second pass had reached 10% after 15
minutes when the trial was stopped at 11:44, to leave memory for release-8's
detailed route. The macro made each worker's memory smaller (11.6 GB for
the session, against 30 GB and more for block obstructions), but each worker
still searches the whole held layout near it, and an hour a pass for 16 nets
is no use in the flow.

What is open
------------

* The macro hold has been through one detailed route (eco-trial-4 above):
  11.6 GB for 16 nets, but 58 minutes for the first pass and 154 markers
  after it. No route session of the chain has completed, so whether its
  markers and the check agree is still open. The default ECO stage swaps
  flavours only (runs/release-1.3.rst).
* eco-trial-3's route of 294 nets, its check, and the shift, bist and final
  check sessions after it. So there is no extracted figure yet for func
  setup, hold at SS and FF, shift hold, bist setup, markers, time or peak
  memory of a route session with the changes above.
* Three of the twelve swaps made flops SLVT
  (``u_axi.w_pointer_q[0]``, ``u_sched.grant_slot_q[1]``,
  ``u_ingress.beat_offset_q[0]``). Their shift hold is left to the shift
  session.
* The check's tiles. A check of 40 nets on ``route.odb`` itself (11 boxes)
  read the route stage's 1,002,500 guides, reached 11.2 GB and was stopped
  at 57 s, before its first box was done. The repair now clears every
  guide, so a repaired database should hold only those of its routed nets.
* Not checked: the SLVT share, hold-buffer area and the sign-off tool's
  timing (``signoff run --only timing``) of a repaired database.
