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

Release 1.3 placement
---------------------

We ran the step again on release 1.3's own placement and clock tree
(``cts_shift.odb`` of run spin-1), with the changes that the first trial
pointed to. Nets are now chosen by routed length alone (80 um or more, with
``upper_net_slack`` empty), and the query runs once, after the first global
route and before ``repair_design``, so that every repair sees the rerouted
nets. The second query after ``repair_timing`` is gone. A new setting,
``upper_net_resistance_aware``, decides whether the narrow pass uses
resistance-aware layer assignment. The stage also reports TNS after the
first route and after the narrow pass.

Two runs were made, both with ``upper_net_layers`` set to ``M4-M7``:

- layer-range-3 keeps ``-resistance_aware`` in the narrow pass, as in
  layer-range-2;
- layer-range-4 leaves it out of the narrow pass only. In layer-range-2 the
  resistance-aware assignment had halved the chosen nets' M4 and filled M6
  to 66%, and the range is meant to keep M4, so this run tests whether the
  plain assignment puts the long nets back on M4.

The reference is the stage of run spin-1 itself, with the step off, on the
same database. All three first routes are the same (823,164 vias,
908,025 um, WNS -27.83 ps), so the first-route TNS of the trials holds for
spin-1 too. Each trial ran as ``BUILD=/var/cache/trial-grt2/layer-range-N
openroad -exit -no_init -threads T flow/scripts/grt.tcl`` under
``/usr/bin/time -v``. The two ran side by side, layer-range-3 on 2 threads
and layer-range-4 on 1, while spin-1 ran on 8. No detailed route was run.

================================ ================ ================= =================
Figure                           spin-1           layer-range-3     layer-range-4
================================ ================ ================= =================
Narrow pass assignment           \-               resistance-aware  plain
Nets chosen (80 um or more)      \-               2,249             2,249
Their wire before / after (um)   \-               266,377 / 254,103 266,377 / 267,417
Total wire after the pass (um)   908,025 (first)  898,964           920,621
Overflow, first route            0                0                 0
Overflow, narrow pass            \-               0                 0
Congestion report, later routes  none             none              none
WNS / TNS / hold, first route    -27.83 / -94.93  same              same
                                 / +1.06 ps
WNS / TNS / hold, narrow pass    \-               -41.34 / -202.20  -69.77 / -670.31
                                                  / +1.06 ps        / +1.06 ps
``repair_design``                1,024 buffers    838 buffers in    1,034 buffers in
                                 in 492 nets, 62  380 nets, 50      498 nets, 63
                                 resized          resized           resized
``repair_timing`` setup          485 endpoints,   411 endpoints,    548 endpoints,
                                 20 buffers, 267  24 buffers, 204   41 buffers, 296
                                 resized (221 Vt) resized (167 Vt)  resized (237 Vt)
Hold buffers                     110              115               110
WNS / TNS at the end             +40.10 / 0 ps    **+39.89 / 0 ps** +40.00 / 0 ps
Hold at the end                  +9.79 ps         +10.02 ps         +7.89 ps
Design area                      15,393 um2       15,354 um2        15,399 um2
Whole stage                      28 min, 8        48 min 11 s, 2    57 min 38 s, 1
                                 threads          threads           thread
Peak memory                      not recorded     4.63 GB           4.63 GB
================================ ================ ================= =================

The chosen nets' wire by layer, in um (``upper nets before`` and
``after``):

==================== ====== ====== ====== ====== ======= ======
Pass                 M2     M3     M4     M5     M6      M7
==================== ====== ====== ====== ====== ======= ======
first route          22,089 34,936 86,011 31,433 83,575  8,331
layer-range-3        5,862  99     34,015 6,698  151,457 55,973
layer-range-4        11,829 5,689  92,888 60,316 87,301  9,394
==================== ====== ====== ====== ====== ======= ======

The router's usage by layer (``GRT-0096``), first route and narrow pass::

  Layer   Resource   first route   layer-range-3   layer-range-4
  M2        467372      54.25%        48.16%          50.40%
  M3        817835      43.57%        36.10%          37.30%
  M4        716353      45.08%        32.36%          46.77%
  M5        709933      15.35%         9.22%          22.49%
  M6        565254      37.79%        58.86%          38.95%
  M7        549740       4.73%        19.94%           5.07%

