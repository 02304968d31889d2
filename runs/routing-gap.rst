Slack lost between global route and routing, path by path
=========================================================

In run release-2 (runs/release-1.1.rst) the global-route stage read a setup
WNS of +37.8 ps at SS, and the ECO stage's extraction of the routed wires read
-54.7 ps with a TNS of -311.8 ps, 42 endpoints under 0. The ECO's 198 flavour
swaps took it to +3.2 ps, which the sign-off tool read too. Release-1 and
signoff-3 lost about 100 ps between the same two stages, and neither traced
where. This record traces it on release-2's databases, endpoint by endpoint
and wire by wire.

How it was measured
-------------------

``make gap-trace THREADS=1 BUILD=/var/cache/punakha-rel2/pd`` on release-2's
build folder (commit 105c8e7). It reads three files that the flow leaves:
``grt.odb``, ``route.odb`` and ``eco.spef``, the ECO stage's extraction of
the routed wires. The steps:

1. ``scripts/gap_trace.tcl`` times ``grt.odb`` with the global-route
   stage's own parasitics: the fitted layer RC of
   ``flow/scripts/layer_rc.tcl`` and the routes that the stage saved with
   the database. It reads +37.79 ps, the stage's own figure, to the digit.
   It times ``route.odb`` with ``eco.spef`` and reads -54.69 ps and a TNS of
   -311.76 ps, the ECO stage's figures before its swaps. Both use the flow
   SDC at SS with propagated clocks, and report their paths as JSON.
2. ``scripts/gap_trace.py ends`` compares each routed endpoint at or under
   0 ps with its own worst path at global route.
3. ``scripts/gap_trace.py through`` lists the pins of the 42 routed paths,
   and ``gap_trace.tcl`` times each of them through the same pins on both
   databases. ``gap_trace.py paths`` splits the loss into its components.
4. ``scripts/net_rc.py`` compares, net by net, the global-route estimate
   (written out by ``estimate_parasitics -global_routing -spef_file``) with
   the routed extraction. It gives wire capacitance, the resistance from the
   driver to the slowest load, and that load's Elmore delay.
5. ``scripts/net_wires.py`` lists a net's routed wire by layer, its vias and
   its global-route guides from ``route.odb``.

The outputs are in ``build/gap-trace``. The make target took 6 minutes on one
thread. Only setup at SS was traced: hold, the FF corner and the shift mode
were not.

Where the 93 ps go
------------------

The loss is slack at global route minus routed slack, in ps. A positive
figure is slack lost. Launch is the launching clock's arrival, and capture is
the capturing clock's arrival with its sign turned.

Each endpoint against its own worst path at global route (``ends``):

============================== ==== ======= ====== ====== ======= ===== ===== ======
Endpoints                      n    Launch  Cells  Wires  Capture CRPR  Setup Slack
============================== ==== ======= ====== ====== ======= ===== ===== ======
``u_lookup.way_valid_q``       17   -21.0   0.8    55.7   15.0    4.1   0.2   54.8
``u_lookup.slot_data_q``       8    -32.3   -14.6  78.2   23.3    0.0   0.4   55.0
``u_lookup.epoch_q``           4    -9.2    20.5   68.1   17.5    -3.6  -0.4  92.9
``u_sched``, 7 registers       13   -26.9   11.8   42.9   15.8    0.4   0.6   50.7
all 42, mean                   42   -23.7   4.2    57.6   17.2    1.3   0.3   56.7
============================== ==== ======= ====== ====== ======= ===== ===== ======

The worst routed endpoint, ``u_lookup.epoch_q[3]``, read +47.4 ps at global
route and -54.7 ps routed, so it lost 102.1 ps.

The same 42 paths, each timed through the same pins (``paths``):

============================== ==== ======= ====== ====== ======= ===== ===== ======
Endpoints                      n    Launch  Cells  Wires  Capture CRPR  Setup Slack
============================== ==== ======= ====== ====== ======= ===== ===== ======
``u_lookup.way_valid_q``       17   -18.7   13.6   44.5   15.0    1.2   0.2   55.8
``u_lookup.slot_data_q``       8    -32.3   -15.1  80.4   23.3    0.0   0.4   56.7
``u_lookup.epoch_q``           4    -18.0   59.9   54.8   17.5    0.7   0.1   114.8
all 42, mean                   42   -20.1   17.2   48.2   17.2    0.8   0.2   63.4
============================== ==== ======= ====== ====== ======= ===== ===== ======

On the same pins the worst path, to ``u_lookup.epoch_q[3]``, read +61.7 ps at
global route, so it lost 116.4 ps.

