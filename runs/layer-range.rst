Long nets on M4 to M7, tried at global route
============================================

The routing-gap record traced the slack lost between global route and the
routed extraction to 24 nets whose routed resistance read 1.5 times the
estimate, most of them combs on M2 and M3 or long runs that change track.
One of the measures for release 1.3 keeps long nets and the nets of paths
near failing on M4 to M7, chosen by a query in the global-route stage. We
tried it on release 1.1's placement (``cts_shift.odb`` of run release-2),
through the global-route stage only. No detailed route was run.

How a net gets its own range
----------------------------

OpenROAD 26Q2 has no layer range for a single net. ``set_routing_layers``
gives one range to signal nets and one to clock nets that drive no register
(``-clock``), ``dbNet`` has no layer bounds, a non-default rule has none
either, and the global router's ``getNetLayerRange`` reads only those two
ranges. ``global_route -critical_nets_percentage`` and ``-resistance_aware``
favour some nets but bound none.

So ``flow/scripts/grt.tcl`` reroutes the chosen nets in the router's
incremental mode with the signal range narrowed to M4 to M7, and sets it back
to M2 to M7 after. The incremental router only reroutes nets whose pins
moved. The stage therefore unhooks one pin of each chosen net (a load, never
on a dont-touch net or cell), ends an incremental pass, hooks the pins back
and ends a second pass, in which every chosen net is routed whole under the
narrow range. Nets that the router does not touch keep their range in later
incremental passes, while nets that repair replaces get the full range. The
guides carry the range to the detailed router. A pin on M1 to M3 keeps a
stack of one-gcell guides down to it, so the range applies to the wire
between the pins. On ``net11888`` (111 loads), routed alone, the first route
gave 72.6 um of M2 and 26.2 um of M3. The narrow pass gave no M3, 26.2 um of
M4, 26.8 um of M5 and 12.0 um of M6, and the 32.7 um still counted on M2 is
the pin access inside the 90 pin gcells.

Hooking the pins back leaves the parasitics estimator holding stale nets.
Run layer-range-1 stopped at the first ``repair_design`` with::

  [ERROR EST-0104] inconsistent parasitics state

A full ``estimate_parasitics -placement`` after the second pass clears them.
Run layer-range-2 is the same stage with that line added.

The query
---------

The query runs after the first global route, before ``repair_design``, and
again after the route that follows ``repair_timing``, since repair replaces
some of the chosen nets. A signal net is chosen if either holds:

- its routed length (``grt::route_layer_lengths``, M2 to M7) is 80 um or
  more. At 80 um a net on M2 has about 2.6 kohm and 17 ps of Elmore delay of
  its own with the fitted layer RC, against 8 ps on M6;
- it lies on the worst path to an endpoint whose setup slack at SS is under
  60 ps (``find_timing_paths``), since the paths of run release-2 lost
  57 ps on average between global route and the routed extraction.

Both bounds are settings (``upper_net_length``, ``upper_net_slack``), and an
empty ``upper_net_layers`` turns the step off.

Results
-------

Run layer-range-2 ran ``BUILD=/var/cache/trial-grt/layer-range-2 openroad
-exit -no_init -threads 3 flow/scripts/grt.tcl`` under ``/usr/bin/time -v``.
The reference is the stage's log of run release-2 at commit c80eb29's
script, on the same database. Its first global route is the same, to the
last via (852,799).

================================ =================== =====================
Figure                           release-2           layer-range-2
================================ =================== =====================
Nets chosen after first route    \-                  6,631 (2,720 long,
                                                     4,032 on 976 paths)
Their length before / after      \-                  343,445 / 329,114 um
Nets chosen after repair         \-                  4,526 (2,439 long,
                                                     2,184 on 399 paths)
Overflow, first route            0                   0
Overflow, narrow passes          \-                  0 on every layer
WNS / hold after first route     -46.6 / +0.7 ps     -46.6 / +0.7 ps
WNS / hold after first narrow    \-                  -161.3 / -9.6 ps
repair_design                    888 buffers in 452  607 buffers in 280
                                 nets, 44 resized    nets, 37 resized
repair_timing setup              592 endpoints, 35   629 endpoints, 76
                                 buffers, 405        buffers, 228
                                 resized (362 Vt)    resized (169 Vt)
Hold buffers                     143                 137
Total wire length at the end     \-                  951,238 um
WNS / TNS at the end             +37.8 / 0 ps        **-43.9 / -170.2 ps**
Hold at the end                  +10.0 ps            +9.6 ps
Design area                      15,670 um2          15,611 um2
First global route               13 min 20 s, 12     15 min 51 s, 3
                                 threads             threads
Whole stage                      about 30 min, 12    76 min 50 s, 3
                                 threads             threads