With the resistance-aware assignment the chosen nets went up to M6 and M7
again, as in layer-range-2. Their M4 fell from 86,011 to 34,015 um, and the
block's M6 rose to 59% of the router's capacity. Without it they kept their M4 and
M6, and the wire that left M2 and M3 went to M4 and M5 (M5 nearly doubled).
So the plain assignment does what the range was meant to do for M4. It did
not pay in timing. The narrow pass of layer-range-4 took WNS to -69.8 ps and
TNS to -670 ps, against -41.3 and -202 ps with the resistance-aware
assignment. The block's wire grew by 12,596 um in that pass, of which the
chosen nets account for only 1,040 um. We did not trace where the rest went.
The 5,689 um left on M3 in layer-range-4, against 99 um in layer-range-3,
was not traced either.

The picture is made as in layer-range-2 (``scripts/guide_map.py`` with the
three ``route.guide`` files, which now draws one difference panel for each
file after the first). From the top: M4 of spin-1, layer-range-3 and
layer-range-4, then layer-range-3 minus spin-1 and layer-range-4 minus
spin-1, then the same five panels for M6.

.. image:: images/layer-range-4.png
   :width: 100%

Against the plain track count, layer-range-3 doubled the M6 edges over
(193 to 398, now spread from x = 0 to 300 um) and took M4 from 46 to 189,
most of them at x = 100 to 200 um, although its M4 wire fell.
Layer-range-4 stayed close to spin-1 (M4 52, M6 216). The peak stayed at 13
nets an edge on M4 and 10 on M6 in all three. The router found no overflow
in the narrow passes, and the incremental routes after repair wrote no
congestion report file, which the router writes only when overflow is left.

Timing at the end
-----------------

Both trials reached the 40 ps margin of ``repair_timing``, so the end WNS
cannot tell them apart from spin-1. Layer-range-3 read 0.21 ps under it. It
got there with 186 fewer buffers from ``repair_design``, 74 fewer endpoints
to repair, 54 fewer Vt swaps and 39 um2 less area. ``repair_design`` found
413 slew violations against 526 in spin-1, which we take to be the lower
resistance of the long nets on M6 and M7. Layer-range-4 needed more setup
repair than spin-1 (548 endpoints, 41 buffers) and ended with hold at
+7.89 ps, under the 10 ps margin that the stage repairs to.

The worst 20 setup endpoints of each ``grt.odb`` were timed again with the
stage's parasitics (the reads agree with the stage: +40.10, +39.89 and
+40.00 ps), and the nets on their paths were checked against the chosen
list (``logs/upper_nets_first.txt``, the same 2,249 nets in both trials,
and the list that spin-1 would have given from the same first route). In
spin-1, 26 of the 264 nets on these paths are on that list, in
layer-range-3 23 of 266 (on 18 of the 20 paths) and in layer-range-4 26 of
209. They are few distinct nets (7, 15 and 13), most of them shared by
several ``axi_wdata`` output paths or by the scheduler's grant paths. The
other nine in ten nets of these paths were under 80 um after the first
route or were made later by repair, so the length query does not reach
them.

What these runs did not check
-----------------------------

- No detailed route. The range is meant to close the gap between global
  route and the routed extraction, which only a routed run can show.
- Only setup at SS and the stage's own hold were read.
- Spin-1 and the trials ran on different thread counts, so run times are
  not like for like.
- The picture is a count of guides, not the router's capacity.

Outcome
-------

The step stays off (``upper_net_layers`` empty). Its settings now hold
layer-range-3's choice (length alone, resistance-aware narrow pass), since
it ended the stage within 0.21 ps of spin-1 with less repair, while the
plain assignment kept M4 but cost more than it gave. Adopting the range
needs a routed run of layer-range-3 against spin-1's routed extraction,
endpoint by endpoint, and a look at whether the detailed router can use
M6 at the 59% that the narrow pass leaves.