The clock tree is not the cause. Both clocks arrive about 20 ps earlier after
routing than the global-route estimate has them, and the launch gains about as
much as the capture loses (+2.9 ps on the mean, less 0.8 ps of CRPR). The data
path takes the whole loss: 48.2 ps in wire delay, and 17.2 ps in cells. Each
cell slows because the slew at its input grows on a slower wire.

The wires
---------

The 42 paths run through 246 wire arcs, which lost 610.6 ps in all. The arcs
that lost most:

============ ======================= ====== ======= ============= =============
Net          Load pin                Delay  Routed  Slew at load  Routed slew
                                     (grt)                 (grt)
============ ======================= ====== ======= ============= =============
net11888     ``place11887/A``        24.0   64.4    113.8         202.5
net8362      ``_129676_/A1``         53.0   86.0    167.0         259.8
net8362      ``_129795_/A1``         54.0   87.0    169.1         262.6
net12013     ``_100511_/C``          45.1   77.4    161.0         247.6
net11886     ``place11884/A``        29.2   48.5    164.9         197.9
net11663     ``place11662/A``        21.0   39.5    102.9         141.4
net11930     ``_128962_/C``          39.1   53.3    142.7         174.0
net11887     ``place11886/A``        32.3   45.8    114.5         149.5
============ ======================= ====== ======= ============= =============

Net by net, the capacitance agrees and the resistance does not (``net_rc``;
C in fF, R in ohm from the driver to the slowest load, Elmore delay in ps with
0.5 fF for each load pin):

============ ====== ====== ====== ====== ===== ======= =======
Net          C est  C rt   R est  R rt   Ratio Elm est Elm rt
============ ====== ====== ====== ====== ===== ======= =======
net11888     16.5   14.2   746    1886   2.53  20.5    59.1
net8362      20.1   21.2   2602   4116   1.58  57.9    77.1
net12013     38.8   43.8   2642   4082   1.55  64.6    107.2
net11886     12.0   11.4   1603   2789   1.74  23.1    37.8
net11663     20.9   22.0   1429   2536   1.78  19.9    34.8
net11930     26.3   25.9   1766   2573   1.46  47.6    54.8
net11887     15.8   15.0   1830   2821   1.54  29.2    41.3
============ ====== ====== ====== ====== ===== ======= =======

Over all 209 nets of the 42 paths, the median capacitance ratio is 0.93 and
the median resistance ratio 1.11. The 24 nets whose routed Elmore delay is
10 ps or more have ratios of 1.09 and 1.50, and their Elmore delays add up to
509 ps estimated and 758 ps routed. Those 24 nets are the gap.

Why the routed nets are more resistive
--------------------------------------

``net_wires`` gives two kinds of net among them (routed um by layer; vias by
their lower layer):

============ ===== ============================================ =====================================
Net          Loads Routed wire (um)                             Vias
============ ===== ============================================ =====================================
net11888     111   M2 23.7, M3 35.8, M4 13.3, M5 2.9, M6 0.8    V1 112, V2 197, V3 49, V4 7, V5 2
net8362      48    M2 40.5, M3 54.9, M4 23.8, M5 0.5            V1 49, V2 153, V3 58, V4 6
net11930     73    M2 32.5, M3 78.9, M4 41.6, M5 2.5            V1 74, V2 175, V3 70, V4 4
net12013     20    M4 27.4, M5 13.1, M6 72.8, M7 77.2, M2-M3 13 V1 21, V2 39, V3 31, V4 50, V5 55, V6 37
net8121      4     M6 75.5, M7 7.7, M4-M5 10.5, M2-M3 2.4       V1 5, V2 5, V3 5, V4 14, V5 46, V6 14
============ ===== ============================================ =====================================

- **Nets of many loads on M2 and M3.** net11888, net8362, net11930, net11886
  and net11887 are placement's repair buffers with 48 to 111 loads. They are
  routed as combs on M2 and M3, with two to three V2 cuts for each load. The
  global route puts them on the same layers, but its estimate is a tree with
  fewer and shorter branches from the driver to the far loads.
- **Long M6 runs that change track.** net8121 (on the path of
  ``u_sched.grant_in_epoch_q``) runs 75.5 um on M6 from x = 42.6 to
  121.6 um. ``SEGMENTS=M6`` lists it in 30 pieces, with 26 changes of
  track through M5 or M7. Four times, at x = 52.0, 65.9, 74.2 and 102.0 um,
  it dips to M4 under a column of the power grid's stacks. The grid stacks M2 to M9 at
  every rail under each M9 strap: a column every 2.778 um in x, with a stack
  every 0.54 um in y, and pads of 0.168 by 0.054 um on M6
  (``flow/scripts/grid.tcl``; ``GRID_BOX="51.5 22.5 52.5 23.5"`` lists the
  column at x = 52.0 um from ``route.odb``). The
  46 V5 cuts add about 540 ohm at 11.8 ohm each, as much as 44 um of M6. The global route counts one via for each
  change of layer in its guides.