Peak memory                      not recorded        4.96 GB
================================ =================== =====================

The wire of the chosen nets by layer, in um, from the stage's own lines
(``upper nets before`` and ``after``). M2 keeps the pin access in the pin
gcells:

=================== ====== ====== ====== ====== ======= ======
Pass                M2     M3     M4     M5     M6      M7
=================== ====== ====== ====== ====== ======= ======
first, before       48,156 56,515 95,001 38,679 90,818  14,276
first, after        16,012 410    50,085 21,276 167,395 73,936
after repair, after 13,355 245    42,897 18,442 154,775 66,713
=================== ====== ====== ====== ====== ======= ======

The router's usage by layer (``GRT-0096``), first route of both runs and the
last narrow pass of layer-range-2::

  Layer   Resource   release-2 first   layer-range-2 last
  M2        467417       55.37%             41.92%
  M3        817835       43.95%             30.69%
  M4        716353       46.60%             35.61%
  M5        709958       18.20%             14.57%
  M6        563702       40.46%             65.63%
  M7        549758        7.47%             27.83%

The picture counts, for each gcell, the nets whose guides cross its east
edge, against the tracks in a gcell (``scripts/guide_map.py`` on both runs'
``route.guide``). From the top: M4 of release-2, M4 of layer-range-2, their
difference, then the same three for M6. Usage runs from white through
orange (80 to 100% of the tracks) to purple (over 120%). In the difference
panels red is more nets in layer-range-2 and blue fewer, in steps of 0.5, 2
and 4 nets an edge.

.. image:: images/layer-range-2.png
   :width: 100%

The range did not congest the block. The router found no overflow on any
layer. The busiest band, M4 and M6 in the west third (x = 50 to 140 um),
was about as full in both runs, and the peak stayed at 13 nets an edge on
M4 and 10 on M6. M6 filled up east of that band instead. The count of edges over
the plain track count rose from 139 to 253 on M4 and from 240 to 467 on M6,
but the router, which deducts the grid and the macros per edge, found none
over its own capacity.

Why timing got worse
--------------------

The range did not put the wire on M4. The resistance-aware layer assignment
sent most of it to M6 and M7, and the chosen nets' M4 wire fell by half,
from 95,001 to 50,085 um. The nets on the failing paths were mostly there
already: ``-resistance_aware`` had lifted them in the first route. The
worst endpoint at the end, ``u_sched.grant_in_epoch_q[12]``, read +40.9 ps
in release-2's ``grt.odb`` and -43.9 ps here. Its nets, timed on both
databases:

=========================== =================================== ======== ========
Net (driver)                Route, release-2 / layer-range-2    Wire fF  Wire fF
                                                                (rel-2)  (trial)
=========================== =================================== ======== ========
``_045092_`` (OR5x1)        M6 16.0, M7 8.0 / M5 10.8, M6 8.0,  4.73     8.58
                            M7 18.8
``_045090_`` (OR3x1)        M6 19.4 / M4 8.0, M6 9.1, M7 14.8   4.06     6.87
``_042933_`` (AO32x1)       M6 20.0 / M4 4.0, M5 4.6, M6 12.0,  4.23     8.15
                            M7 17.1
=========================== =================================== ======== ========

Rerouted under the narrow range in a block whose M6 was already two thirds
full, these nets took about twice the wire, up and down through M5 and M7.
Their drivers are x1 cells, whose delay follows the load capacitance, and
the fitted layer RC gives M4, M6 and M7 0.19 to 0.21 fF/um against 0.16
on M2 and M3, so a short net gains nothing from a wider layer. The first narrow
pass took WNS from -46.6 to -161.3 ps. ``repair_design`` and
``repair_timing`` then reached their 40 ps margin with fewer buffers and
under half the Vt swaps. But the second query rerouted 4,526 nets after the
last repair, nothing repaired what that cost, and the stage ended 82 ps
under release-2's.

What was not checked
--------------------

- No detailed route, so whether the router keeps to the narrow guides, and
  the routed correlation by endpoint, were not measured.
- Only setup at SS and the stage's own hold were read. FF and the shift mode
  were not.
- The run times are not like for like. Release-2 ran on 12 threads, and
  layer-range-2 on 3 on a machine shared with other runs. Release-2's peak
  memory was not recorded.
- The picture is a count of guides, not the router's capacity.
- Only one choice of bounds was run. Since no overflow appeared, no bound
  was changed for congestion.

What to try next
----------------

The step stays in the stage but is off (``upper_net_layers`` empty in
``flow/settings.tcl``). A next trial would choose by length alone (80 um or
more, 2,720 nets here), since the nets of the failing paths were mostly on
M6 already and short. It would query once, before ``repair_design``, so that
repair sees every rerouted net.