Neither was measured over the whole block, and the share of the track changes
that the stack columns cause, rather than the other wires, was not counted.

A wider margin at global route, tried
-------------------------------------

The first measure that follows from the mean loss is a setup margin at
global route above 56.7 ps. It was tried once, as an experiment that did not
land: release-2's build folder was copied, ``set grt_setup_margin 40`` in
``flow/scripts/grt.tcl`` of commit 6b440fa became 60, and ``make eco
THREADS=12`` and ``make signoff THREADS=12 RECORD=--record`` ran from global
route on (the stamps reran global route and every stage after it). Run
grt60-1 then had ``make gap-trace`` run on its databases.

================================= ================ ================
Figure                            release-2 (40)   grt60-1 (60)
================================= ================ ================
repair_timing at global route     35 buffers, 405  72 buffers, 552
                                  resized          resized
Its own final WNS                 +40.0 ps         +60.0 ps
Saved grt.odb, WNS / hold         +37.8 / +10.0 ps +40.2 / +9.8 ps
Design area at global route       15,670 um2       15,677 um2
Routed WNS / TNS (ECO stage)      -54.7 / -311.8   -38.9 / -178.6
                                  ps               ps
Routed endpoints under 0 ps       42               6
ECO swaps                         198              44
Setup SS at sign-off              +3.2 ps          +7.1 ps
Shift hold SS at sign-off         +11.1 ps         **-15.1 ps**
Verdict                           PASS             FAIL (slack)
================================= ================ ================

The repair reached its 60 ps, but the incremental global route and the
legalization after it gave back 20 of them, so the saved database read only
2.4 ps better. The speed-ups held through routing all the same: 16 ps better
routed WNS, 43% less TNS, and a fifth of the ECO's swaps.

The run failed shift hold at SS and TT on one path::

  fail hold/shift/SS: -0.015129 ns (at least 0), scan_in[0] to u_tap.dr_shift_q[21]$_SDFFCE_PP0P_/SI

In release-2 the three hold buffers and the port buffer on that path
(``hold19220``, ``hold19124``, ``input14169``, ``hold19125``) are RVT and
LVT. In grt60-1 all four are SLVT: ``repair_timing -setup`` swapped them to
speed up the path from ``scan_in[0]``, which the flow SDC times against
``clk`` at a 590 ps input delay. The flow's own hold on the final database
read +3.3 ps, so its SDC does not time this path as the shift mode does. That
was not traced further. The margin was not adopted. A repair that may not
touch the hold buffers of the scan ports, or shift hold in the flow's hold
view, would have to come first.

Of the 6 endpoints that still failed after routing, the 6 same-pin paths lost
101.3 ps, 93.9 ps of it in wires. The worst starts at a lookup way's read data:
``u_lookup.u_way1.rdata[36]`` has 67 loads driven by the register file's pin.
It is routed as a comb on M2 and M3 with 170 V2 cuts, and its Elmore delay
reads 110.7 ps estimated and 156.8 ps routed, 1.66 times the resistance.

What it costs, and what was not done
------------------------------------

The flow meets timing at sign-off because global route repairs with a 40 ps
setup margin and the ECO stage recovers the rest by Vt swaps: 198 in
release-2 (28 for hold), and 316 in release-1. The margin was set from
signoff-1's gap of 55 ps (runs/timing-correlation.rst), and it covers the
mean loss here (56.7 ps) only with the ECO's help. A wider margin was tried
and not adopted (above). Three fixes follow from the trace, and none has been
run:

1. Fit the global-route estimate's resistance to the long nets. The layer RC
   fit of runs/timing-correlation.rst weighed all 41,767 nets of 1 um or
   more, and gave M2 30% less resistance than ``setRC.tcl``. On the nets
   that set the paths here, resistance reads 1.5 times low. A fit over nets of
   10 ps or more of Elmore delay, or a via term for each um of M4 and M6,
   would let repair see the loss before routing.
2. Keep placement's high-fanout buffer nets off M2 and M3. Examples are a
   layer range for nets of more than about 40 loads, or a smaller fanout
   bound in ``repair_design``. Either would shorten the combs.
3. Make the grid's stack columns cheaper to cross. Examples are stacks at
   every second rail, or pads kept to one track on M4 and M6. Either changes
   the IR drop (2.00% against 2.4% in release-2) and must be judged with the
   flow's grid analysis first.
